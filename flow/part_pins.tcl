# Pins are spread evenly along each edge in the order of the network interface, on the edge layer's tracks.
proc place_edge_pins {names edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch 0.048
  set offset 0.012
  set margin 1.0
  set left [expr {[$die xMin] / double($dbu) + $margin}]
  set span [expr {[$die dx] / double($dbu) - 2 * $margin}]
  set step [expr {$span / max(1, [llength $names] - 1)}]
  set y [expr {$edge eq "south" ? 0.048 : [$die yMax] / double($dbu) - 0.048}]
  set index 0
  foreach name $names {
    set x [expr {$left + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $::edge_pin_layer -location [list $x $y] -pin_size {0.024 0.096}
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
