set design cmb_part

# outline and rows
set die_width 43.2
set die_height 127.98
set core_margin 0.54
set site asap7sc7p5t

# register files, flush with the north-east corner, pins facing the logic
set macro_names {u_sram1 u_sram0}
set macro_orient R0
set macro_halo {2.16 1.08}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set supply_pin_layer M6
set edge_pin_layer M5

# cells that repair may not pick: the platform's congested ones, flops without a scan twin, latches
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# placement
set place_density 0.62
set tap_distance 25

# The tree and hold repair add about 1.7 points, so 52 % placed still ends near the 53 % target.
set placed_utilization {0.47 0.52}
