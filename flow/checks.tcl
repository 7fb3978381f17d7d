# Checks that stop the flow: constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supply pins

proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {[llength $found] == 0} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query ""
        rename ::strict_$query ::$query
    }
    if {$failed} { error "constraints $file: $message" }
}

proc stop_on_unconstrained {{unloaded {}}} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    # A forwarded clock's port is its own clock's source, not an endpoint.
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set endpoints {}
    set listing 0
    foreach line [split $text "\n"] {
        if {[string match "*unconstrained endpoint*" $line]} { set listing 1; continue }
        if {$listing && [string match "  *" $line]} {
            set endpoint [string trim $line]
            set skip [expr {$endpoint in $sources}]
            foreach pattern $unloaded { if {[string match $pattern $endpoint]} { set skip 1 } }
            # An endpoint that a set_max_delay bounds, from an input or a pin without a clock, is timed.
            if {!$skip} {
                foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay max] {
                    if {[get_property $path slack] < 1e20} { set skip 1 }
                }
            }
            if {!$skip} { lappend endpoints $endpoint }
        } else {
            set listing 0
        }
    }
    if {[llength $endpoints]} {
        error "[llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 4]"
    }
    puts "constraints: no unconstrained endpoint"
}

proc stop_on_illegal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round(0.001 * [$block getDefUnits])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [expr {[llength $boxes] / 2}] fixed inside the core, none overlapping"
}

proc stop_on_unconnected_supply {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]" }
    foreach net {VDD VSS VDDPLL} { check_power_grid -net $net }
    puts "supplies: every supply pin connected"
}
