set corner $env(VIEW_CORNER)
set database $env(PART_PLACED)
set out $env(VIEW_OUT)
file mkdir $out

# one corner per session
foreach lef $env(LEF_FILES) { read_lef $lef }
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
read_db $database
puts "views of [file tail $database] at $corner"

# The input drivers are left out, because the model would otherwise count the driving cell into every arc
# and the top would see the partition's hold about 25 ps better than it is.
set sdc $out/cmb_part.views.sdc
set source [open $env(PART_SDC)]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $target $line }
}
close $source
close $target

# Once the tree is built the port budgets count from the partition's mean leaf arrival.
set stage [file rootname [file tail $database]]
if {[file tail [file dirname $database]] eq "final"} { set stage final }
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }

source $env(PLATFORM_DIR)/setRC.tcl
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cmb_part_$corner -cell_name cmb_part $out/cmb_part_$corner.lib
if {$corner eq "SS"} {
  # The default bloat merges the partition's wires beside its edge pins into blocks that the top's checker
  # counts against every wire into those pins, so the abstract keeps the shapes at their own size.
  write_abstract_lef -bloat_factor 1 $out/cmb_part.lef
}
