set corner $env(VIEW_CORNER)
set database $env(PART_PLACED)
set out $env(VIEW_OUT)
file mkdir $out

# one corner per session
foreach lef $env(LEF_FILES) { read_lef $lef }
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
read_db $database
puts "views of [file tail $database] at $corner"

# The input drivers are left out, because the model would otherwise count the driving cell into every arc
# and the top would see the partition's hold about 25 ps better than it is.
set sdc $out/cmb_part.views.sdc
set source [open $env(PART_SDC)]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $target $line }
}
close $source
close $target

# Once the tree is built the port budgets count from the partition's mean leaf arrival.
set stage [file rootname [file tail $database]]
if {[file tail [file dirname $database]] eq "final"} { set stage final }
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }

source $env(PLATFORM_DIR)/setRC.tcl
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Every shape of the partition makes an abstract of 270,000 rectangles, which stalls the router's checker at the top.
# M1 to M3 become one block over the outline, and M4 and M5 one block between bands along the north and south
# edges, where the pins are and where the shapes keep their own size. M6 stays whole for the supply pins, which
# the top joins from M7. Implant and threshold layers are left out, because no router reads them.
proc reduce_abstract {source_file target_file} {
  set band 2.16
  set solid_layers {M1 M2 M3}
  set banded_layers {M4 M5}
  set kept_layers {M6}
  set source [open $source_file]
  set lines [split [read $source] \n]
  close $source
  set target [open $target_file w]
  set width 0
  set height 0
  set layer ""
  set in_obstruction 0
  set kept 0
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+)} $words -> width height]} {}
    if {$words eq "OBS"} {
      set in_obstruction 1
      puts $target $line
      foreach name $solid_layers {
        puts $target "    LAYER $name ;"
        puts $target "     RECT  0 0 $width $height ;"
      }
      foreach name $banded_layers {
        puts $target "    LAYER $name ;"
        puts $target "     RECT  0 $band $width [format %.3f [expr {$height - $band}]] ;"
      }
      continue
    }
    if {!$in_obstruction} {
      puts $target $line
      continue
    }
    if {[regexp {^LAYER (\S+) ;} $words -> layer]} {
      if {$layer in [concat $banded_layers $kept_layers]} { puts $target $line }
      continue
    }
    if {[regexp {^RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;} $words -> x0 y0 x1 y1]} {
      if {$layer in $kept_layers || ($layer in $banded_layers && ($y0 < $band || $y1 > $height - $band))} {
        puts $target $line
        incr kept
      }
      continue
    }
    if {$words eq "END"} { set in_obstruction 0 }
    if {$words eq "" || $words eq "END"} {
      puts $target $line
      continue
    }
    error "unread line in the abstract's obstructions: $words"
  }
  close $target
  if {$width == 0 || $kept == 0} { error "abstract $source_file has no size or no kept obstruction" }
  puts "abstract: $kept rectangles kept on [concat $banded_layers $kept_layers]"
}

write_timing_model -library_name cmb_part_$corner -cell_name cmb_part $out/cmb_part_$corner.lib
if {$corner eq "SS"} {
  # The default bloat merges the partition's wires beside its edge pins into blocks that the top's checker
  # counts against every wire into those pins, so the abstract starts from the shapes at their own size.
  write_abstract_lef -bloat_factor 1 $out/cmb_part.full.lef
  reduce_abstract $out/cmb_part.full.lef $out/cmb_part.lef
}
