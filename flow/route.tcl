# Routing of edec: global route, repair on its wires, then detailed route once the global route is clean
source flow/read_corners.tcl
read_db $backend/hold_shift.odb
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layers {M4 M5}

# layers
# Signals stay on M2 to M7, below the power straps of M8 and M9. Clock nets that reach no register or macro
# (the trunk, the H-tree and the upper levels below the taps) keep to M6 and M7.
set_routing_layers -signal $signal_layers -clock M6-M7

# Capacity kept back for pin access and vias: most on M2 and M3, where the cells' pins crowd, and least on
# M6 and M7, which the power grid already thins.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# The router writes the congestion report only when it finds congestion, so an old one goes first.
set congestion $backend/groute_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage "global route"
write_db $backend/groute_plain.odb

# repair on the global routes
# SLVT stays with the clock network, as after the tree.
set_dont_use {*_SL}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
# On global-route estimates the flow read sign-off's 200 worst paths 14.7 ps worse on average, and never
# more than 0.4 ps better (setup correlation, R27). A margin of 25 ps, with repair's own aim of up to 1% of
# the period past it, leaves what stays under 30 ps to the ECO round on extracted parasitics.
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 5
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage "global route, repaired"
check_placement

# overflow and slack before detailed routing
# Detailed routing of an overflowing or far-missed design takes hours and leaves it unusable, so it waits for
# a clean global route and a setup miss of 100 ps or less.
set overflow 0
if {[file exists $congestion]} {
    set report [open $congestion]
    foreach line [split [read $report] \n] {
        if {[string match -nocase "*violation type*" $line]} { incr overflow }
    }
    close $report
}
set setup_wns [sta::worst_slack -max -scene slow]
puts [format "global route: %d overflowing gcells, setup WNS %.1f ps" $overflow $setup_wns]
write_db $backend/groute.odb
if {$overflow > 0 || $setup_wns < -100.0} {
    error "route: detailed routing not started (overflow $overflow, setup WNS [format %.1f $setup_wns] ps)"
}

# detailed route
detailed_route -output_drc $backend/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

# ASAP7 has no antenna rules, so the check is expected to find nothing; it runs to show that.
check_antennas -report_file $backend/antenna.rpt
check_wiring
write_db $backend/route.odb
