# Hand-off views of edec at one corner: the timing model, and with the slow corner the abstract, netlist,
# parasitics and constraints
source flow/settings.tcl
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
    write_sdc $views/edec.sdc
}
