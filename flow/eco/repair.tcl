source flow/eco/common.tcl

read_timing_setup $out/routed.odb
set block [ord::get_db_block]
source flow/extraction.tcl
extract_for_timing $out/routed.spef {SS FF}
report_stage routed
set names [patch_cells]
set setup [patch_slack $names max SS]
set hold [patch_slack $names min FF]
puts [format "patch paths on the routed wires: setup %.1f ps at SS, hold %.1f ps at FF, merge loop %.1f ps" $setup $hold [loop_slack]]

# Only the patch's own paths are repaired, and only where they miss. Every other cell and net is held, so
# the repair can size the patch's cells and buffer the nets that they drive.
if {$setup < 0 || $hold < 0} {
  set record [placement_record]
  global_route -start_incremental
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  set patch [get_cells $names]
  unset_dont_touch $patch
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects $patch -filter "direction == output"]]
  if {$setup < 0} { repair_timing -setup -setup_margin $patch_setup_margin -skip_cell_moves }
  if {$hold < 0} { repair_timing -hold -hold_margin $patch_hold_margin -skip_cell_moves }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]

  # new and changed cells go back to legal sites with the base locked
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    if {$name in $names || ![dict exists $record $name]} { lappend changed $name }
  }
  set added {}
  foreach name $changed {
    if {$name ni $names} { lappend added $name }
  }
  puts "repair added [llength $added] cells"
  set aims {}
  foreach name $changed {
    set inst [$block findInst $name]
    dict set aims $name [center_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
    }
  }
  set windows [open_room $aims]
  legalize $changed
  check_unmoved $record $names placement
  refill $windows
  check_placement -verbose
  reroute repair
  check_unmoved $record $names routing
  set violations [drc_count repair]
  if {$violations} {
    write_stage repaired
    error "the router left $violations violations (repair.drc.rpt)"
  }

  set channel [open $out/patch_cells.txt a]
  foreach name $added { puts $channel $name }
  close $channel
  extract_for_timing $out/repaired.spef {SS FF}
  set names [patch_cells]
  set setup [patch_slack $names max SS]
  set hold [patch_slack $names min FF]
  puts [format "patch paths after repair: setup %.1f ps at SS, hold %.1f ps at FF, merge loop %.1f ps" $setup $hold [loop_slack]]
  if {$setup < 0 || $hold < 0} {
    write_stage repaired
    error "the patch's paths still miss after the repair"
  }
} else {
  puts "the patch's paths meet timing, nothing to repair"
}

write_stage repaired
