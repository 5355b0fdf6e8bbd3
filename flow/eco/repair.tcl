source flow/eco/common.tcl

read_timing_setup $out/routed.odb
set block [ord::get_db_block]
source flow/extraction.tcl
extract_for_timing $out/routed.spef {SS FF}
report_stage routed
set names [patch_cells patch_cells]
set setup [patch_slack $names max SS]
set hold [patch_slack $names min FF]
puts [format "patch paths on the routed wires: setup %.1f ps at SS, hold %.1f ps at FF, merge loop %.1f ps" $setup $hold [loop_slack]]

# Only the patch's cells and the nets that they drive may change, and every other cell and net is held. The
# patch's nets are brought within the slew, load and fanout limits, and its paths are repaired where they miss.
set record [placement_record]
set before [net_pins]
set boxes {}
foreach name $names {
  set box [[$block findInst $name] getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set patch [get_cells $names]
unset_dont_touch $patch
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $patch -filter "direction == output"]]
repair_design
if {$setup < 0} { repair_timing -setup -setup_margin $patch_setup_margin -skip_cell_moves }
if {$hold < 0} { repair_timing -hold -hold_margin $patch_hold_margin -skip_cell_moves }
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# cells that the repair added, changed or took out
set changed {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  if {![dict exists $record $name]} {
    lappend changed $name
    lappend added $name
  } elseif {$name in $names && [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $record $name]} {
    lappend changed $name
  }
}
set kept {}
set old_boxes {}
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    lappend old_boxes [dict get $boxes $name]
  } else {
    lappend kept $name
    if {$name in $changed} { lappend old_boxes [dict get $boxes $name] }
  }
}
puts "repair added [llength $added] cells, changed [expr {[llength $changed] - [llength $added]}] and took out [expr {[llength $names] - [llength $kept]}]"

# The changed cells go back to legal sites with the base locked, and the nets whose pins changed are routed again.
if {[llength $changed] || [llength $kept] < [llength $names]} {
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { dict set touched_nets $name 1 }
  }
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
  refill [concat $windows $old_boxes]
  check_placement -verbose
  reroute repair
  check_unmoved $record $names routing
  set violations [drc_count repair]
  if {$violations} {
    write_stage repaired
    error "the router left $violations violations (repair.drc.rpt)"
  }

  set names [concat $kept $added]
  extract_for_timing $out/repaired.spef {SS FF}
  set setup [patch_slack $names max SS]
  set hold [patch_slack $names min FF]
  puts [format "patch paths after the repair: setup %.1f ps at SS, hold %.1f ps at FF, merge loop %.1f ps" $setup $hold [loop_slack]]
}

set channel [open $out/repaired_cells.txt w]
puts $channel [join $names \n]
close $channel
write_stage repaired
if {$setup < 0 || $hold < 0} { puts "the patch's paths still miss timing, which sign-off's slack check will show" }
