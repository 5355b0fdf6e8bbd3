# Cells whose names start with a prefix are held inside a box, while other cells may still use the space.
proc hold_in_region {name box prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} { error "no cell of $prefix for region $name" }
  puts "region $name holds $count cells of $prefix"
}

# The merge loop's registers stay together in the west region, between the sideband pins and the key store.
set merge_box [list $core_margin_x [lindex $merge_rows 0] [expr {$west_width - $macro_halo_x}] [lindex $merge_rows 1]]
hold_in_region merge $merge_box u_merge.

# Each partition's spine registers sit in the north band right above its command pins.
set band_bottom [expr {$south_strip + $part_height + $macro_halo_y}]
set band_top [expr {$die_height - $core_margin_y}]
set column 0
foreach inst $partitions {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  hold_in_region spine$column [list $left $band_bottom $right $band_top] "spine\[$column\]."
  incr column
}
