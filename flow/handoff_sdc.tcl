source flow/handoff_session.tcl
set source_file $env(HANDOFF_SDC_SOURCE)
set target_file $env(HANDOFF_SDC_TARGET)

# Sign-off reads the committed SDC on the final layout with its clock tree built, so the clock arrival
# procedures see propagated clocks here too.
set ::clock_tree_built 1

proc propagated_clocks {} {
  lsort [lmap clock [all_clocks] { if {[$clock is_propagated]} { get_name $clock } else continue }]
}

# the words that a clock arrival procedure returned, as plain SDC
proc plain_words {words} {
  set plain {}
  foreach word $words {
    if {[regexp {_p_Pin$} $word]} {
      set name [string map {[ \\[ ] \\]} [get_full_name $word]]
      if {[get_pins $name] ne $word} { error "pin [get_full_name $word] is not found again by its name" }
      lappend plain "\[get_pins {$name}\]"
    } elseif {[regexp {^_[0-9a-f]+_p_} $word]} {
      error "no plain form for $word"
    } else {
      lappend plain $word
    }
  }
  join $plain " "
}

set source [open $source_file]
set lines [split [string trimright [read $source] \n] \n]
close $source

set output [list "# Written by flow/handoff_sdc.tcl from $source_file for $env(HANDOFF_NETLIST); do not edit."]
set arrival_procs {}
set bound {}
set command ""

# Commands run one by one, as read_sdc runs them. The clock arrival procedures are defined but not copied, and
# each call is replaced by the words that it returned on this layout.
foreach line $lines {
  append command $line \n
  if {![info complete $command] || [string index $line end] eq "\\"} continue
  set text [string trimright $command \n]
  set command ""
  set words [string trim $text]

  if {$words eq "" || [string index $words 0] eq "#"} {
    lappend output $text
    continue
  }

  # Only the sign-off command's own file may be sourced, since the constraints of any other would be lost.
  if {[regexp {^source\s+(\S+)$} $words -> file]} {
    if {[file normalize $file] ne [file normalize $env(SIGNOFF_DIR)/sdc.tcl]} {
      error "$source_file sources $file, whose constraints would not reach the hand-off"
    }
    set known [info procs]
    uplevel #0 $text
    foreach name [info procs] {
      if {$name ni $known} { lappend arrival_procs $name }
    }
    continue
  }

  # a value taken from the environment, such as the speed grade's core period, is written as the value itself
  if {[regexp {^set\s+(\w+)\s+\$::env\((\w+)\)$} $words -> variable name]} {
    uplevel #0 $text
    lappend output "set $variable [set ::$variable]"
    continue
  }

  set called {}
  foreach name $arrival_procs {
    if {[regexp "\\m$name\\M" $words]} { lappend called $name }
  }
  if {[llength $called]} {
    if {![regexp {^set\s+(\w+)\s+\[(\S+)[^\]]*\]$} $words -> variable name] || $name ni $arrival_procs} {
      error "$source_file: [lindex $called 0] is called other than as 'set VARIABLE \[[lindex $called 0] ...\]': $words"
    }
    set before [propagated_clocks]
    uplevel #0 $text
    set newly {}
    foreach clock [propagated_clocks] {
      if {$clock ni $before} { lappend newly $clock }
    }
    if {[llength $newly]} {
      lappend output "# Clocks are propagated through the built tree, and port delays count from the register nearest"
      lappend output "# the mean clock arrival at [join $corners {, }]."
      lappend output "set_propagated_clock \[get_clocks {$newly}\]"
    }
    dict set bound $variable [plain_words [set ::$variable]]
    continue
  }

  if {[regexp {^set\s+(\w+)\s} $words -> variable] && [dict exists $bound $variable]} {
    dict unset bound $variable
  }
  uplevel #0 $text
  dict for {variable plain} $bound {
    set text [string map [list "{*}\$$variable" $plain] $text]
    if {[regexp [format {\$\{?%s\M} $variable] $text]} {
      error "$source_file: \$$variable is used other than as {*}\$$variable: $words"
    }
  }
  lappend output $text
}

set plain_text [join $output \n]
foreach name $arrival_procs {
  if {[regexp "\\m$name\\M" $plain_text]} { error "$name is still called in $target_file" }
}
if {[regexp -line {^\s*source\s} $plain_text]} { error "$target_file still sources a file" }

set target [open $target_file w]
puts $target $plain_text
close $target
puts "wrote $target_file, [llength $arrival_procs] clock arrival procedures replaced in [dict size $bound] variables"
