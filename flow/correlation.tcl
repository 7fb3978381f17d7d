# Setup slack at the slow corner, or hold slack at the fast one, of a list of endpoints in one of the flow's
# views of a saved stage
source flow/read_corners.tcl
read_db $env(CORR_DB)

# masters of every instance, to compare a later stage with
if {$env(CORR_WIRES) eq "masters"} {
    set out [open $env(CORR_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] { puts $out [list [$inst getName] [[$inst getMaster] getName]] }
    close $out
    exit
}
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layers {M4 M5}

set wires $env(CORR_WIRES)
switch $wires {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted {
        read_spef -corner slow $env(CORR_SPEF_SLOW)
        read_spef -corner fast $env(CORR_SPEF_FAST)
    }
    default { error "correlation: unknown wires $wires" }
}
set check [expr {[info exists env(CORR_CHECK)] ? $env(CORR_CHECK) : "setup"}]
set delay [dict get {setup max hold min} $check]
set scene [dict get {setup slow hold fast} $check]
puts [format "correlation: %s, %s wires, %s WNS %.1f ps" $env(CORR_DB) $wires $check [sta::worst_slack -$delay -scene $scene]]

# masters at placement, to mark the cells that repair put in or changed since
set placed [dict create]
if {[info exists env(CORR_PLACED)] && $env(CORR_PLACED) ne ""} {
    set file [open $env(CORR_PLACED)]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} { dict set placed [lindex $line 0] [lindex $line 1] }
    }
    close $file
    if {[dict size $placed] == 0} { error "correlation: no masters in $env(CORR_PLACED)" }
}

set file [open $env(CORR_PINS)]
set names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set out [open $env(CORR_OUT) w]
puts $out [join {endpoint slack_ps path_cells new_cells changed_cells slvt_cells lvt_cells} \t]
set missing 0
foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        incr missing
        puts $out "$name\tmissing\t\t\t\t\t"
        continue
    }
    set slack [get_property $pin slack_$delay]
    if {$slack eq "" || $slack eq "INF"} {
        puts $out "$name\tunconstrained\t\t\t\t\t"
        continue
    }
    set cells {}
    set path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -scene $scene]
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [$point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set db_inst [$iterm getInst]
        lappend cells [list [$db_inst getName] [[$db_inst getMaster] getName]]
    }
    set cells [lsort -unique $cells]
    set new 0
    set changed 0
    set slvt 0
    set lvt 0
    foreach entry $cells {
        lassign $entry cell master
        if {[string match *_SL $master]} { incr slvt } elseif {[string match *_L $master]} { incr lvt }
        if {[dict size $placed] == 0} continue
        if {![dict exists $placed $cell]} {
            incr new
        } elseif {[dict get $placed $cell] ne $master} {
            incr changed
        }
    }
    puts $out [join [list $name [format %.1f $slack] [llength $cells] $new $changed $slvt $lvt] \t]
}
close $out
puts "correlation: [llength $names] endpoints, $missing not found"
if {$missing > [llength $names] / 10} { error "correlation: $missing of [llength $names] endpoints not found" }
