foreach lef $env(LEF_FILES) { read_lef $lef }
read_def $env(PART_OUT)/detail_place.def

# cells and macros only; at this scale the supply straps would hide the placement
set shown {}
foreach option {
  {Layers/M1 false} {Layers/M2 false} {Layers/M3 false} {Layers/V1 false} {Layers/V2 false} {Layers/V3 false}
  {Layers/V4 false} {Layers/V5 false} {Layers/M4 false} {Layers/M5 false} {Layers/M6 false} {Misc/Instances/Names false}
} {
  lappend shown -display_option $option
}
save_image -resolution 0.25 {*}$shown $env(PART_OUT)/detail_place.png
