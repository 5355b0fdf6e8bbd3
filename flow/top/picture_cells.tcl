source flow/top/settings.tcl
set def $env(PICTURE_DEF)
set image $env(PICTURE_IMAGE)
set width [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 1000}]

foreach lef $env(LEF_FILES) { read_lef $lef }
read_lef $env(PART_LEF)
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north_bottom [expr {double([[$block getDieArea] yMax]) / $dbu - $north_band}]

# The DEF carries the floorplan's regions as groups: the merge fence and one box of rows for each spine.
set group_of {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { dict set group_of [$inst getName] [$group getName] }
}

# highlight group of each part of the top
set colour_of {merge 4 west 0 spine 2 north 7 south 1 other 3}
set counts [dict map {part colour} $colour_of { expr 0 }]
set highlights {}
set labelled {u_key_store u_input u_merge}
set heights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : ""}]
  if {$group eq "merge"} {
    set part merge
  } elseif {[string match spine* $group]} {
    set part spine
  } elseif {$y < $south_strip} {
    set part south
  } elseif {$x < $west_width} {
    set part west
  } elseif {$y > $north_bottom} {
    set part north
  } else {
    set part other
  }
  lappend highlights $name [dict get $colour_of $part]
  dict incr counts $part

  set module [lindex [split $name .] 0]
  if {$module in $labelled} { dict lappend heights $module $y }
}
dict for {part count} $counts { puts [format "%-6s %6d cells" $part $count] }

# labels, at the median height of each module's cells and over the second partition for the strips
set labels {}
foreach {module text} {u_key_store "key store" u_merge merge u_input "input stage"} {
  set sorted [lsort -real [dict get $heights $module]]
  lappend labels [expr {$west_width / 2}] [lindex $sorted [expr {[llength $sorted] / 2}]] $text
}
set box [[$block findInst u_part1] getBBox]
set label_x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
lappend labels $label_x [expr {double([$box yMax]) / $dbu - 4.0}] "spine rows"
lappend labels $label_x [expr {double([$box yMin]) / $dbu + 3.0}] "port buffers"

# Supply straps, wires, fill and the partitions' own blockages would cover the top's cells at this scale, so
# only the cells, the partitions' outlines and the region boxes are drawn.
set arguments {}
foreach control {Layers/* Nets/* Instances/Physical/* Blockages/* Misc/Instances/Pins Misc/Instances/Blockages} {
  lappend arguments -display_option [list $control false]
}
foreach control {Misc/Regions Misc/Instances/Names} {
  lappend arguments -display_option [list $control true]
}

# Highlights belong to the viewer, which exists only inside gui::show.
proc draw {} {
  foreach {name colour} $::highlights { gui::highlight_inst $name $colour }
  foreach {x y text} $::labels { gui::add_label $x $y $text center white 9 }
  save_image -width $::width {*}$::arguments $::image
}
gui::show draw false
