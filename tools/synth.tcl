# Synthesis of edec with gatesyn: gatesyn tools/synth.tcl
# Inputs come from tools.mk through the environment.
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)

# libraries, slow corner; the kit's cells first, since the first file sets the time unit
foreach lib $env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $env(SYNTH_MACRO_LIBS) { read_liberty $lib }

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the flow swaps it for SDFH.
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $threads

# registers keep their names and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Arrays: memories keep their first index and bit (m[1][7]), other arrays are named over the whole array,
# and a register that drives an output port takes the port's name, which is how sign-off's RTL check names
# the RTL's registers. By element (-arrays words) 145 registers still found no partner there (R14), and
# over the whole array (-arrays registers) 524 (R08).
set defines {}
foreach define [expr {[info exists env(SYNTH_DEFINES)] ? $env(SYNTH_DEFINES) : ""}] { lappend defines -define $define }
read_rtl -top $top -arrays bits {*}$defines {*}$env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gating by the kit's ICGx1, which the dont-use list bars from everything else. Each gate takes at
# most SYNTH_GATE_MAX_BITS registers, about a leaf cluster of the tree, so that the layout can hang it where
# a leaf buffer would stand. Crossings, reset copies and the port registers stay on free clocks.
if {[info exists env(SYNTH_GATE_CELL)] && $env(SYNTH_GATE_CELL) ne ""} {
    set gating [list -cells $env(SYNTH_GATE_CELL) -min_bits $env(SYNTH_GATE_MIN_BITS) -max_bits $env(SYNTH_GATE_MAX_BITS)]
    if {[string trim $env(SYNTH_GATE_EXCEPT)] ne ""} { lappend gating -except $env(SYNTH_GATE_EXCEPT) }
    set_clock_gating {*}$gating
}

# The test clock and reset muxes and the clock gates are kit cells behind wrappers; an always-enabled gate would be dropped.
foreach wrapper {edec_clock_gate edec_clock_mux edec_reset_mux} {
    set_dont_touch [get_cells -hierarchical -filter "ref_name == $wrapper"]
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
report_results
report_cell_usage
report_checks -path_count 20 -format end
report_wns
report_tns
write_netlist -flat $out/edec.v
# The hints name the keys that the equivalence job needs for the gates of clock gating.
write_hints $out/stages
write_register_record -flat $out/registers.txt
