source flow/top/common.tcl
source flow/eco/settings.tcl
set out $env(ECO_OUT)
file mkdir $out

proc read_timing_setup {database} {
  read_corner_libraries
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  # scan links are timed with the functional paths, as in the base flow's repairs
  free_scan_enable
  set_propagated_clock [all_clocks]
  set_wire_values
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# names as the routed netlist writes them, with or without the escape, in the database's form
proc database_name {name} {
  if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
  string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} { error "no instance $name in the routed top" }
  return $inst
}

proc is_fill {inst} { expr {[[$inst getMaster] getType] eq "CORE_SPACER"} }

# place, orientation and cell of every instance but fill
proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} continue
    dict set record [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $record
}

# Every instance of the record keeps its place and orientation. Only the names in changeable may differ.
proc check_unmoved {record changeable stage} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name entry} $record {
    if {$name in $changeable} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name removed"
      continue
    }
    lassign $entry x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved "$name moved" }
    if {[[$inst getMaster] getName] ne $master} { lappend moved "$name resized" }
  }
  if {[llength $moved]} { error "$stage: [llength $moved] cells of the base changed: [lrange $moved 0 9]" }
  puts "$stage: no cell of the base moved"
}

# pins of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return $pins
}

# nets whose pins change, for the router
set touched_nets {}

proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
  }
}

# a pin's place in microns, or its cell's center where the pin has no shape
proc pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return [center_of [$iterm getInst]] }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# center of an instance in microns
proc center_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc overlap {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  expr {max(0, min($x1, $wx1) - max($x0, $wx0)) * max(0, min($y1, $wy1) - max($y0, $wy0))}
}

# Each cell goes to the site row nearest its aim, and the fill in a window around it is taken out. The window
# grows until the room that it leaves is fill_room_ratio times the area of the new cells inside it. A cell
# whose aim lies in a region joins that region's group, since the legalizer keeps every other cell out of it.
proc open_room {aims} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set spots {}
  dict for {name aim} $aims {
    set inst [$block findInst $name]
    lassign $aim x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      lassign [$row getOrigin] row_x row_y
      set distance [expr {abs($row_y + $row_height / 2.0 - $y * $dbu)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    lassign [$best getOrigin] row_x row_y
    set left [expr {$row_x + round(($x * $dbu - $width / 2.0 - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$best getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    dict set spots $name [list $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]

    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$left >= [$box xMin] && $left < [$box xMax] && $row_y >= [$box yMin] && $row_y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
  }

  # cells and fill near the new cells
  set reach [expr {round(20.0 * $dbu)}]
  set near [list [expr {[tcl::mathfunc::min {*}[lmap spot [dict values $spots] { lindex $spot 0 }]] - $reach}] \
    [expr {[tcl::mathfunc::min {*}[lmap spot [dict values $spots] { lindex $spot 1 }]] - $reach}] \
    [expr {[tcl::mathfunc::max {*}[lmap spot [dict values $spots] { lindex $spot 2 }]] + $reach}] \
    [expr {[tcl::mathfunc::max {*}[lmap spot [dict values $spots] { lindex $spot 3 }]] + $reach}]]
  set standing {}
  set fills {}
  foreach inst [$block getInsts] {
    if {[dict exists $spots [$inst getName]]} continue
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![overlap $box $near]} continue
    if {[is_fill $inst]} { lappend fills [list $inst $box] } else { lappend standing $box }
  }

  set windows {}
  set removed {}
  dict for {name spot} $spots {
    lassign $spot left bottom right top
    set margin_x [expr {round($::fill_window_x * $dbu)}]
    set margin_y [expr {$::fill_window_rows * $row_height}]
    while {1} {
      set window [list [expr {$left - $margin_x}] [expr {$bottom - $margin_y}] [expr {$right + $margin_x}] [expr {$top + $margin_y}]]
      set need [::tcl::mathop::+ 0 {*}[lmap other [dict values $spots] { overlap $other $window }]]
      lassign $window x0 y0 x1 y1
      set free [expr {($x1 - $x0) * ($y1 - $y0) - [::tcl::mathop::+ 0 {*}[lmap box $standing { overlap $box $window }]]}]
      if {$free >= $::fill_room_ratio * $need} break
      if {$margin_y >= $::fill_window_rows_max * $row_height} { error "no room for $name within [expr {$margin_y / $row_height}] rows" }
      incr margin_x [expr {round($::fill_window_x * $dbu)}]
      incr margin_y $row_height
    }
    foreach entry $fills {
      lassign $entry fill box
      if {[dict exists $removed $fill] || ![overlap $box $window]} continue
      lassign $window wx0 wy0 wx1 wy1
      lassign $box fx0 fy0 fx1 fy1
      set window [list [expr {min($wx0, $fx0)}] [expr {min($wy0, $fy0)}] [expr {max($wx1, $fx1)}] [expr {max($wy1, $fy1)}]]
      dict set removed $fill 1
    }
    lappend windows $window
  }
  foreach fill [dict keys $removed] { odb::dbInst_destroy $fill }
  puts "took out [dict size $removed] fill cells around [dict size $aims] cells"
  return $windows
}

# Every placed cell but the new ones is locked while the legalizer runs, and placed again after it.
proc legalize {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $names || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "legalized [llength $names] cells with [llength $locked] locked"
}

# New fill takes only the gaps that the windows opened.
proc refill {windows} {
  set block [ord::get_db_block]
  set earlier {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} { dict set earlier [$inst getName] 1 }
  }
  filler_placement -prefix $::fill_prefix $::fill_cells
  global_connect
  set inside 0
  set outside {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst] || [dict exists $earlier [$inst getName]]} continue
    set box [$inst getBBox]
    set found 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { set found 1 }
    }
    if {$found} { incr inside } else { lappend outside [$inst getName] }
  }
  if {[llength $outside]} { error "[llength $outside] new fill cells lie outside the opened windows: [lrange $outside 0 9]" }
  puts "refilled the windows with $inside fill cells"
}

# The router takes the touched nets afresh and keeps every other wire.
proc reroute {stage} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [lsort [dict keys $::touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$stage: [dict size $::touched_nets] nets touched, $destroyed wires taken off"
  global_route -end_incremental -congestion_report_file $::out/$stage.congestion.rpt
  set bottom [lindex [split $::signal_layers -] 0]
  set top [lindex [split $::signal_layers -] 1]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::out/$stage.drc.rpt -verbose 1
  check_antennas -report_file $::out/$stage.antenna.rpt
}

proc drc_count {stage} {
  set file $::out/$stage.drc.rpt
  if {![file exists $file]} { error "the router wrote no report $file" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type:} $text]
  if {!$count && [string trim $text] ne ""} { error "$file lists no violation in a form that can be read" }
  return $count
}

# patch cells, as the patch step or the repair lists them
proc patch_cells {list} {
  set channel [open $::out/$list.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# worst slack of the paths through the patch's cells, or 1e30 where none is timed
proc patch_slack {names delay corner} {
  set cells [get_cells $names]
  set worst 1e30
  foreach through [list [get_pins -of_objects $cells]] {
    foreach path [find_timing_paths -through $through -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# the clock port behind a net, and whether a clock gate lies on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gated] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# the pins that a net reaches through buffers: scan inputs of flops and ports
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc chain_successor {inst} {
  set loads [scan_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} { error "[$inst getName] leads to [llength $loads] scan inputs or ports" }
  lindex $loads 0
}

# flops of a top chain from its scan input to its scan output
proc chain_flops {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  set loads [scan_loads [$bterm getNet]]
  set flops {}
  while {1} {
    if {[llength $loads] != 1} { error "chain $index forks or ends after [llength $flops] flops" }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} { error "chain $index ends on $target" }
      return $flops
    }
    set inst [$target getInst]
    lappend flops $inst
    if {[llength $flops] > 100000} { error "chain $index does not end" }
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
}

# The chain report of the base, checked against the chains of this database and written for it. A chain may
# hold at most $added flops more than in the base, and no fewer.
proc write_chains {added} {
  set channel [open $::env(ECO_BASE_CHAINS)]
  set base_chains [split [string trim [read $channel]] \n]
  close $channel
  set chains [open $::out/scan_chains.tsv w]
  puts $chains [lindex $base_chains 0]
  foreach line [lrange $base_chains 1 end] {
    lassign [split $line \t] index clock length inverting first last
    set found [chain_flops $index]
    set more [expr {[llength $found] - $length}]
    if {$more < 0 || $more > $added} { error "chain $index holds [llength $found] flops against $length in the base" }
    if {[[lindex $found 0] getName] ne $first} { error "chain $index starts on [[lindex $found 0] getName], not $first" }
    set length [llength $found]
    puts $chains [join [list $index $clock $length [expr {$length % 2 ? "yes" : "no"}] $first [[lindex $found end] getName]] \t]
    if {$more} { puts "scan chain $index on $clock: $length flops, $more added" }
  }
  close $chains
}
