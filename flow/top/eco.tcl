source flow/top/common.tcl

read_corner_libraries
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/extraction.tcl
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# The tree stage trims the interface registers on estimated wires. Extraction moves the partitions' leaf
# arrival against the short leaf nets of those registers, so every leaf net of the interface is trimmed again
# here, on the extracted wires, ahead of each hold round. The top's trimmed leaves slow down more than the
# partitions' trees from FF to SS, by 10 to 16 ps, so a net is aimed at the middle of its earliest and latest
# offset over both corners, which leaves it as far inside the budget at FF as at SS.
source flow/top/interface.tcl
set extracted 1

proc leaf_offset {pins} {
  set offsets {}
  foreach corner {SS FF} {
    foreach pin $pins {
      lappend offsets [expr {[arrival [get_pins $pin] $corner] - [dict get $::pin_target $pin $corner]}]
    }
  }
  expr {([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2}
}

# A new buffer steps the offset by 10 ps or more. The trim buffer that drives the net already is resized first,
# because the next size steps it by a few ps, either way.
proc resize_driver {pins} {
  set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} { return 0 }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![string match clock_trim* [$inst getName]]} { return 0 }
  set first [[$inst getMaster] getName]
  set best ""
  foreach cell $::clock_trim_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {![slew_kept $cell $pins]} continue
    set offset [leaf_offset $pins]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $cell
      set best_offset $offset
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  expr {$best ne $first}
}

proc retrim_interface {round} {
  set leaf {}
  foreach corner {SS FF} {
    foreach kind {command data} {
      foreach part $::partitions { dict set leaf $corner $kind $part [leaf_arrival $part/clk $corner $kind] }
    }
  }
  set ::pin_target {}
  set groups {}
  dict for {name parts} $::aim_parts {
    set pin $name/CLK
    foreach corner {SS FF} {
      dict set ::pin_target $pin $corner [mean [lmap part $parts { dict get $leaf $corner [dict get $::aim_kind $name] $part }]]
    }
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set tolerance $::clock_trim_tolerance
  set ::clock_trim_tolerance $::eco_trim_tolerance
  set log [open $::out/eco_trim$round.txt w]
  set added 0
  set resized 0
  dict for {net pins} $groups {
    set before [leaf_offset $pins]
    if {abs($before) > $::eco_trim_tolerance} { incr resized [resize_driver $pins] }
    incr added [delay_pins $pins 0.0 leaf_offset]
    puts $log [format "%s\t%d\t%+.1f\t%+.1f" $net [llength $pins] $before [leaf_offset $pins]]
  }
  close $log
  set ::clock_trim_tolerance $tolerance
  puts "interface trim, round $round: $added buffers added, $resized resized"
}

# Hold is repaired on the extracted wires, whose clock arrivals at the partitions differ from the router's
# estimate by up to 60 ps at FF, and the design is routed again after each round.
foreach round {1 2} {
  extract_for_timing $out/eco_round$round.spef {SS FF}
  report_stage eco_round$round
  remove_fillers
  retrim_interface $round
  repair_hold $eco_hold_margin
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
