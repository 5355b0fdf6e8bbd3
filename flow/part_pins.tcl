# Pins are spread evenly along an edge in the order given, each on the nearest track of the edge layer.
proc place_edge_pins {names edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $::edge_pin_layer]
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  set margin [expr {round(1.0 * $dbu)}]
  set left [expr {[$die xMin] + $margin}]
  set step [expr {double([$die dx] - 2 * $margin) / max(1, [llength $names] - 1)}]
  set y [expr {$edge eq "south" ? 0.048 : [$die yMax] / double($dbu) - 0.048}]
  set index 0
  foreach name $names {
    set wanted [expr {$left + $index * $step}]
    set x [lindex $tracks [lsearch -integer -bisect $tracks [expr {round($wanted)}]]]
    place_pin -pin_name $name -layer $::edge_pin_layer -location [list [expr {double($x) / $dbu}] $y] -pin_size {0.024 0.096}
    incr index
  }
}

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> bit]} { lappend bits [list $bit $name] }
  }
  if {![llength $bits]} { error "no port matches $pattern" }
  lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# south: valid, then the column group's inputs and outputs, each bus ascending west to east
place_edge_pins [list row_valid {*}[bus_bits row_data] {*}[bus_bits sum_data]] south

# north: scan and reset at the west end, the gate toward the multipliers, the clock at the middle for a balanced
# tree, and the slots at the east end beside the register files' address pins
set north_pins [concat [bus_bits scan_in] scan_en part_rst_n [bus_bits wr_gate] clk wr_valid [bus_bits wr_slot] \
  rd_valid [bus_bits rd_slot] rd_close [bus_bits scan_out]]
place_edge_pins $north_pins north

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
  incr placed
}
puts "placed $placed pins"
