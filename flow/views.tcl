set corner $env(VIEW_CORNER)
set database $env(PART_PLACED)
set out $env(VIEW_OUT)
file mkdir $out

# one corner per session
foreach lef $env(LEF_FILES) { read_lef $lef }
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
read_db $database
puts "views of [file tail $database] at $corner"

source flow/view_constraints.tcl
set sdc $out/cmb_part.views.sdc
write_view_constraints $env(PART_SDC) $sdc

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
  source flow/extraction.tcl
  extract_for_timing $out/cmb_part_$corner.spef {}
} else {
  estimate_parasitics -placement
}

# Every shape of the partition makes an abstract of 270,000 rectangles, which stalls the router's checker at the top.
# M1 to M3 become one block over the outline, and M4 and M5 one block between bands along the north and south
# edges, where the pins are and where the shapes keep their own size. M6 stays whole for the supply pins, which
# the top joins from M7. Implant and threshold layers are left out, because no router reads them.
# The abstract holds no via of the partition, so no top via below M6 may stand over it: one on a north pin came
# within 33 nm of the partition's own V4 beside it. The top's wires reach the pins on M5 from outside.
# A band shape that touches a signal pin on its layer is the partition's own wire on that pin, so it joins the
# pin, cut to the band. Left as an obstruction, it puts every top wire that ends on the pin in its end-of-line
# keep-out.
proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc reduce_abstract {source_file target_file} {
  set band 2.16
  set solid_layers {M1 M2 M3}
  set blocked_cuts {V1 V2 V3 V4 V5}
  set banded_layers {M4 M5}
  set kept_layers {M6}
  set source [open $source_file]
  set lines [split [read $source] \n]
  close $source

  # signal pin shapes on the banded layers
  set pin_shapes {}
  set pin ""
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^PIN (\S+)} $words -> pin]} { set layer "" }
    if {[regexp {^END (\S+)} $words -> name] && $name eq $pin} { set pin "" }
    if {$pin eq ""} continue
    if {[regexp {^LAYER (\S+) ;} $words -> layer]} continue
    if {$layer in $banded_layers && [regexp {^RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;} $words -> x0 y0 x1 y1]} {
      lappend pin_shapes [list $pin $layer [list $x0 $y0 $x1 $y1]]
    }
  }

  # obstructions: the shapes kept, and those that join a pin
  set width 0
  set height 0
  set layer ""
  set in_obstruction 0
  set kept {}
  set band_shapes {}
  set joined {}
  foreach line $lines {
    set words [string trim $line]
    regexp {^SIZE ([0-9.]+) BY ([0-9.]+)} $words -> width height
    if {$words eq "OBS"} {
      set in_obstruction 1
      continue
    }
    if {!$in_obstruction} continue
    if {$words eq "END"} {
      set in_obstruction 0
      continue
    }
    if {[regexp {^LAYER (\S+) ;} $words -> layer]} continue
    if {![regexp {^RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;} $words -> x0 y0 x1 y1]} {
      if {$words ne ""} { error "unread line in the abstract's obstructions: $words" }
      continue
    }
    if {$layer in $kept_layers} {
      lappend kept [list $layer [list $x0 $y0 $x1 $y1]]
      continue
    }
    if {$layer ni $banded_layers || ($y0 >= $band && $y1 <= $height - $band)} continue
    lappend band_shapes [list $layer [list $x0 $y0 $x1 $y1]]
  }

  # A wire can jog on its way from the pin, so shapes join until none touches a joined one.
  set grown 1
  while {$grown} {
    set grown 0
    set rest {}
    foreach shape $band_shapes {
      lassign $shape layer box
      set owner ""
      foreach pin_shape $pin_shapes {
        lassign $pin_shape name pin_layer pin_box
        if {$pin_layer eq $layer && [touches $pin_box $box]} {
          set owner $name
          break
        }
      }
      if {$owner eq ""} {
        lappend rest $shape
        continue
      }
      lappend pin_shapes [list $owner $layer $box]
      lassign $box x0 y0 x1 y1
      if {$y0 < $band} {
        dict lappend joined $owner [list $layer [list $x0 $y0 $x1 [expr {min($y1, $band)}]]]
      } else {
        dict lappend joined $owner [list $layer [list $x0 [expr {max($y0, $height - $band)}] $x1 $y1]]
      }
      set grown 1
    }
    set band_shapes $rest
  }
  set kept [concat $kept $band_shapes]
  if {$width == 0 || ![llength $kept]} { error "abstract $source_file has no size or no kept obstruction" }

  # the abstract again, with the joined shapes in their pins and the new obstructions
  set target [open $target_file w]
  set pin ""
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^PIN (\S+)} $words -> pin]} {}
    if {$words eq "END" && $pin ne "" && [dict exists $joined $pin]} {
      foreach shape [dict get $joined $pin] {
        lassign $shape layer box
        puts $target "      LAYER $layer ;"
        puts $target "        RECT  [join [lmap value $box { format %.3f $value }]] ;"
      }
      dict unset joined $pin
    }
    if {$words eq "OBS"} {
      puts $target $line
      foreach name [concat $solid_layers $blocked_cuts] {
        puts $target "    LAYER $name ;"
        puts $target "     RECT  0 0 $width $height ;"
      }
      foreach name $banded_layers {
        puts $target "    LAYER $name ;"
        puts $target "     RECT  0 $band $width [format %.3f [expr {$height - $band}]] ;"
      }
      foreach name [concat $banded_layers $kept_layers] {
        puts $target "    LAYER $name ;"
        foreach shape $kept {
          lassign $shape layer box
          if {$layer eq $name} { puts $target "     RECT  [join $box] ;" }
        }
      }
      puts $target "  END"
      set in_obstruction 1
      continue
    }
    if {[info exists in_obstruction] && $in_obstruction} {
      if {$words eq "END"} { unset in_obstruction }
      continue
    }
    puts $target $line
  }
  close $target
  puts "abstract: [llength $kept] obstruction shapes kept on [concat $banded_layers $kept_layers]"
}

write_timing_model -library_name cmb_part_$corner -cell_name cmb_part $out/cmb_part_$corner.lib

# The view's tree delay is that of the latest register. The top aims its own interface registers at the
# partition's port registers, which arrive earlier on average: the command registers by the north pins, and
# the data registers by the south pins. How far each group arrives before the latest register is written
# beside the view.
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} { lappend found $clock_pin }
    }
  }
  lsort -unique $found
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }]] / [llength $pins]}
}

set latest [tcl::mathfunc::max {*}[lmap pin [get_pins -hierarchical */CLK] { get_property $pin arrival_max_rise }]]
set command_ports [get_ports {wr_gate* wr_valid wr_slot* rd_valid rd_slot* rd_close part_rst_n}]
set command_registers [clock_pins_of [get_fanout -from $command_ports -endpoints_only]]
set data_registers [concat [clock_pins_of [get_fanout -from [get_ports {row_valid row_data*}] -endpoints_only]] \
  [clock_pins_of [get_fanin -to [get_ports sum_data*] -startpoints_only]]]
set leaf [open $out/cmb_part_$corner.leaf w]
foreach kind {command data} {
  set before [expr {$latest - [mean_arrival [set ${kind}_registers]]}]
  puts $leaf [format "%s_registers_before_latest %.2f" $kind $before]
  puts [format "%d %s registers, %.1f ps before the latest register" [llength [set ${kind}_registers]] $kind $before]
}
close $leaf

if {$corner eq "SS"} {
  # The default bloat merges the partition's wires beside its edge pins into blocks that the top's checker
  # counts against every wire into those pins. Even a bloat of 1 merged a pin's wire with the supply stripe
  # beside it, which then joined the pin and let the top's router short the two. The abstract starts from the
  # shapes at their own size, unmerged.
  write_abstract_lef -bloat_factor 0 $out/cmb_part.full.lef
  reduce_abstract $out/cmb_part.full.lef $out/cmb_part.lef
}
