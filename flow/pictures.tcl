# Pictures of the hand-off layout for the documents, drawn by openroad's renderer from the DEF
# The session must start with -gui (offscreen is enough): without it the display controls and highlights are
# refused and save_image draws the default view.
source flow/read_design.tcl
read_def $env(PICTURE_DEF)
read_sdc $env(FUNC_SDC)

set block [ord::get_db_block]
set pictures $env(PICTURE_DIR)
set width $env(PICTURE_WIDTH)
set die [$block getDieArea]
set die_area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                   [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set label_size 11

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc save {file} {
    global die_area width
    save_image -area $die_area -width $width $file
    puts "picture: $file"
}

# view shared by every picture
# Supply nets, filler cells and the M8/M9 straps cover everything else, so none of them is drawn.
gui::set_display_controls "Misc/Background" color white
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M8 M9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# units
# Synthesis kept hierarchical names on registers and macros only. The first level of those names gives the
# unit (g_lane[0], u_setup, ...), and a top-level wrapper such as u_setup_clock_gate joins the unit it is
# named after. Every other cell takes the unit that most of its neighbours have, spread out from the named
# cells over nets of at most 16 pins, so that resets, scan enables and clocks do not join the units up.
set logic {}
set macros {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        lappend macros $inst
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        lappend logic $inst
    } else {
        continue
    }
    set name [$inst getName]
    set dot [string first . $name]
    if {$dot > 0} {
        set top [string range $name 0 [expr {$dot - 1}]]
        set unit($inst) $top
        incr unit_size($top)
        if {![info exists second($top)]} {
            set second($top) [lindex [split [string range $name [expr {$dot + 1}] end] .] 0]
        }
    }
}
foreach top [array names unit_size] {
    foreach other [array names unit_size] {
        if {$other ne $top && [string first "${other}_" $top] == 0} {
            set joins($top) $other
        }
    }
}
foreach inst [array names unit] {
    if {[info exists joins($unit($inst))]} {
        set unit($inst) $joins($unit($inst))
    }
}
set units {}
foreach top [lsort [array names unit_size]] {
    if {![info exists joins($top)]} {
        lappend units $top
    }
}
puts "units: $units"

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 16} {
        continue
    }
    set members [lmap iterm $iterms {$iterm getInst}]
    foreach member $members {
        lappend neighbours($member) {*}$members
    }
}

set open {}
foreach inst $logic {
    if {![info exists unit($inst)]} {
        lappend open $inst
    }
}
set pass 0
while {[llength $open] > 0} {
    incr pass
    set found {}
    set still_open {}
    foreach inst $open {
        array unset votes
        if {[info exists neighbours($inst)]} {
            foreach neighbour $neighbours($inst) {
                if {[info exists unit($neighbour)]} {
                    incr votes($unit($neighbour))
                }
            }
        }
        set best ""
        set most 0
        foreach {top count} [array get votes] {
            if {$count > $most || ($count == $most && $top < $best)} {
                set best $top
                set most $count
            }
        }
        if {$best eq ""} {
            lappend still_open $inst
        } else {
            lappend found $inst $best
        }
    }
    if {[llength $found] == 0} {
        break
    }
    foreach {inst top} $found {
        set unit($inst) $top
    }
    set open $still_open
}
puts "units: [expr {[llength $logic] - [llength $open]}] of [llength $logic] cells placed in a unit after $pass passes,\
      [llength $open] left out (clock tree and cells without a named neighbour)"

# Highlight groups are the renderer's eight fixed colours, handed out lightest first to the largest units so
# that labels stay readable. A ninth unit would stay uncoloured.
foreach inst [array names unit] {
    incr unit_cells($unit($inst))
}
set groups {1 2 0 3 4 5 6 7}
set by_size [lsort -integer -decreasing -index 1 [lmap top $units {list $top $unit_cells($top)}]]
foreach pair $by_size {
    set top [lindex $pair 0]
    if {[llength $groups] > 0} {
        set unit_group($top) [lindex $groups 0]
        set groups [lrange $groups 1 end]
    } else {
        puts "warning: unit $top has no highlight group left and is drawn uncoloured"
    }
    puts "unit $top: $unit_cells($top) cells, highlight group [expr {[info exists unit_group($top)] ? $unit_group($top) : {none}}]"
}

proc show_units {insts} {
    global unit unit_group
    gui::clear_highlights -1
    foreach inst $insts {
        if {[info exists unit($inst)] && [info exists unit_group($unit($inst))]} {
            gui::highlight_inst [$inst getName] $unit_group($unit($inst))
        }
    }
}

# A label is clamped to the die, so that one on a macro at the edge is not cut off, and moved down while it
# would cover a label placed before it.
set placed {}
proc label {x y size text} {
    global die_area width placed
    lassign $die_area x_min y_min x_max y_max
    set microns_per_pixel [expr {($x_max - $x_min) / double($width)}]
    set half_width [expr {0.4 * $size * [string length $text] * $microns_per_pixel}]
    set height [expr {1.6 * $size * $microns_per_pixel}]
    set moved 1
    set moves 0
    while {$moved && $moves < 100} {
        set moved 0
        foreach {other_x other_y other_half} $placed {
            if {abs($x - $other_x) < $half_width + $other_half && abs($y - $other_y) < $height} {
                set y [expr {$other_y - $height}]
                set moved 1
                incr moves
            }
        }
    }
    if {$moves >= 100} { puts "picture: label '$text' still overlaps another after 100 moves" }
    lappend placed $x $y $half_width
    set anchor center
    if {$x - $half_width < $x_min} {
        set anchor "left center"
        set x [expr {$x_min + 4 * $microns_per_pixel}]
    } elseif {$x + $half_width > $x_max} {
        set anchor "right center"
        set x [expr {$x_max - 4 * $microns_per_pixel}]
    }
    add_label -position [list $x $y] -anchor $anchor -color black -size $size $text
}

proc clear_labels {} {
    global placed
    gui::clear_labels
    set placed {}
}

proc unit_title {top} {
    if {[regexp {^g_([a-z]+)\\\[([0-9]+)\\\]$} $top -> kind index]} {
        return "$kind $index"
    }
    regsub {^u_} $top {} title
    return $title
}

# one label a unit, on the 10 um square that holds most of its cells
proc label_units {size} {
    global logic unit units
    set square [ord::microns_to_dbu 10.0]
    foreach inst $logic {
        if {[info exists unit($inst)]} {
            lassign [$inst getLocation] x y
            dict incr squares($unit($inst)) "[expr {$x / $square}] [expr {$y / $square}]"
        }
    }
    foreach top $units {
        set most 0
        dict for {key count} $squares($top) {
            if {$count > $most} {
                set most $count
                set best $key
            }
        }
        lassign $best column row
        label [expr {($column + 0.5) * 10.0}] [expr {($row + 0.5) * 10.0}] $size [unit_title $top]
    }
}

show_units [concat $logic $macros]
label_units $label_size
save $pictures/layout_units.png

# small picture for the README
set width $env(PICTURE_SMALL_WIDTH)
clear_labels
label_units 9
save $pictures/layout_routed.png
set width $env(PICTURE_WIDTH)
clear_labels

# macros in their unit's colour, with the placement blockages
show_units $macros
gui::set_display_controls "Instances/StdCells/*" visible false
foreach inst $macros {
    set name [string map {\\ {} .u_macro {} .u_memory {}} [$inst getName]]
    set short [string map {u_ {}} [lindex [split $name .] end]]
    if {[regexp {^g_[a-z]+\[([0-9]+)\]} $name -> index]} {
        append short " $index"
    }
    label {*}[centre [$inst getBBox]] $label_size $short
    puts "macro: $name ([[$inst getMaster] getName]) as '$short'"
}
save $pictures/layout_macros.png
clear_labels
gui::set_display_controls "Instances/StdCells/*" visible true

# clock trees
# Each primary clock of the functional mode is followed from its source through every cell whose output
# still carries it. Cells that pass the clock make up the tree and the others are its sinks. Nets that drive
# tree cells (trunk, H-tree, upper levels) are drawn dark, the leaf nets to the sinks light.
gui::clear_highlights -1
set tree_groups {{4 1} {7 2} {3 0} {6 5}}
set index 0
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        continue
    }
    set clock_name [get_name $clock]
    lassign [lindex $tree_groups [expr {$index % [llength $tree_groups]}]] upper_group leaf_group
    incr index
    set frontier [get_property $clock sources]
    set source [lindex $frontier 0]
    set tree_cells 0
    set sinks 0
    set leaf_nets 0
    array unset seen
    while {[llength $frontier] > 0} {
        set next {}
        foreach driver $frontier {
            set net [get_nets -quiet -of_objects $driver]
            # A source on a port comes as the port's pin, which has no net of its own.
            if {$net in {"" NULL}} {
                set port [$block findBTerm [get_full_name $driver]]
                set net [expr {$port eq "NULL" ? "" : [get_nets -quiet [[$port getNet] getName]]}]
            }
            if {$net in {"" NULL} || [info exists seen([get_full_name $net])]} {
                continue
            }
            set seen([get_full_name $net]) 1
            set upper 0
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set passes 0
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    if {$clock_name in [lmap arriving [get_property $output clocks] {get_name $arriving}]} {
                        lappend next $output
                        set passes 1
                    }
                }
                if {$passes} {
                    gui::highlight_inst [[sta::sta_to_db_inst $cell] getName] $upper_group
                    incr tree_cells
                    set upper 1
                } else {
                    incr sinks
                }
            }
            gui::highlight_net [[sta::sta_to_db_net $net] getName] [expr {$upper ? $upper_group : $leaf_group}]
            incr leaf_nets [expr {!$upper}]
        }
        set frontier $next
    }
    set source_name [get_full_name $source]
    puts "clock tree: $clock_name from $source_name, [array size seen] nets ($leaf_nets to sinks only),\
          $tree_cells tree cells, $sinks sinks"
    set port [$block findBTerm $source_name]
    if {$port ne "NULL"} {
        set box [$port getBBox]
        set source_name "its port"
    } else {
        set slash [string last / $source_name]
        set inst [$block findInst [string range $source_name 0 [expr {$slash - 1}]]]
        set box [[$inst findITerm [string range $source_name [expr {$slash + 1}] end]] getBBox]
    }
    label {*}[centre $box] $label_size "$clock_name from $source_name: $tree_cells tree cells, $sinks sinks"
}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
save $pictures/layout_clock.png
clear_labels
gui::clear_highlights -1
gui::set_display_controls "Instances/StdCells/*" visible true

# congestion
# The DEF holds the detailed routes but no guides, and the router skips a net that is already wired, so the
# wires are taken out of this session's copy and the global route is run again on the hand-off placement,
# with the layer settings of the routing stage read from its script.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set stage [open flow/route.tcl]
foreach line [split [read $stage] \n] {
    if {[regexp {^\s*(set_routing_layers|set_global_routing_layer_adjustment)\s} $line]} {
        puts "from the routing stage: $line"
        eval $line
    }
}
close $stage
global_route -verbose -allow_congestion -congestion_report_file $env(PICTURE_LOGS)/congestion.rpt
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save $pictures/layout_congestion.png
