source flow/part_common.tcl

read_corner_libraries
read_db $out/detail_place.odb
read_constraints $env(PART_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Each register file port is clocked through a gate of its own. The four gates leave the clock net while the
# tree is built and hang on the register files' branch afterwards, so that the gates add no delay behind the
# registers' leaves.
set gate_clock_pins {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {wclk rclk} {
    set macro_pin [$inst findITerm $pin_name]
    lappend macro_clock_pins $macro_pin
    set gated_net [$macro_pin getNet]
    if {$gated_net eq "NULL"} { error "[$inst getName]/$pin_name is not connected" }
    set driver ""
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      error "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    set gate_clock [$driver findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} { error "clock gate [$driver getName] is not on the clock net" }
    lappend gate_clock_pins $gate_clock
  }
}
set gate_clock_pins [lsort -unique $gate_clock_pins]
if {[llength $gate_clock_pins] != 4} { error "expected four register file clock gates, found [llength $gate_clock_pins]" }
foreach iterm $gate_clock_pins { $iterm disconnect }

# Clock gates sit in the tree above most registers, so they take the fastest threshold of their size.
set gates_swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[LR]$} $name -> size]} continue
  set faster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  if {$faster eq "NULL"} { error "no SLVT twin of $name" }
  $inst swapMaster $faster
  incr gates_swapped
}
puts "clock gates moved to SLVT: $gates_swapped"

foreach iterm $gate_clock_pins {
  [$iterm getInst] swapMaster [[ord::get_db] findMaster $register_file_gate]
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -no_inverters

# The register files' gates hang on the root buffer's net through a buffer of their own beside the register
# files' clock pins. The register files are then clocked ahead of the registers, which covers half of their 50 ps
# hold without padding, while their inputs keep over 800 ps of setup slack. Each gate's enable comes from a
# register and must settle before that early edge.
set root_loads [$clock_net getITerms]
if {[llength $root_loads] != 1} { error "the clock port drives [llength $root_loads] pins, not one root buffer" }
set root_net [[[[lindex $root_loads 0] getInst] findITerm Y] getNet]
set macro_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] register_file_clock_buffer]
set macro_clock [odb::dbNet_create $block register_file_clock]
$macro_clock setSigType CLOCK
[$macro_buffer findITerm A] connect $root_net
[$macro_buffer findITerm Y] connect $macro_clock
foreach iterm $gate_clock_pins { $iterm connect $macro_clock }

# The buffer switches 100 fF every cycle, so it sits under the last core M5 supply strap before the keep-out.
# At the keep-out's edge its current ran 3 um along the M1 and M2 rails, which dropped 7 mV.
lassign [[lindex $macro_clock_pins 0] getAvgXY] found pin_x pin_y
set halo [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
set buffer_width [[$macro_buffer getMaster] getWidth]
set limit [expr {$pin_x - $halo - $buffer_width / 2}]
set strap_x {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    if {[$box yMin] > $pin_y || [$box yMax] < $pin_y} continue
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center <= $limit && ($strap_x eq "" || $center > $strap_x)} { set strap_x $center }
  }
}
if {$strap_x eq ""} { error "no VDD strap on M5 west of the register files at y $pin_y" }
$macro_buffer setLocation [expr {$strap_x - $buffer_width / 2}] $pin_y
$macro_buffer setPlacementStatus PLACED
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner SS -digits 1 > $out/cts.clock.txt
report_clock_latency -corner FF -digits 1 >> $out/cts.clock.txt
report_clock_skew -digits 1 >> $out/cts.clock.txt
report_clock_skew -hold -digits 1 >> $out/cts.clock.txt
report_stage tree

# Port budgets now count from the mean leaf arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan is off by case analysis in the functional constraints. Freeing it here, with the enable at the scan
# ports' share of the period, times the shift paths too, so that the scan links and the enable get hold repair,
# which sign-off checks in the shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $env(CORE_PERIOD_PS)}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# The register files' early clock must cover their input hold unaided, so repair may not touch their inputs.
set drivers_before [register_file_drivers $block]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

check_register_file_drivers $drivers_before

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage cts
report_utilization
write_stage cts
