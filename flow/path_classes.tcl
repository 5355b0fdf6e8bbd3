set level $env(CLASS_LEVEL)
set out $env(CLASS_OUT)
file mkdir $out

# libraries and the placed layout
foreach lef $env(LEF_FILES) { read_lef $lef }
foreach lib [concat $env(LIBS_SS) $env(MACRO_LIB_TT)] { read_liberty $lib }
if {$level eq "cmb_top"} {
  read_lef $env(CLASS_VIEWS)/cmb_part.lef
  read_liberty $env(CLASS_VIEWS)/cmb_part_SS.lib
}
read_def $env(CLASS_DEF)
read_sdc constraints/$level.func.sdc

# wires estimated from the placement, clocks ideal, as at the flow's detailed placement
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc threshold_of {master} {
  foreach {suffix name} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$suffix $master]} { return $name }
  }
  return other
}

# Launch is the register's clock to output, a partition's clock to pin, or the port's input delay. A point on
# the same instance as the one before it ends a cell arc, any other point a wire.
proc path_figures {path} {
  set launch 0.0
  set cell_delay 0.0
  set wire_delay 0.0
  set depth 0
  set mix [dict create SLVT 0 LVT 0 RVT 0 other 0]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous eq ""} {
      set launch $time
      if {![$pin is_top_level_port]} { dict incr mix [threshold_of [get_name [[$pin instance] cell]]] }
    } elseif {![$pin is_top_level_port] && ![$previous is_top_level_port] && [$pin instance] eq [$previous instance]} {
      set cell_delay [expr {$cell_delay + $time - $previous_time}]
      incr depth
      dict incr mix [threshold_of [get_name [[$pin instance] cell]]]
    } else {
      set wire_delay [expr {$wire_delay + $time - $previous_time}]
    }
    set previous $pin
    set previous_time $time
  }
  list $launch $depth $cell_delay $wire_delay $mix
}

# The worst path of a class with its figures, the endpoints that miss and their total, and the path itself.
proc report_class {name arguments} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    puts $::table [format "%-36s no path" $name]
    return
  }
  set missing 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr missing
      set total [expr {$total + $slack}]
    }
  }
  set worst [lindex $paths 0]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  lassign [path_figures $worst] launch depth cell_delay wire_delay mix
  puts $::table [format "%-36s %8.1f %5d %9.1f  %-44s %-44s %3d %7.1f %7.1f %7.1f  %s" $name [get_property $worst slack] \
    $missing $total [get_full_name $start] [get_full_name $end] $depth $launch $cell_delay $wire_delay \
    [join [lmap vt {SLVT LVT RVT} { format "%s %d" $vt [dict get $mix $vt] }] ", "]]
  puts $::paths "$name\n"
  with_output_to_variable text [list report_checks -path_delay max -from $start -to $end -format full \
    -fields {fanout cap slew input_pins} -digits 1]
  puts $::paths $text
}

proc cells_named {patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[get_cells -quiet $pattern] }
  return $found
}

proc pins_named {patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[get_pins -quiet $pattern] }
  if {![llength $found]} { error "no pin matches $patterns" }
  return $found
}

proc flops_named {patterns} {
  lmap cell [cells_named $patterns] {
    expr {[string match *DF* [get_property $cell ref_name]] ? $cell : [continue]}
  }
}

# data and clock gate enables of the cells that a pattern names
proc inputs_of {patterns} {
  pins_named [concat [lmap pattern $patterns { string cat $pattern /D }] [lmap pattern $patterns { string cat $pattern /ENA }]]
}

set table [open $out/classes.txt w]
set paths [open $out/paths.txt w]
puts $table [format "%-36s %8s %5s %9s  %-44s %-44s %3s %7s %7s %7s  %s" class slack miss tns startpoint endpoint \
  dep launch cells wires "cells by threshold"]

if {$level eq "cmb_top"} {
  set merge_flops [flops_named u_merge.*]
  set clock_flops [lmap cell [all_registers -cells -clock clk -edge_triggered] {
    expr {[string match u_merge.* [get_full_name $cell]] ? [continue] : $cell}
  }]

  # merge loop and the rest of the west region
  report_class "merge loop" [list -from $merge_flops -to [pins_named u_merge.*/D]]
  report_class "west: into the merge from outside" [list -from [concat $clock_flops [all_inputs]] -to [inputs_of u_merge.*]]
  foreach {name prefix} {"west: pass control" u_pass "west: input stage" u_input "west: key store" u_key_store
                         "west: pop sequencer" u_pop "west: credits" u_credit "west: core registers" u_core_regs} {
    report_class $name [list -from [get_clocks clk] -to [inputs_of $prefix.*]]
  }

  # row beats into the partitions, through their views
  report_class "row_valid into the partitions" [list -from [get_ports row_valid] -to [pins_named u_part*/row_valid]]
  report_class "row_data into the partitions" [list -from [get_ports row_data*] -to [pins_named u_part*/row_data*]]

  # spine
  set command_pins [pins_named {u_part*/wr_* u_part*/rd_* u_part*/part_rst_n}]
  report_class "pop command to spine" [list -from [flops_named u_pop.command*] -to [inputs_of spine*]]
  report_class "spine registers, any source" [list -to [inputs_of spine*]]
  report_class "spine to partition commands" [list -to $command_pins]

  # crossings and resets, bounded to one core period
  report_class "crossing clk to reg_clk" [list -from [get_clocks clk] -to [get_clocks reg_clk]]
  report_class "crossing reg_clk to clk" [list -from [get_clocks reg_clk] -to [get_clocks clk]]
  report_class "reset inputs" [list -from [get_ports {rst_n reg_rst_n}]]
  report_class "register port" [list -from [get_clocks reg_clk] -to [get_clocks reg_clk]]

  # outputs
  report_class "sum_valid, sum_token, sum_end" [list -to [get_ports {sum_valid sum_token* sum_end}]]
  report_class "sum_data from the partitions" [list -to [get_ports sum_data*]]
  report_class "credit_return" [list -to [get_ports credit_return*]]

  # The scan inputs of the flops keep their setup check in functional mode, where a chain's hop is timed at
  # the core period.
  report_class "scan hops (functional mode)" [list -to [pins_named {*/SI u_part*/scan_in*}]]
} else {
  # inputs from the top
  report_class "row_valid input" [list -from [get_ports row_valid]]
  report_class "row_data input" [list -from [get_ports row_data*]]
  report_class "command inputs" [list -from [get_ports {wr_* rd_* part_rst_n}]]

  # datapath stages from the multiplier to the output register
  report_class "multiplier" [list -to [inputs_of product_q*]]
  report_class "register file inputs" [list -to [pins_named {u_sram*.u_mem/w* u_sram*.u_mem/r*}]]
  report_class "conversion" [list -to [inputs_of {element_q* element_valid_q* element_close_q*}]]
  foreach stage {1 2 3} {
    set stage_prefix g_accumulator*.u_accumulator.u_level$stage
    set align [lmap name {big_significand_q big_exponent_q small_aligned_q sign_q subtract_q nan_q infinity_q zero_sign_q hold_q} {
      string cat $stage_prefix . $name *
    }]
    report_class "accumulator level $stage, align" [list -to [inputs_of $align]]
    report_class "accumulator level $stage, add and round" [list -to [inputs_of $stage_prefix.sum*]]
  }
  report_class "segment control" [list -to [inputs_of u_segment.*]]
  report_class "BF16 rounding" [list -to [inputs_of {rounded_q* rounded_valid_q*}]]
  report_class "output register" [list -to [inputs_of sum_data*]]
  report_class "sum_data outputs" [list -to [get_ports sum_data*]]
  report_class "scan hops (functional mode)" [list -to [pins_named */SI]]
}
close $paths

# design figures
set block [ord::get_db_block]
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || ![string match *_ASAP7_* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
  if {[string match spare_* [$inst getName]]} { incr spares }
}
puts $table ""
puts $table [format "period %s ps, setup wns %.1f ps, tns %.1f ps, %d endpoints missing, hold wns %.1f ps (SS, ideal clocks)" \
  $env(CORE_PERIOD_PS) [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min]]
puts $table [format "cells %d (%d of them spares), SLVT %d, %.1f %% (fill, taps and macros left out)" \
  $cells $spares $slvt [expr {100.0 * $slvt / $cells}]]
close $table
