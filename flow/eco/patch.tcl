source flow/eco/common.tcl
source flow/eco/open_base.tcl

# The router follows every edit from here on and takes the touched nets again at the end.
set record [placement_record]
global_route -start_incremental

source flow/eco/read_patch.tcl

# constants come from tie cells of the stage's own
foreach value {0 1} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} pin {L H} {
  set used [expr {[lsearch -exact [concat {*}$aliases] <const$value>] >= 0}]
  dict for {name entry} $cells {
    if {"<const$value>" in [dict values [lindex $entry 1]]} { set used 1 }
  }
  if {!$used} continue
  if {[dict exists $cells tie_$value]} { error "the patch has a cell tie_$value of its own" }
  dict set cells tie_$value [list $master [dict create $pin <const$value>]]
}

# patch cells, with flops as their scan twins
set created {}
set flops {}
dict for {name entry} $cells {
  lassign $entry master_name pins
  set master_name [regsub {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2}]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "cell $name of the patch is a $master_name, which the kit does not have" }
  set flop [string match SDFH* $master_name]
  if {!$flop && [regexp {^(DFF|DHL|DLL|ICG|SDF|ASYNC)} $master_name]} { error "cell $name of the patch is a $master_name, which has no scan twin" }
  set inst_name [database_name $patch_scope$patch_mark$name]
  if {[$block findInst $inst_name] ne "NULL"} { error "the top already has an instance $inst_name" }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set created $name $inst
  if {$flop} {
    foreach pin {SE SI} {
      if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} { error "flop $name of the patch drives its own $pin" }
    }
    lappend flops $name
  }
}

# nets of the patch: an input's existing net, or a new one for each net that a patch cell drives
set clock_groups {}
set members {}
dict for {name inst} $created {
  dict for {pin net} [lindex [dict get $cells $name] 1] {
    if {$net eq ""} continue
    set mterm [[$inst getMaster] findMTerm $pin]
    if {$mterm eq "NULL"} { error "cell $name of the patch has no pin $pin" }
    dict lappend members [net_of $net] [list $name $pin [$mterm getIoType]]
  }
}
set patch_nets {}
set new_nets 0
set groups [dict keys $members]
foreach entry $table {
  if {[lindex $entry 0] eq "output"} { lappend groups [net_of [lindex $entry 1]] }
}
foreach group [lsort -unique $groups] {
  set pins [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  set drivers [lsearch -all -inline -index 2 -exact $pins OUTPUT]
  set clock_pins [lsearch -all -inline -index 1 -exact $pins CLK]
  if {[dict exists $input_nets $group]} {
    if {[llength $drivers]} { error "patch net $group is driven by an input and by [lindex $drivers 0 0]" }
    if {[llength $clock_pins] && [llength $clock_pins] != [llength $pins]} { error "clock input $group of the patch also feeds logic" }
    if {[llength $clock_pins]} {
      dict set clock_groups $group [dict get $input_nets $group]
    } else {
      dict set patch_nets $group [dict get $input_nets $group]
    }
    continue
  }
  if {[llength $drivers] != 1} { error "patch net $group has [llength $drivers] drivers" }
  set net_name [database_name $patch_scope$patch_mark[regsub {^<const(\d)>$} $group {tie_\1_net}]]
  if {[$block findNet $net_name] ne "NULL"} { error "the top already has a net $net_name" }
  dict set patch_nets $group [odb::dbNet_create $block $net_name]
  incr new_nets
}
dict for {name inst} $created {
  dict for {pin net} [lindex [dict get $cells $name] 1] {
    if {$net eq "" || [dict exists $clock_groups [net_of $net]]} continue
    rewire [$inst findITerm $pin] [dict get $patch_nets [net_of $net]]
  }
}
foreach entry $table {
  lassign $entry direction port iterm
  if {$direction ne "output"} continue
  if {![dict exists $patch_nets [net_of $port]]} { error "output $port of the patch is driven by no cell" }
  rewire $iterm [dict get $patch_nets [net_of $port]]
}
set flop_clocks {}
foreach name $flops {
  set inst [dict get $created $name]
  set pins [lindex [dict get $cells $name] 1]
  if {![dict exists $pins CLK] || ![dict exists $clock_groups [net_of [dict get $pins CLK]]]} {
    error "flop $name of the patch is not clocked from an input"
  }
  dict set flop_clocks $name [dict get $clock_groups [net_of [dict get $pins CLK]]]
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    rewire [$inst findITerm QN] [odb::dbNet_create $block [$inst getName]_qn]
    incr new_nets
  }
}
# Logic of the base that the patch replaces stays in place, so that no cell of the base is removed.
dict for {name flag} $touched_nets {
  if {[string first $patch_scope$patch_mark $name] == 0} continue
  set net [$block findNet $name]
  set loads [llength [$net getBTerms]]
  foreach load [$net getITerms] { if {![$load isOutputSignal]} { incr loads } }
  if {!$loads} { puts "net $name is left without a load" }
}

set channel [open $out/patch_cells.txt w]
dict for {name inst} $created { puts $channel [$inst getName] }
close $channel
puts "created [dict size $created] cells and $new_nets nets, rewired [llength [lsearch -all -index 0 -exact $table output]] pins"

write_stage patched

# placement next to the pins each cell joins, then legalized with every other cell locked
set aims {}
set all_anchors [concat {*}[dict values $anchors]]
if {![llength $all_anchors]} { error "the patch joins no placed cell" }
set start [list [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap point $all_anchors { lindex $point 0 }]] [llength $all_anchors].0] \
  [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap point $all_anchors { lindex $point 1 }]] [llength $all_anchors].0]]
dict for {name inst} $created { dict set aims $name $start }
for {set round 0} {$round < $place_spread_rounds} {incr round} {
  dict for {name inst} $created {
    set points {}
    dict for {pin net} [lindex [dict get $cells $name] 1] {
      if {$net eq "" || [dict exists $clock_groups [net_of $net]]} continue
      set group [net_of $net]
      if {[dict exists $anchors $group]} { lappend points {*}[dict get $anchors $group] }
      foreach member [dict get $members $group] {
        if {[lindex $member 0] ne $name} { lappend points [dict get $aims [lindex $member 0]] }
      }
    }
    if {![llength $points]} continue
    dict set aims $name [list [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] [llength $points].0] \
      [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] [llength $points].0]]
  }
}
set placed_aims {}
dict for {name inst} $created { dict set placed_aims [$inst getName] [dict get $aims $name] }
set windows [open_room $placed_aims]
legalize [dict keys $placed_aims]
dict for {name aim} $placed_aims {
  lassign [center_of [$block findInst $name]] x y
  puts [format "placed %s %.2f um from its aim" $name [expr {abs($x - [lindex $aim 0]) + abs($y - [lindex $aim 1])}]]
}
check_unmoved $record {} placement

# clock leaf and scan chain of each new flop
# registers of the merge on an ungated leaf of a clock, each with a flop after it in its chain
proc leaf_registers {clock exclude} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $exclude} continue
    set name [string map {\\ {}} [$inst getName]]
    set merge 0
    foreach prefix $::merge_modules { if {[string first $prefix $name] == 0} { set merge 1 } }
    if {!$merge || [clock_root [[$inst findITerm CLK] getNet]] ne [list $clock 0]} continue
    if {[lindex [chain_successor $inst] 0] ne "flop"} continue
    lappend found $inst
  }
  if {![llength $found]} { error "no register of the merge on an ungated leaf of $clock" }
  return $found
}

set candidates {}
foreach name $flops {
  set inst [dict get $created $name]
  set clock [lindex [clock_root [dict get $flop_clocks $name]] 0]
  if {$clock eq ""} { error "the clock input of flop $name leads to no clock port" }
  if {![dict exists $candidates $clock]} { dict set candidates $clock [leaf_registers $clock [dict keys $placed_aims]] }
  lassign [center_of $inst] x y
  set nearest ""
  foreach candidate [dict get $candidates $clock] {
    lassign [center_of $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $candidate
      set best $distance
    }
  }
  rewire [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
  rewire [$inst findITerm SE] [[$nearest findITerm SE] getNet]

  # the new flop takes the link into the next flop's scan input, and feeds that input itself
  set next [lindex [chain_successor $nearest] 1]
  rewire [$inst findITerm SI] [$next getNet]
  rewire $next [[$inst findITerm QN] getNet]
  puts [format "%s: leaf %s and scan link after %s, %.2f um away" [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName] [$nearest getName] $best]
}

# the chain report, checked against the stitched chains
write_chains [llength $flops]

# fill back into the opened windows
refill $windows
check_placement -verbose
write_stage placed

# route the touched nets
reroute route
check_unmoved $record {} routing
write_stage routed
set violations [drc_count route]
if {$violations} { error "the router left $violations violations (route.drc.rpt)" }
puts "routed with no violation"
