# The extractor takes via resistance from the technology database, where the LEF leaves it at zero, so the
# platform's figures for the estimates go into the database too.
proc set_cut_resistance {} {
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set found 0
  foreach line [split [read $source] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr found
    }
  }
  close $source
  if {!$found} { error "the platform's RC settings give no via resistance" }
}

# Timing reads the extracted wires back from SPEF, once for each corner. Left in memory after extraction, they
# put the routed partition's mean clock arrival at 122.5 ps at SS, against 161.1 ps read back from the same
# extraction and 160.4 ps by sign-off's, and the views carried that into the top's interface trim.
proc extract_for_timing {spef corners} {
  set_cut_resistance
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  if {![llength $corners]} {
    read_spef $spef
    return
  }
  foreach corner $corners { read_spef -corner $corner $spef }
}
