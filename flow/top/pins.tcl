set pin_size {0.024 0.096}
set south_y [expr {[lindex $pin_size 1] / 2}]
set north_y [expr {$die_height - [lindex $pin_size 1] / 2}]

proc on_track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

# Pins are spread evenly from west to east between two x positions.
proc spread_pins {names west east y} {
  set step [expr {($east - $west) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer $::edge_pin_layer -location [list [on_track [expr {$west + $index * $step}]] $y] \
      -pin_size $::pin_size
    incr index
  }
}

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { lappend bits [list $bit [$bterm getName]] }
  }
  if {![llength $bits]} { error "no port matches $pattern" }
  lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# The x centre of a partition pin in the top's coordinates. The pin's first shape is the one on the edge; the
# abstract adds the partition's own wire on the pin after it, which can jog off the track.
proc partition_pin_x {inst name} {
  set mterm [[$inst getMaster] findMTerm $name]
  if {$mterm eq "NULL"} { error "cmb_part has no pin $name" }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}
}

# Each top pin stands on the same M5 track as the partition pin that it feeds.
proc align_pins {inst pairs y} {
  foreach {top_pin part_pin} $pairs {
    place_pin -pin_name $top_pin -layer $::edge_pin_layer -location [list [partition_pin_x $inst $part_pin] $y] \
      -pin_size $::pin_size
  }
}

# south, west end: sideband, throttle and credits in the network interface's order
set west_south [concat row_valid [bus_bits row_token] [bus_bits row_expert] [bus_bits row_gate] row_end \
  sum_valid sum_ready [bus_bits sum_token] sum_end [bus_bits credit_return]]
spread_pins $west_south 1.0 [expr {$west_width - $macro_halo_x - 1.0}] $south_y

# south, one column group under each partition: its row_data bits, then its sum_data bits
set row_data [bus_bits row_data]
set sum_data [bus_bits sum_data]
set group_width [expr {[llength $row_data] / $partition_count}]
set column 0
foreach inst $partitions {
  set pairs {}
  for {set bit 0} {$bit < $group_width} {incr bit} {
    lappend pairs [lindex $row_data [expr {$column * $group_width + $bit}]] "row_data\[$bit\]"
  }
  for {set bit 0} {$bit < $group_width} {incr bit} {
    lappend pairs [lindex $sum_data [expr {$column * $group_width + $bit}]] "sum_data\[$bit\]"
  }
  align_pins $inst $pairs $south_y
  incr column
}

# north, above each partition: its three scan chains
set scan_in [bus_bits scan_in]
set scan_out [bus_bits scan_out]
set part_chains 0
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} { incr part_chains }
}
set column 0
foreach inst $partitions {
  set pairs {}
  for {set chain 0} {$chain < $part_chains} {incr chain} {
    set top_chain [expr {$column * $part_chains + $chain}]
    lappend pairs [lindex $scan_in $top_chain] "scan_in\[$chain\]" [lindex $scan_out $top_chain] "scan_out\[$chain\]"
  }
  align_pins $inst $pairs $north_y
  incr column
}

# north, west end: register port, clocks, resets, scan enable and the top's own chains
set top_chains [lrange $scan_in [expr {$partition_count * $part_chains}] end]
set top_chain_outputs [lrange $scan_out [expr {$partition_count * $part_chains}] end]
set west_north [concat reg_req reg_write [bus_bits reg_addr] [bus_bits reg_wdata] reg_ack [bus_bits reg_rdata] \
  reg_rst_n reg_clk clk rst_n scan_en $top_chains $top_chain_outputs]
spread_pins $west_north 1.0 [expr {$west_width - $macro_halo_x - 1.0}] $north_y

# every signal port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
}
