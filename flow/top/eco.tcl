source flow/top/common.tcl

read_corner_libraries
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/extraction.tcl
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# The tree stage trims the interface registers on estimated wires. Extraction moves the partitions' leaf
# arrival against the short leaf nets of those registers, so every group is trimmed again here, on the extracted
# wires, ahead of each hold round. The partitions' trees and the top's leaf paths scale differently from SS to
# FF, so a group is aimed at the mean of its offsets at the two corners.
source flow/top/interface.tcl
set extracted 1

proc leaf_offset {pins} {
  mean [lmap corner {SS FF} { expr {[register_arrival $pins $corner] - [dict get $::trim_target $corner]} }]
}

proc retrim_interface {round} {
  set leaf {}
  foreach corner {SS FF} {
    foreach kind {command data} {
      foreach part $::partitions { dict set leaf $corner $kind $part [leaf_arrival $part/clk $corner $kind] }
    }
  }
  set groups {}
  dict for {name parts} $::aim_parts {
    set net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
    dict lappend groups [list $net $parts [dict get $::aim_kind $name]] $name/CLK
  }
  set log [open $::out/eco_trim$round.txt w]
  set added 0
  dict for {key pins} $groups {
    lassign $key net parts kind
    set ::trim_target {}
    foreach corner {SS FF} {
      dict set ::trim_target $corner [mean [lmap part $parts { dict get $leaf $corner $kind $part }]]
    }
    set before [leaf_offset $pins]
    incr added [delay_pins $pins 0.0 leaf_offset]
    puts $log [format "%s\t%d\t%.1f\t%+.1f\t%+.1f" $net [llength $pins] [dict get $::trim_target SS] $before [leaf_offset $pins]]
  }
  close $log
  puts "interface trim, round $round: $added buffers"
}

# Hold is repaired on the extracted wires, whose clock arrivals at the partitions differ from the router's
# estimate by up to 60 ps at FF, and the design is routed again after each round.
foreach round {1 2} {
  extract_for_timing $out/eco_round$round.spef {SS FF}
  report_stage eco_round$round
  remove_fillers
  retrim_interface $round
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $out/eco.congestion.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/eco.drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
}
check_antennas -report_file $out/eco.antenna.rpt
check_placement -verbose

write_stage eco
