# Floorplan, grid and scan targets of edec, in um; the floorplan check reads this file too

# outline
set utilization 0.53
set table_height 166.6
set table_halo 18.4
set north_band 60.0
set aspect_min 1.0
set aspect_max 1.25

# PLL at the southwest corner, with its keep-out
set pll_x 0.0
set pll_y 0.0
set pll_keepout 10.0

# macros by instance name
set pll_instance {u_clocking.u_pll}
set table_macros {g_lane[*].u_lane.u_symdec.u_table.u_macro}
set stack_macros {g_lane[*].u_lane.u_rows.u_macro g_lane[*].u_lane.u_tree.u_macro g_lane[*].u_lane.u_symdec.u_window.u_memory.u_macro}
set palette_macro {u_merge.u_palette.u_macro}
set lane_pattern {lane[^0-9]*([0-9]+)}

# lane columns: table pairs back to back from x = 50, small macros stacked at the south end
# Macros stand on multiples of 2.16 um in y, where the 0.27 um rows meet the 0.048 um M4 tracks of their pins.
set table_pair_x 50.0
set table_gap 1.08
set macro_gap 2.16
set macro_grid_y 2.16
set palette_east_margin 30.0

# pins: names, edge and span
set west_pin_span {40.0 90.0}
set north_pin_share 0.5
set east_pin_from_share 0.5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_strap_clearance 0.3

# M5 supply straps, VDD and VSS side by side; north and south pins keep clear of them
set strap_m5_offset 0.3
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top M9

# scan
set scan_chains 16
set scan_balance 0.05
set scan_flop_from {DFFHQNx1 DFFHQNx2 DFFHQNx3}
set scan_flop_to {SDFHx1 SDFHx2 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_R
set register_clock_pattern {reg}
set synchronizer_pattern {sync}
