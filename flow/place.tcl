# Placement of edec: a first global placement, scan stitching, then timing-driven placement and repair
source flow/read_design.tcl
source flow/checks.tcl
read_db $build/grid.odb
read_sdc_strict $env(FUNC_SDC)
source $platform/setRC.tcl
# SLVT is kept for the clock tree, so that it stays under a quarter of the cells.
set_dont_use {*_SL *x1p*_ASAP7* *xp33_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG* DHL* DLL*}

# The test reset muxes stay the cells that synthesis kept, so that case analysis on test_mode cuts the reset
# pin's path around its synchronizers.
set reset_muxes [get_cells -hierarchical *u_reset_mux.u_*]
if {[llength $reset_muxes] == 0} { error "place: no test reset mux found" }
set_dont_touch $reset_muxes
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the spare groups and the scan order
global_placement -density 0.62 -skip_io
source flow/spares.tcl
source flow/scan_stitch.tcl
# The chains' first SI pins hang on scan_in alone, and no flop loads SI while scan_en is held at 0.
stop_on_unconstrained {*/SI}

# port buffers
# Every switching port meets a buffer of its own. The clock ports are left to the tree, and buffer_ports
# skips the inputs held by case analysis, which get theirs one at a time.
set clock_port_nets [get_nets {clk_core_out ref_clk scan_clk}]
set_dont_touch $clock_port_nets
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_dont_touch $clock_port_nets
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_input -net_name ${port}_buffered
}

# timing-driven placement with the chains in
global_placement -timing_driven -density 0.62
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect
stop_on_illegal_macros
stop_on_unconnected_supply

# timing at placement
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -format end

# worst paths by start and end point, for the RTL's owners
set report [open $build/worst_paths.txt w]
puts $report [format "%-10s %-60s %s" slack_ps startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%-10.1f %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# threshold mix
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
puts "threshold mix: [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT"

write_db $build/place.odb
write_def $build/placed.def
write_verilog $build/placed.v
