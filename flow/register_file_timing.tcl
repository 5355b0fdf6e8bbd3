source flow/part_common.tcl

# one corner a session, from sign-off's parasitics of that corner
set corner $env(RF_CORNER)
foreach lef $env(LEF_FILES) { read_lef $lef }
foreach lib [concat $env(LIBS_$corner) $env(MACRO_LIB_TT)] { read_liberty $lib }
read_db $env(RF_DATABASE)
set ::clock_tree_built 1
read_constraints $env(PART_SDC)
set_propagated_clock [all_clocks]
read_spef $env(RF_SPEF)

set failed 0
proc judge {ok text} {
  if {$ok} { puts "ok    $text" } else { puts "FAIL  $text"; incr ::failed }
}

set gate_enables [get_pins -quiet u_sram*_gate.u_icg/ENA]
set file_inputs [get_pins -quiet -filter "direction == input" u_sram*.u_mem/*]
set file_clocks [get_pins -quiet {u_sram*.u_mem/wclk u_sram*.u_mem/rclk}]
judge [expr {[llength $gate_enables] == 4}] "$corner: [llength $gate_enables] register file gates"
judge [expr {[llength $file_clocks] == 4}] "$corner: [llength $file_clocks] register file clock pins"

# Repair would show as a buffer between a register and a register file input. Tied inputs are not counted.
set driven 0
set buffered {}
foreach pin $file_inputs {
  if {[get_property $pin lib_pin_name] in {wclk rclk}} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match TIE* [get_property $cell ref_name]]} continue
    incr driven
    if {[string match BUF* [get_property $cell ref_name]] || [string match HB* [get_property $cell ref_name]]} {
      lappend buffered [get_full_name $pin]
    }
  }
}
judge [expr {$driven == 144}] "$corner: $driven driven register file inputs"
judge [expr {[llength $buffered] == 0}] "$corner: [llength $buffered] register file inputs behind a buffer [lrange $buffered 0 3]"

# clock arrival at the register files and the mean over the registers
set arrivals {}
foreach pin $file_clocks {
  lappend arrivals "[get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]]"
}
set total 0.0
set registers [all_registers -edge_triggered -clock_pins]
foreach pin $registers {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
puts "$corner: clock arrival (ps) at the register files: [join $arrivals {, }]; mean over [llength $registers] registers [format %.1f [expr {$total / [llength $registers]}]]"

if {$corner eq "FF"} {
  set path [find_timing_paths -path_delay min -to $file_inputs]
  set slack [get_property $path slack]
  judge [expr {$slack >= 0}] "FF: input hold of the register files [format %+.1f $slack] ps, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay min -to $file_inputs -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -to $file_inputs -digits 1
} else {
  set path [find_timing_paths -path_delay max -to $gate_enables]
  set slack [get_property $path slack]
  judge [expr {$slack >= 0}] "SS: enable setup at the gates [format %+.1f $slack] ps, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay max -to $gate_enables -group_path_count 4 -format end -digits 1
  report_checks -path_delay max -to $gate_enables -digits 1
}

if {$failed} {
  puts "REGISTER FILES FAIL $corner"
  exit 1
}
puts "REGISTER FILES PASS $corner"
