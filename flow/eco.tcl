# Timing ECO on the routed edec: repair against the sign-off run's parasitics, then reroute what changed
source flow/read_corners.tcl
read_db $backend/final.odb
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# the sign-off run's own extraction, one file a corner
foreach {corner path} [list slow $env(ECO_SPEF_SLOW) fast $env(ECO_SPEF_FAST)] {
    if {![file exists $path]} { error "eco: no parasitics $path from the sign-off run" }
    read_spef -corner $corner $path
}
report_stage "before the ECO"

# state before the edits
# Cells that stand now are locked around legalization, so only new and resized cells move. Each net's pins
# are noted, and a net whose pins change or move loses its wires and is routed again.
set block [ord::get_db_block]
remove_fillers
proc pin_places {} {
    set places {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]@[[[$iterm getInst] getMaster] getName]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}
set before [pin_places]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set standing [$inst getName] [[$inst getMaster] getName] }
}

# repair
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets whose pins changed lose their wires
set after [pin_places]
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $backend/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "eco detailed route: [detailed_route_num_drvs] violations"

# fill, final files and parasitics as after routing
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
write_db $backend/eco.odb
write_def $backend/eco.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $backend/eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $backend/eco_$corner.spef
    read_spef -corner $corner $backend/eco_$corner.spef
}
report_stage "after the ECO"
