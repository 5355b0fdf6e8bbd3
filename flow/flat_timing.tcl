set out $env(FLAT_OUT)
set period [expr {double($env(CORE_PERIOD_PS))}]
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set clock_budget 15.0
set port_window [expr {0.05 * $period}]

proc corner_libraries {corner} {
  set libs [lmap lib $::env(LIBS_SS) { string map [list _SS_ _${corner}_] $lib }]
  concat $libs $::env(MACRO_LIB_TT)
}

# one level: its netlist, and its wires estimated from where its cells stand
if {[info exists env(FLAT_LEVEL)]} {
  set level $env(FLAT_LEVEL)
  foreach lib [corner_libraries SS] { read_liberty $lib }
  if {$level eq "cmb_top"} { read_liberty $env(VIEW_OUT)/cmb_part_SS.lib }
  read_db $env(FLAT_LEVEL_DB)
  write_verilog $out/$level.v
  source $env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/$level.estimated.spef
  puts "$level: netlist and estimated parasitics from $env(FLAT_LEVEL_DB)"
  exit
}

# both levels linked, each partition instance annotated from its own level's parasitics
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_verilog $env(FLAT_PART_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design -hier cmb_top
read_spef $env(FLAT_TOP_SPEF)
foreach instance $partitions { read_spef -path $instance $env(FLAT_PART_SPEF) }
set ::clock_tree_built 1
set top_sdc constraints/cmb_top.$mode.sdc
if {$mode eq "shift" && [info exists env(FLAT_TOP_SHIFT_SDC)]} { set top_sdc $env(FLAT_TOP_SHIFT_SDC) }
read_sdc $top_sdc
set_propagated_clock [all_clocks]

set failures 0
proc judge {passed message} {
  puts "[expr {$passed ? {ok  } : {FAIL}}]  $::mode $::corner  $message"
  if {!$passed} { incr ::failures }
}
puts "parasitics: partition $env(FLAT_PART_SOURCE), top $env(FLAT_TOP_SOURCE)"

# worst setup and hold paths across the partition boundary
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin is_clock]} continue
    lappend boundary $pin
  }
}
set report $out/$mode.$corner.paths.txt
file delete $report
foreach {side name} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    judge 0 "$name: no constrained path crosses the partition boundary"
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  judge [expr {$slack >= 0}] [format "%s slack %+.1f ps across the boundary, %s to %s" $name $slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -through $boundary -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
}

# clock arrival at a register, midway between its early and late rising edges
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_property $pin instance]
    set cell [get_property $instance ref_name]
    if {![string match SDFH* $cell]} continue
    foreach clock_pin [get_pins -of_objects $instance] {
      if {[get_property $clock_pin is_register_clock]} { lappend found $clock_pin }
    }
  }
  return [lsort -unique $found]
}

proc registers_after {objects} {
  clock_pins [get_fanout -from $objects -endpoints_only]
}

proc registers_before {objects} {
  clock_pins [get_fanin -to $objects -startpoints_only]
}

# Each interface has port registers at both levels. Those of the top must sit within the clock budget of the
# partitions' mean arrival, and all of them within the port-register window of the interface's mean.
proc interface {name pins} {
  set top {}
  set part {}
  foreach pin $pins {
    set time [arrival $pin]
    if {[string match u_part* [get_full_name $pin]]} { lappend part $time } else { lappend top $time }
  }
  if {![llength $top] || ![llength $part]} {
    judge 0 "$name: [llength $top] top and [llength $part] partition port registers found"
    return
  }
  set all [concat $top $part]
  set part_mean [expr {[tcl::mathop::+ {*}$part] / [llength $part]}]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set offsets [lmap time $top { expr {$time - $part_mean} }]
  set top_offset [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
  set window [tcl::mathfunc::max {*}[lmap time $all { expr {abs($time - $mean)} }]]
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  judge [expr {$top_offset <= $::clock_budget && $window <= $::port_window}] [format \
    "%s: %d top and %d partition registers, spread %.1f ps, top %+.1f to %+.1f ps from the partitions' mean (budget %.0f), all within %.1f ps of the mean (window %.1f)" \
    $name [llength $top] [llength $part] $spread [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    $::clock_budget $window $::port_window]
}

# The walk from a port stops at a partition's pins, so each level's registers are found from its own side.
proc partition_pins {patterns} {
  set found {}
  foreach instance $::partitions {
    foreach pattern $patterns { lappend found {*}[get_pins $instance/$pattern] }
  }
  return $found
}
set row_pins [partition_pins {row_valid row_data*}]
set sum_pins [partition_pins {sum_data*}]
interface "row input" [concat [registers_after [get_ports {row_valid row_token* row_expert* row_gate* row_end}]] \
  [registers_after $row_pins]]
interface "sum output" [concat [registers_before [get_ports {sum_valid sum_token* sum_end}]] [registers_before $sum_pins]]

# Each partition's command registers are fed only by its own spine registers, so each pair is an interface.
foreach instance $partitions {
  set command_pins {}
  foreach pattern {wr_gate* wr_valid wr_slot* rd_valid rd_slot* rd_close part_rst_n} {
    lappend command_pins {*}[get_pins $instance/$pattern]
  }
  interface "spine to command, $instance" [concat [registers_before $command_pins] [registers_after $command_pins]]
}

# Arrivals at the partitions' pins against the partition's port budgets, both counted from each partition's
# mean clock arrival. An output's figure is the time that the top takes from the pin to its port, with the
# port's own budget. A partition signed off on budgets that the top does not keep would hide a miss.
set part_sdc [expr {[info exists env(FLAT_PART_SDC)] ? $env(FLAT_PART_SDC) : "constraints/cmb_part.func.sdc"}]

proc partition_budgets {file} {
  set source [open $file]
  set budgets ""
  foreach line [split [read $source] \n] {
    if {[regexp {^set budget \{(.*)\}$} $line -> budgets]} break
  }
  close $source
  if {$budgets eq ""} { error "$file sets no port budgets" }
  return $budgets
}

proc partition_pins_of {instance patterns} {
  set pins {}
  foreach pattern $patterns { lappend pins {*}[get_pins $instance/$pattern] }
  return $pins
}

proc pin_times {pins} {
  set arrivals {}
  set required {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {$arrival eq "" || $slack eq "" || abs($slack) > 1e6} continue
      lappend arrivals $arrival
      lappend required [expr {$arrival + $slack}]
    }
  }
  list $arrivals $required
}

if {$mode eq "func" && $corner eq "SS"} {
  set budget [partition_budgets $part_sdc]
  set setup_uncertainty 35.0
  foreach {group patterns} {part_rst_n part_rst_n command {wr_gate* wr_valid wr_slot* rd_valid rd_slot* rd_close}
                            row_valid row_valid row_data row_data* sum_data sum_data*} {
    set worst ""
    foreach instance $partitions {
      set means [lmap pin [clock_pins [get_pins $instance/*/CLK]] { arrival $pin }]
      set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
      lassign [pin_times [partition_pins_of $instance $patterns]] arrivals required
      if {![llength $arrivals]} {
        judge 0 "partition budgets: no timed pin of $group on $instance"
        continue
      }
      if {$group eq "sum_data"} {
        set figure [expr {$period - $setup_uncertainty + $mean - [tcl::mathfunc::min {*}$required]}]
      } else {
        set figure [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
      }
      if {$worst eq "" || $figure > [lindex $worst 0]} { set worst [list $figure $instance] }
    }
    if {$worst ne ""} {
      lassign $worst figure instance
      judge [expr {$figure <= [dict get $budget $group]}] [format "partition budget %s: %.1f ps measured on %s, budget %s ps" \
        $group $figure $instance [dict get $budget $group]]
    }
  }
}

# In scan shift the pairs of scan_en's delay on one clock with the other clock's registers are cut. Every other
# path between the clocks must keep its bound, and each cut must take paths that are there without it. The cuts
# are taken away here, so this comes after every other check of the cut paths.
if {$mode eq "shift"} {
  set port [get_ports scan_en]
  foreach {from to} {clk reg_clk reg_clk clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set loose [lmap end $ends { if {[$end is_path_delay]} continue; get_full_name [get_property $end endpoint] }]
    judge [expr {[llength $ends] && ![llength $loose]}] [format "crossing %s to %s: %d of %d ends bounded%s" $from $to \
      [expr {[llength $ends] - [llength $loose]}] [llength $ends] [expr {[llength $loose] ? ", first loose end [lindex $loose 0]" : ""}]]
  }
  foreach {from to} {clk reg_clk reg_clk clk} {
    unset_path_exceptions -from [get_clocks $from] -through $port -to [get_clocks $to]
    set cut [find_timing_paths -from [get_clocks $from] -through $port -to [get_clocks $to] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    judge [expr {[llength $cut] > 0}] [format "scan_en cut from %s to %s takes %d ends" $from $to [llength $cut]]
  }
}

# scan_en at the partitions' pins against the partition's shift budget, from its mean clock arrival. The
# partitions' registers are on clk alone, so the port's delay against reg_clk is taken off for these figures.
set part_shift_sdc [expr {[info exists env(FLAT_PART_SHIFT_SDC)] ? $env(FLAT_PART_SHIFT_SDC) : "constraints/cmb_part.shift.sdc"}]

proc scan_enable_budget {file} {
  set source [open $file]
  set budget ""
  foreach line [split [read $source] \n] {
    if {[regexp {^set scan_enable_budget ([0-9.]+)$} $line -> budget]} break
  }
  close $source
  if {$budget eq ""} { error "$file sets no scan_en budget" }
  return $budget
}

if {$mode eq "shift"} {
  unset_input_delay -clock reg_clk [get_ports scan_en]
  set latest_allowed [scan_enable_budget $part_shift_sdc]
  set latest ""
  set earliest ""
  foreach instance $partitions {
    set means [lmap pin [clock_pins [get_pins $instance/*/CLK]] { arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set pin [get_pins $instance/scan_en]
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        judge 0 "partition budget scan_en: no arrival at $instance/scan_en"
        continue
      }
      if {$latest eq "" || $late - $mean > [lindex $latest 0]} { set latest [list [expr {$late - $mean}] $instance] }
      if {$earliest eq "" || $early - $mean < [lindex $earliest 0]} { set earliest [list [expr {$early - $mean}] $instance] }
    }
  }
  if {$latest ne "" && $earliest ne ""} {
    judge [expr {[lindex $latest 0] <= $latest_allowed}] [format \
      "partition budget scan_en, latest: %.1f ps after the partition's mean clock arrival on %s, budget %.0f ps" \
      {*}$latest $latest_allowed]
    judge [expr {[lindex $earliest 0] >= 0}] [format \
      "partition budget scan_en, earliest: %+.1f ps from the partition's mean clock arrival on %s, budget 0 ps" \
      {*}$earliest]
  }
}

if {$failures} {
  puts "FLAT TIMING FAIL $mode $corner $failures"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
