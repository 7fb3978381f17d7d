# Floorplan, grid and scan targets of edec, in um; the floorplan check reads this file too

# outline
# The width is fixed at RTL freeze: 4,166 sites, from 53% utilization of the frozen netlist as it was then
# synthesized. Later synthesis of the same RTL moves the cell area a little, and the outline stays.
set utilization 0.53
set outline_sites 4166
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

# Bumps (the plan's bump map): each digital rail on a 50 um grid, VDD columns from x = 45 and VSS columns from
# x = 70, rows from y = 25; VDDPLL on two bumps of its own over the PLL's keep-out. Each digital bump lands on a
# 16 um pad drawn on M9: five 2 um fingers of its rail (the kit allows M9 no wider than 2 um) joined by bars.
set bump_pitch 50.0
set bump_vdd_x 45.0
set bump_vss_x 70.0
set bump_y 25.0
set bump_pad 16.0
set pad_fingers {-7.0 -3.5 0.0 3.5 7.0}
set pad_finger_width 2.0
set vddpll_bumps {{5.0 35.0} {25.0 35.0}}

# M8 supply straps: VDD and VSS alternate every 2.5 um, VSS on multiples of 5 um (the PLL's ground pins lie at
# 10 and 20 um); no signal uses M8 or M9
set strap_m8_width 1.5
set strap_m8_pitch 5.0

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

# spare cells
# Groups on a square lattice cover all logic within the bound; where most registers nearby belong to the
# logic that fixes touch (lane control and decoders, setup, merge, register port), the lattice's centres get
# a group as well. The first cells of the list fill the lower row of a group, the rest the upper row.
set spare_pitch 29.0
set spare_bound 25.0
set spare_dense_share 0.5
set spare_unit_minimum 2
set spare_cells {flop SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R inv2 INVx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R}
set spare_lower_row 5
set spare_unit_pattern {^(g_lane\[[0-9]+\]|u_setup|u_merge|u_regs|u_ingest)\.}
set spare_dense_pattern {^(g_lane\[[0-9]+\]\.u_lane\.(u_control|u_header|u_symdec)|u_setup|u_merge|u_regs)\.}

# clock tree: the H-tree's west and east arms each feed a pair of lane columns
set clock_arms pairs
set clock_tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
