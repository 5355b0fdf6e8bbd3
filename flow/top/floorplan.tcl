source flow/top/common.tcl

read_libraries
read_verilog $env(TOP_NETLIST)
link_design $design
read_sdc $env(TOP_SDC)
set_wire_values

# partitions, west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmb_part"} continue
  if {![regexp {(\d+)} [$inst getName] -> index]} { error "partition [$inst getName] has no column number" }
  lappend partitions [list $index $inst]
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] { lindex $pair 1 }]
if {[llength $partitions] != $partition_count} { error "expected $partition_count partitions, found [llength $partitions]" }
set master [[lindex $partitions 0] getMaster]
set part_width [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]

# outline from the partition's own size
proc grid_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set part_pitch [grid_up [expr {$part_width + $channel_width}] $macro_grid]
set last_right [expr {$west_width + ($partition_count - 1) * $part_pitch + $part_width}]
set die_width [grid_up [expr {$last_right + $east_margin}] $macro_grid]
set die_height [expr {$south_strip + $part_height + $north_band}]
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um at a pitch of %.3f um" \
  $die_width $die_height $part_width $part_height $part_pitch]

# outline and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $site
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each partition stands above its own 128 data pins, all in the same orientation so that their pin order
# matches the south edge. place_macro refuses a place outside the core or over another partition.
set column 0
foreach inst $partitions {
  set x [expr {$west_width + $column * $part_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation $macro_orient -exact
  $inst setPlacementStatus FIRM
  incr column
}

# taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# power grid
source flow/top/pdn.tcl

# pins
source flow/top/pins.tcl

# scan flops in place of plain ones
source flow/part_scan_swap.tcl

# placement regions, once the flops have their final cells
source flow/top/regions.tcl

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
# check_setup also lists the first stages of the reset synchronizers, whose only path is the asynchronous
# reset under its setup bound and without hold, so an endpoint that a timed setup path reaches passes. The
# partitions' scan outputs have no arcs in their views until the partition chains are stitched.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $out/floorplan.check_setup.txt
set findings {}
foreach line [split [read [set channel [open $out/floorplan.check_setup.txt]]] \n][close $channel] {
  set line [string trim $line]
  if {$line eq "" || [string match {Warning: There are * unconstrained endpoints.} $line]} continue
  if {[regexp {^scan_out\[(\d+)\]$} $line -> chain] && $chain < $partition_count * 3} continue
  set pin [get_pins -quiet $line]
  if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
  lappend findings $line
}
if {[llength $findings]} { puts [join $findings \n]; error "check_setup found gaps in the constraints" }

report_stage floorplan
write_stage floorplan
