# Spare cell groups of edec for fixes in metal alone, placed FIXED after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# masters and group shape
set spare_kinds {}
foreach {kind name} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    set spare_master($kind) $master
    lappend spare_kinds $kind
}
set spare_row_kinds [list [lrange $spare_kinds 0 [expr {$spare_lower_row - 1}]] [lrange $spare_kinds $spare_lower_row end]]
set group_width 0
foreach kinds $spare_row_kinds {
    set width 0
    foreach kind $kinds { incr width [$spare_master($kind) getWidth] }
    set group_width [expr {max($group_width, $width)}]
}

# free sites
# Rows are cut around the macros and their halos and around the PLL's keep-out, so a site on a row is
# clear of all three. Taps, end caps and groups placed before are the only fixed cells in the rows.
array set row_segments {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lappend row_segments($y) [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
}
array set taken {}
proc take {x0 y0 x1 y1} {
    for {set y $y0} {$y < $y1} {incr y $::row_height} { lappend ::taken($y) [list $x0 $x1] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The first interval that a stretch of row y would overlap, "" when it is free, or "off" off the rows.
proc first_clash {y x0 x1} {
    if {![info exists ::row_segments($y)]} { return off }
    set inside 0
    foreach segment $::row_segments($y) {
        if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} { set inside 1 }
    }
    if {!$inside} { return off }
    if {[info exists ::taken($y)]} {
        foreach interval $::taken($y) {
            if {$x0 < [lindex $interval 1] && [lindex $interval 0] < $x1} { return $interval }
        }
    }
    foreach box $::blockages {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y + $::row_height} { return [list $bx0 $bx1] }
    }
    return ""
}

# The free place nearest (x, y) for a group's lower left corner, within limit, or "".
proc find_slot {x y limit} {
    set best ""
    set best_distance $limit
    foreach row_y [lsort -integer [array names ::row_segments]] {
        set centre_y [expr {$row_y + $::row_height}]
        if {abs($centre_y - $y) > $limit} continue
        foreach segment $::row_segments($row_y) {
            lassign $segment start end
            if {$end - $start < $::group_width} continue
            set first [expr {min(max($x - $::group_width / 2, $start), $end - $::group_width)}]
            set first [expr {$start + ($first - $start) / $::site_width * $::site_width}]
            set candidates [list $first]
            set tried {}
            while {[llength $candidates]} {
                set left [lindex $candidates 0]
                set candidates [lrange $candidates 1 end]
                if {$left in $tried || [llength $tried] > 8} continue
                lappend tried $left
                set right [expr {$left + $::group_width}]
                set lower [first_clash $row_y $left $right]
                set upper [first_clash [expr {$row_y + $::row_height}] $left $right]
                if {$lower eq "off" || $upper eq "off"} continue
                if {$lower ne "" || $upper ne ""} {
                    foreach clash [list $lower $upper] {
                        if {$clash eq ""} continue
                        set after [expr {$start + ([lindex $clash 1] - $start + $::site_width - 1) / $::site_width * $::site_width}]
                        set before [expr {$start + ([lindex $clash 0] - $::group_width - $start) / $::site_width * $::site_width}]
                        foreach next [list $after $before] {
                            if {$next >= $start && $next + $::group_width <= $end} { lappend candidates $next }
                        }
                    }
                    continue
                }
                set distance [expr {hypot($left + $::group_width / 2 - $x, $centre_y - $y)}]
                if {$distance < $best_distance} {
                    set best [list $left $row_y]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# registers by unit
# Registers keep their unit's prefix from synthesis, with the brackets escaped as in the netlist. They
# stand where the first placement put them, in buckets of half a pitch for the neighbour counts.
proc plain {name} { return [string map [list \\ ""] $name] }
set pitch [expr {round($spare_pitch * $dbu)}]
set radius [expr {$pitch / 2}]
array set bucket {}
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp -- $spare_unit_pattern [plain [$inst getName]] -> unit]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set entry [list $x $y $unit [regexp -- $spare_dense_pattern [plain [$inst getName]]]]
    lappend bucket([expr {$x / $radius}],[expr {$y / $radius}]) $entry
    lappend registers $entry
}
if {![llength $registers]} { error "spares: no register carries a unit prefix" }

proc registers_near {x y} {
    set found {}
    set i [expr {$x / $::radius}]
    set j [expr {$y / $::radius}]
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {![info exists ::bucket($key)]} continue
            foreach entry $::bucket($key) {
                if {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y) <= $::radius} { lappend found $entry }
            }
        }
    }
    return $found
}
proc main_unit {entries} {
    array set count {}
    foreach entry $entries { incr count([lindex $entry 2]) }
    set best ""
    foreach unit [lsort [array names count]] {
        if {$best eq "" || $count($unit) > $count($best)} { set best $unit }
    }
    return $best
}
proc nearest_unit {x y} {
    set best ""
    foreach entry $::registers {
        set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $entry 2]
            set best_distance $distance
        }
    }
    return $best
}

# group sites
# A lattice point inside a macro or the keep-out finds no row within half a pitch and gets no group. A unit
# left with fewer groups than the minimum gets more at the densest spots of its own registers.
set core [$block getCoreArea]
set columns [expr {[$core dx] / $pitch + 1}]
set lines [expr {[$core dy] / $pitch + 1}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set sites {}
proc add_site {x y unit} {
    set slot [find_slot $x $y $::radius]
    if {$slot eq ""} { return 0 }
    lassign $slot left bottom
    take $left $bottom [expr {$left + $::group_width}] [expr {$bottom + 2 * $::row_height}]
    set column [expr {round(($left + $::group_width / 2 - $::origin_x) / double($::radius))}]
    lappend ::sites [list $column $bottom $left $unit]
    return 1
}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [expr {$origin_x + $i * $pitch}]
        set y [expr {$origin_y + $j * $pitch}]
        set near [registers_near $x $y]
        add_site $x $y [expr {[llength $near] ? [main_unit $near] : [nearest_unit $x $y]}]
    }
}
set dense 0
for {set i 0} {$i < $columns - 1} {incr i} {
    for {set j 0} {$j < $lines - 1} {incr j} {
        set x [expr {$origin_x + $i * $pitch + $radius}]
        set y [expr {$origin_y + $j * $pitch + $radius}]
        set near [registers_near $x $y]
        if {![llength $near]} continue
        set share [expr {[tcl::mathop::+ {*}[lmap entry $near { lindex $entry 3 }]] / double([llength $near])}]
        if {$share >= $spare_dense_share} { incr dense [add_site $x $y [main_unit $near]] }
    }
}
set added 0
foreach unit [lsort -unique [lmap entry $registers { lindex $entry 2 }]] {
    set have [llength [lsearch -all -exact -index 3 $sites $unit]]
    set own [lsearch -all -inline -exact -index 2 $registers $unit]
    set step [expr {max(1, [llength $own] / 200)}]
    set spots {}
    for {set k 0} {$k < [llength $own]} {incr k $step} {
        lassign [lindex $own $k] x y
        lappend spots [list [llength [lsearch -all -exact -index 2 [registers_near $x $y] $unit]] $x $y]
    }
    foreach spot [lsort -integer -decreasing -index 0 $spots] {
        if {$have >= $spare_unit_minimum} break
        lassign $spot count x y
        set clear 1
        foreach site $sites {
            if {hypot([lindex $site 2] - $x, [lindex $site 1] - $y) < $radius} { set clear 0 }
        }
        if {$clear && [add_site $x $y $unit]} {
            incr have
            incr added
        }
    }
    if {$have == 0} { error "spares: no group site found for $unit" }
}
if {[llength $sites] > 99} { error "spares: [llength $sites] groups, more than two digits can number" }

# core clock
# Every spare flop hangs on the root net, the free-running core clock of the ingest unit's and the register
# port's ungated registers. The lanes, the setup unit and the merge unit keep every register behind a clock
# gate, and six spare flops hung on the merge unit's gate took its tree from four levels to six.
set pll ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "edec_pll"} { set pll $inst }
}
set root_net ""
foreach iterm [[[$pll findITerm clk_out] getNet] getITerms] {
    if {[$iterm getInst] eq $pll} continue
    foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set root_net [$out getNet] }
    }
}
if {$root_net eq ""} { error "spares: no core clock root behind the PLL" }

# groups
# Inputs go to the group's tie-low cell, the tie-high cell stays free for a fix, and gate outputs stay
# open. The tie nets and every cell but the flop are dont_touch, so repair leaves them alone. The flop is
# not: the tree builder stops on a dont_touch sink. Its SI and QN join a chain in scan stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set number 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
    lassign $site column bottom left unit
    incr number
    set prefix [format "%s.spare_%02d" [string map {[ \\[ ] \\]} $unit] $number]
    set low [odb::dbNet_create $block ${prefix}_low]
    set y $bottom
    foreach kinds $spare_row_kinds {
        set x $left
        set orient [lindex [lindex $row_segments($y) 0] 2]
        foreach kind $kinds {
            set master $spare_master($kind)
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            [$inst findITerm VDD] connect $vdd
            [$inst findITerm VSS] connect $vss
            incr x [$master getWidth]
            if {$kind eq "tielo"} {
                [$inst findITerm L] connect $low
            } elseif {$kind eq "flop"} {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect $root_net
                continue
            } elseif {$kind ne "tiehi"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
            }
            $inst setDoNotTouch 1
        }
        incr y $row_height
    }
    $low setDoNotTouch 1
}

# summary
array set per_unit {}
foreach site $sites { incr per_unit([lindex $site 3]) }
set group_area 0.0
foreach kind $spare_kinds {
    set group_area [expr {$group_area + [$spare_master($kind) getWidth] * [$spare_master($kind) getHeight] / double($dbu) / $dbu}]
}
puts [format "spares: %d groups (%d on the lattice's centres, %d for unit minimums), %.1f um2, %d cells, flops on %s" \
    $number $dense $added [expr {$number * $group_area}] [expr {$number * [llength $spare_kinds]}] [$root_net getName]]
foreach unit [lsort [array names per_unit]] {
    puts [format "  %-10s %3d groups" $unit $per_unit($unit)]
}
