set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# scan flops behind a clock port, through buffers, inverters and clock gates
proc clock_domain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $flops
}

# Flops are visited column by column from west to east, up one column and down the next.
proc serpentine {flops width} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {int($x / $width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {candidates inst} {
  set best ""
  foreach candidate $candidates {
    if {$best eq "" || [distance $candidate $inst] < [distance $best $inst]} { set best $candidate }
  }
  return $best
}

proc register_cells {cells} {
  set found {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} { lappend found $inst }
  }
  return $found
}

# Each chain starts and ends on a port register, so that the scan ports' registers in shift mode are the
# same ones that the functional ports have, all clocked together.
proc port_registers {inputs outputs} {
  lsort -unique [concat \
    [register_cells [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells]] \
    [register_cells [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]]
}

proc with_port_ends {parts ports} {
  set ends {}
  foreach part $parts {
    set head [nearest $ports [lindex $part 0]]
    set ports [lsearch -all -inline -exact -not $ports $head]
    set tail [nearest $ports [lindex $part end]]
    set ports [lsearch -all -inline -exact -not $ports $tail]
    if {$head eq "" || $tail eq ""} { error "too few port registers for the chain ends" }
    lappend ends [list $head $tail]
  }
  set moved [concat {*}$ends]
  lmap part $parts pair $ends {
    set middle [lmap inst $part { expr {$inst in $moved ? [continue] : $inst} }]
    concat [lindex $pair 0] $middle [lindex $pair 1]
  }
}

# A synchronizer's second stage follows its first directly, so the first stage feeds only its own second
# stage and never ends a chain.
proc keep_stages_together {chain} {
  set second {}
  foreach inst $chain {
    set name [$inst getName]
    if {[string match {*.stage2$*} $name]} { dict set second [string map {.stage2$ .stage1$} [regsub {\$.*$} $name {$}]] $inst }
  }
  set ordered {}
  foreach inst $chain {
    set name [$inst getName]
    if {[string match {*.stage2$*} $name]} continue
    lappend ordered $inst
    set key [regsub {\$.*$} $name {$}]
    if {[string match {*.stage1$} $key] && [dict exists $second $key]} { lappend ordered [dict get $second $key] }
  }
  if {[llength $ordered] != [llength $chain]} { error "a second synchronizer stage has no first stage in its domain" }
  return $ordered
}

proc remove_dangling {inst} {
  while {$inst ne "NULL"} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { return }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set inst NULL
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
    }
  }
}

proc stitch {index chain} {
  set block [ord::get_db_block]

  # chain head, behind the input buffer where there is one
  set head_port [$block findBTerm "scan_in\[$index\]"]
  set net [$head_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $head_port connect $net
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        [[$iterm getInst] findITerm Y] connect $net
      }
    }
  }

  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The buffer in front of the scan output leaves its tie and takes the last flop.
  set tail_port [$block findBTerm "scan_out\[$index\]"]
  set driver NULL
  foreach iterm [[$tail_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] has no buffer to take the chain"
  }
  set buffer_input [$driver findITerm A]
  set old [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { remove_dangling [$iterm getInst] }
    }
  }
}

# chains of the top's own flops, after the partitions' chains
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chain_count }
}
set part_chains 0
foreach mterm [[[ord::get_db] findMaster cmb_part] getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} { incr part_chains }
}
set first_chain [expr {$partition_count * $part_chains}]
set register_chain [expr {$chain_count - 1}]
set core_chains [expr {$register_chain - $first_chain}]

set core_flops [clock_domain clk]
set register_flops [clock_domain reg_clk]
set all_flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr all_flops } }
if {[llength $core_flops] + [llength $register_flops] != $all_flops} {
  error "[expr {$all_flops - [llength $core_flops] - [llength $register_flops]}] scan flops are on neither clock"
}

set core_ports [port_registers {row_* sum_ready} {sum_valid sum_token* sum_end credit_return*}]
set register_ports [port_registers {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*}]

set order [keep_stages_together [serpentine $core_flops $scan_column_width]]
set per_chain [expr {int(ceil(double([llength $order]) / $core_chains))}]
set parts {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {min($start + $per_chain, [llength $order]) - 1}]
  if {[string match {*.stage1$*} [[lindex $order $end] getName]]} { incr end }
  lappend parts [lrange $order $start $end]
  set start [expr {$end + 1}]
}
set chains {}
set chain $first_chain
foreach part [with_port_ends $parts $core_ports] {
  lappend chains [list $chain clk $part]
  incr chain
}
set part [keep_stages_together [serpentine $register_flops $scan_column_width]]
lappend chains [list $register_chain reg_clk [lindex [with_port_ends [list $part] $register_ports] 0]]
foreach entry $chains {
  set last [[lindex $entry 2 end] getName]
  if {[string match {*.stage1$*} $last]} { error "chain [lindex $entry 0] ends on the first synchronizer stage $last" }
}

set record [open $out/scan_chains.tsv w]
puts $record "chain\tclock\tlength\tinverting\tfirst\tlast"
foreach entry $chains {
  lassign $entry index clock chain
  stitch $index $chain
  set length [llength $chain]
  puts $record [join [list $index $clock $length [expr {$length % 2 ? "yes" : "no"}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]] \t]
  puts "scan chain $index on $clock: $length flops, [expr {$length % 2 ? "inverting" : "not inverting"}]"
}
close $record
