# A timing view is written from the constraints without their input drivers, because the model would otherwise
# count the driving cell into every arc, and the level above would see hold about 25 ps better than it is.
proc write_view_constraints {source_file target_file} {
  set source [open $source_file]
  set target [open $target_file w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $target $line }
  }
  close $source
  close $target
}
