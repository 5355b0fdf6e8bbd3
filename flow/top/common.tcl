source flow/top/settings.tcl
if {[info exists env(TOP_SETTINGS)]} { source $env(TOP_SETTINGS) }
set out $env(TOP_OUT)

proc read_libraries {} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_lef $::env(PART_LEF)
  foreach lib $::env(LIBS_SS) { read_liberty $lib }
  read_liberty $::env(MACRO_LIB_TT)
  read_liberty $::env(VIEW_OUT)/cmb_part_SS.lib
  # synthesis's list, less the scan flops that the floorplan puts in
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # clock nets will route on M5, whose resistance is well under the platform's clock estimate
  set_wire_rc -clock -layer M5
}

proc write_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

proc report_stage {name} {
  set file $::out/$name.timing.txt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_cell_usage > $::out/$name.cells.txt
  puts "$name: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
}

# Repairs time the scan links with the functional paths. scan_en leaves its case analysis and takes the scan
# ports' share of the period against the core clock, as in the shift mode, so that its buffer tree is repaired
# for setup and hold too. Its paths into the register port keep the crossings' bound of one core period.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set core [at_mean_arrival clk]
  set_input_delay {*}$core -max [expr {0.4 * $::env(CORE_PERIOD_PS)}] $port
  set_input_delay {*}$core -min 0 $port
}

# Both corners for the tree and its repairs: setup at the slow one, hold at both.
proc read_corner_libraries {} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_lef $::env(PART_LEF)
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $::env(LIBS_SS) { read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib] }
    read_liberty -corner $corner $::env(MACRO_LIB_TT)
    read_liberty -corner $corner $::env(VIEW_OUT)/cmb_part_$corner.lib
  }
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
}

# Hold repair may take the kit's delay cells, which synthesis and the other repairs keep out with the rest of
# the narrow cells: one of them holds a pin as long as two or three of the buffers that it would take otherwise.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[llength $delay_cells] == 0} { error "no delay cells in the libraries" }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -skip_cell_moves
  set_dont_use $delay_cells
}

# A spare cluster's cells and its tie cells, one for each spare_tie_inputs inputs of the others
proc spare_cluster_masters {cells} {
  set db [ord::get_db]
  set inputs 0
  foreach name $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name is not in the libraries" }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] in {CLK SE SI}} continue
      incr inputs
    }
  }
  set ties [expr {int(ceil(double($inputs) / $::spare_tie_inputs))}]
  concat $cells [lrepeat $ties $::spare_tie]
}

# worst setup slack between registers of the merge loop
proc loop_slack {{corner SS}} {
  set registers {}
  foreach cell [get_cells u_merge.*] {
    if {[get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} { lappend registers $cell }
  }
  set worst 1e30
  foreach path [find_timing_paths -from $registers -to $registers -path_delay max -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
