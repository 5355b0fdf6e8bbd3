# An outline too short for the two stacked register files pushes the second one out of the core.
source flow/part_settings.tcl
set die_height 60.48
