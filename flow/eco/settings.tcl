# patch
# Patch cells and nets are named inside the merge module, with a mark that keeps them apart from synthesis's
# numbered names and lets sign-off's frozen check name the new flops by one pattern.
set patch_scope u_merge.
set patch_mark eco_

# placement
# Fill is taken out in a window around each new cell, at first this far to each side and this many rows above
# and below, and the legalizer may use only that room. Each step widens the window by as much again and a row.
set fill_window_x 2.16
set fill_window_rows 1
set fill_window_rows_max 8
set fill_room_ratio 3
set place_spread_rounds 20
set fill_prefix ECO_FILL_

# A patch cell takes a free spare of its type within this reach of its aim, in um. It reaches every merge
# cluster from anywhere in the merge region. The mapping is made again from the mapped places this many times.
set spare_reach 40.0
set spare_map_rounds 3
set spare_swap_passes 20
set spare_critical_slack 150.0
set spare_weight_step 10.0

# timing of the patch, in ps
set patch_setup_margin 10
set patch_hold_margin 8
