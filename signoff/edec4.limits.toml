# Bushchat-EDEC: the specification's limits for the level edec4, the four-lane derivative
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 of four lanes

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.edec_pll = 4.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram_256x64 = 1.5

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 26.04

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cs_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 11.7]
output_ns = [0.0, 11.7]

# throughput of the sustained workload
[[goal]]
figure = "bench_lane_msps"
min = 77.2

[[goal]]
figure = "bench_msps"
min = 308.8                        # four lanes: 4 x 850 MHz / 11 cycles = 309.1 Msamples/s

# outline fixed at RTL freeze: 260.334 x 260.55 um (4,821 sites by 965 rows), aspect 1.001, from 53% utilization
# of the first synthesis at scan size (14,925 um2 of cells and 20,960 um2 of SRAMs and PLL)
[[goal]]
figure = "die_area_um2"
min = 67828
max = 67833
