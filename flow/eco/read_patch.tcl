# patch netlist
proc verilog_name {text} {
  set text [string trim $text]
  if {[regexp {^\d*'[bBhHdD]\s*([01])$} $text -> value]} { return "<const$value>" }
  if {[regexp {^\\(\S+)\s*(\[\d+\])?$} $text -> name bit] || [regexp {^([A-Za-z_][\w$]*)\s*(\[\d+\])?$} $text -> name bit]} {
    return $name$bit
  }
  error "the patch connects '$text', which is neither a net nor one bit of a bus"
}

proc declared_bits {range names} {
  set bits {}
  foreach text [split $names ,] {
    set name [verilog_name $text]
    if {$range eq ""} {
      lappend bits $name
      continue
    }
    regexp {(\d+)\s*:\s*(\d+)} $range -> high low
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend bits "$name\[$bit\]" }
  }
  return $bits
}

set channel [open $env(ECO_PATCH_NETLIST)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
if {![regexp {module\s+(\S+)\s*\(([^)]*)\)\s*;(.*)\mendmodule} $text -> module header body]} {
  error "$env(ECO_PATCH_NETLIST) holds no module"
}
set ports {}
set cells {}
set aliases {}
foreach statement [split $body {;}] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  if {[regexp {^(input|output|inout|wire)\s*(\[[^\]]*\])?\s*(.*)$} $statement -> kind range names]} {
    if {$kind eq "inout"} { error "the patch has an inout port" }
    if {$kind eq "wire"} continue
    foreach bit [declared_bits $range $names] { dict set ports $bit $kind }
  } elseif {[regexp {^assign\s+(.*)=(.*)$} $statement -> left right]} {
    lappend aliases [list [verilog_name $left] [verilog_name $right]]
  } elseif {[regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name connections]} {
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.\s*([A-Za-z_]\w*)\s*\(([^()]*)\)} $connections] {
      dict set pins $pin [expr {[string trim $net] eq "" ? "" : [verilog_name $net]}]
    }
    if {[string trim [regsub -all {\.\s*[A-Za-z_]\w*\s*\([^()]*\)} $connections {}] " \t\n,"] ne ""} {
      error "cell $name of the patch has connections by position"
    }
    dict set cells [verilog_name $name] [list $master $pins]
  } else {
    error "the patch has a statement that cannot be read: [string range $statement 0 80]"
  }
}
puts "patch $module: [dict size $ports] ports, [dict size $cells] cells"

# assigns join names into one net
set parent {}
proc net_of {name} {
  while {[dict exists $::parent $name]} { set name [dict get $::parent $name] }
  return $name
}
foreach pair $aliases {
  lassign [lmap name $pair { net_of $name }] left right
  if {$left ne $right} { dict set parent $left $right }
}

# connection table
set table {}
set channel [open $env(ECO_CONNECTIONS)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  lassign $words direction port name pin
  if {[llength $words] != 4 || $direction ni {input output}} { error "$env(ECO_CONNECTIONS):$number cannot be read: $line" }
  set port [verilog_name $port]
  if {![dict exists $ports $port]} { error "$env(ECO_CONNECTIONS):$number names $port, which is no port of the patch" }
  if {[dict get $ports $port] ne $direction} { error "$env(ECO_CONNECTIONS):$number: $port is an [dict get $ports $port] of the patch" }
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "$env(ECO_CONNECTIONS):$number: $name has no pin $pin" }
  lappend table [list $direction $port $iterm]
}
close $channel
dict for {port direction} $ports {
  set count [llength [lsearch -all -index 1 -exact $table $port]]
  if {!$count && $direction eq "output"} {
    puts "output $port of the patch joins no pin of this base and stays open"
    dict unset ports $port
    continue
  }
  if {!$count} { error "port $port of the patch has no line in the connection table" }
  if {$direction eq "input" && $count > 1} { error "input $port of the patch joins $count nets" }
}

# Patch cells whose outputs then reach nothing are left out, until every cell left drives a load.
while {1} {
  set read {}
  foreach entry $table { dict set read [net_of [lindex $entry 1]] 1 }
  dict for {name entry} $cells {
    lassign $entry master_name pins
    set master [[ord::get_db] findMaster [regsub {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2}]]
    if {$master eq "NULL"} continue
    dict for {pin net} $pins {
      set mterm [$master findMTerm $pin]
      if {$net ne "" && $mterm ne "NULL" && [$mterm getIoType] eq "INPUT"} { dict set read [net_of $net] 1 }
    }
  }
  set dead {}
  dict for {name entry} $cells {
    lassign $entry master_name pins
    set master [[ord::get_db] findMaster [regsub {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2}]]
    if {$master eq "NULL" || [string match TIE* $master_name]} continue
    set driven 0
    dict for {pin net} $pins {
      set mterm [$master findMTerm $pin]
      if {$net ne "" && $mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT" && [dict exists $read [net_of $net]]} { set driven 1 }
    }
    if {!$driven} { lappend dead $name }
  }
  if {![llength $dead]} break
  foreach name $dead {
    puts "patch cell $name drives nothing on this base and is left out"
    dict unset cells $name
  }
}

# Every input net is taken before any pin is cut, so a line may name a pin that another line rewires.
set input_nets {}
set anchors {}
foreach entry $table {
  lassign $entry direction port iterm
  set group [net_of $port]
  dict lappend anchors $group [pin_point $iterm]
  if {$direction eq "input"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "input $port of the patch names a pin on no net" }
    dict set input_nets $group $net
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { dict lappend anchors $group [pin_point $driver] }
    }
  }
}
