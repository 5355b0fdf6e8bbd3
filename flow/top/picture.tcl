set def $env(PICTURE_DEF)

foreach lef $env(LEF_FILES) { read_lef $lef }
read_lef $env(PART_LEF)
read_def $def

# cells and partitions, with the M9 straps for scale
set hidden {Layers/* Nets/Signal Nets/Clock Instances/Physical/* Misc/Instances/Pins}
set options [lmap control $hidden { list $control false }]
lappend options {Layers/M9 true}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
set width [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 2000}]
save_image -width $width {*}$arguments [file rootname $def].png
