set design cmb_top
set site asap7sc7p5t

# outline, from the west edge eastwards and from the south edge up
set west_width 32.4
set channel_width 3.888
set east_margin 0.864
set south_strip 4.32
# The south strip's M5 stripes stop this far below the partitions' data pins. They must still cross the strip's
# top rail at 4.05 um: stopped 1.08 um below the pins, they left that rail fed only along its M1 and M2, and the
# strip dropped 23 mV at VDD.
set south_pin_clearance 0.216
set north_band 10.8
set core_margin_x 0.432
set core_margin_y 0.27

# Partition origins are kept on a 0.432 um grid, the common multiple of the site width and the M5 pitch,
# so every partition pin lies on a top-level M5 track.
set macro_grid 0.432
set macro_orient R0
set partition_count 8

# Rows in the channels would be too short for taps, so the keep-out beside each partition takes the whole
# channel and leaves it to routing. Above and below, the keep-out stays one row to keep the strips usable.
set macro_halo_x [expr {$channel_width / 2}]
set macro_halo_y 0.27

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set edge_pin_layer M5
set edge_pin_nets_layers M2-M5

# placement
set merge_modules {u_merge. u_pass.}
set merge_center 65.0
set merge_density 0.5
set spine_rows 4
set place_density 0.70

# spares
# The ECO reserve: SLVT gates of the ECO patch's types, and the design's own scan flop. A merge cluster stands
# in or beside the merge region, a unit cluster at the centre of another unit's cells. Each cluster ties its
# inputs low through its own tie cells, one for each spare_tie_inputs inputs.
set spare_types {INVx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL AO21x1_ASAP7_75t_SL OA211x2_ASAP7_75t_SL AOI22x1_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL AND2x2_ASAP7_75t_SL OR2x2_ASAP7_75t_SL OR2x6_ASAP7_75t_SL OAI22x1_ASAP7_75t_SL SDFHx1_ASAP7_75t_R}
set spare_merge_cluster $spare_types
set spare_unit_cluster $spare_types
lappend spare_merge_cluster INVx2_ASAP7_75t_SL
# The stream cluster stands at the centre of the merge's stream state registers, where the ECO's pass-end term,
# its gating of each stream's marker key and each stream's next state join the base nets.
set spare_stream_registers u_merge.state
set spare_stream_cluster [concat [lrepeat 4 AOI22x1_ASAP7_75t_SL] [lrepeat 2 NAND2x2_ASAP7_75t_SL] [lrepeat 2 OA211x2_ASAP7_75t_SL] \
  [lrepeat 8 AND2x2_ASAP7_75t_SL] [lrepeat 8 OR2x2_ASAP7_75t_SL] [lrepeat 4 XOR2x2_ASAP7_75t_SL] [lrepeat 2 INVx2_ASAP7_75t_SL]]
set spare_tie TIELOx1_ASAP7_75t_SL
set spare_tie_inputs 16
set spare_merge_columns 4
set spare_merge_rows 3
set spare_merge_beside 2
set spare_merge_gap 2.5
set spare_units {u_input. 1 u_key_store. 2 u_credit. 1 u_pop. 1 u_reg_port. 1}
set spare_spines {1 3 5 7}
set spare_unit_window 12.0

# scan
set scan_column_width 6.0
set tap_distance 25

# clock tree
# SLVT, as in the partitions' tree: with RVT the top's leaves sped up more than the partitions' from SS to FF, and
# the interface registers fell 13 ps earlier against the partitions' leaves at FF than at SS.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_size 24
set clock_max_slew 45

# Interface registers are trimmed up to their partitions' leaf arrival by a buffer chain. Its cells run from
# about 15 to 40 ps at SS with a group of 18 registers behind them.
set clock_trim_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL \
  BUFx2_ASAP7_75t_SL}
set clock_trim_tolerance 7.0

# A small trim cell in front of a whole group of registers slows their clock edge past sign-off's 60 ps at TT
# (BUFx3 in front of 32 registers gave 62 ps). Trim cells are held to this slew at their loads at SS, the
# largest of the list excepted, which is always taken when no other cell keeps it.
set clock_trim_max_slew 65.0

# The routed clock reaches the partitions' pins about 18 ps later than the placement estimate puts it, while
# the interface registers' leaf nets are short and barely move, so they aim that much past the leaf arrival.
set clock_route_allowance 18.0

# repair
set setup_margin 15
set hold_margin 12

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# repair on the extracted wires, in ps
set eco_hold_margin 8
set eco_setup_margin 10

# Each leaf net of the interface is held to the middle of its offsets at SS and FF within this, which the
# buffer sizes can step.
set eco_trim_tolerance 2.0
