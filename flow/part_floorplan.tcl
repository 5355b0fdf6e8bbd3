source flow/part_common.tcl

read_libraries
read_verilog $env(PART_NETLIST)
link_design $design
read_constraints $env(PART_SDC)
set_wire_values

# outline and rows
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site $site
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# register files
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_edge $core_top

# The register files' pins lie on M4 tracks only when their origin is on the M4 pitch.
set macro_pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set macros {}
foreach name $macro_names {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one register file under $name, found [llength $found]" }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$core_right - $width}]
  set y [expr {floor(($top_edge - $height) / $macro_pin_pitch + 1e-6) * $macro_pin_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient -exact
  $inst setPlacementStatus FIRM
  lappend macros $inst
  set top_edge $y
}

# keep-outs beside the register files
lassign $macro_halo halo_x halo_y
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {min([$box xMax] + round($halo_x * $dbu), round($core_right * $dbu))}] \
    [expr {min([$box yMax] + round($halo_y * $dbu), round($core_top * $dbu))}]
}

# macro legality
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "[$inst getName] is off the manufacturing grid" }
  if {[$inst getOrient] ne $macro_orient} { error "[$inst getName] is in [$inst getOrient], not $macro_orient" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# power grid
source $env(PART_PDN)

# pins
source flow/part_pins.tcl

# scan flops in place of plain ones
source flow/part_scan_swap.tcl

# supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# constraints cover every endpoint
check_constraints floorplan

report_stage floorplan
write_stage floorplan
