include = "signoff/edec4.limits.toml"
design = "designs/edec4.json"

# The final netlist of four lanes (104,417 cells) ran the bench's functional run to 519 of its 957 us in the
# 20 minutes that gate-level simulation allows a run (R36), with other jobs on the machine.
patience = 3

[files]
synth = "build/edec4/flow/synth/edec.v"
def = "build/edec4/backend/eco.def"
gds = "build/edec4/backend/eco.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "edec_pll"
lef = "views/edec_pll/edec_pll.lef"
lib = { slow = "views/edec_pll/edec_pll_ss.lib", typical = "views/edec_pll/edec_pll_tt.lib", fast = "views/edec_pll/edec_pll_ff.lib" }
model = ["tb/models/edec_pll_model.sv"]

# The tester drives and strobes the scan ports 2 ns from the shift clock's edge, a fifth of its period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

# Power and leakage at the workload, corner TT, from the power split of the first full pass (R36): 62.94 mW,
# of which the 17 SRAMs and the PLL take 46.24 mW by their views, registers 8.02, the clock network 7.50 and
# logic 1.19; leakage 2.268 mW, 2.20 of it the SRAMs' views. Closure adds hold buffers and changes the tree,
# which in edec's releases moved power by up to 0.6 mW and leakage by 0.03 mW, so the goals keep about 3% and
# 1.4% in hand.
[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "leakage_power_mw"
max = 2.30

# Setup and hold margins at sign-off, worst over both modes and every corner, as edec keeps them. The 30 ps of
# setup leave room for a metal-only fix on the spare cells, and the flow keeps them by the repair margins that
# come from edec's setup correlation (R27). Hold keeps 5 ps at the fast corner. Both ECO rounds aim at 12 ps,
# because the flow's extraction reads hold up to 5.9 ps better than sign-off's.
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Bumps: each digital rail on a 50 um grid (VDD columns from x = 45 um, VSS from x = 70 um, rows from y = 25 um)
# and the PLL's supply on two of its own over its keep-out. Each digital bump lands on a 16 um pad drawn on M9
# (five 2 um fingers joined by bars, flow/grid.tcl) and is fed at the pad's fingers on its row and on both bars;
# a finger that the PLL region or the die's edge cuts off carries none. Each VDDPLL bump is one point.
[power]
# written by flow/bump_sources.py from the bump map in flow/settings_edec4.tcl
sources.VDD = [
    ["M9", 41.5, 18.0], ["M9", 41.5, 25.0], ["M9", 41.5, 32.0], ["M9", 45.0, 18.0], ["M9", 45.0, 25.0],
    ["M9", 45.0, 32.0], ["M9", 48.5, 18.0], ["M9", 48.5, 25.0], ["M9", 48.5, 32.0], ["M9", 52.0, 18.0],
    ["M9", 52.0, 25.0], ["M9", 52.0, 32.0], ["M9", 38.0, 68.0], ["M9", 38.0, 75.0], ["M9", 38.0, 82.0],
    ["M9", 41.5, 68.0], ["M9", 41.5, 75.0], ["M9", 41.5, 82.0], ["M9", 45.0, 68.0], ["M9", 45.0, 75.0],
    ["M9", 45.0, 82.0], ["M9", 48.5, 68.0], ["M9", 48.5, 75.0], ["M9", 48.5, 82.0], ["M9", 52.0, 68.0],
    ["M9", 52.0, 75.0], ["M9", 52.0, 82.0], ["M9", 38.0, 118.0], ["M9", 38.0, 125.0], ["M9", 38.0, 132.0],
    ["M9", 41.5, 118.0], ["M9", 41.5, 125.0], ["M9", 41.5, 132.0], ["M9", 45.0, 118.0], ["M9", 45.0, 125.0],
    ["M9", 45.0, 132.0], ["M9", 48.5, 118.0], ["M9", 48.5, 125.0], ["M9", 48.5, 132.0], ["M9", 52.0, 118.0],
    ["M9", 52.0, 125.0], ["M9", 52.0, 132.0], ["M9", 38.0, 168.0], ["M9", 38.0, 175.0], ["M9", 38.0, 182.0],
    ["M9", 41.5, 168.0], ["M9", 41.5, 175.0], ["M9", 41.5, 182.0], ["M9", 45.0, 168.0], ["M9", 45.0, 175.0],
    ["M9", 45.0, 182.0], ["M9", 48.5, 168.0], ["M9", 48.5, 175.0], ["M9", 48.5, 182.0], ["M9", 52.0, 168.0],
    ["M9", 52.0, 175.0], ["M9", 52.0, 182.0], ["M9", 38.0, 218.0], ["M9", 38.0, 225.0], ["M9", 38.0, 232.0],
    ["M9", 41.5, 218.0], ["M9", 41.5, 225.0], ["M9", 41.5, 232.0], ["M9", 45.0, 218.0], ["M9", 45.0, 225.0],
    ["M9", 45.0, 232.0], ["M9", 48.5, 218.0], ["M9", 48.5, 225.0], ["M9", 48.5, 232.0], ["M9", 52.0, 218.0],
    ["M9", 52.0, 225.0], ["M9", 52.0, 232.0], ["M9", 88.0, 18.0], ["M9", 88.0, 25.0], ["M9", 88.0, 32.0],
    ["M9", 91.5, 18.0], ["M9", 91.5, 25.0], ["M9", 91.5, 32.0], ["M9", 95.0, 18.0], ["M9", 95.0, 25.0],
    ["M9", 95.0, 32.0], ["M9", 98.5, 18.0], ["M9", 98.5, 25.0], ["M9", 98.5, 32.0], ["M9", 102.0, 18.0],
    ["M9", 102.0, 25.0], ["M9", 102.0, 32.0], ["M9", 88.0, 68.0], ["M9", 88.0, 75.0], ["M9", 88.0, 82.0],
    ["M9", 91.5, 68.0], ["M9", 91.5, 75.0], ["M9", 91.5, 82.0], ["M9", 95.0, 68.0], ["M9", 95.0, 75.0],
    ["M9", 95.0, 82.0], ["M9", 98.5, 68.0], ["M9", 98.5, 75.0], ["M9", 98.5, 82.0], ["M9", 102.0, 68.0],
    ["M9", 102.0, 75.0], ["M9", 102.0, 82.0], ["M9", 88.0, 118.0], ["M9", 88.0, 125.0], ["M9", 88.0, 132.0],
    ["M9", 91.5, 118.0], ["M9", 91.5, 125.0], ["M9", 91.5, 132.0], ["M9", 95.0, 118.0], ["M9", 95.0, 125.0],
    ["M9", 95.0, 132.0], ["M9", 98.5, 118.0], ["M9", 98.5, 125.0], ["M9", 98.5, 132.0], ["M9", 102.0, 118.0],
    ["M9", 102.0, 125.0], ["M9", 102.0, 132.0], ["M9", 88.0, 168.0], ["M9", 88.0, 175.0], ["M9", 88.0, 182.0],
    ["M9", 91.5, 168.0], ["M9", 91.5, 175.0], ["M9", 91.5, 182.0], ["M9", 95.0, 168.0], ["M9", 95.0, 175.0],
    ["M9", 95.0, 182.0], ["M9", 98.5, 168.0], ["M9", 98.5, 175.0], ["M9", 98.5, 182.0], ["M9", 102.0, 168.0],
    ["M9", 102.0, 175.0], ["M9", 102.0, 182.0], ["M9", 88.0, 218.0], ["M9", 88.0, 225.0], ["M9", 88.0, 232.0],
    ["M9", 91.5, 218.0], ["M9", 91.5, 225.0], ["M9", 91.5, 232.0], ["M9", 95.0, 218.0], ["M9", 95.0, 225.0],
    ["M9", 95.0, 232.0], ["M9", 98.5, 218.0], ["M9", 98.5, 225.0], ["M9", 98.5, 232.0], ["M9", 102.0, 218.0],
    ["M9", 102.0, 225.0], ["M9", 102.0, 232.0], ["M9", 138.0, 18.0], ["M9", 138.0, 25.0], ["M9", 138.0, 32.0],
    ["M9", 141.5, 18.0], ["M9", 141.5, 25.0], ["M9", 141.5, 32.0], ["M9", 145.0, 18.0], ["M9", 145.0, 25.0],
    ["M9", 145.0, 32.0], ["M9", 148.5, 18.0], ["M9", 148.5, 25.0], ["M9", 148.5, 32.0], ["M9", 152.0, 18.0],
    ["M9", 152.0, 25.0], ["M9", 152.0, 32.0], ["M9", 138.0, 68.0], ["M9", 138.0, 75.0], ["M9", 138.0, 82.0],
    ["M9", 141.5, 68.0], ["M9", 141.5, 75.0], ["M9", 141.5, 82.0], ["M9", 145.0, 68.0], ["M9", 145.0, 75.0],
    ["M9", 145.0, 82.0], ["M9", 148.5, 68.0], ["M9", 148.5, 75.0], ["M9", 148.5, 82.0], ["M9", 152.0, 68.0],
    ["M9", 152.0, 75.0], ["M9", 152.0, 82.0], ["M9", 138.0, 118.0], ["M9", 138.0, 125.0], ["M9", 138.0, 132.0],
    ["M9", 141.5, 118.0], ["M9", 141.5, 125.0], ["M9", 141.5, 132.0], ["M9", 145.0, 118.0], ["M9", 145.0, 125.0],
    ["M9", 145.0, 132.0], ["M9", 148.5, 118.0], ["M9", 148.5, 125.0], ["M9", 148.5, 132.0], ["M9", 152.0, 118.0],
    ["M9", 152.0, 125.0], ["M9", 152.0, 132.0], ["M9", 138.0, 168.0], ["M9", 138.0, 175.0], ["M9", 138.0, 182.0],
    ["M9", 141.5, 168.0], ["M9", 141.5, 175.0], ["M9", 141.5, 182.0], ["M9", 145.0, 168.0], ["M9", 145.0, 175.0],
    ["M9", 145.0, 182.0], ["M9", 148.5, 168.0], ["M9", 148.5, 175.0], ["M9", 148.5, 182.0], ["M9", 152.0, 168.0],
    ["M9", 152.0, 175.0], ["M9", 152.0, 182.0], ["M9", 138.0, 218.0], ["M9", 138.0, 225.0], ["M9", 138.0, 232.0],
    ["M9", 141.5, 218.0], ["M9", 141.5, 225.0], ["M9", 141.5, 232.0], ["M9", 145.0, 218.0], ["M9", 145.0, 225.0],
    ["M9", 145.0, 232.0], ["M9", 148.5, 218.0], ["M9", 148.5, 225.0], ["M9", 148.5, 232.0], ["M9", 152.0, 218.0],
    ["M9", 152.0, 225.0], ["M9", 152.0, 232.0], ["M9", 188.0, 18.0], ["M9", 188.0, 25.0], ["M9", 188.0, 32.0],
    ["M9", 191.5, 18.0], ["M9", 191.5, 25.0], ["M9", 191.5, 32.0], ["M9", 195.0, 18.0], ["M9", 195.0, 25.0],
    ["M9", 195.0, 32.0], ["M9", 198.5, 18.0], ["M9", 198.5, 25.0], ["M9", 198.5, 32.0], ["M9", 202.0, 18.0],
    ["M9", 202.0, 25.0], ["M9", 202.0, 32.0], ["M9", 188.0, 68.0], ["M9", 188.0, 75.0], ["M9", 188.0, 82.0],
    ["M9", 191.5, 68.0], ["M9", 191.5, 75.0], ["M9", 191.5, 82.0], ["M9", 195.0, 68.0], ["M9", 195.0, 75.0],
    ["M9", 195.0, 82.0], ["M9", 198.5, 68.0], ["M9", 198.5, 75.0], ["M9", 198.5, 82.0], ["M9", 202.0, 68.0],
    ["M9", 202.0, 75.0], ["M9", 202.0, 82.0], ["M9", 188.0, 118.0], ["M9", 188.0, 125.0], ["M9", 188.0, 132.0],
    ["M9", 191.5, 118.0], ["M9", 191.5, 125.0], ["M9", 191.5, 132.0], ["M9", 195.0, 118.0], ["M9", 195.0, 125.0],
    ["M9", 195.0, 132.0], ["M9", 198.5, 118.0], ["M9", 198.5, 125.0], ["M9", 198.5, 132.0], ["M9", 202.0, 118.0],
    ["M9", 202.0, 125.0], ["M9", 202.0, 132.0], ["M9", 188.0, 168.0], ["M9", 188.0, 175.0], ["M9", 188.0, 182.0],
    ["M9", 191.5, 168.0], ["M9", 191.5, 175.0], ["M9", 191.5, 182.0], ["M9", 195.0, 168.0], ["M9", 195.0, 175.0],
    ["M9", 195.0, 182.0], ["M9", 198.5, 168.0], ["M9", 198.5, 175.0], ["M9", 198.5, 182.0], ["M9", 202.0, 168.0],
    ["M9", 202.0, 175.0], ["M9", 202.0, 182.0], ["M9", 188.0, 218.0], ["M9", 188.0, 225.0], ["M9", 188.0, 232.0],
    ["M9", 191.5, 218.0], ["M9", 191.5, 225.0], ["M9", 191.5, 232.0], ["M9", 195.0, 218.0], ["M9", 195.0, 225.0],
    ["M9", 195.0, 232.0], ["M9", 198.5, 218.0], ["M9", 198.5, 225.0], ["M9", 198.5, 232.0], ["M9", 202.0, 218.0],
    ["M9", 202.0, 225.0], ["M9", 202.0, 232.0], ["M9", 238.0, 18.0], ["M9", 238.0, 25.0], ["M9", 238.0, 32.0],
    ["M9", 241.5, 18.0], ["M9", 241.5, 25.0], ["M9", 241.5, 32.0], ["M9", 245.0, 18.0], ["M9", 245.0, 25.0],
    ["M9", 245.0, 32.0], ["M9", 248.5, 18.0], ["M9", 248.5, 25.0], ["M9", 248.5, 32.0], ["M9", 252.0, 18.0],
    ["M9", 252.0, 25.0], ["M9", 252.0, 32.0], ["M9", 238.0, 68.0], ["M9", 238.0, 75.0], ["M9", 238.0, 82.0],
    ["M9", 241.5, 68.0], ["M9", 241.5, 75.0], ["M9", 241.5, 82.0], ["M9", 245.0, 68.0], ["M9", 245.0, 75.0],
    ["M9", 245.0, 82.0], ["M9", 248.5, 68.0], ["M9", 248.5, 75.0], ["M9", 248.5, 82.0], ["M9", 252.0, 68.0],
    ["M9", 252.0, 75.0], ["M9", 252.0, 82.0], ["M9", 238.0, 118.0], ["M9", 238.0, 125.0], ["M9", 238.0, 132.0],
    ["M9", 241.5, 118.0], ["M9", 241.5, 125.0], ["M9", 241.5, 132.0], ["M9", 245.0, 118.0], ["M9", 245.0, 125.0],
    ["M9", 245.0, 132.0], ["M9", 248.5, 118.0], ["M9", 248.5, 125.0], ["M9", 248.5, 132.0], ["M9", 252.0, 118.0],
    ["M9", 252.0, 125.0], ["M9", 252.0, 132.0], ["M9", 238.0, 168.0], ["M9", 238.0, 175.0], ["M9", 238.0, 182.0],
    ["M9", 241.5, 168.0], ["M9", 241.5, 175.0], ["M9", 241.5, 182.0], ["M9", 245.0, 168.0], ["M9", 245.0, 175.0],
    ["M9", 245.0, 182.0], ["M9", 248.5, 168.0], ["M9", 248.5, 175.0], ["M9", 248.5, 182.0], ["M9", 252.0, 168.0],
    ["M9", 252.0, 175.0], ["M9", 252.0, 182.0], ["M9", 238.0, 218.0], ["M9", 238.0, 225.0], ["M9", 238.0, 232.0],
    ["M9", 241.5, 218.0], ["M9", 241.5, 225.0], ["M9", 241.5, 232.0], ["M9", 245.0, 218.0], ["M9", 245.0, 225.0],
    ["M9", 245.0, 232.0], ["M9", 248.5, 218.0], ["M9", 248.5, 225.0], ["M9", 248.5, 232.0], ["M9", 252.0, 218.0],
    ["M9", 252.0, 225.0], ["M9", 252.0, 232.0],
]
sources.VSS = [
    ["M9", 63.0, 18.0], ["M9", 63.0, 25.0], ["M9", 63.0, 32.0], ["M9", 66.5, 18.0], ["M9", 66.5, 25.0],
    ["M9", 66.5, 32.0], ["M9", 70.0, 18.0], ["M9", 70.0, 25.0], ["M9", 70.0, 32.0], ["M9", 73.5, 18.0],
    ["M9", 73.5, 25.0], ["M9", 73.5, 32.0], ["M9", 77.0, 18.0], ["M9", 77.0, 25.0], ["M9", 77.0, 32.0],
    ["M9", 63.0, 68.0], ["M9", 63.0, 75.0], ["M9", 63.0, 82.0], ["M9", 66.5, 68.0], ["M9", 66.5, 75.0],
    ["M9", 66.5, 82.0], ["M9", 70.0, 68.0], ["M9", 70.0, 75.0], ["M9", 70.0, 82.0], ["M9", 73.5, 68.0],
    ["M9", 73.5, 75.0], ["M9", 73.5, 82.0], ["M9", 77.0, 68.0], ["M9", 77.0, 75.0], ["M9", 77.0, 82.0],
    ["M9", 63.0, 118.0], ["M9", 63.0, 125.0], ["M9", 63.0, 132.0], ["M9", 66.5, 118.0], ["M9", 66.5, 125.0],
    ["M9", 66.5, 132.0], ["M9", 70.0, 118.0], ["M9", 70.0, 125.0], ["M9", 70.0, 132.0], ["M9", 73.5, 118.0],
    ["M9", 73.5, 125.0], ["M9", 73.5, 132.0], ["M9", 77.0, 118.0], ["M9", 77.0, 125.0], ["M9", 77.0, 132.0],
    ["M9", 63.0, 168.0], ["M9", 63.0, 175.0], ["M9", 63.0, 182.0], ["M9", 66.5, 168.0], ["M9", 66.5, 175.0],
    ["M9", 66.5, 182.0], ["M9", 70.0, 168.0], ["M9", 70.0, 175.0], ["M9", 70.0, 182.0], ["M9", 73.5, 168.0],
    ["M9", 73.5, 175.0], ["M9", 73.5, 182.0], ["M9", 77.0, 168.0], ["M9", 77.0, 175.0], ["M9", 77.0, 182.0],
    ["M9", 63.0, 218.0], ["M9", 63.0, 225.0], ["M9", 63.0, 232.0], ["M9", 66.5, 218.0], ["M9", 66.5, 225.0],
    ["M9", 66.5, 232.0], ["M9", 70.0, 218.0], ["M9", 70.0, 225.0], ["M9", 70.0, 232.0], ["M9", 73.5, 218.0],
    ["M9", 73.5, 225.0], ["M9", 73.5, 232.0], ["M9", 77.0, 218.0], ["M9", 77.0, 225.0], ["M9", 77.0, 232.0],
    ["M9", 113.0, 18.0], ["M9", 113.0, 25.0], ["M9", 113.0, 32.0], ["M9", 116.5, 18.0], ["M9", 116.5, 25.0],
    ["M9", 116.5, 32.0], ["M9", 120.0, 18.0], ["M9", 120.0, 25.0], ["M9", 120.0, 32.0], ["M9", 123.5, 18.0],
    ["M9", 123.5, 25.0], ["M9", 123.5, 32.0], ["M9", 127.0, 18.0], ["M9", 127.0, 25.0], ["M9", 127.0, 32.0],
    ["M9", 113.0, 68.0], ["M9", 113.0, 75.0], ["M9", 113.0, 82.0], ["M9", 116.5, 68.0], ["M9", 116.5, 75.0],
    ["M9", 116.5, 82.0], ["M9", 120.0, 68.0], ["M9", 120.0, 75.0], ["M9", 120.0, 82.0], ["M9", 123.5, 68.0],
    ["M9", 123.5, 75.0], ["M9", 123.5, 82.0], ["M9", 127.0, 68.0], ["M9", 127.0, 75.0], ["M9", 127.0, 82.0],
    ["M9", 113.0, 118.0], ["M9", 113.0, 125.0], ["M9", 113.0, 132.0], ["M9", 116.5, 118.0], ["M9", 116.5, 125.0],
    ["M9", 116.5, 132.0], ["M9", 120.0, 118.0], ["M9", 120.0, 125.0], ["M9", 120.0, 132.0], ["M9", 123.5, 118.0],
    ["M9", 123.5, 125.0], ["M9", 123.5, 132.0], ["M9", 127.0, 118.0], ["M9", 127.0, 125.0], ["M9", 127.0, 132.0],
    ["M9", 113.0, 168.0], ["M9", 113.0, 175.0], ["M9", 113.0, 182.0], ["M9", 116.5, 168.0], ["M9", 116.5, 175.0],
    ["M9", 116.5, 182.0], ["M9", 120.0, 168.0], ["M9", 120.0, 175.0], ["M9", 120.0, 182.0], ["M9", 123.5, 168.0],
    ["M9", 123.5, 175.0], ["M9", 123.5, 182.0], ["M9", 127.0, 168.0], ["M9", 127.0, 175.0], ["M9", 127.0, 182.0],
    ["M9", 113.0, 218.0], ["M9", 113.0, 225.0], ["M9", 113.0, 232.0], ["M9", 116.5, 218.0], ["M9", 116.5, 225.0],
    ["M9", 116.5, 232.0], ["M9", 120.0, 218.0], ["M9", 120.0, 225.0], ["M9", 120.0, 232.0], ["M9", 123.5, 218.0],
    ["M9", 123.5, 225.0], ["M9", 123.5, 232.0], ["M9", 127.0, 218.0], ["M9", 127.0, 225.0], ["M9", 127.0, 232.0],
    ["M9", 163.0, 18.0], ["M9", 163.0, 25.0], ["M9", 163.0, 32.0], ["M9", 166.5, 18.0], ["M9", 166.5, 25.0],
    ["M9", 166.5, 32.0], ["M9", 170.0, 18.0], ["M9", 170.0, 25.0], ["M9", 170.0, 32.0], ["M9", 173.5, 18.0],
    ["M9", 173.5, 25.0], ["M9", 173.5, 32.0], ["M9", 177.0, 18.0], ["M9", 177.0, 25.0], ["M9", 177.0, 32.0],
    ["M9", 163.0, 68.0], ["M9", 163.0, 75.0], ["M9", 163.0, 82.0], ["M9", 166.5, 68.0], ["M9", 166.5, 75.0],
    ["M9", 166.5, 82.0], ["M9", 170.0, 68.0], ["M9", 170.0, 75.0], ["M9", 170.0, 82.0], ["M9", 173.5, 68.0],
    ["M9", 173.5, 75.0], ["M9", 173.5, 82.0], ["M9", 177.0, 68.0], ["M9", 177.0, 75.0], ["M9", 177.0, 82.0],
    ["M9", 163.0, 118.0], ["M9", 163.0, 125.0], ["M9", 163.0, 132.0], ["M9", 166.5, 118.0], ["M9", 166.5, 125.0],
    ["M9", 166.5, 132.0], ["M9", 170.0, 118.0], ["M9", 170.0, 125.0], ["M9", 170.0, 132.0], ["M9", 173.5, 118.0],
    ["M9", 173.5, 125.0], ["M9", 173.5, 132.0], ["M9", 177.0, 118.0], ["M9", 177.0, 125.0], ["M9", 177.0, 132.0],
    ["M9", 163.0, 168.0], ["M9", 163.0, 175.0], ["M9", 163.0, 182.0], ["M9", 166.5, 168.0], ["M9", 166.5, 175.0],
    ["M9", 166.5, 182.0], ["M9", 170.0, 168.0], ["M9", 170.0, 175.0], ["M9", 170.0, 182.0], ["M9", 173.5, 168.0],
    ["M9", 173.5, 175.0], ["M9", 173.5, 182.0], ["M9", 177.0, 168.0], ["M9", 177.0, 175.0], ["M9", 177.0, 182.0],
    ["M9", 163.0, 218.0], ["M9", 163.0, 225.0], ["M9", 163.0, 232.0], ["M9", 166.5, 218.0], ["M9", 166.5, 225.0],
    ["M9", 166.5, 232.0], ["M9", 170.0, 218.0], ["M9", 170.0, 225.0], ["M9", 170.0, 232.0], ["M9", 173.5, 218.0],
    ["M9", 173.5, 225.0], ["M9", 173.5, 232.0], ["M9", 177.0, 218.0], ["M9", 177.0, 225.0], ["M9", 177.0, 232.0],
    ["M9", 213.0, 18.0], ["M9", 213.0, 25.0], ["M9", 213.0, 32.0], ["M9", 216.5, 18.0], ["M9", 216.5, 25.0],
    ["M9", 216.5, 32.0], ["M9", 220.0, 18.0], ["M9", 220.0, 25.0], ["M9", 220.0, 32.0], ["M9", 223.5, 18.0],
    ["M9", 223.5, 25.0], ["M9", 223.5, 32.0], ["M9", 227.0, 18.0], ["M9", 227.0, 25.0], ["M9", 227.0, 32.0],
    ["M9", 213.0, 68.0], ["M9", 213.0, 75.0], ["M9", 213.0, 82.0], ["M9", 216.5, 68.0], ["M9", 216.5, 75.0],
    ["M9", 216.5, 82.0], ["M9", 220.0, 68.0], ["M9", 220.0, 75.0], ["M9", 220.0, 82.0], ["M9", 223.5, 68.0],
    ["M9", 223.5, 75.0], ["M9", 223.5, 82.0], ["M9", 227.0, 68.0], ["M9", 227.0, 75.0], ["M9", 227.0, 82.0],
    ["M9", 213.0, 118.0], ["M9", 213.0, 125.0], ["M9", 213.0, 132.0], ["M9", 216.5, 118.0], ["M9", 216.5, 125.0],
    ["M9", 216.5, 132.0], ["M9", 220.0, 118.0], ["M9", 220.0, 125.0], ["M9", 220.0, 132.0], ["M9", 223.5, 118.0],
    ["M9", 223.5, 125.0], ["M9", 223.5, 132.0], ["M9", 227.0, 118.0], ["M9", 227.0, 125.0], ["M9", 227.0, 132.0],
    ["M9", 213.0, 168.0], ["M9", 213.0, 175.0], ["M9", 213.0, 182.0], ["M9", 216.5, 168.0], ["M9", 216.5, 175.0],
    ["M9", 216.5, 182.0], ["M9", 220.0, 168.0], ["M9", 220.0, 175.0], ["M9", 220.0, 182.0], ["M9", 223.5, 168.0],
    ["M9", 223.5, 175.0], ["M9", 223.5, 182.0], ["M9", 227.0, 168.0], ["M9", 227.0, 175.0], ["M9", 227.0, 182.0],
    ["M9", 213.0, 218.0], ["M9", 213.0, 225.0], ["M9", 213.0, 232.0], ["M9", 216.5, 218.0], ["M9", 216.5, 225.0],
    ["M9", 216.5, 232.0], ["M9", 220.0, 218.0], ["M9", 220.0, 225.0], ["M9", 220.0, 232.0], ["M9", 223.5, 218.0],
    ["M9", 223.5, 225.0], ["M9", 223.5, 232.0], ["M9", 227.0, 218.0], ["M9", 227.0, 225.0], ["M9", 227.0, 232.0],
]
sources.VDDPLL = [
    ["M9", 5.0, 35.0], ["M9", 25.0, 35.0],
]

# Scan puts one lockup latch where a chain passes from the register file's tree to the core's.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of the scan chain that crosses from the register file's clock tree to the core's, put in by the layout flow's scan stitching"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow after synthesis"

# The tree script splits each lane's unit gate into regional copies, each fed from its nearest arm. The RTL
# check pairs some of the copies with no register of the RTL, so the registers and SRAM clocks behind them
# rest on its random runs. Each copy is the original's cell with inputs from the same sources
# (make check-gate-copies LEVEL=edec4).
[[retimed]]
registers = ["g_lane[0].u_lane.u_clock_gate.u_icg", "g_lane[1].u_lane.u_clock_gate.u_icg",
             "g_lane[2].u_lane.u_clock_gate.u_icg", "g_lane[3].u_lane.u_clock_gate.u_icg"]
reason = "the layout flow's clock tree copies each lane's unit clock gate into regional copies on the same enable and clock"

# crossings between the reference and core domains
[[crossing]]
scheme = "other"
from = ["u_clocking.u_pll.lock"]
to = ["u_clocking.lock_lost"]
reason = "loss of lock sets the lock-lost flag through its asynchronous set, so that a glitch shorter than a reference cycle is kept; the flag is read through u_lock_lost_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_pll.lock", "u_regs.done_toggle", "u_regs.flag_ack_toggle", "u_regs.flag_request_toggle", "u_regs.read_response_toggle", "u_regs.read_toggle", "u_regs.start_toggle"]
reason = "the PLL's lock and the toggles of the start, read and flag handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.image_size_q", "u_regs.frame_q"]
to = ["u_regs.image_height", "u_regs.image_width", "u_regs.channels", "u_regs.group_dim"]
reason = "configuration is static while a pass runs and the core takes it on the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_addr_ref", "u_regs.read_response_data", "u_regs.flag_message"]
to = ["u_regs.read_response_data", "u_regs.rdata_q", "u_regs.flag_fifo"]
reason = "read address, read data and flag reports are held while their toggle crosses and are loaded on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_clocking.lock_lost", "u_regs.core_reset_request"]
modes = ["func"]
reason = "the block reset, the lock-lost flag and the core-reset bit assert the resets asynchronously; the reset synchronizers release them on each clock"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_core_reset_sync.last[0]"]
modes = ["func"]
reason = "the core's reset state reaches the status register through u_core_in_reset_sync"

# Faults of this level, each planted in a copy of the project with its build
[[fault]]
name = "cell_in_pll_keepout"
build = "python3 tests/faults/cell_in_keepout.py --def build/edec4/backend/eco.def --settings flow/settings_edec4.tcl"
fails = "placement:legal"
release = true

[[fault]]
name = "cell_in_pll_keepout_own_check"
build = "python3 tests/faults/cell_in_keepout.py --def build/edec4/backend/eco.def --settings flow/settings_edec4.tcl"
command = "make --no-print-directory LEVEL=edec4 -o build/edec4/backend/eco.def check-keepout"
says = "standard cells within 10 um: 1"
release = true

[[fault]]
name = "vddpll_joined_to_vdd"
build = "python3 tests/faults/vddpll_short.py --def build/edec4/backend/eco.def"
command = "make --no-print-directory LEVEL=edec4 -o build/edec4/backend/eco.def check-floorplan-routed"
says = "FAIL supply: digital VDD shapes over the PLL region"
release = true

[[fault]]
name = "lock_synchronizer_bypassed"
patch = "tests/faults/lock_sync_bypass.patch"
build = "sh tests/faults/lock_sync_build.sh --level edec4"
fails = "crossings:synchroniser/u_clocking.u_pll.lock"
release = true

# lane 3's tree SRAM clocked from its gate's input
[[fault]]
name = "lane3_sram_clocked_past_its_gate"
build = "python3 tests/faults/sram_gate_bypass.py --netlist build/edec4/backend/eco.v --macro 'g_lane[3].u_lane.u_tree.u_macro'"
command = "make --no-print-directory LEVEL=edec4 -o build/edec4/backend/eco.v check-sram-gates"
says = "FAIL g_lane[3].u_lane.u_tree.u_macro"
needs = ["build/edec4/backend/eco.v"]
release = true

[[fault]]
name = "sample_loop_extra_cycle"
patch = "tests/faults/sample_loop_cycle.patch"
command = "env DESIGN_JSON=designs/edec4.json LIMITS_TOML=signoff/edec4.limits.toml sh tools/workload_throughput.sh"
says = "throughput: FAIL"
release = true

# hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/edec4/edec.lef"
built = "build/edec4/backend/views/edec.lef"

[[rebuilt]]
committed = "views/edec4/edec_*.lib"
built = "build/edec4/backend/views/edec_*.lib"

[[rebuilt]]
committed = "views/edec4/edec.sdc"
built = "build/edec4/backend/views/edec.sdc"

[[rebuilt]]
committed = "views/edec4/edec.v"
built = "build/edec4/backend/views/edec.v"

# SHA-256 sums of the hand-off DEF and GDS, so that a rebuild must give the recorded layout byte for byte
[[rebuilt]]
committed = "views/edec4/SHA256SUMS"
built = "build/edec4/backend/views/SHA256SUMS"
