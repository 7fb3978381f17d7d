# Libraries and views of edec at the slow and fast corners, for the stages after placement
source $env(FLOW_SETTINGS)
set platform $env(PLATFORM_DIR)
set build $env(BUILD)
set backend $env(BACKEND)
file mkdir $backend

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x34 fakeram7_2048x39 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
read_lef $env(PLL_LEF)

# The SRAM views are typical only, so both corners take the same file and the SDC derates it.
define_corners slow fast
foreach lib $env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $env(FAST_LIBS) { read_liberty -corner fast $lib }
foreach lib $env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_liberty -corner slow $env(PLL_LIB_SLOW)
read_liberty -corner fast $env(PLL_LIB_FAST)

# Via resistance for extraction
# The technology LEF gives the cuts no resistance, so extraction would read every via as a short, while
# sign-off extracts with the kit's values (those of the platform's setRC.tcl, in ohms per cut). With the same
# values here the flow's parasitics, and the ECO rounds that repair on them, agree with sign-off's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# cells that no stage may add
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG* DHL* DLL*}

# timing report of a stage, at both corners
proc report_stage {stage} {
    puts "== $stage"
    report_design_area
    foreach corner {slow fast} {
        puts "$stage $corner setup: wns [format %.1f [sta::worst_slack -max -scene $corner]] tns [format %.1f [sta::total_negative_slack -max -scene $corner]]"
        puts "$stage $corner hold: wns [format %.1f [sta::worst_slack -min -scene $corner]] tns [format %.1f [sta::total_negative_slack -min -scene $corner]]"
    }
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -group_path_count 5 -format end
    set main_clock [expr {[llength [get_clocks -quiet clk_core]] ? "clk_core" : "scan_clk"}]
    report_clock_latency -clock $main_clock
    report_clock_skew -clock $main_clock
}
