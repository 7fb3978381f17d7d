# Bushchat-EDEC

Bushchat-EDEC is the JPEG XL modular-mode entropy decoder of a camera SoC's still-image codec.
Firmware parses the frame down to its sections and streams them in over a 128-bit AXI4-Stream
port; the block decodes the global MA tree and entropy code once per pass (rANS with alias
tables or prefix codes, hybrid integers, LZ77) and then decodes three groups at a time, one in
each lane, each lane running the gradient properties, the fixed predictors and the tree walk in
an 11-cycle sample loop. Samples leave on a tagged 128-bit stream. A 32-bit register port on the
38.4 MHz reference clock programs the PLL that makes the 850 MHz core clock inside the block. The
design is flat in ASAP7, with 13 SRAMs and the PLL as a black box. It comes as two levels of the
same RTL: `edec`, three lanes, and `edec4`, four lanes and 17 SRAMs for 309 Msamples/s. Both are
laid out anew from the RTL of versions 1.3 and 2.1, which mend nine faults that directed tests
found in 1.2 and 2.0 (below), and each level's whole sign-off run ends SIGNOFF PASS: R60 for
`edec` and R59 for `edec4` (see [edec4](#edec4-the-four-lane-derivative)). edec4's release run R61
(`--release` from a clean checkout of e513e4a) ended SIGNOFF PASS with its six planted faults caught;
`edec` 1.3 has had no release run yet.

![routed layout](doc/layout_routed.png)

## edec: targets and results of version 1.3

Version 1.3 keeps the outline, floorplan, bump map, grid and flow of 1.2 and changes the RTL
(below). Figures come from R60 unless another run is named, recorded in
`runs/r50_r61_rtl_mends.rst`: the whole run `signoff run -j 12 --record signoff/edec.toml`, started
by `make signoff`, on the layout that R51 built from the mended RTL (DEF 6aefbe92..., GDS
020c566b...), and the project's own checks on it. R54 ran the same on the same layout and gave the
same figures, but failed `rebuilt` because the committed views were still 1.2's. The 1.2 column
gives R31's figures (commit 608f053). Figures that rest on the SRAMs' typical-only views and the
PLL's data-sheet views are estimates.

| target | limit | 1.3 (R60) | 1.2 (R31) |
|---|---|---|---|
| throughput of the sustained workload (`bench_lane_msps`, `bench_msps`) | at least 77.2 and 231.6 | 77.25 a lane, 231.74 Msamples/s | the same |
| sample-loop bound on wide tokens (17 extra bits and 16 renormalization bits in one sample) | at most 11 cycles a sample | 10.998 cycles a sample on every lane (`wide_tokens`, group256 run) | 11.376 (fails the same test) |
| power at the workload (TT) | goal at most 50 mW (the project's own) | 48.82 mW: macros 36.12, registers 6.26, clock network 5.45, logic 0.99 | 48.70 mW |
| leakage at TT (`make check-leakage`, equal to sign-off's figure) | goal at most 1.72 mW, 1.0's (the project's own) | **1.7338 mW, open**: SRAMs 1.6757, clock network 0.0445, data cells 0.0136 | 1.7326 mW, open |
| leakage at SS (`make check-leakage`) | reported | 2.13 mW (standard cells 0.455) | 2.12 mW |
| setup, func mode, SS, TT and FF, 5% OCV | at least 0; goal at least 30 ps | +35.9 ps (SS), +255.8 ps (TT), +331.1 ps (FF) | +39.5, +277.4, +349.4 ps |
| hold, func mode | at least 0; goal at least 5 ps | +11.2 ps (FF), +21.1 ps (TT), +34.2 ps (SS) | +10.9, +22.6, +34.6 ps |
| hold, shift mode | at least 0; goal at least 5 ps | +11.2 ps (FF), +21.1 ps (TT), +34.2 ps (SS) | +8.0, +22.6, +34.6 ps |
| recovery, removal, gating, pulse width | at least 0 | slack 48 of 48 items pass | the same |
| port budgets (470 ps in, 620 ps out, register port 11.7 ns) | in the SDC, met | sdc 21 of 21 and clocks 13 of 13 items pass | the same |
| slew, capacitance, port buffers | within limits | electrical 13 of 13 items pass; worst clock slew 46.8 ps at TT | pass, 47.0 ps |
| core clock insertion from the PLL pin (`make check-clock`) | at most 350 ps | 322.7 ps SS, 251.0 TT, 217.5 FF | 330.8, 261.2, 224.9 ps |
| core clock skew (`make check-clock`) | at most 80 ps | 36.4 ps SS, 27.7 TT, 27.7 FF | 38.1, 31.6, 30.0 ps |
| SLVT share (`make check-slvt`) | at most 25%; the project's own bar at most 2% | 1.27% (1,056 of 82,916 standard cells, all in the clock network) | 1.27% |
| spare cells (`make check-spares`) | every region, every logic cell within 25 um of a group | 84 groups of 10 cells (0.77% of cell area), largest distance 20.4 um | 86 groups, 20.4 um |
| static IR drop on VDD, VSS, VDDPLL | at most 2% each | 0.61%, 1.28%, 0.73% | 0.59%, 1.29%, 0.73% |
| PLL keep-out: no cell within 10 um, no signal wire over it (`make check-keepout`) | clean | clean | clean |
| DRC and LVS | clean | DRC 0 violations on 115 of 575 windows; LVS 7 of 7 items pass | the same |
| clock-domain crossings | clean | 8 of 8 items pass | the same |
| outline | 55,150 to 55,155 um2, aspect 1.0 to 1.25 | 224.964 x 245.16 um, 55,152 um2, aspect 1.09 | the same |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 71,601 by sign-off's count, 82,916 standard cells routed | 71,136 and 83,853 |
| SRAMs clocked through their own gate (`make check-sram-gates`) | each | 13 of 13, and the self-test's rewired macro caught | the same |
| RTL check and equivalence | proved | rtl 7 of 7 (41 of 53,361 compare points held by random cycles) and equiv 6 of 6 items pass; the placed netlist proved against the RTL in CI | rtl and equiv pass |
| coverage of lines and branches | at least 90% | 96.6% lines, 96.0% branches | 96.1%, 95.6% |
| mutants caught, all and control | 85% and 70% | 29 of 30 (96.7%), control 20 of 20; survivor: a reset input of an SRAM gate | the same |
| scan shift through every chain (`make check-scan`) | clean | 16 chains of 1,091 and 1,092 flops, spare flops included, no miss | 1,085 and 1,086 |
| gate-level simulation, synthesized and final netlists | clean | 24 of 24 items: 12 runs each, from seeds 1, 2, 3 and all ones | the same |
| control outputs known after reset (four-state) | clean | netlist and RTL pass | the same |
| the block's own faults, planted by the release run | each caught | not run: no release run of 1.3 yet (edec4's R61 planted its six) | faults 5 of 5 (R32) |

## Status

R60, `make signoff SIGNOFF_ARGS="--record"` with `THREADS=12` at bc94249, rebuilt R51's layout of
version 1.3 byte for byte and ended **SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna,
levels, faults, record** in about 3,020 s, with at most 29.8 GB of memory in use; every figure
equals R54's. `make signoff` then ran the project's own checks, which all passed except leakage at
TT (open, below), so it exited 2. R59 ended **SIGNOFF PASS edec4**, and its own checks all passed, the outline check
among them (see [edec4](#edec4-the-four-lane-derivative)). CI (`.ci/run`), which runs both levels,
passed on a clean clone of d0fff66 with an empty HOME: 24 passed, 0 failed, in 1,125 s, with R59
running beside it; the commits after it change documents, pictures, views' notes and run records
only.

What changed in the RTL of 1.3 and 2.1, each with a test of the project's testbench that failed on
612bb8f (1.2 and 2.0) and passes now (`runs/r50_r61_rtl_mends.rst`):

- Prefix codes of 13 to 15 bits decode the right symbol (the symbol decoder's record index had
  wrapped).
- Every sample fits the 11-cycle loop whatever its bits: C7 takes a prefix code's bits, or 16 bits of
  an ANS value with 16 or more extra bits, so C8 never takes more than 31, and the bit reader keeps
  48 bits ready.
- CTRL = 0x1 on a running core resets it, although the same write stops the PLL: the core-reset bit
  asserts the core reset at once, and the stream ports fall at once.
- A flag on its way to the reference domain is kept whole or lost in a core reset, never a false
  FIFO entry, and a core read that meets a lock loss returns its data or 0 with access_error.
- An RLE code right after the omitted position flags reason 14; a section cut short keeps reason 12
  against faults read from the zeros past its end; a group section of a one-group frame gives only
  its stream-end beat; and truncated sums of the setup unit (table size, RLE end, count read-ahead,
  scratch addresses, prefix space count) are widened.

The interface and integration documents also state the first access after `rst_n` (fourth
`ref_clk` edge), `clk_core_out` before lock, the core clock range, CORE_STATE's lane busy,
`reg_irq`'s cycle, a global descriptor's group index, when `pll_enable` may be cleared, and the
stream-end beat of a section of kind 2 to 15.

Open (`signoff/pending`):

- Leakage at TT is 1.7338 mW against the project's bar of 1.72 mW, release 1.0's figure. The SRAM
  views give 1.6757 mW, which leaves 0.0443 mW for all standard cells, and the clock network's
  1,056 SLVT cells alone take 0.0445 mW, beside 0.0136 mW of the data cells. The clock network stays SLVT for the 350 ps insertion
  limit and is left out of the recovery, as the plan of 1.2 asks.

Known weaknesses, which stand with the sign-off: no release run of 1.3 yet, so its five planted
faults and its rebuild from a clean checkout are not shown (2.1's are, R61); `edec`'s rows reach
the die's north and south edges, so rails and cells of its outer rows stand about 9 nm past it and no
check judges that (rows inset as at edec4 stopped the leakage recovery on shift hold at FF, R58);
the spare groups take 0.77% of the standard-cell area, under the 1% starting point, though every
logic cell lies within 20.4 um of a group; the equivalence self-test finds its planted difference
only by the search without synthesis's stages, so a real difference may end without an answer; the
step that takes the spares and the lockup latch out before the proof holds with `scan_en` at 0 and
is not proved; one mutant survives (a reset input of a lane 0 SRAM gate), with no proof; the SRAM
gates open on registered supersets of their chip enables; the RTL check held 41 of its 53,361
compare points by random cycles; DRC ran on 115 of 575 windows; the timing models carry no arcs for
the stream ports; the netlist simulations run without delays; the model is checked against an
encoder, not an independent decoder; the top-level cut-short prefix case shows the old fault at 3 of
the 24 cut positions tried, so it rests on one of those; the bench cannot show a flag or read word
split by a reset inside a clock edge's setup window, which the mended structure guards.

Release 1.2 stays buildable from its commit b71a59b (`git checkout b71a59b`, then `make gds views`
into an empty `build/`, as R32 did), release 2.0 of edec4 from 19d44b2 (R49), release 1.1 from
0d8cfdc (R25) and release 1.0 from 7f6c4e5 (R19). No ECO script or patch of those layouts is left
that the new layouts do not use.

## edec4: the four-lane derivative

`edec4` is the same RTL with `LANES` = 4 (the define `EDEC_LANES` in `designs/edec4.json`), 17 SRAMs
and the goals of 77.2 Msamples/s a lane and 308.8 in all. It has its own flow settings
(`flow/settings_edec4.tcl`), sign-off configuration (`signoff/edec4.toml`), build folder
(`build/edec4/`), views (`views/edec4/`) and pictures (`doc/edec4/`), and every make target takes
it as `LEVEL=edec4`. The specification chapter "Four-lane derivative edec4" derives its outline,
floorplan, clock tree budget, grid, scan and power goals. Version 2.1 is the layout that R58 built
from the mended RTL (DEF 2331a37b..., GDS b2dc1ce0..., as in `views/edec4/SHA256SUMS`), with its rows
one row inside the north and south edges and each lane's unit gate and regional copies driving their
trees. R59, `make signoff LEVEL=edec4 SIGNOFF_ARGS="--record"` (`signoff run -j 8 --record
signoff/edec4.toml`) at c9705e9 (the layout inputs of 2292283), ended **SIGNOFF PASS edec4: 29 passed; not
applicable: frozen, antenna, levels, faults, record** in about 5,400 s with at most 23.4 GB of memory
in use, and every one of the project's own checks after it passed, the outline check among them.
Figures come from R59 and those checks; the 2.0 column gives R47's. The record of R50 to R61 is
`runs/r50_r61_rtl_mends.rst`.

![edec4 routed layout](doc/edec4/layout_routed.png)

| target | limit | edec4 2.1 (R59) | 2.0 (R47) |
|---|---|---|---|
| throughput of the sustained workload (`bench_lane_msps`, `bench_msps`) | at least 77.2 and 308.8 | 77.25 a lane, 308.99 Msamples/s | the same |
| sample-loop bound on wide tokens | at most 11 cycles a sample | 10.998 cycles a sample on every lane | fails the same test |
| cells, sign-off's count | at most 100,000 | 88,904 (synthesis 89,148), 105,489 standard cells placed | 88,371 and 104,445 |
| outline (`die_area_um2`) | 67,828 to 67,833 um2 (260.334 x 260.55 um) | 260.334 x 260.55 um, 67,830 um2, aspect 1.001 | the same |
| setup, func mode, SS, TT and FF, 5% OCV | goal at least 30 ps | +37.3 ps (SS), +244.5 ps (TT), +321.3 ps (FF) | +37.2, +262.0, +337.8 ps |
| hold, func mode | goal at least 5 ps | +9.8 ps (FF), +23.3 ps (TT), +37.3 ps (SS) | +10.8, +21.0, +33.7 ps |
| hold, shift mode | goal at least 5 ps | +10.7 ps (FF), +23.3 ps (TT), +37.3 ps (SS) | +10.8, +21.0, +33.7 ps |
| recovery, removal, gating, pulse width | at least 0 | slack 48 of 48 items pass | the same |
| port budgets, slew, capacitance, port buffers | in the SDC, within limits | sdc 21 of 21, clocks 13 of 13, electrical 13 of 13 items pass; worst clock slew 47.1 ps at TT | pass, 51.1 ps |
| core clock insertion from the PLL pin (`make check-clock LEVEL=edec4`) | at most 350 ps | 339.7 ps SS, 270.9 TT, 235.7 FF | 332.2, 263.9, 228.3 ps |
| core clock skew (`make check-clock LEVEL=edec4`) | at most 80 ps | 51.5 ps SS, 44.3 TT, 43.6 FF | 40.7, 35.6, 34.9 ps |
| power at the workload (TT) | goal at most 65 mW | 64.17 mW: macros 46.24, registers 8.09, clock network 8.51, logic 1.33 | 62.96 mW |
| leakage at TT (`make check-leakage LEVEL=edec4`, equal to sign-off's figure) | goal at most 2.30 mW | 2.2754 mW: SRAMs and PLL 2.1913, clock network 0.0669, data cells 0.0173 | 2.2685 mW |
| SLVT share (`make check-slvt LEVEL=edec4`) | at most 25%; the project's bar 2% | 1.48% (1,564 cells, all in the clock network) | 1.40% |
| static IR drop on VDD, VSS, VDDPLL (`make check-ir LEVEL=edec4`) | at most 2% each | 0.68%, 1.30%, 0.73% | 0.59%, 1.29%, 0.73% |
| PLL keep-out (`make check-keepout LEVEL=edec4`) | clean | clean | clean |
| DRC and LVS | clean | DRC 0 violations on 146 of 729 windows; LVS 7 of 7 items pass | the same, 146 windows |
| shapes past the die (`make check-outline LEVEL=edec4`) | none | **0** (rows one row inside the north and south edges) | 28,555, open |
| clock-domain crossings | clean | 8 of 8 items pass | the same |
| spare cells (`make check-spares LEVEL=edec4`) | every logic cell within 25 um of a group | 96 groups (0.69% of cell area), largest distance 20.5 um | 97 groups, 20.6 um |
| SRAMs clocked through their own gate (`make check-sram-gates LEVEL=edec4`) | each | 17 of 17, and the self-test's rewired macro caught | the same |
| regional copies of the lanes' unit gates (`make check-gate-copies LEVEL=edec4`) | each its original's cell and sources | 12 of 12, and the self-test's moved enable caught | 9 of 9 |
| RTL check and equivalence | proved | rtl 7 of 7 (66 of 67,026 compare points held by random cycles; the lanes' unit gates listed as retimed) and equiv 6 of 6 items pass; the placed netlist proved against the RTL in CI | the same, 68 of 66,601 |
| coverage, mutants | 90%; 85% and 70% | 96.6% lines, 96.0% branches; 29 of 30, control 20 of 20 | 96.1%, 95.6%; the same |
| scan shift, reset simulation (`make check-scan check-reset-x LEVEL=edec4`) | clean | 16 chains of 1,371 and 1,372 flops, no miss; both self-tests catch their bad inputs | 1,362 and 1,363 |
| gate-level simulation, synthesized and final netlists | clean | 24 of 24 items | the same |
| faults planted at a release | each caught | faults 6 of 6 items pass (R61); record 20 of 20 figures equal to R59's | 6 of 6 (R49) |

How 2.1 got its tree (the run record gives the table of R51 to R58): the mended RTL first gave
356.5 ps latest at SS, all of it below lane 1's first region of 851 loads. A region now also splits
while it has more than 600 loads (350.2 ps), and the tree stage takes out the tree builder's root
buffer, a BUFx12f with a single load under every unit gate and copy, and makes each gate ICGx4 to
drive its tree (`unit_gate_drives_tree`). With the rows inset from the edges that gave 339.7 ps, and
the outline check finds no shape past the die. Bigger branch buffers in the ECO round, a lower ECO
aim, smaller regions and moving late leaf gates up one level each left the tree within a picosecond
of 350.2 ps.

Open for edec4: nothing in `signoff/pending`. R61, the release run of 2.1 (`make signoff LEVEL=edec4
SIGNOFF_ARGS="--release -j 8"` in a clean checkout of e513e4a with an empty `build/` and the lock
beside it), rebuilt R58's DEF and GDS byte for byte and ended **SIGNOFF PASS edec4: 31 passed; not
applicable: frozen, antenna, levels**, with lock, rebuilt, the six planted faults and `record` among
the passed checks, in about 5,800 s with at most 26.7 GB of memory in use. The project's own checks
after it were not waited for; R59 ran them on the same layout.

Known weaknesses of edec4: sign-off's RTL check pairs the regional copies of the lanes' unit gates
with their original only when the gates are listed as retimed, so what they feed rests partly on
random runs and `make check-gate-copies` holds the copies; 66 of 67,026 compare points rest on random
cycles; DRC is sampled (146 of 729 windows), not run on the full die; the tree still moves by
picoseconds to tens of picoseconds with placement, and the clock keeps 10.3 ps of margin at SS; power
at the workload stands 0.83 mW under its goal; func hold at FF is +9.8 ps against the goal's 5 ps;
the power and leakage goals rest on the SRAMs' typical-only views; the power split counts each
SRAM's clock edges at its wrapper's input, ahead of the wrapper's own gate; the IR maps of
`make ir-maps` are drawn for `edec` alone.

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
gives 71,150 cells with clock gating, and the outline stays. Release 1.2 changes no RTL. Versions
1.3 and 2.1 change it for nine faults that directed tests found, each with a failing test (Status,
above); synthesis of the 1.3 RTL gives 71,717 cells, and both outlines stay.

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
power, firmware sequence, scan, spare cells) describe the layout of version 1.3 with figures of
R54, which R60 repeated on the same layout; `doc/clock_tree.rst` gives the tree of release 1.2 (R31)
and the changes of edec4's tree in 2.1. The spare groups, their cells and places are listed
there for a metal-only fix (`doc/spare_groups.rst`, written by `make check-spares`). The notes of
the 1.1 layout are in commit 0d8cfdc, and those of the 1.0 layout, measured in R20, in commit
a75b514 (release 1.0.1).

edec4's views are in `views/edec4/` (written by `make views LEVEL=edec4`), with `SHA256SUMS` of its
hand-off DEF and GDS, which sign-off's `rebuilt` check compares with each rebuild. Its hand-off notes
for the SoC's integrator, `doc/integration_edec4.rst` (pins and bumps, the clock at each corner,
port budgets, scan, power and leakage, IR by rail, spares, open items and the differences from
`edec`), give the figures of R59.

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
