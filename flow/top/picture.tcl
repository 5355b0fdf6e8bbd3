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
save_image -width 2000 {*}$arguments [file rootname $def].png
