# Hold repair of edec in the shift mode, after the tree
source flow/read_corners.tcl
read_db $backend/cts.odb
set ::clock_tree_built 1

# In shift both domains run on scan_clk through trees of their own, so the crossings between them, which
# the functional constraints leave untimed, need hold there. The session reads the shift constraints alone.
read_sdc $env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement
report_stage "shift, before hold repair"

# A margin of 20 ps asked for 4,900 buffers, mostly on chain hops that sign-off passed without any, so the
# margin is kept small and the routed design is repaired again if it needs it.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
report_stage "shift, after hold repair"

write_db $backend/hold_shift.odb
