foreach lef $env(LEF_FILES) { read_lef $lef }
read_def $env(PART_OUT)/final/cmb_part.def

# signal and clock wires over the cells; supplies and fill hidden
set shown {}
foreach option {
  {Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false} {{Instances/Physical/Fill cell} false}
} {
  lappend shown -display_option $option
}
save_image -resolution 0.15 {*}$shown $env(PART_OUT)/final.png
