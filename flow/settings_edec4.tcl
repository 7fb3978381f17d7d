# Floorplan, grid and scan targets of edec4, the four-lane level: those of edec, with its own outline and tree
source flow/settings.tcl

# outline
# Four lane columns would make the die wider than tall at a column's height, so the outline is a square and
# the height above the table macros and their halo goes to the north band.
set outline_sites 4821
set outline_rows 965
set north_band 75.5
# The outer rows stay one row inside the north and south edges, so no rail or cell stands past the die.
set row_inset 1

# grid
# pdngen's M9 stripes and pins end at the die's edge, not at the ends of the rails 9 nm past it
set grid_m9_to_die 1

# clock tree: one arm for each lane column from the centre buffer, on the centre's row
set clock_arms lanes
# A unit gate of this many registers or more gets a copy for each region of its registers wider than the
# diameter, fed from the nearest arm.
set unit_gate_cluster_diameter 120.0
set unit_gate_split_sinks 3000
# Each unit gate and copy drives its tree without the tree builder's root buffer.
set unit_gate_drives_tree 1
# The functional ECO round sizes up the slowest small buffer on the clock path of each register of clk_core
# that arrives later than this at SS, in ps: 5 ps under the first full pass's 335 ps, for the rounds after it.
set eco_clock_insertion_aim 330.0
# The ECO rounds read the SDC on their parasitics, as sign-off does, and the shift round repairs hold to 12 ps:
# sign-off's goal of 5 ps at FF and up to 5.9 ps between the flow's extraction and sign-off's (R27).
set eco_sdc_on_parasitics 1
set eco_shift_hold_margin 12
