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
