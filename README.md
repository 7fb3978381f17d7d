# Bushchat-EDEC

Bushchat-EDEC is the JPEG XL modular-mode entropy decoder of a camera SoC's still-image codec.
Firmware parses the frame down to its sections and streams them in over a 128-bit AXI4-Stream
port; the block decodes the global MA tree and entropy code once per pass (rANS with alias
tables or prefix codes, hybrid integers, LZ77) and then decodes three groups at a time, one in
each lane, each lane running the gradient properties, the fixed predictors and the tree walk in
an 11-cycle sample loop. Samples leave on a tagged 128-bit stream. A 32-bit register port on the
38.4 MHz reference clock programs the PLL that makes the 850 MHz core clock inside the block. The
design is flat in ASAP7, with 13 SRAMs and the PLL as a black box.

![routed layout](doc/layout_routed.png)

## Targets and results

Figures come from run R18 unless another run is named, recorded in `runs/`. R18 is the whole
sign-off run `signoff run -j 8 --record signoff/edec.toml`, started by `make signoff` in a clean
checkout of commit 7f6c4e5 (RTL frozen at b7f1c0f); it ended SIGNOFF PASS, and `runs/signoff.csv`
is its record. R19 is the release run `signoff run -j 8 --release signoff/edec.toml`, started by
`make signoff SIGNOFF_ARGS="--release -j 8"` in another clean checkout of 7f6c4e5 on a newly
installed machine with an empty `build/`; it ended SIGNOFF PASS (see Status). R16 to R19 judged one
layout: R17 and R19 rebuilt it from a clean checkout with the same hand-off DEF and views, byte for
byte (R19 the GDS too), and each run gave the same figures, except the RTL check's share of compare
points held by random cycles rather than by proof (506 in R18, 67 in R19).
CI passed on a clean clone of c7dd4c3 on the same machine as R19 (16 of 16 steps, 588 s); later
commits change only documents and records. Figures that rest on the SRAMs'
typical-only views and the PLL's data-sheet views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput of the sustained workload (`bench_lane_msps`, `bench_msps`) | at least 77.2 and 231.6 | 77.25 a lane, 231.74 Msamples/s with 3 lanes | R18 |
| setup, func mode, SS, TT and FF, 5% OCV | at least 0 | +35.2 ps (SS), +295.1 ps (TT), +365.3 ps (FF) | R18 |
| hold, func mode | at least 0 | +3.7 ps (FF), +17.8 ps (TT), +32.5 ps (SS) | R18 |
| hold, shift mode | at least 0 | +7.7 ps (FF), +17.8 ps (TT), +32.5 ps (SS) | R18 |
| recovery, removal, gating, pulse width | at least 0 | slack 48 of 48 items pass | R18 |
| port budgets (470 ps in, 620 ps out, register port 11.7 ns) | in the SDC, met | sdc 21 of 21 and clocks 13 of 13 items pass | R18 |
| slew, capacitance, port buffers | within limits | electrical 13 of 13 items pass | R18 |
| core clock insertion from the PLL pin | at most 350 ps | 322.8 ps SS, 254.5 TT, 219.0 FF | R18 layout, `make check-clock` |
| core clock skew | at most 80 ps | 46.3 ps SS, 38.6 TT, 35.3 FF | R18 layout, `make check-clock` |
| SLVT share | at most 25% | 0.92% (863 of 93,517 standard cells) | R18 layout, `make check-slvt` |
| static IR drop on VDD, VSS, VDDPLL | at most 2% each | 0.98%, 1.50%, 0.73% | R18 |
| PLL keep-out: no cell within 10 um, no signal wire over it | clean | clean | R18 layout, `make check-keepout` |
| DRC and LVS | clean | DRC 0 violations on 115 of 575 windows (see Status); LVS 7 of 7 items pass | R18 |
| clock-domain crossings | clean | 8 of 8 items pass | R18 |
| outline | 55,150 to 55,155 um2, aspect 1.0 to 1.25 | 224.964 x 245.16 um, 55,152 um2, aspect 1.09 | R18 |
| starting utilization | 53% | 52.9% at floorplan | R18 layout |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 83,609 by sign-off's count (83,623 from synthesis), 93,517 standard cells routed | R18 |
| RTL check and equivalence | proved | rtl 7 of 7 and equiv 6 of 6 items pass (the RTL check held 506 (R18) and 67 (R19) of 52,804 compare points by random cycles); placed netlist proved (CI) | R18, CI |
| coverage of lines and branches | at least 90% | 96.0% lines, 95.5% branches | R18 |
| mutants caught, all and control | 85% and 70% | 28 of 30 (93.3%), control 20 of 20 (100%); survivors: two clock-enable terms | R18 |
| power at the workload (TT) | reported | 79.7 mW, the PLL at 4 mW | R18 |
| scan shift through every chain | clean | 16 chains of 1,076 and 1,077 flops, no miss | R18 layout, `make check-scan` |
| the block's own faults, planted by the release run | each caught | faults 5 of 5 items pass | R19 |
| gate-level simulation, synthesized and final netlists | clean | 24 of 24 items: 12 runs each, from seeds 1, 2, 3 and all ones | R18 |
| control outputs known after reset (four-state) | clean | netlist and RTL pass; all 12 bench runs pass in four-state simulation (CI) | R18 layout, CI |

## Status

R19, the release run (`--release`, which applies the release bars and plants the block's own
faults), ended **SIGNOFF PASS edec: 30 passed; not applicable: lock, frozen, antenna, levels**. It
rebuilt the layout from a clean checkout of 7f6c4e5 on a newly installed machine, from synthesis to
the views, with the same hand-off DEF, GDS and views as R18, byte for byte, and judged the same
figures; `record` found each of the 20 figures of `runs/signoff.csv` within its tolerance. The five
planted faults were each caught: a standard cell in the PLL keep-out (by `placement` and by
`make check-keepout`), VDDPLL joined to VDD (by the floorplan check), the lock synchronizer bypassed
(by `crossings`) and an extra cycle in the sample loop (by the project's workload throughput
run against the goals). The lock was not applicable there because the locked limits did not lie beside
that checkout; `signoff run --only lock` in the same checkout with them beside it passed (2 of 2
items). `make signoff` then ran the project's own checks on the same layout and exited 0 with R18's
figures. The rebuild took about five minutes and the sign-off run 50 minutes at `-j 8`.

R18, the whole sign-off run with `--record` on the hand-off layout, ended **SIGNOFF PASS** with 29
checks passed and none failed (84 minutes at `-j 8`; `runs/r17_r19_release.rst`). It passed static
IR (VDD 0.98%, VSS 1.50%, VDDPLL 0.73%), the RTL check (7 of 7 items), the gate-level simulations
(24 of 24 items), timing in both modes at every corner, electrical limits, crossings, DRC (no
violation on 115 of the die's 575 windows), LVS, routing, grid, macros, placement, power, bench,
coverage, mutants, goals, equivalence and rebuilt, and `make signoff` then passed the project's own
checks on the same layout. The runs before it: R16 failed only the gate-level simulations, where the
bench's sample monitor judged a beat before the first reset from random register values; R17, with
the monitor mended, passed every gate-level simulation and failed only on the stale row of
`signoff/pending` that still listed them, which was then taken out.

What changed since R08, with the runs that judged it (`runs/r09_r16_closure.rst`,
`runs/r17_r19_release.rst`):

- Power grid: M8 straps every 2.5 um, M9 in bundles of five 2 um fingers under each bump column
  with a 16 um pad drawn at each bump and fed over it, and the PLL's ground meshed over its region
  and run into the core in four places. The PLL's Liberty carries no leakage, since sign-off adds
  the data sheet's 4 mW. IR went from 4.00%, 24.64% and 4.09% (R08) to 0.98%, 1.50% and 0.73%.
- RTL check: synthesis names array bits as the check names the RTL's; 2,968 differing registers
  (R08) became 90 with element names (R14) and none with the check's own naming (R16).
- The outline stays at the 4,166 sites of RTL freeze, since the cell area moved with the naming.
- The flow's extraction takes the kit's via resistances, as sign-off's does; the remaining
  difference (the flow reads 10% more capacitance) is recorded against the worst paths.
- Hand-off views are committed in `views/edec/` and pass sign-off's `rebuilt` check.
- The model is checked against 182 files of the JPEG XL reference encoder (no mismatch), nine of
  them as bench cases; the top-level bench runs in four-state simulation in CI.
- Mutant 28 (a reset mux's test select) is caught by a new test-mode reset case.
- The bench judges nothing before `rst_n` first falls (the first-cycle `cs_req` check and the
  sample monitor), so netlist runs from random register values pass (R17, R18).
- The GDS is written without dates, so a rebuild of the same layout gives the same bytes.

Nothing is open: `signoff/pending` is empty. Known weaknesses, which stand with the
sign-off: hold at FF has 3.7 ps (func) and 7.7 ps (shift) in hand, and the flow's extraction reads
hold up to 3.6 ps better than sign-off's; setup has 35.2 ps at SS; the RTL check held 506 (R18) and 67
(R19) of its 52,804 compare points by 20,000 random cycles, not by proof; two mutants survive (lane 0's
clock-gate test enable and the merge unit's busy term in its clock enable, both power-only as far
as tested, with no proof); DRC ran on 115 of 575 windows; the timing models carry no arcs for the
stream ports; the netlist simulations run without delays; the model is checked against an encoder,
not an independent decoder; the cell count is 1.7 times the plan's estimate; the duplicates tool
lists repeated port-list shapes and three near-identical SRAM simulation models. The reference
encoder wrote another stream for the effort-1 case `jxl_flag_prefix` on a second machine with the
same version, so for that case the regeneration test compares the register writes, samples and
flags, not the stream.

## RTL freeze

The RTL is frozen at commit b7f1c0f. The outline is fixed with it at 224.964 x 245.16 um (4,166
sites by 908 rows, 55,152 um2, aspect 1.09): the core needs (13,105 um2 of cells at their scan size
+ 16,120 um2 of SRAMs and PLL) / 0.53 = 55,142 um2, the height is a lane column (table macro, halo
and north band), and the width 55,142 / 245.16 = 224.92 um rounds up to 4,166 sites. Synthesis of
the frozen RTL gave 85,199 cells then; since arrays are named as sign-off's RTL check names them it
gives 83,623 cells, and the outline stays (`outline_sites` in `flow/settings.tcl`). The last RTL
changes and their reasons are listed under RTL freeze in `doc/plan.rst`. A later RTL change needs a
reason from a report, a review or a failing test.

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
power, firmware sequence, scan) and `doc/clock_tree.rst` (the tree as built), describe the released
layout with figures measured on it in R20 (`runs/r20_handoff.rst`). Commit a75b514 holds them, and
release 1.0.1 in `doc/release.rst` names it; the layout is that of 1.0.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file (`edec.sv` is the top, `LANES` = 3) |
| `tb/` | the self-checking top-level testbench and the simulation models of the macros |
| `model/` | the reference model, the stream writer, the case generator, and the firmware model that splits files of the JPEG XL reference encoder into the block's sections |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`) |
| `tests/unit/` | unit benches of the RTL units (`make unit`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts: floorplan, scan, power grid, placement, clock tree, routing, finishing, ECO, views |
| `checks/` | the project's own checks (floorplan and scan, clock insertion and skew, SLVT, keep-out, IR and its budget by layer, scan chains, netlist simulations, parasitics comparison) |
| `views/edec/` | the committed hand-off views (LEF, Liberty at three corners, SDC, netlist), written by `make views` |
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
| `bash .ci/run` | the test command, as CI runs it: `signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its own stops, equivalence, `signoff run --early` on the placed design, the floorplan check with its bad input, the scan shift and reset simulations of the placed netlist with their bad inputs, the unit benches of the top level, the top-level bench in four-state simulation, the model's tests, and the model on files of the JPEG XL reference encoder (installs `libjxl-tools`) |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make gds` | the stages after placement (tree, shift hold, routing, finishing, ECO rounds) and the GDS of the hand-off, into `build/backend/` |
| `make signoff` | the whole flow to GDS, the full sign-off run and the project's own checks |
| `make views` | the hand-off views |
| `make pictures`, `make ir-maps` | the layout pictures and the IR maps of a sign-off run in `doc/` |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, recording the figures in `runs/signoff.csv` |
| `make signoff SIGNOFF_ARGS=--release` | as `make signoff`, with the release bars and the block's own faults planted |
| `make unit` | the unit benches |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/gen_libjxl_cases.py` | regenerates the `jxl_*` cases from the JPEG XL reference encoder |
| `python3 -m pytest model/test_libjxl.py` | the model against the reference encoder's files |
| `checks/ir_budget.py` | splits each rail's worst static drop by grid layer |

`build/` holds every result and is not committed; `make` rebuilds it from the committed files.
