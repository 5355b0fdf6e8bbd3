# libraries and the routed top
foreach lib [concat $env(LIBS_SS) $env(MACRO_LIB_TT) $env(MERGE_PART_LIB)] { read_liberty $lib }
read_verilog $env(MERGE_NETLIST)
link_design cmb_top
read_spef $env(MERGE_SPEF)

# functional mode on the built tree, with the derates of the constraints
set ::clock_tree_built 1
read_sdc constraints/cmb_top.func.sdc
set_propagated_clock [all_clocks]

# path classes: name, launch registers, capture registers
set stream_registers {u_merge.head[* u_merge.next[* u_merge.head_valid* u_merge.next_valid* u_merge.state*}
set classes [list \
  "loop" {u_merge.precedes*} {u_merge.precedes*} \
  "loop through eligibility" {u_merge.state* u_merge.active* u_merge.head_valid* u_merge.ready*} $stream_registers \
  "precedes to read pointers and stream registers" {u_merge.precedes*} \
    [concat {u_key_store.expert*.read_pointer*} $stream_registers] \
  "head and next to precedes" {u_merge.head[* u_merge.next[*} {u_merge.precedes*} \
  "input stage to precedes" {u_input.*} {u_merge.precedes*}]

set failures {}
set known_registers {}
foreach cell [all_registers -cells] { dict set known_registers [get_full_name $cell] 1 }

proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $::known_registers [get_full_name $cell]]} { lappend matched $cell }
    }
    set message "no register matches $pattern"
    if {![llength $matched] && $message ni $::failures} { lappend ::failures $message }
    lappend found {*}$matched
  }
  return $found
}

# cells between the launch register's output and the capture register's input
proc cell_count {path} {
  set instances {}
  foreach point [lrange [get_property $path points] 1 end-1] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} { lappend instances [get_full_name [$pin instance]] }
  }
  llength [lsort -unique $instances]
}

# worst path of each class
set report $env(MERGE_REPORT)
set table [open $report w]
set paths [open [file rootname $report].paths.txt w]
puts $table [format "%-48s %9s %5s  %-40s %s" class slack cells startpoint endpoint]
foreach {name launch capture} $classes {
  set from [registers $launch]
  set to [lmap cell [registers $capture] { get_pins [get_full_name $cell]/D }]
  if {![llength $from] || ![llength $to]} {
    puts $table [format "%-48s %9s" $name "no register"]
    continue
  }
  set found [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    lappend failures "$name: no path"
    puts $table [format "%-48s %9s" $name "no path"]
    continue
  }
  set worst [lindex $found 0]
  set slack [get_property $worst slack]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  puts $table [format "%-48s %+9.1f %5d  %-40s %s" $name $slack [cell_count $worst] [get_full_name $start] \
    [get_full_name $end]]
  if {$slack < 0} { lappend failures [format "%s: slack %+.1f ps" $name $slack] }
  with_output_to_variable text { report_checks -from $start -to $end -path_delay max -digits 1 }
  puts $paths "$name\n$text"
}
close $paths

puts $table ""
puts $table [format "period %s ps, worst setup slack of the top %+.1f ps" $env(CORE_PERIOD_PS) [sta::worst_slack -max]]
puts $table "netlist $env(MERGE_NETLIST)"
puts $table "parasitics $env(MERGE_SPEF)"
close $table

set source [open $report]
puts -nonewline [read $source]
close $source
foreach message $failures { puts "FAIL  $message" }
if {[llength $failures]} {
  puts "MERGE PATHS FAIL [llength $failures]"
  exit 1
}
puts "MERGE PATHS PASS"
