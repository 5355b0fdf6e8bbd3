source flow/top/common.tcl

read_corner_libraries
read_db $out/detail_place.odb
read_sdc $env(TOP_SDC)
free_scan_enable
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# The partitions' views give their own tree as insertion delay, which the top's tree is balanced against.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -max_slew $clock_max_slew
estimate_parasitics -placement

# The spare flops stand on the tree's leaves now, and are held from here on like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/top/interface.tcl

# The top's tree reaches the far partitions' clock pins late and pads its own registers to match their leaves,
# which leaves the partitions early. Every partition's clock pin is delayed to the mean arrival of the
# interface registers, and the earlier interface registers are then trimmed up to their partitions.
set interface_arrival [register_arrival [lmap name $interface { string cat $name /CLK }]]

# Two partitions can share a leaf net, where a delay on one speeds up the other, so a second pass follows.
set trim_log [open $out/clock_trim.txt w]
set added 0
foreach pass {1 2} {
  foreach part $partitions {
    set pin $part/clk
    set before [leaf_arrival $pin]
    incr added [delay_pins $pin $interface_arrival leaf_arrival]
    if {$pass == 2} { puts $trim_log [format "%s\t1\t%.1f\t%.1f\t%.1f" $pin $interface_arrival $before [leaf_arrival $pin]] }
  }
}
set leaf {}
foreach kind {command data} {
  foreach part $partitions { dict set leaf $kind $part [leaf_arrival $part/clk SS $kind] }
}
puts [format "partition data leaf arrival at SS: %s" [join [lmap {name time} [dict get $leaf data] { format "%s %.1f" $name $time }] ", "]]

# Each interface register then aims at the leaf arrival of the partition that it drives, or at the mean of all.
set aim {}
dict for {name parts} $aim_parts {
  set kind [dict get $aim_kind $name]
  dict set aim $name [expr {[mean [lmap part $parts { dict get $leaf $kind $part }]] + $clock_route_allowance}]
}
set groups {}
dict for {name time} $aim {
  set net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
  dict lappend groups [list $net [format %.1f $time]] $name/CLK
}
dict for {key pins} $groups {
  lassign $key net time
  set before [register_arrival $pins]
  incr added [delay_pins $pins $time register_arrival]
  puts $trim_log [format "%s\t%d\t%.1f\t%.1f\t%.1f" $net [llength $pins] $time $before [register_arrival $pins]]
}
close $trim_log
puts "clock trim: $added buffers"
report_spread cts_tree
detailed_placement
estimate_parasitics -placement
report_stage cts_tree

# setup at the slow corner, then hold at both with a margin for the routed wires and flat timing
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_spread cts
report_clock_latency -digits 1 > $out/cts.latency.txt
report_stage cts
write_stage cts
