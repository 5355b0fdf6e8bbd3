source flow/top/settings.tcl
set def $env(PICTURE_DEF)
set image $env(PICTURE_IMAGE)

foreach lef $env(LEF_FILES) { read_lef $lef }
read_lef $env(PART_LEF)
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $env(PICTURE_USED)]
set used [split [string trim [read $channel]] \n]
close $channel

# merge logic, spares left tied, and the spares that the ECO took
set highlights {}
set counts {merge 0 spare 0 used 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $used} {
    lappend highlights $name 1
    dict incr counts used
  } elseif {[string match spare_* $name]} {
    lappend highlights $name 2
    dict incr counts spare
  } elseif {[string match u_merge.* $name] || [string match u_pass.* $name]} {
    lappend highlights $name 4
    dict incr counts merge
  }
}
dict for {part count} $counts { puts [format "%-6s %5d cells" $part $count] }

# the west region around the merge region
set region [$block findRegion merge]
set box [lindex [$region getBoundaries] 0]
set bottom [expr {double([$box yMin]) / $dbu - 14.0}]
set top [expr {double([$box yMax]) / $dbu + 14.0}]
set area [list 0 $bottom [expr {$west_width + 2.0}] $top]

set arguments {}
foreach control {Layers/* Nets/* Instances/Physical/* Blockages/* Misc/Instances/Pins Misc/Instances/Blockages} {
  lappend arguments -display_option [list $control false]
}
lappend arguments -display_option [list Misc/Regions true]

proc draw {} {
  foreach {name colour} $::highlights { gui::highlight_inst $name $colour }
  save_image -area $::area -width 700 {*}$::arguments $::image
}
gui::show draw false
