# The flow's own stops, each seen to fail once on a bad input made here from the placed design:
# Run by the layout tool as a layout stage (BUILD, FUNC_SDC and the library variables as for the flow)
source flow/read_design.tcl
source flow/checks.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set missed 0
proc expect_stop {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "rejected $name: $message"
    } else {
        puts "NOT REJECTED $name"
        incr ::missed
    }
}

# a constraint that matches nothing
set bad_sdc $build/unmatched.sdc
set out [open $bad_sdc w]
puts $out "source $env(FUNC_SDC)"
puts $out {set_false_path -from [get_ports no_such_port]}
close $out
expect_stop "a constraint that matches nothing" [list read_sdc_strict $bad_sdc]

# an unconstrained endpoint: the codestream inputs lose their delays
read_sdc $env(FUNC_SDC)
unset_input_delay -clock clk_core [get_ports {cs_tdata[*]}]
expect_stop "an unconstrained endpoint" {stop_on_unconstrained {*/SI}}

# an illegal macro: two tables overlap
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} { lappend tables $inst }
}
lassign [[lindex $tables 0] getLocation] x y
[lindex $tables 1] setPlacementStatus PLACED
[lindex $tables 1] setLocation [expr {$x + 1000}] $y
[lindex $tables 1] setPlacementStatus FIRM
expect_stop "an illegal macro" stop_on_illegal_macros

# an unconnected supply pin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL"} { $pin disconnect; break }
}
expect_stop "an unconnected supply" stop_on_unconnected_supply

if {$missed} { error "$missed faults were not rejected" }
puts "flow checks: every fault rejected"
