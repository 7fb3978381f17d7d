# Functional mode of edec: times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

set core_period 1176
set ref_period 26040
set pll [get_cells -hierarchical -filter "ref_name == edec_pll"]

# clocks
create_clock -name clk_core -period $core_period [get_pins -of_objects $pll -filter "direction == output && name =~ clk_out*"]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The chip's DMA and frame-store writer run on this copy of the core clock.
create_generated_clock -name clk_core_out -source [get_pins -of_objects $pll -filter "direction == output && name =~ clk_out*"] \
    -master_clock clk_core -divide_by 1 [get_ports clk_core_out]

# mode
# Functional mode: the test clock muxes pass the PLL and ref_clk, and every scan flop loads its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and PLL views are typical only, so they carry twice the cells' derate.
foreach macro {fakeram7_256x34 fakeram7_2048x39 fakeram_256x64 edec_pll} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# codestream port, north
set core_outside [at_mean_arrival clk_core]
set codestream_in [get_ports {cs_tdata[*] cs_tkeep[*] cs_tlast cs_tdest[*] cs_tuser cs_tvalid}]
set codestream_out [get_ports {cs_tready cs_req[*]}]
set_input_delay {*}$core_outside -max 470 $codestream_in
set_input_delay {*}$core_outside -min 0 $codestream_in
set_output_delay {*}$core_outside -max 620 $codestream_out
set_output_delay {*}$core_outside -min 0 $codestream_out

# sample port, east
set sample_in [get_ports smp_tready]
set sample_out [get_ports {smp_tdata[*] smp_tkeep[*] smp_tlast smp_tuser[*] smp_tvalid}]
set_input_delay {*}$core_outside -max 470 $sample_in
set_input_delay {*}$core_outside -min 0 $sample_in
set_output_delay {*}$core_outside -max 620 $sample_out
set_output_delay {*}$core_outside -min 0 $sample_out

# register port, west
set ref_outside [at_mean_arrival ref_clk]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack reg_irq}]
set_input_delay {*}$ref_outside -max 11700 $register_in
set_input_delay {*}$ref_outside -min 0 $register_in
set_output_delay {*}$ref_outside -max 11700 $register_out
set_output_delay {*}$ref_outside -min 0 $register_out

# crossings between the reference and core domains
# Configuration, start, status and flags cross by toggle handshakes through two-flop synchronizers, so only the
# delay to the first stage is bounded, at one core period, and hold does not apply.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ref_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ref_clk]

# asynchronous inputs
# The block reset is asserted asynchronously and released through the reset synchronizers, so in this mode it
# reaches set and clear pins alone. Lock reaches the lock-lost flag's set and its synchronizer on ref_clk. Each
# bound ends at the pins that it can reach: a bound to every data pin would put every register's enable under
# an exception, and synthesis then gates no clock. Neither pin has a clock, so there is no hold check to remove.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_pins -of_objects $pll -filter "direction == output && name =~ lock*"] \
    -to [concat [all_registers -async_pins] [all_registers -data_pins -clock ref_clk]]

# scan ports
# In functional mode the scan inputs reach only SI pins, which no flop loads while scan_en is 0, and each scan
# output shows the last flop of its chain. Both carry no data here, so one core period bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

