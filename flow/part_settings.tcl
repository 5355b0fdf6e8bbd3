set design cmb_part

# outline and rows
set die_width 40.176
set die_height 137.7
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
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# cells that repair may not pick: the platform's congested ones, flops without a scan twin, latches
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# placement
set place_density 0.62
set tap_distance 25

# The tree and hold repair add about 1.7 points, so 52 % placed still ends near the 53 % target.
set placed_utilization {0.47 0.52}

# clock tree: SLVT buffers on M5 from the north-edge pin
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL

# Each register file gate drives a 25 fF clock pin. An ICGx1 took 140 ps there at SS, which put the register
# files behind the registers, and the largest gate takes about 27 ps.
set register_file_gate ICGx8DC_ASAP7_75t_SL

# The builder made every level 1 to 4 ps faster under a BUFx16f root than under a BUFx24, 8 to 12 ps in all in
# trials, and a sink cluster diameter of 60 um took another 5 ps off. The skew limit is that of the 1.000 ns
# budget.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_diameter 60
set clock_max_skew 20

# repair after the tree, in ps
set setup_margin 25
set hold_margin 15
