source flow/eco/common.tcl
source flow/eco/open_base.tcl

# Every cell, fill included, keeps its place and cell. The router follows every edit from here on.
proc base_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}
set record [base_cells]
global_route -start_incremental

source flow/eco/read_patch.tcl

# Tie cells of the patch are its constant 0, which the spares' own tie nets give.
set types {}
dict for {name entry} $cells {
  lassign $entry master_name pins
  if {[string match TIELO* $master_name]} {
    dict for {pin net} $pins { dict set parent [net_of $net] <const0> }
    dict unset cells $name
    continue
  }
  if {[string match TIEHI* $master_name] || "<const1>" in [lmap net [dict values $pins] { net_of $net }]} {
    error "patch cell $name needs a constant 1, which no spare gives"
  }
  dict set types $name [regsub {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2}]
}

# pins of every net of the patch, with their direction from the cell's library view
set members {}
dict for {name entry} $cells {
  set master [$db findMaster [dict get $types $name]]
  if {$master eq "NULL"} { error "cell $name of the patch is a [dict get $types $name], which the kit does not have" }
  dict for {pin net} [lindex $entry 1] {
    if {$net eq ""} continue
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "cell $name of the patch has no pin $pin" }
    dict lappend members [net_of $net] [list $name $pin [$mterm getIoType]]
  }
}

# free spares by type: a gate whose output is open, a flop whose D is still tied
set free {}
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master eq $spare_tie} {
    lappend tie_cells $inst
  } elseif {[string match SDFH* $master]} {
    if {[string match spare_*_tie* [[[$inst findITerm D] getNet] getName]]} { dict lappend free $master $inst }
  } else {
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { dict lappend free $master $inst }
  }
}
if {![dict size $free]} { error "the base top has no free spare" }
puts "free spares: [join [lmap {master list} $free { format "%s %d" $master [llength $list] }] {, }]"

# The aim of a cell is the mean of the pins that it joins: the base's pins, and the other patch cells at their
# aims, or at their spares once mapped.
proc mean_point {points} {
  list [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

proc cell_aims {places} {
  set aims {}
  dict for {name entry} $::cells {
    set points {}
    dict for {pin net} [lindex $entry 1] {
      set group [net_of $net]
      if {$net eq "" || $group eq "<const0>" || $pin eq "CLK"} continue
      if {[dict exists $::anchors $group]} { lappend points {*}[dict get $::anchors $group] }
      foreach member [dict get $::members $group] {
        if {[lindex $member 0] ne $name} { lappend points [dict get $places [lindex $member 0]] }
      }
    }
    dict set aims $name [expr {[llength $points] ? [mean_point $points] : [dict get $places $name]}]
  }
  return $aims
}

# Cells are mapped nearest first: in each step the cell whose nearest free spare of its type is the nearest of
# all takes that spare. A cell with no free spare of its type within the reach stops the stage.
proc map_cells {aims} {
  set taken {}
  set mapping {}
  set left [dict keys $aims]
  while {[llength $left]} {
    set best ""
    foreach name $left {
      lassign [dict get $aims $name] x y
      set nearest ""
      foreach inst [dict get $::free [dict get $::types $name]] {
        if {[dict exists $taken $inst]} continue
        lassign [center_of $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
      if {$nearest eq "" || $nearest_distance > $::spare_reach} {
        error [format "patch cell %s (%s) has no free spare of its type within %.0f um of (%.1f, %.1f)" \
          $name [dict get $::types $name] $::spare_reach $x $y]
      }
      if {$best eq "" || $nearest_distance < $best_distance} {
        set best $name
        set best_spare $nearest
        set best_distance $nearest_distance
      }
    }
    dict set mapping $best $best_spare
    dict set taken $best_spare 1
    set left [lsearch -all -inline -exact -not $left $best]
  }
  return $mapping
}

dict for {name type} $types {
  if {![dict exists $free $type]} { error "patch cell $name is a $type, which no spare is" }
}
set all_anchors [concat {*}[dict values $anchors]]
if {![llength $all_anchors]} { error "the patch joins no placed cell" }
set places {}
dict for {name entry} $cells { dict set places $name [mean_point $all_anchors] }
for {set round 0} {$round < $place_spread_rounds} {incr round} { set places [cell_aims $places] }
for {set round 0} {$round < $spare_map_rounds} {incr round} {
  set aims [cell_aims $places]
  set mapping [map_cells $aims]
  set places [dict map {name inst} $mapping { center_of $inst }]
  set distance 0.0
  dict for {name inst} $mapping {
    lassign [dict get $aims $name] x y
    lassign [center_of $inst] sx sy
    set distance [expr {$distance + abs($sx - $x) + abs($sy - $y)}]
  }
  puts [format "mapping round %d: %d cells, %.1f um from their aims in all" $round [dict size $mapping] $distance]
}
# Then a cell moves to another spare of its type within the reach, or swaps with the cell on it, wherever that
# shortens the patch's nets, each taken as half the perimeter of its pins, until no move helps.
proc net_length {group places} {
  set points [expr {[dict exists $::anchors $group] ? [dict get $::anchors $group] : {}}]
  foreach member [dict get $::members $group] { lappend points [dict get $places [lindex $member 0]] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc cells_length {names places} {
  set groups {}
  foreach name $names { lappend groups {*}[dict get $::cell_groups $name] }
  set length 0.0
  foreach group [lsort -unique $groups] { set length [expr {$length + [dict get $::weights $group] * [net_length $group $places]}] }
  return $length
}

# A net's weight grows as the base's worst setup slack at the pins that it joins falls below
# spare_critical_slack, so the loop's nets are kept shortest. A net between patch cells takes the largest
# weight of the nets of those cells.
proc pin_slack {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![llength $pin]} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e30}
}

set weights {}
foreach entry $table {
  lassign $entry direction port iterm
  set group [net_of $port]
  set pins [list $iterm]
  if {$direction eq "input"} {
    foreach driver [[dict get $input_nets $group] getITerms] {
      if {[$driver isOutputSignal]} { lappend pins $driver }
    }
  }
  foreach pin $pins {
    set weight [expr {1.0 + max(0.0, ($spare_critical_slack - [pin_slack $pin]) / $spare_weight_step)}]
    if {![dict exists $weights $group] || $weight > [dict get $weights $group]} { dict set weights $group $weight }
  }
}
set cell_weights {}
dict for {name entry} $cells {
  set weight 1.0
  dict for {pin net} [lindex $entry 1] {
    if {$net ne "" && [dict exists $weights [net_of $net]]} { set weight [expr {max($weight, [dict get $weights [net_of $net]])}] }
  }
  dict set cell_weights $name $weight
}
dict for {group pins} $members {
  if {[dict exists $weights $group]} continue
  dict set weights $group [tcl::mathfunc::max 1.0 {*}[lmap member $pins { dict get $cell_weights [lindex $member 0] }]]
}

set cell_groups {}
dict for {name entry} $cells {
  set list {}
  dict for {pin net} [lindex $entry 1] {
    if {$net ne "" && [net_of $net] ne "<const0>" && $pin ne "CLK"} { lappend list [net_of $net] }
  }
  dict set cell_groups $name [lsort -unique $list]
}
set owner {}
dict for {name inst} $mapping { dict set owner $inst $name }
set total [cells_length [dict keys $cells] $places]
for {set pass 0} {$pass < $spare_swap_passes} {incr pass} {
  set moves 0
  foreach name [dict keys $mapping] {
    lassign [dict get $aims $name] x y
    foreach candidate [dict get $free [dict get $types $name]] {
      set current [dict get $mapping $name]
      if {$candidate eq $current} continue
      lassign [center_of $candidate] cx cy
      if {abs($cx - $x) + abs($cy - $y) > $spare_reach} continue
      set other [expr {[dict exists $owner $candidate] ? [dict get $owner $candidate] : ""}]
      if {$other ne ""} {
        lassign [dict get $aims $other] ox oy
        lassign [center_of $current] px py
        if {abs($px - $ox) + abs($py - $oy) > $spare_reach} continue
      }
      set names [concat [list $name] $other]
      set trial [dict replace $places $name [list $cx $cy]]
      if {$other ne ""} { dict set trial $other [center_of $current] }
      if {[cells_length $names $trial] >= [cells_length $names $places] - 1e-6} continue
      set places $trial
      dict set mapping $name $candidate
      dict unset owner $current
      dict set owner $candidate $name
      if {$other ne ""} {
        dict set mapping $other $current
        dict set owner $current $other
      }
      incr moves
    }
  }
  set length [cells_length [dict keys $cells] $places]
  puts [format "swap pass %d: %d moves, weighted patch nets %.1f um against %.1f um after the mapping" $pass $moves $length $total]
  if {!$moves} break
}

dict for {name inst} $mapping {
  lassign [dict get $aims $name] x y
  lassign [center_of $inst] sx sy
  puts [format "%s (%s) on %s, %.2f um from its aim" $name [dict get $types $name] [$inst getName] \
    [expr {abs($sx - $x) + abs($sy - $y)}]]
}

# nets of the patch: an input's existing net, a flop's scan link, or a new net for each gate output
set patch_nets {}
set new_nets 0
set groups [dict keys $members]
foreach entry $table { lappend groups [net_of [lindex $entry 1]] }
foreach group [lsort -unique $groups] {
  if {$group eq "<const0>"} continue
  set pins [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  set drivers [lsearch -all -inline -index 2 -exact $pins OUTPUT]
  if {[dict exists $input_nets $group]} {
    if {[llength $drivers]} { error "patch net $group is driven by an input and by [lindex $drivers 0 0]" }
    dict set patch_nets $group [dict get $input_nets $group]
    continue
  }
  if {[llength $drivers] != 1} { error "patch net $group has [llength $drivers] drivers" }
  lassign [lindex $drivers 0] driver pin
  set inst [dict get $mapping $driver]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set patch_nets $group [[$inst findITerm $pin] getNet]
    continue
  }
  set net_name [database_name $patch_scope$patch_mark$group]
  if {[$block findNet $net_name] ne "NULL"} { error "the top already has a net $net_name" }
  dict set patch_nets $group [odb::dbNet_create $block $net_name]
  incr new_nets
}

# The spares and their tie nets are held against repair, which odb also applies to its own edits, so the hold
# is lifted for the edits and set again after them.
set held [concat [dict values $mapping] [lmap tie $tie_cells { [$tie findITerm L] getNet }]]
foreach object $held { $object setDoNotTouch 0 }

# A spare flop keeps its leaf and its scan link, so a patch flop must be clocked from the same port.
dict for {name inst} $mapping {
  dict for {pin net} [lindex [dict get $cells $name] 1] {
    set group [net_of $net]
    if {$net eq "" || $group eq "<const0>"} continue
    if {$pin eq "CLK"} {
      set wanted [lindex [clock_root [dict get $patch_nets $group]] 0]
      set leaf [clock_root [[$inst findITerm CLK] getNet]]
      if {$wanted eq "" || $leaf ne [list $wanted 0]} { error "patch flop $name wants $wanted, and spare [$inst getName] stands on $leaf" }
      continue
    }
    rewire [$inst findITerm $pin] [dict get $patch_nets $group]
  }
}

# Base pins that the patch drives take their patch net, or the nearest spare tie net for a constant 0.
proc nearest_tie {iterm} {
  lassign [pin_point $iterm] x y
  set best ""
  foreach tie $::tie_cells {
    lassign [center_of $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  [$best findITerm L] getNet
}
set rewired 0
foreach entry $table {
  lassign $entry direction port iterm
  if {$direction ne "output"} continue
  set group [net_of $port]
  if {$group eq "<const0>"} {
    rewire $iterm [nearest_tie $iterm]
  } elseif {[dict exists $patch_nets $group]} {
    rewire $iterm [dict get $patch_nets $group]
  } else {
    error "output $port of the patch is driven by no cell"
  }
  incr rewired
}

foreach object $held { $object setDoNotTouch 1 }

# Logic of the base that the patch replaces stays in place, so that no cell of the base is removed.
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {[string first $patch_scope$patch_mark $name] == 0 || [string match spare_* $name]} continue
  set loads [llength [$net getBTerms]]
  foreach load [$net getITerms] { if {![$load isOutputSignal]} { incr loads } }
  if {!$loads} { puts "net $name is left without a load" }
}

set channel [open $out/patch_cells.txt w]
dict for {name inst} $mapping { puts $channel [$inst getName] }
close $channel
puts "mapped [dict size $mapping] cells onto spares, made $new_nets nets, rewired $rewired pins of the base"
write_stage patched

# Only the touched nets are routed again. No cell moves, and no fill is added or taken.
reroute route
set now [base_cells]
set changed {}
dict for {name entry} $record {
  if {![dict exists $now $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $now $name] ne $entry} {
    lappend changed "$name moved or resized"
  }
}
foreach name [dict keys $now] {
  if {![dict exists $record $name]} { lappend changed "$name added" }
}
if {[llength $changed]} { error "[llength $changed] cells changed: [lrange $changed 0 9]" }
puts "routing: every cell and fill cell of the base in its place"

# A spare flop keeps its place in its chain, so every chain is the base's.
write_chains 0
write_stage routed
set violations [drc_count route]
if {$violations} { error "the router left $violations violations (route.drc.rpt)" }
puts "routed with no violation"

set channel [open $out/routed_cells.txt w]
puts $channel [join [patch_cells patch_cells] \n]
close $channel
extract_for_timing $out/routed.spef {SS FF}
set names [patch_cells patch_cells]
puts [format "patch paths on the routed wires: setup %.1f ps at SS, hold %.1f ps at FF, merge loop %.1f ps (base %.1f ps)" \
  [patch_slack $names max SS] [patch_slack $names min FF] [loop_slack] $base_loop]
