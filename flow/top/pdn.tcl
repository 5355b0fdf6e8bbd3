# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 and M6 mesh belongs to the top's own rows. Blockages over the partitions keep its stripes off them
# while the grid is built, and are removed afterwards so that signals can still reach the partitions' pins.
set grid_blockages {}
set grid_block [ord::get_db_block]
set grid_m5 [[ord::get_db_tech] findLayer M5]
set pin_clearance [expr {round($south_pin_clearance * [$grid_block getDbUnitsPerMicron])}]
foreach inst [$grid_block getInsts] {
  if {[[$inst getMaster] getName] ne "cmb_part"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend grid_blockages [odb::dbObstruction_create $grid_block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # The south strip's M5 stripes end a few rows below every data pin above them. Where a stripe ran up to a pin
  # on its track, the router dropped onto the pin from M6 and broke the pin's end-of-line spacing.
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] ne $grid_m5 || [$pin_box yMin] > 0} continue
        set left [expr {[$box xMin] + [$pin_box xMin] - 48}]
        set right [expr {[$box xMin] + [$pin_box xMax] + 48}]
        lappend grid_blockages [odb::dbObstruction_create $grid_block $grid_m5 $left \
          [expr {[$box yMin] - $pin_clearance}] $right [$box yMin]]
      }
    }
  }
}

# cell rails and the M5 and M6 mesh of the top's own rows
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 columns over everything, M8 rows and M9 columns for the supply
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions join the M7 columns from their own M6 rows
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cmb_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
foreach blockage $grid_blockages { odb::dbObstruction_destroy $blockage }
