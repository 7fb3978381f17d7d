# ECO on the routed edec in one mode: repair on extracted parasitics, then reroute what changed
# One session reads one mode's constraints: the functional round comes first, then the shift round on its
# result.
source flow/read_corners.tcl
set mode $env(ECO_MODE)
read_db $env(ECO_IN)
set ::clock_tree_built 1
set sdc [dict get [list func $env(FUNC_SDC) shift $env(SHIFT_SDC)] $mode]

# The SDC takes each port budget's reference register from the clock arrivals it finds when it is read.
# Sign-off reads it on its extracted parasitics, so a level that sets eco_sdc_on_parasitics reads it after
# the parasitics here too, and again after the clock buffers are sized. edec's released rounds read it first.
set sdc_on_parasitics [expr {[info exists eco_sdc_on_parasitics] && $eco_sdc_on_parasitics}]
if {!$sdc_on_parasitics} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# extracted parasitics, one file a corner
foreach {corner path} [list slow $env(ECO_SPEF_SLOW) fast $env(ECO_SPEF_FAST)] {
    if {![file exists $path]} { error "eco: no parasitics $path" }
    read_spef -corner $corner $path
}
if {$sdc_on_parasitics} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
report_stage "$mode, before the ECO"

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
if {$mode eq "func" && [info exists eco_clock_insertion_aim]} {
    # clock stages on the latest paths
    # The tree builder left one BUFx8 at the head of a lower tree of lane 0 driving nine buffers up to 48 um
    # away, and every register of clk_core that arrived after 333 ps at SS hung behind it (the first full pass
    # of the four-lane level). Each register whose latest arrival at the slow corner lies past the aim has
    # the slowest buffer stage on its clock path below the trunk sized up to BUFx12f, where that buffer is
    # smaller; the repair below then sees the new arrivals.
    proc late_arrival {pin} {
        with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
        set at [string first "(clk_core ^) r " $text]
        if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
            error "eco: no rising clk_core arrival at $pin"
        }
        return $late
    }
    set small_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
    set to_size {}
    set late_registers 0
    foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
        if {[late_arrival $pin] <= $eco_clock_insertion_aim} continue
        incr late_registers
        # walk up the clock path, noting each driver's output arrival
        set iterm [$block findITerm [get_full_name $pin]]
        set stages {}
        while {1} {
            set driver ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[$inst isDoNotTouch]} break
            lappend stages [list $inst [late_arrival [$inst getName]/[[$driver getMTerm] getName]]]
            set iterm [$inst findITerm A]
            if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
            if {$iterm eq "NULL"} break
        }
        # a stage's delay is its output's arrival less the output arrival of the driver before it
        set slowest ""
        set slowest_delay 0.0
        foreach stage [lrange $stages 0 end-1] previous [lrange $stages 1 end] {
            lassign $stage inst arrival
            set delay [expr {$arrival - [lindex $previous 1]}]
            if {[[$inst getMaster] getName] in $small_buffers && $delay > $slowest_delay} {
                set slowest $inst
                set slowest_delay $delay
            }
        }
        if {$slowest ne "" && ![dict exists $to_size [$slowest getName]]} {
            dict set to_size [$slowest getName] [format "%s, %.1f ps" [[$slowest getMaster] getName] $slowest_delay]
        }
    }
    puts "eco: $late_registers registers of clk_core after $eco_clock_insertion_aim ps at the slow corner"
    dict for {name what} $to_size {
        puts "eco: clock buffer $name ($what) to BUFx12f_ASAP7_75t_SL"
        replace_cell $name BUFx12f_ASAP7_75t_SL
    }
    if {$sdc_on_parasitics} {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    report_stage "$mode, after the clock buffers"
}
if {$mode eq "func"} {
    # Repair moved the rst_n port's loads back onto its net, and the clock ports were kept free for the
    # tree, so each of them gets its buffer here, beside the port.
    foreach port {rst_n ref_clk scan_clk} {
        set net [[$block findBTerm $port] getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set cell [expr {$port eq "rst_n" ? "BUFx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_SL"}]
        insert_buffer -net $port -buffer_cell $cell -buffer_name ${port}_port -net_name ${port}_buffered
    }
    # The timer gives a net held by case analysis no slew, so repair left test_mode's 19 loads on one
    # buffer, which sign-off reads at 357 ps. The test inputs are freed while repair buffers for slew.
    unset_case_analysis [get_ports {test_mode scan_en}]
    set_dont_use {*_SL}
    repair_design -case_ports -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    # The flow's extraction carries about 10% more capacitance than sign-off's, so it read sign-off's worst
    # setup paths 1.4 to 22 ps worse, and the worst hold paths up to 5.9 ps better (setup and hold
    # correlation, R27). Setup is kept at 30 ps and hold at 12 ps here, which hold sign-off's goals of 30
    # and 5 ps.
    repair_timing -setup -setup_margin 30 -skip_pin_swap
    repair_timing -hold -hold_margin 12 -hold_missed_only
} else {
    # Shift paths are timed only here, and sign-off's extraction read them up to 14 ps worse than the
    # flow's estimate after the tree.
    set shift_margin [expr {[info exists eco_shift_hold_margin] ? $eco_shift_hold_margin : 10}]
    repair_timing -hold -hold_margin $shift_margin -hold_missed_only
}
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
detailed_route -output_drc $env(ECO_OUT)_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "eco detailed route: [detailed_route_num_drvs] violations"

# fill, final files and parasitics as after routing
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
set out $env(ECO_OUT)
write_db $out.odb
write_def $out.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef ${out}_$corner.spef
    read_spef -corner $corner ${out}_$corner.spef
}
report_stage "$mode, after the ECO"
report_check_types -max_slew -max_capacitance -violators
