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
# Each rail's M9 straps repeat every 50 um to sit under its bumps, starting east of the PLL region. On M8 a
# VSS strap runs at 20 um, on the track of the PLL's own VSS, so the two grounds can be joined.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch \
    -offset $strap_m5_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 7.5 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset [expr {$region_x + 5.0}] -nets {VDD VSS}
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

# PLL region: the PLL's own M8 and M9 supply straps run on across its keep-out. Its ground strap at 20 um runs
# on to the first core VSS strap of that track, so that the shared ground is joined in metal.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set join_y [um 20.0]
set core_vss ""
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box xMin] < [um $region_x]} continue
        if {[$box yMin] > $join_y || [$box yMax] < $join_y} continue
        if {$core_vss eq "" || [$box xMin] < [$core_vss xMin]} { set core_vss $box }
    }
}
if {$core_vss eq ""} { error "grid: no core VSS strap on M8 at 20 um beside the PLL region" }
set origin_x [$pll_box xMin]
set origin_y [$pll_box yMin]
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
            if {$layer eq $m8} {
                set x1 [expr {$x2 - [um 1.0]}]
                set x2 [um $region_x]
                if {$net_name eq "VSS" && $y1 <= $join_y && $y2 >= $join_y} { set x2 [expr {[$core_vss xMin] + [um 2.0]}] }
            } elseif {$layer eq $m9} {
                set y1 [expr {$y2 - [um 1.0]}]
                set y2 [um $region_y]
            } else {
                continue
            }
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        }
    }
}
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

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDDPLL
write_db $build/grid.odb
