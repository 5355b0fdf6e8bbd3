set corner $env(VIEW_CORNER)
set out $env(HANDOFF_OUT)
file mkdir $out

# one corner per session, the partitions by their view of the same corner
foreach lef $env(LEF_FILES) { read_lef $lef }
read_lef $env(PART_LEF)
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
read_liberty $env(VIEW_OUT)/cmb_part_$corner.lib
read_db $env(TOP_OUT)/final/cmb_top.odb
puts "views of the final top at $corner"

source flow/view_constraints.tcl
set sdc $out/cmb_top.views.sdc
write_view_constraints $env(TOP_SDC) $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source $env(PLATFORM_DIR)/setRC.tcl
source flow/extraction.tcl
extract_for_timing $out/cmb_top_$corner.spef {}
write_timing_model -library_name cmb_top_$corner -cell_name cmb_top $out/cmb_top_$corner.lib
if {$corner eq "SS"} { write_abstract_lef $out/cmb_top.lef }
