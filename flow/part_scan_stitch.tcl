# The flops are cut into one band per chain from west to east. Each chain runs south through the west half of its
# band and back north through the east half, so that both of its ends lie near the north pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# rows in bands of two, x alternating from band to band
proc serpentine {insts direction} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set band [expr {$y / (2 * $::row_height)}]
    lappend keyed [list $band $x $inst]
  }
  set order {}
  set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  if {$direction eq "south"} { set bands [lreverse $bands] }
  set flip 0
  foreach band $bands {
    set members [lsearch -all -inline -integer -index 0 $keyed $band]
    set members [lsort -integer -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $members]
    foreach item $members { lappend order [lindex $item 2] }
    set flip [expr {!$flip}]
  }
  return $order
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "port $name has no net" }
  return $net
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin has no net" }
  return $net
}

# A port buffer at the pin, kept through repair, so that the port meets one known load. The buffering step of
# placement leaves out unread inputs and inputs under case analysis, which the scan ports are.
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set net [port_net $port]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  return $buffered
}

port_buffer scan_en scan_en

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list [lindex [center $inst] 0] $inst] }
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {!$chains || [llength $flops] < 2 * $chains} { error "[llength $flops] scan flops for $chains chains" }

set report [open $out/scan_chains.txt w]
puts $report "chain flops inverted first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat [serpentine [lrange $band 0 $half-1] south] [serpentine [lrange $band $half end] north]]

  set buffered [port_buffer scan_in\[$chain\] scan_in${chain}]

  # flop to flop, each SI from the QN before it
  set previous $buffered
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }

  # The RTL drives scan_out low through the port buffer, which now takes the last QN instead.
  set out_net [port_net scan_out\[$chain\]]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by its port buffer"
  }
  set driver_input [[$driver getInst] findITerm A]
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous
  if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1} {
    set tie [[$tie_net getFirstOutput] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # Each SDFH inverts, so the word at scan_out is that at scan_in inverted when the chain is odd.
  set length [llength $order]
  puts $report [format "%d %d %s %s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "stitched [llength $flops] scan flops into $chains chains"
