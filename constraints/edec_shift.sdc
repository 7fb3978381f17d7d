# Scan shift mode of edec: times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

set scan_period 10000
set ref_period 26040

# clocks
# Both test clock muxes pass scan_clk, so it clocks every scan flop; ref_clk then reaches the PLL alone.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
# The DMA and frame-store writer see scan_clk on clk_core_out in test mode.
create_generated_clock -name clk_core_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_core_out]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# Shift: test clocks selected, scan flops load SI, and the PLL's enable and dividers are held at its pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# scan ports, south
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# asynchronous inputs
# The block reset is asserted asynchronously and released through the reset synchronizers. The bound ends at
# the registers, because the paths on through their clear arcs to the ports are not timed from rst_n.
# The register cells are named, not their pins: -to a cell takes its data and asynchronous pins, and
# synthesis then reads the same registers under the netlist's names, where arrays renamed pins (SEQ-017).
set register_inputs [all_registers]
set_max_delay -ignore_clock_latency $scan_period -from [get_ports rst_n] -to $register_inputs
set_false_path -hold -from [get_ports rst_n]
# Lock stays asynchronous in test mode and still reaches its synchronizer. Its pin has no clock, so there is
# no hold check to remove.
set pll [get_cells -hierarchical -filter "ref_name == edec_pll"]
set_max_delay -ignore_clock_latency $scan_period -from [get_pins -of_objects $pll -filter "direction == output && name =~ lock*"] \
    -to $register_inputs

# functional ports
# While shifting every scan flop loads SI, so the functional ports carry no data; one shift period bounds them.
set functional_in [get_ports {cs_tdata[*] cs_tkeep[*] cs_tlast cs_tdest[*] cs_tuser cs_tvalid smp_tready \
    reg_req reg_write reg_addr[*] reg_wdata[*]}]
set functional_out [get_ports {cs_tready cs_req[*] smp_tdata[*] smp_tkeep[*] smp_tlast smp_tuser[*] smp_tvalid \
    reg_rdata[*] reg_ack reg_irq}]
set_max_delay -ignore_clock_latency $scan_period -from $functional_in
set_false_path -hold -from $functional_in
set_max_delay -ignore_clock_latency $scan_period -to $functional_out
set_false_path -hold -to $functional_out
