# Power grid of edec: VDD and VSS from M1 to M9, and the PLL's own VDDPLL straps
source flow/read_design.tcl
read_db $build/scan_swap.odb
set block [ord::get_db_block]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# supplies
set pll ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "edec_pll"} { set pll $inst }
}
set pll_name [string map {\\ {}} [$pll getName]]
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern [string map {. \\. [ \\[ ] \\]} $pll_name] -pin_pattern {^VDDPLL$} -power
global_connect

# The PLL and its keep-out form a region of its own supply; the digital straps are cut back from it below.
set dbu [$block getDefUnits]
set pll_box [$pll getBBox]
set region_x [expr {[$pll_box xMax] / double($dbu) + $pll_keepout}]
set region_y [expr {[$pll_box yMax] / double($dbu) + $pll_keepout}]
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# core grid
# M8 straps alternate VDD and VSS every half pitch, VSS on multiples of the pitch so that the PLL's ground pins
# continue into them. On M9 each rail's straps stand in bundles of five 2 um fingers under its bump columns
# (VDD from x = 45 um, VSS 25 um east of it, every 50 um): each bundle is the landing of its bumps' pads.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch \
    -offset $strap_m5_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$strap_m8_pitch / 2.0 - $strap_m8_width}] \
    -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 2.0}] -nets {VDD VSS}
# The centre finger of each bundle; the other four are drawn after the PLL region is cut out, below.
set column_gap [expr {$bump_vss_x - $bump_vdd_x}]
add_pdn_stripe -grid core -layer M9 -width $pad_finger_width -spacing [expr {$column_gap - $pad_finger_width}] \
    -pitch $bump_pitch -offset [expr {fmod($bump_vss_x, $bump_pitch)}] -nets {VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply pins meet the core's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram7_2048x39 fakeram_256x64} \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The digital grid stops half a micron short of the PLL region: straps that reach into it are cut back and
# vias inside it are removed. The M1 and M2 rails follow the rows, which already end at the keep-out.
set edge_x [um [expr {$region_x + 0.5}]]
set edge_y [um [expr {$region_y + 0.5}]]
set trimmed 0
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [[$via getBottomLayer] getName]
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] >= $edge_x || [$box yMin] >= $edge_y} continue
            if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2}} continue
            if {[$box isVia] && [via_bottom $box] eq "M1"} continue
            set kind [$box getWireShapeType]
            if {![$box isVia] && [$box xMax] > $edge_x && [$box getDX] > [$box getDY]} {
                odb::dbSBox_create $swire [$box getTechLayer] $edge_x [$box yMin] [$box xMax] [$box yMax] $kind
            } elseif {![$box isVia] && [$box yMax] > $edge_y && [$box getDY] > [$box getDX]} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $edge_y [$box xMax] [$box yMax] $kind
            }
            odb::dbSBox_destroy $box
            incr trimmed
        }
    }
}
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[$box xMin] < $edge_x && [$box yMin] < $edge_y} { incr trimmed; continue }
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[llength $kept] == [llength [$bpin getBoxes]]} continue
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
            $bpin setPlacementStatus FIRM
        }
    }
}
puts "grid: $trimmed digital supply shapes cut back from the PLL region"

# PLL region. The PLL's pins: VDDPLL on M8 at y = 5, 15, 25 um and on M9 at x = 5, 15, 25 um, VSS on M8 at
# y = 10, 20 um and on M9 at x = 10, 20 um, each 1.6 um wide across the PLL.
# - VSS: each of its four pins runs on out of the region into the core's straps of the same track (M8 at
#   y = 10 and 20 um, M9 at x = 20 um), and a bar on M9 joins the pin at x = 10 um to the next core fingers, so
#   that the PLL's ground meets the core mesh in four places.
# - VDDPLL: its pins run on to half a micron short of the region's edge, and two M8 straps over the keep-out
#   join its three M9 pins under its two bumps.
# - Via arrays join each rail's M8 and M9 pins where they cross inside the PLL, so that all its pins share the
#   current.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set tech_rule [[ord::get_db_tech] findViaGenerateRule M9_M8]
set region_edge_x [um [expr {$region_x - 0.6}]]
set region_edge_y [um [expr {$region_y - 0.6}]]
set join_x [um [expr {$region_x + 1.5}]]
set join_y [um [expr {$region_y + 1.5}]]

# An M8 to M9 via array that fills a crossing of WIDTH (M9) by HEIGHT (M8), in database units, with the cut
# size, pitch and enclosures that the grid uses between M8 and M9.
proc crossing_via {width height} {
    global block tech_rule
    set name "pll_via8_9_${width}_${height}"
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    set template ""
    foreach candidate [$block getVias] {
        if {[$candidate getViaGenerateRule] ne "NULL" && [[$candidate getViaGenerateRule] getName] eq "M9_M8"} {
            set template $candidate
            break
        }
    }
    if {$template eq ""} { error "grid: no M8 to M9 via of the grid to copy" }
    set params [$template getViaParams]
    set cut [$params getXCutSize]
    set pitch [expr {$cut + [$params getXCutSpacing]}]
    set enclosure [expr {max([$params getXTopEnclosure], [$params getYBottomEnclosure])}]
    $params setNumCutCols [expr {($width - 2 * $enclosure - $cut) / $pitch + 1}]
    $params setNumCutRows [expr {($height - 2 * $enclosure - $cut) / $pitch + 1}]
    $params setXTopEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $tech_rule
    $via setViaParams $params
    return $via
}

set origin_x [$pll_box xMin]
set origin_y [$pll_box yMin]
set pll_pins [dict create VDDPLL {M8 {} M9 {}} VSS {M8 {} M9 {}}]
foreach net_name {VDDPLL VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[[$pll getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            set x1 [expr {$origin_x + [$box xMin]}]
            set y1 [expr {$origin_y + [$box yMin]}]
            set x2 [expr {$origin_x + [$box xMax]}]
            set y2 [expr {$origin_y + [$box yMax]}]
            # Over each pin a shape of the kit's widest M8 or M9 (2 um) runs its length and on across the
            # keep-out: to half a micron short of the region's edge for VDDPLL, into the core's straps for VSS.
            set half [expr {[um $pad_finger_width] / 2}]
            if {$layer eq $m8} {
                set middle [expr {($y1 + $y2) / 2}]
                dict with pll_pins $net_name { lappend M8 [list [expr {$middle - $half}] [expr {$middle + $half}]] }
                odb::dbSBox_create $swire $layer $x1 [expr {$middle - $half}] $region_edge_x [expr {$middle + $half}] STRIPE
                if {$net_name eq "VSS"} {
                    # at the width of the core's M8 straps where it meets them, to keep their spacing
                    set narrow [expr {[um $strap_m8_width] / 2}]
                    odb::dbSBox_create $swire $layer [expr {$x2 - [um 1.0]}] [expr {$middle - $narrow}] $join_x \
                        [expr {$middle + $narrow}] STRIPE
                }
            } elseif {$layer eq $m9} {
                set middle [expr {($x1 + $x2) / 2}]
                dict with pll_pins $net_name { lappend M9 [list [expr {$middle - $half}] [expr {$middle + $half}]] }
                set end [expr {$net_name eq "VSS" ? $join_y : $region_edge_y}]
                odb::dbSBox_create $swire $layer [expr {$middle - $half}] $y1 [expr {$middle + $half}] $end STRIPE
            }
        }
    }
    # where the rail's own M8 and M9 pins cross inside the PLL
    foreach m9_span [dict get $pll_pins $net_name M9] {
        foreach m8_span [dict get $pll_pins $net_name M8] {
            lassign $m9_span x1 x2
            lassign $m8_span y1 y2
            set via [crossing_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
        }
    }
}

# VSS: a bar on M9 just outside the region joins the pin at x = 10 um, run on north, to the core's fingers.
set vss_swire [lindex [[$block findNet VSS] getSWires] end]
set vss_m9 [lsort -integer -index 0 [dict get $pll_pins VSS M9]]
set bar_x1 [lindex $vss_m9 0 0]
set bar_x2 [expr {[lindex $vss_m9 end 1] + [um 7.0]}]
odb::dbSBox_create $vss_swire $m9 $bar_x1 [um [expr {$region_y + 0.6}]] $bar_x2 [um [expr {$region_y + 2.6}]] STRIPE

# VSS mesh over the PLL and its keep-out. The PLL's ground current leaves its pins toward bumps 50 um away, so
# narrow VSS strips fill the gaps between its pins on M8 and M9, more M9 fingers stand east of it, and via
# arrays join every crossing of VSS on M8 and M9 there. None of these comes nearer than 1 um to a VDDPLL shape.
set mesh_m9 {}
set mesh_m8 {}
foreach m9_span [dict get $pll_pins VDDPLL M9] {
    lassign $m9_span x1 x2
    lappend mesh_m9 [list [expr {$x2 + [um 1.0]}] [expr {$x2 + [um 2.0]}]]
    lappend mesh_m9 [list [expr {$x1 - [um 2.0]}] [expr {$x1 - [um 1.0]}]]
}
foreach m8_span [dict get $pll_pins VDDPLL M8] {
    lassign $m8_span y1 y2
    lappend mesh_m8 [list [expr {$y2 + [um 1.0]}] [expr {$y2 + [um 2.0]}]]
    if {$y1 - [um 2.0] >= [$pll_box yMin]} { lappend mesh_m8 [list [expr {$y1 - [um 2.0]}] [expr {$y1 - [um 1.0]}]] }
}
set mesh_m9 [lsort -unique -integer -index 0 [lmap span $mesh_m9 {
    if {[lindex $span 0] < [$pll_box xMin] || [lindex $span 1] > [$pll_box xMax]} continue
    set span
}]]
# two full fingers east of the PLL, clear of the core's first VDD finger
lappend mesh_m9 [list [expr {[$pll_box xMax] - [um 1.0]}] [expr {[$pll_box xMax] + [um 1.0]}]]
lappend mesh_m9 [list [expr {[$pll_box xMax] + [um 2.0]}] [expr {[$pll_box xMax] + [um 4.0]}]]
set mesh_top [um [expr {$region_y + 2.6}]]
# strips west of the bar stop short of the region's edge, below the core's westmost VDD finger
foreach span $mesh_m9 {
    lassign $span x1 x2
    set top [expr {$x1 < $bar_x1 ? $region_edge_y : $mesh_top}]
    odb::dbSBox_create $vss_swire $m9 $x1 [$pll_box yMin] $x2 $top STRIPE
}
foreach span $mesh_m8 {
    lassign $span y1 y2
    odb::dbSBox_create $vss_swire $m8 [$pll_box xMin] $y1 $region_edge_x $y2 STRIPE
}
set mesh_vias 0
foreach m9_span [concat $mesh_m9 [dict get $pll_pins VSS M9]] {
    foreach m8_span [concat $mesh_m8 [dict get $pll_pins VSS M8]] {
        lassign $m9_span x1 x2
        lassign $m8_span y1 y2
        if {[lsearch -exact [dict get $pll_pins VSS M9] $m9_span] >= 0 && [lsearch -exact [dict get $pll_pins VSS M8] $m8_span] >= 0} continue
        set via [crossing_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        odb::dbSBox_create $vss_swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
        incr mesh_vias
    }
}
# the bar reaches the new fingers
odb::dbSBox_create $vss_swire $m9 $bar_x1 [um [expr {$region_y + 0.6}]] [lindex $mesh_m9 end 1] $mesh_top STRIPE
puts "grid: VSS mesh over the PLL region, [llength $mesh_m9] M9 and [llength $mesh_m8] M8 strips, $mesh_vias via arrays"

# VDDPLL: two M8 straps over the keep-out, north of the PLL, across its three M9 pins
set vddpll_swire [lindex [[$block findNet VDDPLL] getSWires] end]
set plate_width [um $strap_m8_width]
foreach plate_y [list [expr {[$pll_box yMax] + [um 2.0]}] [expr {[$pll_box yMax] + [um 5.5]}]] {
    set y1 [expr {$plate_y - $plate_width / 2}]
    set y2 [expr {$y1 + $plate_width}]
    odb::dbSBox_create $vddpll_swire $m8 [$pll_box xMin] $y1 $region_edge_x $y2 STRIPE
    foreach m9_span [dict get $pll_pins VDDPLL M9] {
        lassign $m9_span x1 x2
        set via [crossing_via [expr {$x2 - $x1}] $plate_width]
        odb::dbSBox_create $vddpll_swire $via [expr {($x1 + $x2) / 2}] [expr {$y1 + $plate_width / 2}] STRIPE
    }
}
puts "grid: PLL supply pins run on over the keep-out; its ground joins the core's straps in four places"

# VDDPLL's own bumps land on its M9 straps over the keep-out, which become the net's block pins.
set vddpll [$block findNet VDDPLL]
set bterm [odb::dbBTerm_create $vddpll VDDPLL]
$bterm setIoType INOUT
$bterm setSigType POWER
$bterm setSpecial
foreach swire [$vddpll getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
    }
}
puts "grid: PLL supply straps extended over the keep-out"

# Bundles and landing pads. Beside each centre finger four more of the same rail, 3.5 and 7 um off, run the
# height of the die (from the PLL region's edge where they would cross it), joined by via arrays to every M8
# strap of their rail. At each digital bump a bar 7 um south and one 7 um north join the fingers into one pad
# of 16 um, slotted to the kit's widest M9; fingers that the PLL region or the die's edge cut off are left out.
set die_x2 [[$block getDieArea] xMax]
set die_y2 [[$block getDieArea] yMax]
set width [um $pad_finger_width]
set m8_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getDX] < [$box getDY]} continue
            dict lappend m8_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set fingers 0
set finger_vias 0
foreach {net_name column} [list VDD $bump_vdd_x VSS $bump_vss_x] {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    for {set centre [expr {fmod($column, $bump_pitch) - $bump_pitch}]} {$centre < $die_x2 / double($dbu) + $bump_pitch} \
        {set centre [expr {$centre + $bump_pitch}]} {
        foreach offset $pad_fingers {
            if {$offset == 0.0 && $centre > 0.0} continue
            set x1 [um [expr {$centre + $offset - $pad_finger_width / 2.0}]]
            set x2 [expr {$x1 + $width}]
            if {$x1 < 0 || $x2 > $die_x2} continue
            set y1 [expr {$x1 < $edge_x ? $edge_y : 0}]
            odb::dbSBox_create $swire $m9 $x1 $y1 $x2 $die_y2 STRIPE
            incr fingers
            foreach strap [dict get $m8_straps $net_name] {
                lassign $strap sx1 sy1 sx2 sy2
                if {$sx1 > $x1 || $sx2 < $x2 || $sy1 < $y1} continue
                set via [crossing_via $width [expr {$sy2 - $sy1}]]
                odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($sy1 + $sy2) / 2}] STRIPE
                incr finger_vias
            }
        }
    }
}
puts "grid: $fingers more M9 fingers with $finger_vias via arrays to M8"

proc m9_fingers {net_name x_from x_to y_from y_to} {
    global block m9
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box getDY] < [$box getDX]} continue
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$middle < $x_from || $middle > $x_to || [$box yMin] > $y_from || [$box yMax] < $y_to} continue
            lappend found $box
        }
    }
    return $found
}
set half_pad [expr {$bump_pad / 2.0}]
set pads 0
foreach {net_name column} [list VDD $bump_vdd_x VSS $bump_vss_x] {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    for {set x $column} {$x < $die_x2 / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
        for {set y $bump_y} {$y < $die_y2 / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
            set found [m9_fingers $net_name [um [expr {$x - $half_pad}]] [um [expr {$x + $half_pad}]] \
                           [um [expr {$y - $half_pad}]] [um [expr {$y + $half_pad}]]]
            if {[llength $found] < 3} { error "grid: the bump of $net_name at ($x, $y) um has [llength $found] fingers under it" }
            set x1 [lindex [lsort -integer [lmap box $found {$box xMin}]] 0]
            set x2 [lindex [lsort -integer [lmap box $found {$box xMax}]] end]
            foreach bar_y [list [expr {$y - $half_pad + 1.0}] [expr {$y + $half_pad - 1.0}]] {
                odb::dbSBox_create $swire $m9 $x1 [um [expr {$bar_y - $pad_finger_width / 2.0}]] \
                    $x2 [um [expr {$bar_y + $pad_finger_width / 2.0}]] STRIPE
            }
            incr pads
        }
    }
}
puts "grid: $pads bump pads on M9"

# pdngen runs the M9 stripes, and their pins, to the ends of the rails, which stand half a rail past the
# north and south edges. A level that sets grid_m9_to_die cuts them back to the die. edec's released grid
# keeps them as they are.
if {[info exists grid_m9_to_die] && $grid_m9_to_die} {
    set die [$block getDieArea]
    proc clipped {box die} {
        list [expr {max([lindex $box 0], [$die xMin])}] [expr {max([lindex $box 1], [$die yMin])}] \
            [expr {min([lindex $box 2], [$die xMax])}] [expr {min([lindex $box 3], [$die yMax])}]
    }
    proc past {box die} {
        expr {[lindex $box 0] < [$die xMin] || [lindex $box 1] < [$die yMin] || [lindex $box 2] > [$die xMax]
              || [lindex $box 3] > [$die yMax]}
    }
    set cut 0
    foreach net_name {VDD VSS VDDPLL} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m9} continue
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {![past $corners $die]} continue
                odb::dbSBox_create $swire $m9 {*}[clipped $corners $die] [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr cut
            }
        }
        foreach bterm [[$block findNet $net_name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                set shapes {}
                set changed 0
                foreach box [$bpin getBoxes] {
                    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[$box getTechLayer] eq $m9 && [past $corners $die]} {
                        set corners [clipped $corners $die]
                        incr changed
                    }
                    lappend shapes [list [$box getTechLayer] {*}$corners]
                }
                if {!$changed} continue
                odb::dbBPin_destroy $bpin
                set bpin [odb::dbBPin_create $bterm]
                foreach shape $shapes { odb::dbBox_create $bpin {*}$shape }
                $bpin setPlacementStatus FIRM
                incr cut $changed
            }
        }
    }
    puts "grid: $cut M9 shapes cut back to the die"
}

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDDPLL
write_db $build/grid.odb
