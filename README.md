# Bushchat-EDEC

Bushchat-EDEC is the JPEG XL modular-mode entropy decoder of a camera SoC's still-image codec.
Firmware parses the frame down to its sections and streams them in over a 128-bit AXI4-Stream
port; the block decodes the global MA tree and entropy code once per pass (rANS with alias
tables or prefix codes, hybrid integers, LZ77) and then decodes three groups at a time, one in
each lane, each lane running the gradient properties, the fixed predictors and the tree walk in
an 11-cycle sample loop. Samples leave on a tagged 128-bit stream. A 32-bit register port on the
38.4 MHz reference clock programs the PLL that makes the 850 MHz core clock inside the block. The
design is flat in ASAP7, with 13 SRAMs and the PLL as a black box. It comes as two levels of the
same RTL: `edec`, three lanes, released as 1.2 and signed off, and `edec4`, four lanes and
17 SRAMs for 309 Msamples/s, released as 2.0 and signed off: its release run R49 ended SIGNOFF PASS from a clean
checkout of 19d44b2 (see [edec4](#edec4-the-four-lane-derivative)).

![routed layout](doc/layout_routed.png)

## edec: targets and results of release 1.2

Release 1.2 keeps the RTL, outline, floorplan, bump map and grid of 1.1. It adds 86 groups of spare
cells for fixes in metal alone, sets the repair margins from a correlation of the flow's timing
against sign-off's, takes data cells back to RVT after the ECO rounds where slack allows, and proves
the placed netlist equal to the RTL. Figures come from run R31 unless another run is named, recorded
in `runs/`. R31 is the whole sign-off run `signoff run -j 8 --record signoff/edec.toml`, started by
`make signoff` at commit 608f053 (the layout inputs of b71a59b); it ended SIGNOFF PASS, and
`runs/signoff.csv` is its record. The 1.1 column gives R24's figures (commit 4b4d730, released as
0d8cfdc) and the 1.0 column R18's (commit 7f6c4e5). Figures that rest on the SRAMs' typical-only
views and the PLL's data-sheet views are estimates, and the SRAMs' power saving is that of their
models, an upper bound for a real memory.

| target | limit | 1.2 (R31) | 1.1 (R24) | 1.0 (R18) |
|---|---|---|---|---|
| throughput of the sustained workload (`bench_lane_msps`, `bench_msps`) | at least 77.2 and 231.6 | 77.25 a lane, 231.74 Msamples/s | the same | the same |
| power at the workload (TT) | goal at most 50 mW (the project's own) | 48.70 mW: macros 36.12, registers 6.26, clock network 5.42, logic 0.90 | 48.29 mW: 36.11, 6.25, 4.84, 1.09 | 79.74 mW: 57.16, 13.93, 7.60, 1.06 |
| leakage at TT (`make check-leakage`, equal to sign-off's figure) | goal at most 1.72 mW, 1.0's (the project's own) | **1.7326 mW, open**: SRAMs 1.6757, clock network 0.0436, data cells 0.0133 | 1.87 mW | 1.72 mW |
| leakage at SS (`make check-leakage`) | reported | 2.12 mW (standard cells 0.446) | 2.76 mW (R25's layout) | not measured |
| setup, func mode, SS, TT and FF, 5% OCV | at least 0; goal at least 30 ps | +39.5 ps (SS), +277.4 ps (TT), +349.4 ps (FF) | +163.4, +329.6, +380.0 ps | +35.2, +295.1, +365.3 ps |
| hold, func mode | at least 0; goal at least 5 ps | +10.9 ps (FF), +22.6 ps (TT), +34.6 ps (SS) | +5.5, +16.3, +25.2 ps | +3.7, +17.8, +32.5 ps |
| hold, shift mode | at least 0; goal at least 5 ps | +8.0 ps (FF), +22.6 ps (TT), +34.6 ps (SS) | +7.0, +16.3, +25.2 ps | +7.7, +17.8, +32.5 ps |
| recovery, removal, gating, pulse width | at least 0 | slack 48 of 48 items pass | the same | the same |
| port budgets (470 ps in, 620 ps out, register port 11.7 ns) | in the SDC, met | sdc 21 of 21 and clocks 13 of 13 items pass | the same | the same |
| slew, capacitance, port buffers | within limits | electrical 13 of 13 items pass; worst clock slew 47.0 ps at TT | pass, 47.8 ps | pass |
| core clock insertion from the PLL pin (`make check-clock`) | at most 350 ps | 330.8 ps SS, 261.2 TT, 224.9 FF | 319.5, 252.0, 217.2 ps | 322.8, 254.5, 219.0 ps |
| core clock skew (`make check-clock`) | at most 80 ps | 38.1 ps SS, 31.6 TT, 30.0 FF | 40.0, 34.7, 32.8 ps | 46.3, 38.6, 35.3 ps |
| SLVT share (`make check-slvt`) | at most 25%; the project's own bar at most 2% | 1.27% (1,061 of 83,853 standard cells, all in the clock network) | 15.0% | 0.92% |
| spare cells (`make check-spares`) | every region, every logic cell within 25 um of a group | 86 groups of 10 cells (0.79% of cell area), largest distance 20.4 um | none | none |
| static IR drop on VDD, VSS, VDDPLL | at most 2% each | 0.59%, 1.29%, 0.73% | the same | 0.98%, 1.50%, 0.73% |
| PLL keep-out: no cell within 10 um, no signal wire over it (`make check-keepout`) | clean | clean | clean | clean |
| DRC and LVS | clean | DRC 0 violations on 115 of 575 windows (see Status); LVS 7 of 7 items pass | the same | the same |
| clock-domain crossings | clean | 8 of 8 items pass | the same | the same |
| outline | 55,150 to 55,155 um2, aspect 1.0 to 1.25 | 224.964 x 245.16 um, 55,152 um2, aspect 1.09 | the same | the same |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 71,136 by sign-off's count, 83,853 standard cells routed | 71,136 and 82,464 | 83,609 and 93,517 |
| clock gates | reported | 493: 5 unit gates, 456 of synthesis for 9,330 of 17,300 register bits and 13 of the SRAMs, 19 clones | 500, with 26 clones | 5 |
| SRAMs clocked through their own gate (`make check-sram-gates`) | each | 13 of 13, and the self-test's rewired macro caught | the same | none gated |
| RTL check and equivalence | proved | rtl 7 of 7 (47 of 53,047 compare points held by random cycles) and equiv 6 of 6 items pass; the placed netlist proved against the RTL (`make equivalence`, R26) | rtl and equiv pass; the placed netlist gave no answer | rtl and equiv pass; placed netlist proved |
| coverage of lines and branches | at least 90% | 96.1% lines, 95.6% branches | the same | 96.0%, 95.5% |
| mutants caught, all and control | 85% and 70% | 29 of 30 (96.7%), control 20 of 20; survivor: a reset input of an SRAM gate | the same | 28 of 30, 20 of 20 |
| scan shift through every chain (`make check-scan`) | clean | 16 chains of 1,085 and 1,086 flops, spare flops included, no miss | 1,079 and 1,080 | 1,076 and 1,077 |
| gate-level simulation, synthesized and final netlists | clean | 24 of 24 items: 12 runs each, from seeds 1, 2, 3 and all ones | the same | the same |
| control outputs known after reset (four-state) | clean | netlist and RTL pass | the same | the same |
| the block's own faults, planted by the release run | each caught | faults 5 of 5 items pass (R32) | faults 5 of 5 items pass (R25) | faults 5 of 5 (R19) |

## Status

R31, the whole run with `--record` on the layout of 1.2, ended **SIGNOFF PASS edec: 29 passed; not
applicable: frozen, antenna, levels, faults, record** in 61 minutes at `-j 8`
(`runs/r29_r32_release_1_2.rst`). `make signoff` then ran the project's own checks on the same
layout, and all passed except leakage at TT (below), so it exited 1. R32, the release run of 1.2
(`make signoff SIGNOFF_ARGS="--release -j 8"` in a clean checkout of b71a59b with an empty
`build/`, 76 minutes), rebuilt the same layout byte for byte and ended **SIGNOFF PASS edec: 31
passed; not applicable: frozen, antenna, levels**, with lock, the five planted faults and `record`
(20 of 20 figures within tolerance) among the passed checks; the project's own checks gave R31's
results.
CI (`.ci/run`), which runs both levels, passed on a clean clone of b943efb on this machine with an
empty HOME: 24 passed, 0 failed, in 840 s (14 minutes), with the machine otherwise idle; on d4fd7c3
it had taken 1,167 s with two DRC draws of sign-off beside it. The later commit changes this
paragraph alone. The change that takes the lane count from the level's design file, and the clock ECO
of edec4, left `edec` as it was: R33, R37 and R39 rebuilt it into an empty `build/` from 4f36659,
390ba52 and 327b2bd and gave R31's DEF (e4a1410b...) and GDS (5e9f0609...) byte for byte, and the
source checks still pass (R34, `runs/r33_r39_edec4.rst`). After edec4's closure, with the thread
count pinned at four for `edec`, R45 and R48 rebuilt it the same way from 4677a98 and 895bc1c (R48
on a new machine) and got the same DEF, GDS and views (`runs/r40_r47_edec4_closure.rst`).

How 1.2 got there: the correlation R27 (`runs/r27_r28_correlation.rst`) showed that the flow's
estimates read sign-off's worst paths 11 to 18 ps worse on average and never more than 1.8 ps better,
and that 1.1's +163.4 ps came from repair, which aims past its margin and resizes whole cones.
R28 repaired 1.1's layout with margins from that table (20 ps after the tree, 25 ps at global route,
30 ps setup and 12 ps hold in the functional ECO round) and without SLVT for data cells. R29 added
the spare groups, R30 the leakage recovery, which took 5,213 data cells to RVT with setup kept at
35 ps in the flow's view. R26 (`runs/r26_equivalence.rst`) found why the equivalence check gave no
answer on gated netlists (synthesis's inner stages end before its clock gates) and proves the placed
netlist through a copy with the gates made enables again.

Open (`signoff/pending`):

- Leakage at TT is 1.7326 mW against the project's bar of 1.72 mW, release 1.0's figure. The SRAM
  views give 1.6757 mW and the clock network's 1,061 SLVT cells 0.0436 mW, which leaves 0.0007 mW
  for the data cells, below the 0.0106 mW that their RVT cells alone leak. The clock network, with
  the 493 clock gates that clock gating brought, stays SLVT for the 350 ps insertion limit and is left out of the
  recovery, as the plan of 1.2 asks.

Known weaknesses, which stand with the sign-off: the spare groups take 0.79% of the standard-cell
area, under the 1% starting point, though every logic cell lies within 20.4 um of a group; the
equivalence self-test (`make equivalence-selftest`, 22 minutes, not in CI) finds its planted
difference only by the search without synthesis's stages, in 534 s of a 600 s wall, so a real
difference may end without an answer; the step that takes the spares and the lockup latch out before
the proof is trusted, not proved, and holds with `scan_en` at 0; one mutant survives (a reset input
of a lane 0 SRAM gate, which changes only when a macro sees an edge in reset), with no proof;
synthesis still warns of an unknown at the OR cell before each gate from power-up (FLOW-064), which
the reset overrides, and of `test_mode` reaching clocks and resets by two ways (SV-265), which an RTL
assertion holds to changes in reset; the SRAM gates open on registered supersets of their chip
enables (the table and tree gates in 38% of the cycles against 19% and 26% of accesses); the RTL
check held 47 of its 53,047 compare points by random cycles, not by proof; DRC ran on 115 of 575
windows; the timing models carry no arcs for the stream ports; the netlist simulations run without
delays; the model is checked against an encoder, not an independent decoder; the cell count is 1.4
times the plan's estimate; the duplicates tool lists repeated port-list shapes and three
near-identical SRAM simulation models. The reference encoder wrote another stream for the effort-1
case `jxl_flag_prefix` on a second machine with the same version, so for that case the regeneration
test compares the register writes, samples and flags, not the stream.

Release 1.1 stays buildable from its commit: `git checkout 0d8cfdc`, then `make gds views` (or
`make signoff`) into an empty `build/`; R25 rebuilt it so, byte for byte. Release 1.0 stays so from
7f6c4e5, which R19 rebuilt.

## edec4: the four-lane derivative

`edec4` is the same RTL with `LANES` = 4 (the define `EDEC_LANES` in `designs/edec4.json`), 17 SRAMs
and the goals of 77.2 Msamples/s a lane and 308.8 in all. It has its own flow settings
(`flow/settings_edec4.tcl`), sign-off configuration (`signoff/edec4.toml`), build folder
(`build/edec4/`), views (`views/edec4/`) and pictures (`doc/edec4/`), and every make target takes
it as `LEVEL=edec4`. The specification chapter "Four-lane derivative edec4" derives its outline,
floorplan, clock tree budget, grid, scan and power goals. It is **released as 2.0**, the layout of
commit 19d44b2: the whole run R47 ended **SIGNOFF PASS** with every goal met, and the release run
R49 (`make signoff LEVEL=edec4 SIGNOFF_ARGS="--release -j 8"` in a clean checkout of 19d44b2 with an
empty `build/`, 5,409 s, at most 27.5 GB) rebuilt the layout byte for byte and ended **SIGNOFF PASS
edec4: 31 passed; not applicable: frozen, antenna, levels**, with lock, the six planted faults and
`record` (20 of 20 figures equal to R47's) among the passed checks. Of the project's checks after it
only `check-outline` failed (open, below).

Figures come from R47 unless another run is named: the closure layout of f1e27ca and 811f27a (R42),
rebuilt at 895bc1c from an empty `build/` by `make gds views LEVEL=edec4` on a new machine (R46:
DEF 4c6c3e86..., GDS 405406f0..., equal to R42's and to `views/edec4/SHA256SUMS`), its whole run
`signoff run -j 8 --record signoff/edec4.toml` at 895bc1c, and the project's own checks on the same
layout; R49 gave the same figures from the release commit. The record of R40 to R49 is
`runs/r40_r47_edec4_closure.rst`; R33 to R39, the first full
pass, are in `runs/r33_r39_edec4.rst`.

![edec4 routed layout](doc/edec4/layout_routed.png)

| target | limit | edec4 2.0 (R47 at 895bc1c; R49 at 19d44b2) |
|---|---|---|
| throughput of the sustained workload (`bench_lane_msps`, `bench_msps`) | at least 77.2 and 308.8 | 77.25 a lane, 308.99 Msamples/s; every lane 12,272 samples in 134,972 cycles, inside the sample-loop bound of 11 cycles a sample |
| cells, sign-off's count | at most 100,000 | 88,371 (synthesis 88,389), 104,445 standard cells placed |
| outline (`die_area_um2`) | 67,828 to 67,833 um2 (260.334 x 260.55 um) | 260.334 x 260.55 um, 67,830 um2, aspect 1.001 |
| setup, func mode, SS, TT and FF, 5% OCV | goal at least 30 ps | +37.2 ps (SS), +262.0 ps (TT), +337.8 ps (FF) |
| hold, func mode | goal at least 5 ps | +10.8 ps (FF), +21.0 ps (TT), +33.7 ps (SS) |
| hold, shift mode | goal at least 5 ps | +10.8 ps (FF), +21.0 ps (TT), +33.7 ps (SS); R39: +3.3 ps at FF |
| recovery, removal, gating, pulse width | at least 0 | slack 48 of 48 items pass |
| port budgets, slew, capacitance, port buffers | in the SDC, within limits | sdc 21 of 21, clocks 13 of 13, electrical 13 of 13 items pass; worst clock slew 51.1 ps at TT |
| core clock insertion from the PLL pin (`make check-clock LEVEL=edec4`) | at most 350 ps; aim 335 ps | 332.2 ps SS, 263.9 TT, 228.3 FF |
| core clock skew (`make check-clock LEVEL=edec4`) | at most 80 ps | 40.7 ps SS, 35.6 TT, 34.9 FF |
| power at the workload (TT) | goal at most 65 mW | 62.96 mW: macros 46.24, registers 8.02, clock network 7.52, logic 1.19 |
| leakage at TT (`make check-leakage LEVEL=edec4`, equal to sign-off's figure) | goal at most 2.30 mW | 2.2685 mW: SRAMs and PLL 2.1913, clock network 0.0601, data cells 0.0171 |
| SLVT share (`make check-slvt LEVEL=edec4`) | at most 25%; the project's bar 2% | 1.40% (1,459 cells, all in the clock network) |
| static IR drop on VDD, VSS, VDDPLL (`make check-ir LEVEL=edec4`) | at most 2% each | 0.59%, 1.29%, 0.73% |
| PLL keep-out (`make check-keepout LEVEL=edec4`) | clean | clean |
| DRC and LVS | clean | DRC 0 violations on 146 of 729 windows (R47) and on two further draws of 146 (seeds 2 and 3), 277 of 729 windows together; LVS 7 of 7 items pass |
| shapes past the die (`make check-outline LEVEL=edec4`) | none | **28,555: open** (rows' rails and cells, M5 via stacks; the M9 stripes are cut back to the die) |
| clock-domain crossings | clean | 8 of 8 items pass |
| spare cells (`make check-spares LEVEL=edec4`) | every logic cell within 25 um of a group | 97 groups (0.70% of cell area), largest distance 20.6 um; the self-test refuses a copy without `u_regs`'s groups |
| SRAMs clocked through their own gate (`make check-sram-gates LEVEL=edec4`) | each | 17 of 17, and the self-test's rewired macro caught |
| regional copies of the lanes' unit gates (`make check-gate-copies LEVEL=edec4`) | each its original's cell and sources | 9 of 9, and the self-test's moved enable caught |
| RTL check and equivalence | proved | rtl 7 of 7 (68 of 66,601 compare points held by random cycles; the lanes' unit gates listed as retimed) and equiv 6 of 6 items pass; the placed netlist proved against the RTL (`make equivalence LEVEL=edec4`, 92 s) |
| coverage, mutants | 90%; 85% and 70% | 96.1% lines, 95.6% branches; 29 of 30, control 20 of 20 (mutant 102, lane 3 one cycle slower, caught by the sample-loop bound) |
| scan shift, reset simulation (`make check-scan check-reset-x LEVEL=edec4`) | clean | 16 chains of 1,362 and 1,363 flops, no miss; the reset runs decode the four-lane workload case; both self-tests catch their bad inputs |
| gate-level simulation, synthesized and final netlists | clean | 24 of 24 items |
| faults planted at a release | each caught | faults 6 of 6 items pass (R49): keep-out cell (sign-off and own check), VDDPLL joined to VDD, lock synchronizer bypassed, extra cycle in the sample loop, lane 3's SRAM clocked past its gate |

R47 ended **SIGNOFF PASS edec4: 29 passed; not applicable: frozen, antenna, levels, faults,
record** in 4,530 s at `-j 8`, with at most 23.4 GB of the machine's memory in use; record wrote
edec4's 18 figures into `runs/signoff.csv`. `make signoff LEVEL=edec4` runs the project's own checks
after it, and all pass but `check-outline` (below). `edec` still rebuilds byte for byte: R48 built it
at 895bc1c into an empty `build/` and got release 1.2's DEF and GDS and views.

What closure changed since the first full pass (R39, SIGNOFF PASS at f1582ca):

- Shift hold at FF from +3.3 to +10.8 ps. The ECO rounds took the port budgets' reference register
  before their parasitics were read, so they timed the scan inputs against another clock arrival
  than sign-off; they now read the SDC after the parasitics and again after the clock sizing, and
  the shift round repairs hold to 12 ps.
- The M9 stripes and pins are cut back to the die: the router's one violation is gone.
- Goals of 30 ps setup and 5 ps hold, as `edec` keeps them, and six faults of edec4's own.
- The bench holds each lane to the specification's sample-loop bound, which catches mutant 102,
  and the reset runs decode the four-lane workload case.
- Synthesis and layout run at the thread count that each level pins (six for edec4, four for edec),
  so `make signoff LEVEL=edec4` with no other argument gives the recorded layout.
- The cause of the later lower trees with bigger buffers is in the clock tree document; no mend of
  the tree script reached 335 ps (R40), and rows inset from the edges made the tree later (R41).

Open for edec4:

- `make check-outline LEVEL=edec4` fails (row `outline-edec4` of `signoff/pending`): 28,555 shapes of the hand-off GDS lie 9 to 23 nm past the
  north and south edges (the outer rows' M1 and M2 rails and their cells, the M5 straps' via stacks).
  Insetting the rows by one row removed them all but made the tree 22 ps later, over the 350 ps
  limit after the ECO (R41), so it was set aside. `edec` 1.2 has 25,476 shapes of the same kind,
  which no check of its release judges.

Known weaknesses of edec4: sign-off's RTL check pairs the regional copies of the lanes' unit gates
with their original only when the gates are listed as retimed (R42's run without that entry failed
`rtl` on five copies), so what they feed rests partly on random runs and `make check-gate-copies`
holds the copies; 68 of 66,601 compare points rest on random cycles; DRC is sampled, 146 of 729
windows in the whole run and 277 of 729 together with two further draws, not a full-die DRC; the tree moves by tens of picoseconds
with any change of placement, and the clock ECO picks its buffers by the flow's timing; the
sample-loop bound leaves about 11 cycles a group stream of slack and is judged on the workload case
only; the power and leakage goals rest on the SRAMs' typical-only views; the power split counts each
SRAM's clock edges at its wrapper's input, ahead of the wrapper's own gate, so it does not show how
often the macros themselves are clocked; the worst setup path starts at a table SRAM
clocked 60 ps after its capturing register.

## RTL freeze

The RTL is frozen at commit b7f1c0f. The outline is fixed with it at 224.964 x 245.16 um (4,166
sites by 908 rows, 55,152 um2, aspect 1.09): the core needs (13,105 um2 of cells at their scan size
+ 16,120 um2 of SRAMs and PLL) / 0.53 = 55,142 um2, the height is a lane column (table macro, halo
and north band), and the width 55,142 / 245.16 = 224.92 um rounds up to 4,166 sites. Synthesis of
the frozen RTL gave 85,199 cells then; since arrays are named as sign-off's RTL check names them it
gives 83,623 cells, and the outline stays (`outline_sites` in `flow/settings.tcl`). The last RTL
changes and their reasons are listed under RTL freeze in `doc/plan.rst`. A later RTL change needs a
reason from a report, a review or a failing test. Release 1.1 made one, for the power split of R20:
each SRAM wrapper got its own clock gate, the gate wrapper joins the unit's reset to the enable,
and the out-of-range array reads of the 1.0 synthesis log were closed. Synthesis of the 1.1 RTL
gives 71,150 cells with clock gating, and the outline stays. Release 1.2 changes no RTL.

## Hand-off

`make views` writes the block's views from the hand-off layout into `build/backend/views/`, and
the abstract (`edec.lef`), the timing models (`edec_slow.lib`, `edec_typical.lib`,
`edec_fast.lib`, each written in a session of its own from constraints without
`set_driving_cell`), the constraints (`edec.sdc`) and the netlist (`edec.v`) are committed in
`views/edec/`, where sign-off's `rebuilt` check compares them with each new build. The GDS
(`build/backend/eco.gds`) and the parasitics (`edec.spef`) are rebuilt by `make`; `doc/release.rst`
gives their sizes and SHA-256 sums. The stream ports are timed to the core clock that the PLL makes
inside the block, so the timing models carry arcs for the register port alone, and the chip times
`cs_*` and `smp_*` against the budgets in `doc/integration.rst`. The PLL's views in
`views/edec_pll/` were written by us from the clock team's data sheet.

The hand-off notes, `doc/integration.rst` (pins, clocks, port budgets, supplies and bumps, IR drop,
power, firmware sequence, scan, spare cells) and `doc/clock_tree.rst` (the tree as built), describe
the layout of release 1.2 with figures of R31. The spare groups, their cells and places are listed
there for a metal-only fix (`doc/spare_groups.rst`, written by `make check-spares`). The notes of
the 1.1 layout are in commit 0d8cfdc, and those of the 1.0 layout, measured in R20, in commit
a75b514 (release 1.0.1).

edec4's views are in `views/edec4/` (written by `make views LEVEL=edec4`), with `SHA256SUMS` of its
hand-off DEF and GDS, which sign-off's `rebuilt` check compares with each rebuild. Its hand-off notes
for the SoC's integrator, `doc/integration_edec4.rst` (pins and bumps, the clock at each corner,
port budgets, scan, power and leakage, IR by rail, spares, open items and the differences from
`edec` 1.2), give the figures of R47.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file (`edec.sv` is the top, `LANES` from the define `EDEC_LANES`, 3 by default) |
| `designs/` | the design file of edec4 (`edec4.json`); edec's is `design.json` |
| `tb/` | the self-checking top-level testbench and the simulation models of the macros |
| `model/` | the reference model, the stream writer, the case generator, and the firmware model that splits files of the JPEG XL reference encoder into the block's sections |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`) |
| `tests/unit/` | unit benches of the RTL units (`make unit`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts: floorplan, scan, power grid, placement with the spare cells, clock tree, routing, finishing, ECO, leakage recovery, views, and the correlation of the flow's timing with sign-off's |
| `checks/` | the project's own checks (floorplan and scan, clock insertion and skew, SLVT, leakage, keep-out, IR and its budget by layer, scan chains, netlist simulations, parasitics comparison, clock arrivals by unit, SRAM clock gates, spare cells, power split and budget) |
| `views/edec/`, `views/edec4/` | the committed hand-off views of each level (LEF, Liberty at three corners, SDC, netlist), written by `make views` |
| `views/edec_pll/` | the PLL's abstract, Liberty at three corners and black-box netlist (generated by `make_views.py`) |
| `signoff/` | sign-off configuration, the specification's limits, and the open items (`pending`) |
| `tools/` | the calls of the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `doc/` | the specification (`plan.rst` and the documents it lists), the design review and the verification plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the machine's
`signoff` command (the sign-off of this project: only SIGNOFF PASS is signed off), Verilator,
KLayout, OpenROAD for pictures, Python 3 with pytest, and the team's synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, as CI runs it: `signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants` and the same on `signoff/edec4.toml`, the flow through placement with its own stops, equivalence, `signoff run --early` on the placed design, the floorplan check with its bad input, the scan shift and reset simulations of the placed netlist with their bad inputs, edec4's flow through placement with its equivalence, `--early` sign-off, floorplan check and scan shift and reset simulations, the unit benches of the top level, the top-level bench in four-state simulation, the model's tests, and the model on files of the JPEG XL reference encoder (installs `libjxl-tools`) |
| `make TARGET LEVEL=edec4` | any target below for the four-lane level, into `build/edec4/` (`make signoff LEVEL=edec4`, `make check-clock LEVEL=edec4`, ...) |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make gds` | the stages after placement (tree, shift hold, routing, finishing, ECO rounds, leakage recovery) and the GDS of the hand-off, into `build/backend/` |
| `make signoff` | the whole flow to GDS, the full sign-off run and the project's own checks |
| `make views` | the hand-off views |
| `make check-sram-gates`, `make check-sram-gates-selftest` | every SRAM clocked through its own wrapper's gate on the hand-off netlist, and the check's failure on a copy with one macro hung beside its gate |
| `make check-spares`, `make check-spares-selftest` | the spare cell groups of the hand-off layout (complete, wired to their own tie cells, in every region, every logic cell within 25 um of a group) and the table of groups for the integration notes, and the check's failure on a copy without the register port's groups |
| `make check-leakage`, `make check-slvt` | leakage of the hand-off at TT and SS by threshold and by clock network against data cells, against 1.0's 1.72 mW at TT; the SLVT share against the specification's 25% and the project's 2% |
| `make correlation` | the setup (func, SS) and hold (func, FF) slack of sign-off's 200 worst endpoints in each of the flow's views, after a sign-off run (`runs/r27_correlation_setup.rst`) |
| `make equivalence`, `make equivalence-selftest` | the placed netlist proved against the RTL through its copy with the synthesis gates made enables, and the check's failure on a copy with `reg_ack`'s driver inverted (about 22 minutes) |
| `make power-split` | the power of a sign-off run by part, unit and SRAM, the workload's SRAM and register activity, and the budget of clock gating (`runs/r20_power_split.rst`) |
| `make pictures`, `make ir-maps` | the layout pictures and the IR maps of a sign-off run in `doc/` |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, recording the figures in `runs/signoff.csv` |
| `make signoff SIGNOFF_ARGS=--release` | as `make signoff`, with the release bars and the block's own faults planted |
| `make unit` | the unit benches |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/gen_libjxl_cases.py` | regenerates the `jxl_*` cases from the JPEG XL reference encoder |
| `python3 -m pytest model/test_libjxl.py` | the model against the reference encoder's files |
| `checks/ir_budget.py` | splits each rail's worst static drop by grid layer |

`build/` holds every result and is not committed; `make` rebuilds it from the committed files.
