foreach {name default} {PART_SETTINGS flow/part_settings.tcl PART_PDN flow/part_pdn.tcl} {
  if {![info exists env($name)]} { set env($name) $default }
}
source $env(PART_SETTINGS)
set out $env(PART_OUT)

proc read_libraries {} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  set_dont_use $::dont_use
}

# slow corner for setup, fast corner for hold; the register file has its typical view in both
proc read_corner_libraries {} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIB_TT)] { read_liberty -corner $corner $lib }
  }
  set_dont_use $::dont_use
}

# A query in the constraints that finds nothing stops the run, so a renamed port or cell can't drop its constraint.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [format {
      set found [::loose_%1$s {*}$args]
      if {![llength $found]} { error "constraint query '%1$s $args' matches nothing" }
      return $found
    } $query]
  }
  set failed [catch { read_sdc $file } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { error $message }
}

proc check_constraints {stage} {
  set file $::out/$stage.check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
  set channel [open $file]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    puts $findings
    error "check_setup found gaps in the constraints"
  }
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock nets are estimated on M5, whose resistance is well under the platform's figure for clock wires.
  set_wire_rc -clock -layer M5
}

proc write_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

proc report_stage {name} {
  set file $::out/$name.timing.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_cell_usage > $::out/$name.cells.txt
  puts "$name: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
}

# cells, taps and macros over the core, fill left out, as the sign-off placement figure counts them
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    if {[string match *_SL [$master getName]]} { incr slvt }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match SDFH* [$master getName]]} { incr flops }
  }
  set line [format "utilization %.1f%% (%.1f of %.1f um2), %d cells, %d scan flops, %.1f%% SLVT" \
    [expr {100 * $used / $core_area}] $used $core_area $cells $flops [expr {100.0 * $slvt / $cells}]]
  puts $line
  set channel [open $::out/utilization.txt w]
  puts $channel $line
  close $channel
}

# drivers of the register files' inputs, clock pins aside, to show that repair left them alone
proc register_file_drivers {block} {
  set drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {wclk rclk}} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { lappend drivers "[$inst getName]/[[$iterm getMTerm] getName] [[$driver getInst] getName]" }
      }
    }
  }
  return $drivers
}

proc check_register_file_drivers {drivers_before} {
  set changed 0
  foreach before $drivers_before after [register_file_drivers [ord::get_db_block]] {
    if {$before ne $after} {
      puts "register file input repaired: $before, now $after"
      incr changed
    }
  }
  if {$changed > 0} { error "repair changed the drivers of $changed register file inputs" }
  puts "register file inputs kept their drivers: [llength $drivers_before]"
}
