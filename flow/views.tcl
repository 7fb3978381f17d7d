# Hand-off views of edec at one corner: the timing model, and with the slow corner the abstract, netlist,
# parasitics and constraints
source $env(FLOW_SETTINGS)
set platform $env(PLATFORM_DIR)
set backend $env(BACKEND)
set corner $env(VIEW_CORNER)
set views $backend/views
file mkdir $views

# One corner a session: with several loaded, a fast model takes the slow clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x34 fakeram7_2048x39 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
read_lef $env(PLL_LEF)
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
read_db $env(VIEW_DB)

# constraints without the driving cells
# A driving cell on the clock port would go into every arc of the model, and the top has its own drivers.
set source [open $env(FUNC_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $views/edec_views_$corner.sdc
set target [open $sdc w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $target $line }
}
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $env(VIEW_SPEF)

write_timing_model -library_name edec_$corner -cell_name edec $views/edec_$corner.lib
report_clock_latency -clock clk_core

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/edec.lef
    write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/edec.v
    file copy -force $env(VIEW_SPEF) $views/edec.spef
    # The block's own constraints as the models read them; write_sdc would spell the propagated clocks out
    # on each of 105,000 pins.
    file copy -force $sdc $views/edec.sdc
}

# The committed copies of these views are compared with new builds, so each file's first line names the
# make target that wrote it instead of the tool's own stamp.
proc restamp {path open close} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    if {[string match "*generated-by:*" [lindex $lines 0]]} {
        set lines [lreplace $lines 0 0 "$open written by make views (flow/views.tcl) from the hand-off layout$close"]
    }
    set stream [open $path w]
    puts -nonewline $stream [join $lines \n]
    close $stream
}
restamp $views/edec_$corner.lib "/*" " */"
if {$corner eq "slow"} {
    restamp $views/edec.lef "#" ""
}

