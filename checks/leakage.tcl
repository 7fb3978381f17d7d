# Leakage of every instance of a layout at one corner, for checks/leakage.py
# Leakage needs no parasitics, only the corner's Liberty and the state of each cell's inputs.
source flow/clock_network.tcl
set platform $env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x34 fakeram7_2048x39 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
read_lef $env(PLL_LEF)
foreach lib $env(CHECK_LIBS) { read_liberty $lib }
read_db $env(CHECK_DB)

# Liberty gives leakage by input state. With a sign-off run's activity of the same netlist, the states are
# the workload's, as sign-off weighs them; without it, the timer's default probabilities stand.
if {[info exists env(CHECK_ACTIVITY)] && $env(CHECK_ACTIVITY) ne ""} {
    if {![file exists $env(CHECK_ACTIVITY)]} { error "leakage: no activity file $env(CHECK_ACTIVITY)" }
    # The file sets each pin through the timer's own calls, which this session offers as set_power_activity;
    # its rates are per second and the session's time unit is the picosecond.
    namespace eval ::so {}
    proc sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    }
    proc sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    }
    source $env(CHECK_ACTIVITY)
    puts "leakage: input states from $env(CHECK_ACTIVITY)"
} else {
    puts "leakage: input states by the timer's default probabilities"
}

set clock_cells [clock_network_cells]
set scene [sta::cmd_scene]
set out [open $env(CHECK_OUT) w]
puts $out "instance\tcell\tleakage_w\tclock_network"
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set clock [dict exists $clock_cells $name]
    set timed [sta::db_to_sta_inst $inst]
    # Physical cells have no Liberty; the judge decides whether a cell may lack it.
    if {[$timed liberty_cell] eq "NULL"} {
        puts $out "$name\t$cell\t-\t$clock"
        continue
    }
    lassign [sta::instance_power $timed $scene] internal switching leakage total
    puts $out "$name\t$cell\t$leakage\t$clock"
}
close $out
puts "leakage: [dict size $clock_cells] clock network cells, table in $env(CHECK_OUT)"
