# A halo over 4 um and routing up to M7 break the floorplan targets that check_floorplan holds.
source flow/part_settings.tcl
set macro_halo {4.32 1.08}
set top_layer M7
set signal_layers M2-M7
