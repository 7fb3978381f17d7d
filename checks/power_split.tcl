# POWER_DIR is the power folder of a sign-off run, SPLIT_DIR the folder of this split.

set power_dir $::env(POWER_DIR)
set split_dir $::env(SPLIT_DIR)
file mkdir $split_dir

# inputs named by the power check's script
namespace eval ::so {}
set script [open $power_dir/power.tcl]
set found {}
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line -> name]} {
        eval $line
        lappend found $name
    }
}
close $script
if {[llength [lsort -unique $found]] != 4} {
    error "$power_dir/power.tcl names only [lsort -unique $found] of libs, odb, spef and annotate"
}

# registers and clock cells as the power check grouped them
set channel [open $power_dir/clocks.log]
array set group {}
foreach line [split [read $channel] \n] {
    if {[regexp {^GROUP (\w+) (\S+)$} $line -> kind name]} { set group($name) $kind }
}
close $channel
if {[array size group] == 0} { error "$power_dir/clocks.log has no GROUP lines" }

# design, parasitics and activity
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
source $::so::annotate

report_power -digits 6 > $split_dir/report_power.txt

# power of each instance
set table [open $split_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set clocked {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[string match fakeram* $cell] || $cell eq "edec_pll"} {
        set kind macro
    } elseif {[info exists group($name)]} {
        set kind $group($name)
    } else {
        set kind combinational
    }
    puts $table [join [list $name $cell $kind {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {$kind eq "sequential" || [string match fakeram* $cell]} { lappend clocked $inst }
}
close $table

# clock pins alone
# Every other pin of the registers and SRAMs is set still, so that their internal power is what
# Liberty charges on the clock pin. Their switching power is then not meaningful and is not written.
# The duties are all read before the first change, since each change makes the next read
# propagate the whole design's activity again.
set still {}
foreach inst $clocked {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] in {CLK clk}} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still { sta::set_power_pin_activity $pin 0 $duty }
set table [open $split_dir/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w"
foreach inst $clocked {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]] \t]
}
close $table
puts "SPLIT FINISHED [llength $clocked] clocked instances"
