# Floorplan of edec: outline, macros, keep-out, pins and taps
source flow/read_design.tcl
read_verilog $build/synth/edec.v
link_design edec
read_sdc $env(FUNC_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# outline
# The height is a lane column: a table macro, its halo and the north band. The width follows from the
# utilization, with scan flops counted at the size they will have after the swap.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    foreach from $scan_flop_from to $scan_flop_to {
        if {[string match "${from}_*" $name]} {
            set twin [[ord::get_db] findMaster [string map [list $from $to] $name]]
            set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_height [expr {ceil(($table_height + $table_halo + $north_band) / $row_height) * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max($core_area / $core_height, $core_height / $aspect_max)}]
# A netlist too large for the column's height grows the outline to a square, the nearest shape that the aspect
# limits allow, and never below the column's height.
if {$core_width > $core_height / $aspect_min} {
    set core_height [expr {ceil(max(sqrt($core_area), $core_height) / $row_height) * $row_height}]
    set core_width $core_height
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
# The east pins on M4 keep half a micron from the via stacks under the last pair of M5 straps.
while {fmod($core_width - $strap_m5_offset, $strap_m5_pitch) < 2 * $strap_m5_width + $strap_m5_spacing + 0.5} {
    set core_width [expr {$core_width + $site_width}]
}
set derived_width $core_width
set core_width [expr {$outline_sites * $site_width}]
puts [format "outline: %.3f um wide from the utilization, %.3f um as frozen" $derived_width $core_width]
# A square outline takes its height from the area too, so a level that has one freezes its rows as well.
if {[info exists outline_rows]} {
    puts [format "outline: %.3f um tall from the utilization, %.3f um as frozen" $core_height [expr {$outline_rows * $row_height}]]
    set core_height [expr {$outline_rows * $row_height}]
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_height / $core_width}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros by instance name
proc macros_named {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { lappend found $inst; break }
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc lane_of {inst} {
    if {[regexp $::lane_pattern [$inst getName] -> lane]} { return $lane }
    return -1
}
proc place_macro_at {inst x y orient {snap ceil}} {
    set x [expr {max(0.0, [::tcl::mathfunc::$snap [expr {$x / $::site_width - 1e-9}]] * $::site_width)}]
    set y [expr {max(0.0, [::tcl::mathfunc::$snap [expr {$y / $::macro_grid_y - 1e-9}]] * $::macro_grid_y)}]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
    return [list $x $y]
}
proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}] }

set plls [macros_named $pll_instance]
set tables [macros_named $table_macros]
set lanes [llength $tables]
if {[llength $plls] != 1 || $lanes < 3 || $lanes > 4} {
    error "floorplan: expected one PLL and three or four table macros, found [llength $plls] and $lanes"
}
puts "macros:"

# PLL in the southwest corner
place_macro_at [lindex $plls 0] $pll_x $pll_y R0
set keepout_x [expr {ceil(($pll_x + [width_of [lindex $plls 0]] + $pll_keepout) / $site_width) * $site_width}]
set keepout_y [expr {ceil(($pll_y + [height_of [lindex $plls 0]] + $pll_keepout) / $row_height) * $row_height}]

# table macros on the south edge
# Lanes pair up from x = 50 um, the even lane R0 with its pins west and the odd one MY with its pins east, a
# small gap between their backs. A lane left over at the east stands alone, MY. Every lane east of x = 50
# gets a logic strip of the same width beside its table's pins.
set table_width [width_of [lindex $tables 0]]
set strip [expr {($core_width - $table_pair_x - $lanes * $table_width - ($lanes / 2) * $table_gap) / ($lanes - 1)}]
set x $table_pair_x
foreach table $tables {
    set lane [lane_of $table]
    if {$lane < 0 || $lane >= $lanes} { error "floorplan: no lane number in [$table getName]" }
}
foreach table [lsort -command {apply {{a b} {expr {[lane_of $a] - [lane_of $b]}}}} $tables] {
    set lane [lane_of $table]
    set paired_west [expr {$lane % 2 == 0 && $lane + 1 < $lanes}]
    if {$lane > 0} {
        set x [expr {$x + ($lane % 2 ? $table_gap : ($paired_west ? 2 : 1) * $strip)}]
    }
    set table_orient($lane) [expr {$paired_west ? "R0" : "MY"}]
    lassign [place_macro_at $table $x 0.0 $table_orient($lane)] table_x($lane)
    set x [expr {$table_x($lane) + $table_width}]

    # the lane's logic strip, on the side of the table's pins
    if {$lane == 0} {
        set strip_box($lane) [list 0.0 $table_x($lane)]
    } elseif {$table_orient($lane) eq "R0"} {
        set strip_box($lane) [list [expr {$table_x($lane) - $strip}] $table_x($lane)]
    } else {
        set strip_box($lane) [list $x [expr {min($x + $strip, $core_width)}]]
    }
}

# small macros of each lane, stacked from the south at the far side of its strip, pins toward the logic
# Lane 0 stacks on the west edge above the register file. A stack that does not stand on the die edge keeps a
# gap to its neighbour, for M4 spacing and the router's access to the pins.
set stack_y(0) [expr {[lindex $west_pin_span 1] + $macro_gap}]
for {set lane 1} {$lane < $lanes} {incr lane} { set stack_y($lane) 0.0 }
foreach inst [macros_named $stack_macros] {
    set lane [lane_of $inst]
    if {$lane < 0 || $lane >= $lanes} { error "floorplan: no lane number in [$inst getName]" }
    set width [width_of $inst]
    lassign $strip_box($lane) strip_west strip_east
    if {$table_orient($lane) eq "R0"} {
        set x [expr {$strip_west < 0.01 ? 0.0 : $strip_west + $table_gap}]
        set stack_orient MY
        set snap ceil
    } else {
        set x [expr {$strip_east > $core_width - 0.01 ? $core_width - $width : $strip_east - $table_gap - $width}]
        set stack_orient R0
        set snap floor
    }
    lassign [place_macro_at $inst $x $stack_y($lane) $stack_orient $snap] stack_x($lane) y
    set stack_y($lane) [expr {$y + [height_of $inst] + $macro_gap}]
}

# palette in the northeast, under the sample pins and beside the merge unit
set palette [macros_named $palette_macro]
if {[llength $palette] != 1} { error "floorplan: expected one palette macro, found [llength $palette]" }
set palette [lindex $palette 0]
place_macro_at $palette [expr {$core_width - $palette_east_margin - [width_of $palette]}] \
    [expr {$core_height - [height_of $palette]}] MY floor

# PLL keep-out: no rows, a placement blockage, and no signal routing over the PLL
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um $keepout_y] || [$box xMin] >= [um $keepout_x]} continue
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set sites [expr {([$box xMax] - [um $keepout_x]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [um $keepout_x] $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
}
set keepout [odb::dbBlockage_create $block [um $pll_x] [um $pll_y] [um $keepout_x] [um $keepout_y]]
set pll_box [[lindex $plls 0] getBBox]
foreach level {1 2 3 4 5 6 7} {
    odb::dbObstruction_create $block [$tech findLayer M$level] [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]
}

# clock root at the corner of the keep-out, where the PLL output meets the test clock mux
# It goes on the first row above the keep-out, one micron clear of it, with that row's orientation.
set root_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um [expr {$keepout_y + 1.0}]] || [$box xMin] > [um [expr {$keepout_x + 1.0}]]} continue
    if {$root_row eq "" || [$box yMin] < [[$root_row getBBox] yMin]} { set root_row $row }
}
set root_x [expr {ceil(($keepout_x + 1.0) / $site_width) * $site_width}]
set pll_clock [[[lindex $plls 0] findITerm clk_out] getNet]
foreach iterm [$pll_clock getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq [[lindex $plls 0] getMaster]} continue
    $inst setOrient [$root_row getOrient]
    $inst setLocation [um $root_x] [[$root_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    puts [format "clock root: %s at (%.3f, %.3f)" [$inst getName] $root_x [expr {[[$root_row getBBox] yMin] / double($dbu)}]]
}

# rows off the north and south edges
# A row's rails and its cells' outer shapes stand 9 nm past the row, so with row_inset set the outer rows
# go and the die's edges stay clear of them.
if {[info exists row_inset] && $row_inset} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == 0 || [$box yMax] == [um $core_height]} { odb::dbRow_destroy $row }
    }
}

# rows beside macros, and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2

# pins
proc ports_like {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
        }
    }
    return $found
}
set north_from [expr {$core_width * (1 - $north_pin_share) / 2}]
set north_to [expr {$core_width * (1 + $north_pin_share) / 2}]
set east_from [expr {$core_height * $east_pin_from_share + 10.0}]
set last [expr {$lanes - 1}]
set scan_in_span [list [expr {$table_x(1) + $table_width + 2.0}] [expr {$stack_x(1) - 2.0}]]
set scan_out_span [list [expr {$table_x($last) + $table_width + 2.0}] [expr {$stack_x($last) - 2.0}]]
set_io_pin_constraint -pin_names [ports_like {cs_*}] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [ports_like {smp_*}] -region right:$east_from-[expr {$core_height - 2.0}]
set_io_pin_constraint -pin_names [ports_like {reg_* ref_clk clk_core_out rst_n scan_clk test_mode scan_en}] \
    -region left:[lindex $west_pin_span 0]-[lindex $west_pin_span 1]
set_io_pin_constraint -pin_names [ports_like {scan_in*}] -region bottom:[join $scan_in_span -]
set_io_pin_constraint -pin_names [ports_like {scan_out*}] -region bottom:[join $scan_out_span -]

# North and south pins stay off the M5 straps, and off the via stacks that join the straps to the rails at
# the die edge; a pin there shorts to them.
set strap_pair [expr {2 * $strap_m5_width + $strap_m5_spacing}]
set strap_excludes {}
for {set x $strap_m5_offset} {$x < $core_width} {set x [expr {$x + $strap_m5_pitch}]} {
    set from [format %.3f [expr {max(0.0, $x - $pin_strap_clearance)}]]
    set to [format %.3f [expr {min($core_width, $x + $strap_pair + $pin_strap_clearance)}]]
    lappend strap_excludes -exclude top:$from-$to -exclude bottom:$from-$to
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.144 {*}$strap_excludes

set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area
write_db $build/floorplan.odb
