proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

# A partition's leaf arrival is the arrival at its clock pin and the tree delay that its view states for that
# pin's slew, less what its command or data port registers arrive before its latest register.
proc table_numbers {text start} {
  set at [string first {values("} $text $start]
  set end [string first {")} $text $at]
  split [string range $text [expr {$at + 8}] [expr {$end - 1}]] ,
}

proc part_insertion {slew corner kind} {
  set channel [open $::env(VIEW_OUT)/cmb_part_$corner.lib]
  set text [read $channel]
  close $channel
  set index [split [lindex [regexp -inline {template_2\)\s*.\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"} $text] 1] ,]
  if {![llength $index]} { error "the partition view has no slew index for its tree delay" }
  set at [string first "timing_type : max_clock_tree_path;" $text]
  if {$at < 0} { error "the partition view states no tree delay" }
  set values [table_numbers $text $at]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  set latest [expr {$y0 + ($y1 - $y0) * (min(max($slew, $x0), $x1) - $x0) / ($x1 - $x0)}]
  set channel [open $::env(VIEW_OUT)/cmb_part_$corner.leaf]
  set found [regexp "${kind}_registers_before_latest (\[-0-9.\]+)" [read $channel] -> before]
  close $channel
  if {!$found} { error "the partition view states no arrival of its $kind registers" }
  expr {$latest - $before}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

proc register_arrival {pins {corner SS}} { mean [lmap pin $pins { arrival [get_pins $pin] $corner }] }

proc leaf_arrival {pins {corner SS} {kind data}} {
  set pin [get_pins [lindex $pins 0]]
  expr {[arrival $pin $corner] + [part_insertion [get_property $pin slew_max] $corner $kind]}
}

# A new buffer stands at the middle of the pins that it drives, a partition's clock pin included.
proc centroid {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [lmap pin $pins { lrange [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] 1 2 }]
  list [expr {[mean [lmap point $points { lindex $point 0 }]] / $dbu}] [expr {[mean [lmap point $points { lindex $point 1 }]] / $dbu}]
}

proc take_out {buffer} {
  set inst [sta::sta_to_db_inst [get_cells $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# On a placement the wires are estimated again after each step. On extracted wires the new short nets go
# without parasitics, which the step's measure can bear.
proc refresh_wires {} {
  if {![info exists ::extracted]} { estimate_parasitics -placement }
}

# worst slew at the loads of the net that drives the first pin
proc load_slew {pins} {
  set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
  tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net -filter "direction == input"] { get_property $pin slew_max }]
}

# whether a trim cell keeps the slew limit at the loads of the pins' net, the largest cell always
proc slew_kept {cell pins} {
  expr {$cell eq [lindex $::clock_trim_cells 0] || [load_slew $pins] <= $::clock_trim_max_slew}
}

# Buffers go in front of the pins, each new one ahead of the last, until the mean arrival that the measure
# gives is within the tolerance of the aim. Each new buffer takes the cell of the list that brings the arrival
# closest to the aim, because one fixed cell steps by up to 40 ps. A buffer that brings it no closer is taken out.
proc delay_pins {pins aim measure} {
  set loads $pins
  set added 0
  set now [$measure $pins]
  while {$now < $aim - $::clock_trim_tolerance} {
    set buffer [insert_buffer -buffer_cell [lindex $::clock_trim_cells 0] -load_pins $loads -location [centroid $loads] \
      -buffer_name clock_trim]
    set inst [sta::sta_to_db_inst [get_cells $buffer]]
    set best ""
    foreach cell $::clock_trim_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      refresh_wires
      if {![slew_kept $cell $loads]} continue
      set time [$measure $pins]
      if {$best eq "" || abs($time - $aim) < abs($best_time - $aim)} {
        set best $cell
        set best_time $time
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    refresh_wires
    if {abs($best_time - $aim) >= abs($now - $aim)} {
      take_out $buffer
      refresh_wires
      break
    }
    set now $best_time
    set loads [list [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]]
    incr added
  }
  return $added
}

# registers of the interfaces that the partitions share: the spine and reset registers that drive them and
# the top's side of the row and sum ports
# Clock gates are sequential too, but a delay in front of one would move every register behind it.
proc registers_of {cells} {
  set found {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || ![get_property $cell is_sequential]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend found [get_full_name $cell]
  }
  return $found
}
set partitions [lmap cell [get_cells -filter "ref_name == cmb_part"] { get_full_name $cell }]
set part_inputs {}
foreach part $partitions {
  foreach pin [get_pins -of_objects [get_cells $part] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {clk scan_en} && ![string match scan_in* $name]} { lappend part_inputs $pin }
  }
}
set drivers [registers_of [get_fanin -to $part_inputs -startpoints_only -only_cells]]
set interface [lsort -unique [concat $drivers \
  [registers_of [get_fanout -from [get_ports {row_valid row_token* row_expert* row_gate* row_end}] -endpoints_only -only_cells]] \
  [registers_of [get_fanin -to [get_ports {sum_valid sum_token* sum_end}] -startpoints_only -only_cells]]]]

# the partition that each driving register serves, where it serves one alone
set owner {}
foreach name $drivers {
  set parts {}
  foreach pin [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] -endpoints_only] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $partitions} { lappend parts $cell }
  }
  set parts [lsort -unique $parts]
  if {[llength $parts] == 1} { dict lappend owner [lindex $parts 0] $name }
}


# the partitions whose leaves each interface register is held to, and which of their port registers: a spine
# register serves one partition's command registers, the others all partitions' data registers
set aim_parts {}
set aim_kind {}
foreach name $interface {
  dict set aim_parts $name $partitions
  dict set aim_kind $name data
}
dict for {part names} $owner {
  foreach name $names {
    dict set aim_parts $name [list $part]
    dict set aim_kind $name command
  }
}

# spread of the interface registers against their partitions' leaves at both corners
proc report_spread {stage} {
  set spread [open $::out/$stage.spread.txt w]
  set registers [open $::out/$stage.spread.tsv w]
  foreach corner {SS FF} {
    set leaves {}
    foreach kind {command data} {
      foreach part $::partitions { dict set leaves $kind $part [leaf_arrival $part/clk $corner $kind] }
    }
    set offsets {}
    foreach name $::interface {
      set kind [dict get $::aim_kind $name]
      set target [mean [lmap part [dict get $::aim_parts $name] { dict get $leaves $kind $part }]]
      set at [arrival [get_pins $name/CLK] $corner]
      lappend offsets [expr {$at - $target}]
      puts $registers [format "%s\t%s\t%.1f\t%.1f" $corner $name $at [lindex $offsets end]]
    }
    puts $spread [format "%s: %d interface registers from %+.1f to %+.1f ps of their partitions' leaf arrival, partition data leaves %.1f to %.1f ps" \
      $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
      [tcl::mathfunc::min {*}[dict values [dict get $leaves data]]] [tcl::mathfunc::max {*}[dict values [dict get $leaves data]]]]
  }
  close $spread
  close $registers
}

