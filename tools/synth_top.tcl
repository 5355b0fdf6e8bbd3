set out [lindex $argv 0]
file mkdir $out

# libraries, the partition's timing view last
set_thread_count $env(THREADS)
read_liberty -dont_use $env(DONT_USE) {*}$env(LIBS_SS)
read_liberty $env(MACRO_LIB_TT)
if {$env(PART_VIEW_SS) ne ""} { read_liberty $env(PART_VIEW_SS) }

# The partitions are hardened: each instance stays a cell, timed by its view once that exists and otherwise
# by the guesses for a black box, whose ports then come from the partition's own source.
read_rtl -top cmb_top -blackbox cmb_part {*}$env(TOP_RTL)

# Every module keeps its border, so each cell carries its module's prefix and the floorplan can hold the merge
# loop, logic included, in its region by name. With optimization across borders part of the loop's logic
# lost its prefix and was pushed out of the region, which cost 120 ps at detailed placement.
set_keep_hierarchy -all

# registers keep their names and polarity so that equivalence and the rtl checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Only the instantiated clock gates stay, so every gate has its scan enable.
set_clock_gating -off

read_sdc -read_dir $env(SIGNOFF_DIR) $env(TOP_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/cmb_top.v
