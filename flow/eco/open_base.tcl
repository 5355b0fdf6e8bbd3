read_timing_setup $env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# base timing on extracted wires
source flow/extraction.tcl
extract_for_timing $out/base.spef {SS FF}
set base_loop [loop_slack]
puts [format "base: merge loop setup %.1f ps at SS" $base_loop]
