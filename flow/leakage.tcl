# Leakage recovery on the routed edec: data cells go back to a higher threshold where setup slack at the slow
# corner allows. Only masters change, within one footprint, so no cell moves and no wire changes.
source flow/read_corners.tcl
source flow/clock_network.tcl
read_db $env(LEAKAGE_IN)
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach {corner path} [list slow $env(LEAKAGE_SPEF_SLOW) fast $env(LEAKAGE_SPEF_FAST)] {
    if {![file exists $path]} { error "leakage: no parasitics $path" }
    read_spef -corner $corner $path
}

# both modes in one session
# The functional mode keeps the scenes slow and fast, and the shift mode gets shift_slow and shift_fast, so
# every swap is judged in both. Each SDC sets its port delays from the clock's mean arrival, so it is read
# once its scenes and parasitics are in place, as sign-off reads it.
set_mode func
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
foreach corner {slow fast} {
    read_spef -name shift_$corner [set env(LEAKAGE_SPEF_[string toupper $corner])]
}
define_scene shift_slow -mode shift -liberty [concat $env(SLOW_LIBS) $env(SRAM_LIBS) $env(PLL_LIB_SLOW)] -spef shift_slow
define_scene shift_fast -mode shift -liberty [concat $env(FAST_LIBS) $env(SRAM_LIBS) $env(PLL_LIB_FAST)] -spef shift_fast
read_sdc $env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

proc report_shift {stage} {
    puts "== $stage"
    foreach corner {slow fast} {
        puts "$stage $corner setup: wns [format %.1f [sta::worst_slack -max -scene shift_$corner]] tns [format %.1f [sta::total_negative_slack -max -scene shift_$corner]]"
        puts "$stage $corner hold: wns [format %.1f [sta::worst_slack -min -scene shift_$corner]] tns [format %.1f [sta::total_negative_slack -min -scene shift_$corner]]"
    }
    report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format end
}
report_stage "func, before leakage recovery"
report_shift "shift, before leakage recovery"

# Setup target
# No swap may take func setup at the slow corner below this, in the flow's view on extracted parasitics.
# That view read sign-off's worst paths 1.4 to 22 ps worse (setup correlation, R27), so 35 ps keeps
# sign-off's 30 ps goal with a few ps more for the changed netlist.
set setup_target 35.0

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# limits before the swaps
# Setup in either mode stays at or above the target, or where it stood if that was lower, and hold in each
# scene stays where it stood.
foreach scene {slow shift_slow} {
    # Below the target the floor is the start, less half a picosecond: a swap on a side load moves the worst
    # path by hundredths of a picosecond, which the undo steps can't trace to a cell of that path.
    set start [sta::worst_slack -max -scene $scene]
    set setup_floor($scene) [expr {min($setup_target, $start - 0.5)}]
}
foreach scene {slow fast shift_slow shift_fast} { set hold_floor($scene) [sta::worst_slack -min -scene $scene] }
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
foreach scene {slow shift_slow} { puts [format "leakage: %s setup floor %.1f ps" $scene $setup_floor($scene)] }
foreach scene {slow fast shift_slow shift_fast} { puts [format "leakage: %s hold floor %.1f ps" $scene $hold_floor($scene)] }

set clock_cells [clock_network_cells]
set mix_before [threshold_mix $clock_cells]
set places_before {}
foreach inst [$block getInsts] { dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }

# footprints
# A twin is taken only with the same size and the same pin shapes, and only if no stage is barred from it.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
array set twin_of {}
proc twin {master flavour} {
    global twin_of db
    set key "$master $flavour"
    if {[info exists twin_of($key)]} { return $twin_of($key) }
    set twin_of($key) ""
    set name [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_$flavour]
    set twin [$db findMaster $name]
    set cell [$db findMaster $master]
    if {$twin eq "NULL" || $name eq $master} { return "" }
    if {[$twin getWidth] != [$cell getWidth] || [$twin getHeight] != [$cell getHeight]} { return "" }
    if {[pin_shapes $twin] ne [pin_shapes $cell]} { return "" }
    set lib_cells [get_lib_cells -quiet */$name]
    if {![llength $lib_cells] || [get_property [lindex $lib_cells 0] dont_use]} { return "" }
    set twin_of($key) $name
    return $name
}

# candidates
# Data cells of LVT and SLVT, off the clock network and not dont_touch
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
    if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [sta::db_to_sta_pin $iterm] }
    }
    if {![llength $outputs]} continue
    dict set candidates [$inst getName] [list $inst $outputs]
}
puts "leakage: [dict size $candidates] candidates, [dict size $clock_cells] clock network cells left alone"

# A cell's slack is the worst over its outputs. A cell on no timed path in this mode counts as free; the
# shift mode is checked at the end.
proc cell_slack {outputs} {
    set worst 1e9
    foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Swapped cells to take back for a failing path. A late path slows down through the cells on it. An early
# path speeds up beside them: the higher threshold has a smaller input pin, so a driver on the path that also
# feeds a swapped cell gets faster. Where no such cell is found, the cells on the early path go back too,
# because the fast view of the RVT XOR2 and XNOR2 cells lacks the A to Y arc of the slow one, which the timer
# then passes by.
proc cells_of_path {end swapped delay} {
    set on_path {}
    set beside {}
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]
        if {[dict exists $swapped $name]} { lappend on_path $name }
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set name [[$load getInst] getName]
            if {[dict exists $swapped $name]} { lappend beside $name }
        }
    }
    set on_path [lsort -unique $on_path]
    set beside [lsort -unique $beside]
    if {$delay eq "max"} { return [expr {[llength $on_path] ? $on_path : $beside}] }
    set off_path {}
    foreach name $beside {
        if {$name ni $on_path} { lappend off_path $name }
    }
    return [expr {[llength $off_path] ? $off_path : $on_path}]
}

# Slew and capacitance violators among the swapped cells' pins
proc electrical_violators {swapped} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set names {}
    foreach line [split $text \n] {
        set pin [lindex $line 0]
        if {[string first / $pin] < 0} continue
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $swapped $name]} { lappend names $name }
    }
    return [lsort -unique $names]
}

proc floors {} {
    global setup_floor hold_floor
    set list {}
    foreach scene {slow shift_slow} { lappend list max $scene $setup_floor($scene) }
    foreach scene {slow fast shift_slow shift_fast} { lappend list min $scene $hold_floor($scene) }
    return $list
}

# Earlier steps' swaps on the paths that miss a floor go back. Returns how many did.
proc take_back_earlier {} {
    global swaps
    set earlier [dict create]
    dict for {name entry} $swaps { dict set earlier $name [lindex $entry 0] }
    set names {}
    foreach {delay scene floor} [floors] {
        if {[sta::worst_slack -$delay -scene $scene] >= $floor} continue
        foreach end [find_timing_paths -path_delay $delay -scene $scene -group_path_count 2000 -endpoint_path_count 1 -slack_max $floor] {
            if {[get_property $end slack] >= $floor} continue
            lappend names {*}[cells_of_path $end $earlier $delay]
        }
    }
    set names [lsort -unique $names]
    foreach name $names {
        lassign [dict get $earlier $name] inst master
        replace_cell [sta::db_to_sta_inst $inst] $master
        dict unset swaps $name
    }
    puts "leakage: [llength $names] swaps of earlier steps taken back"
    return [llength $names]
}

# Undo swaps until the limits hold again. Returns the cells taken back.
proc settle {swapped} {
    global slew_before cap_before
    set undone {}
    while 1 {
        set names {}
        foreach {delay scene floor} [floors] {
            if {[sta::worst_slack -$delay -scene $scene] >= $floor} continue
            set failing 0
            foreach end [find_timing_paths -path_delay $delay -scene $scene -group_path_count 2000 -endpoint_path_count 1 -slack_max $floor] {
                if {[get_property $end slack] >= $floor} continue
                lappend names {*}[cells_of_path $end $swapped $delay]
                incr failing
            }
            puts "leakage: $failing $delay paths of $scene below [format %.1f $floor] ps"
        }
        if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
            lappend names {*}[electrical_violators $swapped]
        }
        set names [lsort -unique $names]
        if {![llength $names]} {
            # A path can fall below its floor through cells of an earlier step, whose slack this step's
            # swaps took. Those go back as well.
            if {![take_back_earlier]} break
            continue
        }
        foreach name $names {
            lassign [dict get $swapped $name] inst master
            replace_cell [sta::db_to_sta_inst $inst] $master
            dict unset swapped $name
            lappend undone $name
        }
    }
    foreach {delay scene floor} [floors] {
        if {[sta::worst_slack -$delay -scene $scene] < $floor} { error "leakage: $delay slack of $scene below $floor ps with no swap left to undo" }
    }
    return $undone
}

# swaps
# Each pass takes the cells with the most slack first, in steps of falling margin over the floor, then
# settles. SLVT cells that could not go to RVT try LVT in a second pass.
set steps {400 200 120 80 50 30 20 10 5 0}
set swaps [dict create]
proc recover {pool flavour} {
    global steps setup_floor swaps
    set refused {}
    foreach step $steps {
        set batch [dict create]
        foreach name [dict keys $pool] {
            lassign [dict get $pool $name] inst outputs
            if {[cell_slack $outputs] < $setup_floor(slow) + $step} continue
            set master [[$inst getMaster] getName]
            set target [twin $master $flavour]
            dict unset pool $name
            if {$target eq ""} continue
            replace_cell [sta::db_to_sta_inst $inst] $target
            dict set batch $name [list $inst $master]
        }
        set undone [settle $batch]
        foreach name $undone {
            dict set refused $name [dict get $::candidates $name]
            dict unset batch $name
        }
        foreach name [dict keys $batch] { dict set swaps $name [list [dict get $batch $name] $flavour] }
        puts [format "leakage: to %s at %3d ps over the floor: %5d swapped, %4d taken back, setup %.1f ps" \
            $flavour $step [dict size $batch] [llength $undone] [sta::worst_slack -max -scene slow]]
    }
    return $refused
}
set refused [recover $candidates R]
set second {}
foreach name [dict keys $refused] {
    lassign [dict get $refused $name] inst
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { dict set second $name [dict get $refused $name] }
}
recover $second L

# nothing moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} continue
    if {[dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
if {$moved} { error "leakage: $moved cells moved" }

set mix_after [threshold_mix $clock_cells]
foreach {label mix} [list before $mix_before after $mix_after] {
    puts [format "leakage: threshold mix %-6s RVT %d, LVT %d, SLVT %d (clock network %d, data %d)" $label \
        [dict get $mix R] [dict get $mix L] [dict get $mix SL] [dict get $mix SL_clock] [dict get $mix SL_data]]
}

# fill and final files, as after the ECO rounds
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
set out $env(LEAKAGE_OUT)
write_db $out.odb
write_def $out.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef ${out}_$corner.spef
    read_spef -corner $corner ${out}_$corner.spef
    read_spef -name shift_$corner ${out}_$corner.spef
}
report_stage "func, after leakage recovery"
report_shift "shift, after leakage recovery"
report_check_types -max_slew -max_capacitance -violators
puts "leakage: [dict size $swaps] cells swapped"

# The new extraction must agree with the one that the swaps were judged on. The same wires extracted again
# differ from the input's parasitics in the fourth decimal of a picosecond, so a shortfall under 0.01 ps
# counts as none.
foreach {delay scene floor} [floors] {
    set slack [sta::worst_slack -$delay -scene $scene]
    if {$slack < $floor - 0.01} {
        foreach suffix {.odb .def .v _slow.spef _fast.spef} { file delete $out$suffix }
        error [format "leakage: %s slack of %s %.4f ps, below %.4f ps on the new parasitics" $delay $scene $slack $floor]
    }
}
