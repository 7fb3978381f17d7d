# Clock arrival at every edge-triggered register of clk_core, at one corner, for checks/clock_tree.py
# One corner a session, because a generated clock's latency mixes corners when several are loaded.
set platform $env(PLATFORM_DIR)
set corner $env(CHECK_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x34 fakeram7_2048x39 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
read_lef $env(PLL_LEF)
foreach lib $env(CHECK_LIBS) { read_liberty $lib }

read_db $env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
    if {![file exists $env(CHECK_SPEF)]} { error "clock arrivals: no parasitics file $env(CHECK_SPEF)" }
    read_spef $env(CHECK_SPEF)
} else {
    # before routing, with the clock wire values of the tree's own layers, as the tree stage sets them
    set_wire_rc -clock -layers {M4 M5}
    estimate_parasitics -placement
}

# rising-edge arrivals, early and late, from the PLL output pin where clk_core is defined
set out [open $env(CHECK_OUT) w]
puts $out "corner\tpin\tearly_ps\tlate_ps"
set head "(clk_core ^) r "
set count 0
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock arrivals: no rising clk_core arrival at [get_full_name $pin]"
    }
    puts $out "$corner\t[get_full_name $pin]\t$early\t$late"
    incr count
}
close $out
puts "clock arrivals: $count register clock pins of clk_core at $corner"
