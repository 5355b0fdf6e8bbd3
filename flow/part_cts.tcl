source flow/part_common.tcl

read_corner_libraries
read_db $out/detail_place.odb
read_constraints $env(PART_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# register files off the clock net while the tree is built
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
if {[llength $macro_clock_pins] != 4} { error "expected four register file clock pins, found [llength $macro_clock_pins]" }

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew -no_inverters

# The register files hang on the root buffer's net through a buffer of their own beside their pins. They are
# clocked 25 to 35 ps ahead of the registers, which covers half of their 50 ps hold without padding, while their
# inputs keep over 800 ps of setup slack.
set root_loads [$clock_net getITerms]
if {[llength $root_loads] != 1} { error "the clock port drives [llength $root_loads] pins, not one root buffer" }
set root_net [[[[lindex $root_loads 0] getInst] findITerm Y] getNet]
set macro_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] register_file_clock_buffer]
set macro_clock [odb::dbNet_create $block register_file_clock]
$macro_clock setSigType CLOCK
[$macro_buffer findITerm A] connect $root_net
[$macro_buffer findITerm Y] connect $macro_clock
foreach iterm $macro_clock_pins { $iterm connect $macro_clock }
lassign [[lindex $macro_clock_pins 0] getAvgXY] found pin_x pin_y
set halo [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
$macro_buffer setLocation [expr {$pin_x - $halo - [[$macro_buffer getMaster] getWidth]}] $pin_y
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
set_input_delay {*}[at_mean_arrival clk] -max 470.4 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage cts
report_utilization
write_stage cts
