# Clock tree of edec: trunk and H-tree from the test clock mux, trees below the gates and taps, then repair
source flow/read_corners.tcl
read_db $build/place.odb
read_sdc $env(FUNC_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }
proc at_um {dbu_value} { return [expr {$dbu_value / double([[ord::get_db_block] getDefUnits])}] }

# Clock wires lie on M4 and M5 below the taps, and the platform's default for them is far higher.
set_wire_rc -clock -layers {M4 M5}

# clock root
# The core mux is the one cell that the PLL output drives; its output is the root, and clk_core_out leaves
# from there.
set pll ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "edec_pll"} { set pll $inst }
}
set pll_net [[$pll findITerm clk_out] getNet]
set mux ""
foreach iterm [$pll_net getITerms] {
    if {[$iterm getInst] ne $pll} { lappend mux [$iterm getInst] }
}
if {[llength $mux] != 1} { error "cts: the PLL output drives [llength $mux] cells, not the core clock mux alone" }
set root_net ""
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
}
set root_box [$mux getBBox]
set root_x [at_um [expr {([$root_box xMin] + [$root_box xMax]) / 2}]]
set root_y [at_um [expr {([$root_box yMin] + [$root_box yMax]) / 2}]]
puts [format "clock root: %s at (%.2f, %.2f), net %s" [$mux getName] $root_x $root_y [$root_net getName]]

# SLVT clock cells
# The mux keeps its footprint, so only its threshold changes.
proc to_slvt {inst} {
    set name [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL]]
    if {$twin eq "NULL" || $twin eq [$inst getMaster]} return
    $inst swapMaster $twin
}
to_slvt $mux
# clock gates
# A unit gate of the RTL hangs on an arm and drives the tree of a whole lane or unit, so its x1 cell becomes
# the x2 of the same function. Every other gate, of synthesis or of an SRAM wrapper, drives a leaf cluster or
# one macro with no tree of its own. The tree builder takes it as a sink and balances the time behind it
# against the registers beside it, so the gate stands where a leaf buffer would and adds no level.
proc drives_macro_alone {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[$iterm getInst] isBlock]} { return 0 }
        incr loads
    }
    return [expr {$loads > 0}]
}
set gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *clock_gate.u_icg [$inst getName]] && ![drives_macro_alone $inst]} {
        $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
        lappend gates $inst
    } else {
        lappend leaf_gates $inst
    }
}
puts "clock gates: [llength $gates] on the arms, [llength $leaf_gates] at the leaves"

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well before the registers, so their
# pins are taken off here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![$inst isBlock] || $inst eq $pll} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        lappend srams [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off: [llength $srams]"

# taps
# One tap for each lane column and one for the north band, each at the centre of its own sinks. A sink on
# the root net belongs to its lane by name, and any other to the north band.
proc lane_of {name} {
    if {[regexp $::lane_pattern $name -> lane]} { return $lane }
    return north
}
proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [at_um [expr {$x / $count}]] [at_um [expr {$y / $count}]]]
}
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { set found [concat $found [sinks_below $gated]] }
        } else {
            lappend found $inst
        }
    }
    return $found
}
set core_top [at_um [[$block getCoreArea] yMax]]
array set group_pins {}
array set group_sinks {}
set loose {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $mux} continue
    set group [lane_of [$inst getName]]
    if {$inst in $leaf_gates} {
        set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
        set group [lane_of [[lindex $sinks 0] getName]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
    } else {
        set sinks [list $inst]
    }
    if {$group eq "north"} {
        lassign [centre_of [list $inst]] x y
        if {$y < $core_top - $north_band} {
            lappend loose [list $iterm $sinks]
            continue
        }
    }
    lappend group_pins($group) $iterm
    foreach sink $sinks { lappend group_sinks($group) $sink }
}
foreach entry $srams {
    set inst [[lindex $entry 0] getInst]
    lappend group_sinks([lane_of [$inst getName]]) $inst
}
set lanes [lsort -integer [lsearch -all -inline -not [array names group_pins] north]]
if {[llength $lanes] < 3 || ![info exists group_pins(north)]} {
    error "cts: expected three or four lanes and a north band on the root, found [array names group_pins]"
}
foreach group [concat $lanes north] { set tap($group) [centre_of $group_sinks($group)] }

# Sinks outside the lanes and below the north band (the clocking unit's synchronizers beside the PLL, say)
# join the nearest tap.
foreach entry $loose {
    lassign $entry iterm sinks
    lassign [centre_of [list [$iterm getInst]]] x y
    set nearest ""
    foreach group [concat $lanes north] {
        set distance [expr {abs($x - [lindex $tap($group) 0]) + abs($y - [lindex $tap($group) 1])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $group
            set best $distance
        }
    }
    lappend group_pins($nearest) $iterm
    foreach sink $sinks { lappend group_sinks($nearest) $sink }
}
foreach group [concat $lanes north] {
    puts [format "tap %-5s at (%.2f, %.2f): %d pins on the root, %d sinks" $group {*}$tap($group) \
        [llength $group_pins($group)] [llength $group_sinks($group)]]
}

# trunk and H-tree
# The trunk runs from the root to the die centre, where the H-tree splits to the lanes and north. With
# clock_arms pairs the west and east arms each feed two lanes and stand between their taps; with lanes each
# lane column gets an arm of its own on the centre's row, straight below or above its tap, so that no tap
# hangs far off its arm on the wider die. Every path passes the same four buffers to its arm.
set die [$block getDieArea]
set centre [list [at_um [expr {([$die xMin] + [$die xMax]) / 2}]] [at_um [expr {([$die yMin] + [$die yMax]) / 2}]]]
if {$clock_arms eq "lanes"} {
    set sides {}
    foreach lane $lanes {
        lappend sides lane$lane
        set arm_lanes(lane$lane) [list $lane]
        set arm(lane$lane) [list [lindex $tap($lane) 0] [lindex $centre 1]]
    }
} else {
    set half [expr {[llength $lanes] / 2}]
    set sides {west east}
    set arm_lanes(west) [lrange $lanes 0 [expr {$half - 1}]]
    set arm_lanes(east) [lrange $lanes $half end]
    foreach side $sides {
        set first [lindex $arm_lanes($side) 0]
        set last [lindex $arm_lanes($side) end]
        set arm($side) [list [expr {([lindex $tap($first) 0] + [lindex $tap($last) 0]) / 2}] [lindex $centre 1]]
    }
}
set arm(north) [list [lindex $centre 0] [expr {([lindex $centre 1] + [lindex $tap(north) 1]) / 2}]]

set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set arm_buffer $trunk_buffer
set tap_buffer $trunk_buffer
proc add_buffer {name master input location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation [um [lindex $location 0]] [um [lindex $location 1]]
    $inst setPlacementStatus PLACED
    puts [format "  %-24s %-22s (%.2f, %.2f)" $name [$master getName] {*}$location]
    return $net
}
puts "trunk and H-tree:"
set trunk_net [add_buffer clk_core_root $trunk_buffer $root_net [list [expr {$root_x + 2.0}] $root_y]]
set centre_net [add_buffer clk_core_centre $trunk_buffer $trunk_net $centre]
set tree_nets [list $trunk_net $centre_net]
set arm_net(north) [add_buffer clk_core_arm_north $arm_buffer $centre_net $arm(north)]
foreach side $sides {
    set arm_net($side) [add_buffer clk_core_arm_$side $arm_buffer $centre_net $arm($side)]
}
foreach side [concat $sides north] { lappend tree_nets $arm_net($side) }
foreach side $sides {
    foreach lane $arm_lanes($side) { set feed($lane) $arm_net($side) }
}
set feed(north) $arm_net(north)

# gates and taps
# The clock gates hang straight on the arms and move to the centre of their own registers, so their trees
# start in the middle of them. The free-running registers of a group get one tap buffer from the same arm,
# so both kinds sit one cell below the arm.
set tap_nets {}
foreach group [concat $lanes north] {
    set free_pins {}
    foreach iterm $group_pins($group) {
        set gate [$iterm getInst]
        if {$gate in $gates} {
            $iterm disconnect
            $iterm connect $feed($group)
            lassign [centre_of [sinks_below [[$gate findITerm GCLK] getNet]]] x y
            $gate setLocation [um $x] [um $y]
        } else {
            lappend free_pins $iterm
        }
    }
    if {[llength $free_pins]} {
        set net [add_buffer clk_core_tap_$group $tap_buffer $feed($group) $tap($group)]
        foreach iterm $free_pins {
            $iterm disconnect
            $iterm connect $net
        }
        lappend tap_nets $net
    }
}

# clk_core_out gets a buffer of its own at the root, so the port's load stays off the trunk.
# The root net carries the port's name from synthesis; it is renamed first, because a netlist read from the
# DEF would otherwise join the mux output and the buffer output into one net of the port's name.
set port [$block findBTerm clk_core_out]
if {$port eq "NULL" || [$port getNet] ne $root_net} { error "cts: clk_core_out is not on the root net [$root_net getName]" }
if {[$root_net getName] eq [$port getName]} { $root_net rename clk_core_root_in }
set port_net [add_buffer clk_core_out_buffer $trunk_buffer $root_net [list [expr {$root_x - 2.0}] $root_y]]
$port disconnect
$port connect $port_net
$port_net rename clk_core_out

# leaf gates: size, place and clone
# A gate whose registers spread over more than a leaf cluster's diameter is cloned, one copy for each
# cluster, with the same enables. Each gate then stands at the centre of its registers, or beside its
# macro's clock pin.
proc split_sinks {sinks limit {most 0}} {
    set xs [lmap sink $sinks { lindex [centre_of [list $sink]] 0 }]
    set ys [lmap sink $sinks { lindex [centre_of [list $sink]] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set few [expr {$most == 0 || [llength $sinks] <= $most}]
    if {($width <= $limit && $height <= $limit && $few) || [llength $sinks] < 2} { return [list $sinks] }
    set keyed {}
    foreach sink $sinks x $xs y $ys { lappend keyed [list [expr {$width > $height ? $x : $y}] $sink] }
    set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $most] \
                [split_sinks [lrange $sorted $half end] $limit $most]]
}
# An ICGx3 on 24 registers left seven clock pins at 60.2 ps of slew at TT, over the 60 ps limit.
proc size_gate {gate loads} {
    set master [expr {$loads > 16 ? "ICGx4_ASAP7_75t_SL" : $loads > 8 ? "ICGx3_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL"}]
    $gate swapMaster [[ord::get_db] findMaster $master]
}

# unit gates split by region
# On the four-lane die a lane's registers reach from its column to the merge unit in the northeast, and the
# tree below lane 0's unit gate came out about 35 ps later than the other lanes' at the slow corner. Where
# unit_gate_cluster_diameter is set, a unit gate of at least unit_gate_split_sinks registers whose loads
# spread wider is cloned, one copy for each region of its loads, so that each lower tree covers one region.
# A region also splits in two while it has more than unit_gate_region_loads loads: with 851 loads, lane 1's
# first region got a lower tree one level deeper than the regions of about 430 and came out 20 ps later at SS.
if {[info exists unit_gate_cluster_diameter]} {
    set unit_gate_region_loads 600
    set unit_clones 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        set clusters [list $loads]
        if {[llength [sinks_below $gated]] >= $unit_gate_split_sinks} {
            set clusters [split_sinks $loads $unit_gate_cluster_diameter $unit_gate_region_loads]
        }
        foreach cluster $clusters index [lsearch -all $clusters *] {
            set copy $gate
            if {$index > 0} {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
                set net [odb::dbNet_create $block "[$gated getName]_region$index"]
                $net setSigType CLOCK
                foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                [$copy findITerm GCLK] connect $net
                [$copy findITerm VDD] connect [$block findNet VDD]
                [$copy findITerm VSS] connect [$block findNet VSS]
                foreach load $cluster {
                    foreach iterm [$load getITerms] {
                        if {[$iterm getNet] eq $gated} {
                            $iterm disconnect
                            $iterm connect $net
                        }
                    }
                }
                lappend gates $copy
                incr unit_clones
            }
            lassign [centre_of [sinks_below [[$copy findITerm GCLK] getNet]]] x y
            $copy setLocation [um $x] [um $y]
            $copy setPlacementStatus PLACED
            # Each copy, the first one too, takes its clock from the arm nearest to it, since every arm stands
            # at the same level of the H-tree.
            set feed_side ""
            foreach side [concat $sides north] {
                set distance [expr {abs($x - [lindex $arm($side) 0]) + abs($y - [lindex $arm($side) 1])}]
                if {$feed_side eq "" || $distance < $feed_distance} {
                    set feed_side $side
                    set feed_distance $distance
                }
            }
            [$copy findITerm CLK] disconnect
            [$copy findITerm CLK] connect $arm_net($feed_side)
            puts [format "  unit gate %-50s %5d loads at (%.2f, %.2f) %s" [$copy getName] [llength $cluster] $x $y $feed_side]
        }
    }
    puts "unit gates: [llength $gates], $unit_clones of them regional copies"
}

set gate_cluster_diameter 40.0
set clones 0
set all_leaf_gates {}
foreach gate $leaf_gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {[drives_macro_alone $gate]} {
        foreach iterm [$gated getITerms] {
            if {[[$iterm getInst] isBlock]} { lassign [$iterm getAvgXY] found pin_x pin_y }
        }
        size_gate $gate 1
        $gate setLocation $pin_x $pin_y
        lappend all_leaf_gates $gate
        continue
    }
    set sinks [sinks_below $gated]
    set clusters [split_sinks $sinks $gate_cluster_diameter]
    foreach cluster $clusters index [lsearch -all $clusters *] {
        set copy $gate
        if {$index > 0} {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
            $net setSigType CLOCK
            foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            [$copy findITerm GCLK] connect $net
            [$copy findITerm VDD] connect [$block findNet VDD]
            [$copy findITerm VSS] connect [$block findNet VSS]
            foreach sink $cluster {
                foreach iterm [$sink getITerms] {
                    if {[$iterm getNet] eq $gated} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
            }
            incr clones
        }
        size_gate $copy [llength $cluster]
        lassign [centre_of $cluster] x y
        $copy setLocation [um $x] [um $y]
        $copy setPlacementStatus PLACED
        lappend all_leaf_gates $copy
    }
}
puts "leaf gates: [llength $all_leaf_gates], $clones of them clones"

# legal places for the new buffers, which then stay where the plan puts them
detailed_placement
foreach net [concat $tree_nets $tap_nets [list $port_net]] {
    [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}
foreach net [concat $tree_nets [list $port_net]] {
    [[$net getFirstOutput] getInst] setDoNotTouch 1
}

# trunk rule and layers
# The trunk and the H-tree take double width and spacing on M6 and M7; nets that reach no clock pin of a
# register or macro keep to the clock layer range.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [lsort -unique $tree_nets] { assign_ndr -ndr clock_trunk -net [$net getName] }
set_routing_layers -signal $signal_layers -clock M6-M7

# trees below the gates and taps
# Every net behind a clock gate is listed too, or it gets no tree. The register file has its own root at
# its test clock mux and gets a plain tree.
set tree_roots {}
foreach net $tap_nets { lappend tree_roots [$net getName] }
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_roots [$gated getName] }
}
set reference_net [[$block findBTerm ref_clk] getNet]
set reference_roots {}
foreach iterm [$reference_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pll} continue
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend reference_roots [[$out getNet] getName] }
    }
}
set tree_roots [concat $tree_roots $reference_roots]
clock_tree_synthesis -clk_nets $tree_roots -buf_list $clock_tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 40 -apply_ndr none -no_inverters
report_cts

# unit gates drive their trees
# The tree builder puts a root buffer with a single load under every unit gate and copy, about 15 ps on
# every gated path. With unit_gate_drives_tree set, that buffer goes and each unit gate and copy, an ICGx4
# then, drives its tree's first branch itself.
if {[info exists unit_gate_drives_tree] && $unit_gate_drives_tree} {
    set dropped 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set loads [lsearch -all -inline -not [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
        $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set below [[$buffer findITerm Y] getNet]
        foreach iterm [$below getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $gated
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
        incr dropped
    }
    puts "unit gates: $dropped root buffers dropped, [llength $gates] gates at ICGx4"
}

# SRAM clock pins onto the register tree
# Each macro gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf
# buffer of its own clock (through buffers alone, so it stays behind the same gate). It then lands at the
# registers' arrival with a short leaf wire.
proc leaf_buffers_below {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend queue $out
            foreach load [$out getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}
set sram_index 0
foreach entry $srams {
    lassign $entry iterm net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "cts: clock net $net_name of [[$iterm getInst] getName] is gone" }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [leaf_buffers_below $net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf buffer below $net_name for [[$iterm getInst] getName]" }
    set parent [[$best findITerm A] getNet]
    set leaf [add_buffer clk_sram_leaf_$sram_index [$best getMaster] $parent [list [at_um $pin_x] [at_um $pin_y]]]
    $iterm connect $leaf
    puts [format "  %-40s leaf beside its pin, fed from %s" [[$iterm getInst] getName] [$parent getName]]
    incr sram_index
}

detailed_placement

# balance of the trees below the taps
# The tree builder balances each listed net on its own, so a tree of a few free-running registers comes out
# shallower than one behind a gate. Each tree root that is early on the latest one gets delay buffers at its
# driver, a macro that is late is fed one level further up, and one that is early gets a buffer of its own.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
set core_roots {}
foreach name $tree_roots {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getName] ni $reference_roots} { lappend core_roots $net }
}
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return $late
}
proc tree_root_of {iterm roots} {
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ni $roots} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return $net
}
set balance_step 0
for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    array unset sum
    array unset count
    set macro_pins {}
    foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set root [tree_root_of $iterm $core_roots]
        set late [late_arrival $pin]
        if {$root eq "" || $late eq ""} continue
        if {[[$iterm getInst] isBlock]} {
            lappend macro_pins [list $iterm $late]
            continue
        }
        if {![info exists sum($root)]} {
            set sum($root) 0.0
            set count($root) 0
        }
        set sum($root) [expr {$sum($root) + $late}]
        incr count($root)
    }
    # The target is the sinks' mean arrival of the first pass, so trees that are early catch up with the
    # bulk of the registers and a late tree adds no delay everywhere else.
    if {$pass == 0} {
        set total 0.0
        set sinks 0
        foreach root [array names count] {
            puts [format "  tree %-40s %5d sinks, mean %.1f ps" [$root getName] $count($root) [expr {$sum($root) / $count($root)}]]
            set total [expr {$total + $sum($root)}]
            incr sinks $count($root)
        }
        set target [expr {$total / $sinks}]
    }
    set changed 0
    foreach root [array names count] {
        set mean [expr {$sum($root) / $count($root)}]
        if {$target - $mean < 12.0} continue
        insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_SL \
            -buffer_name clk_balance_$balance_step -net_name clk_balance_$balance_step
        incr balance_step
        incr changed
    }
    foreach entry $macro_pins {
        lassign $entry iterm late
        set leaf [$iterm getNet]
        if {$target - $late > 12.0} {
            insert_buffer -net [$leaf getName] -buffer_cell BUFx4_ASAP7_75t_SL \
                -buffer_name clk_balance_$balance_step -net_name clk_balance_$balance_step
            incr balance_step
            incr changed
        } elseif {$late - $target > 25.0} {
            set buffer [[$leaf getFirstOutput] getInst]
            set input [$buffer findITerm A]
            if {$input eq "NULL"} { set input [$buffer findITerm CLK] }
            set parent [[$input getNet] getFirstOutput]
            if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
            set upper [[[$parent getInst] findITerm A] getNet]
            $input disconnect
            $input connect $upper
            incr changed
        }
    }
    set earliest [expr {min(1e9, [tcl::mathfunc::min {*}[lmap root [array names count] { expr {$sum($root) / $count($root)} }]])}]
    puts [format "balance pass %d: target %.1f ps, earliest tree mean %.1f ps, %d changes" $pass $target $earliest $changed]
    if {!$changed} break
}
detailed_placement

# port budgets follow the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "after the tree"
write_db $backend/cts_tree.odb

# timing repair at both corners
# SLVT stays with the clock network. Data cells that repair changes to SLVT cost leakage, and repair reaches
# its aim on these paths with RVT and LVT.
set_dont_use {*_SL}
# Sign-off's extraction gave one long net 16% more slew than the flow's estimate, so repair keeps a fifth
# of each slew limit in hand.
repair_design -slew_margin 20 -cap_margin 10
# On placement estimates the flow read sign-off's 200 worst paths 17.6 ps worse on average, and never more
# than 1.8 ps better (setup correlation, R27). Repair aims 1 to 1.5% of the period past its margin on a
# placement, so a margin of 20 ps aims at 32 to 38 ps, which keeps sign-off's 30 ps goal.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
report_stage "after repair"

write_db $backend/cts.odb
write_def $backend/cts.def
