source flow/handoff_session.tcl
set sdc $env(HANDOFF_SDC)

# A hand-off SDC must stand alone, so a file that it sources is refused. The committed SDC is read as sign-off
# reads it on the final layout.
if {[info exists env(HANDOFF_PLAIN)]} {
  proc source {args} { error "sources [lindex $args end]" }
} else {
  set ::clock_tree_built 1
}

puts "read_sdc begin $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "read_sdc error: $message"
  exit 1
}
puts "read_sdc end"

puts "check_setup begin"
check_setup -verbose
puts "check_setup end"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
