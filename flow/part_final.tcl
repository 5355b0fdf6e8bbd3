source flow/part_common.tcl

read_corner_libraries
read_db $out/$env(PART_ROUTED).odb
set ::clock_tree_built 1
read_constraints $env(PART_SDC)
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the router's patches.
file mkdir $out/final
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v
write_db $out/final.odb

# timing on extracted wires
source flow/extraction.tcl
extract_for_timing $out/final.spef {SS FF}
report_stage final
report_clock_latency -corner SS -digits 1 > $out/final.clock.txt
report_clock_latency -corner FF -digits 1 >> $out/final.clock.txt
report_clock_skew -digits 1 >> $out/final.clock.txt
foreach corner {SS FF} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $out/final.$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 >> $out/final.$corner.txt
}

# register files: each enable at its gate against the early edge, and input hold at FF without repair
set gate_enables [get_pins u_sram*_gate.u_icg/ENA]
set file_inputs [get_pins -filter "direction == input" u_sram*.u_mem/*]
if {[llength $gate_enables] != 4 || [llength $file_inputs] == 0} { error "register file gates or inputs not found" }
set file $out/final.register_files.txt
report_checks -path_delay max -corner SS -to $gate_enables -group_path_count 4 -format end -digits 1 > $file
report_checks -path_delay min -corner FF -to $file_inputs -group_path_count 10 -format end -digits 1 >> $file
report_checks -path_delay min -corner FF -to $file_inputs -digits 1 >> $file
report_utilization
