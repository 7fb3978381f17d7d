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

Figures come from run R08 unless another run is named, recorded in `runs/`. R08 is the whole
sign-off run (`signoff run -j 4 signoff/edec.toml --record`) on the hand-off layout built by
`make gds` at commit 7ead735, whose RTL is the frozen RTL of commit b7f1c0f and whose bench is
that of commit 43fd756. Commit fac7776 then gave the bench's `rst_n` a falling edge (see Status);
the other later commits change only documents and the records. Figures that rest
on the SRAMs' typical-only views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput of the sustained workload (`bench_lane_msps`) | at least 77.2 | 77.25 a lane, 231.74 Msamples/s with 3 lanes | R08 |
| setup, func mode, SS, TT and FF, 5% OCV | at least 0 | +104.2 ps (SS), +324.6 ps (TT), +421.7 ps (FF) | R08 |
| hold, func mode | at least 0 | +3.2 ps (FF), +14.5 ps (TT), +22.7 ps (SS) | R08 |
| hold, shift mode | at least 0 | +0.6 ps (FF), +7.4 ps (TT), +22.7 ps (SS) | R08 |
| recovery and removal | at least 0 | removal +25.3 ps (shift, FF), recovery +651.9 ps (func, SS) | R08 |
| port budgets (470 ps in, 620 ps out, register port 11.7 ns) | in the SDC, met | sdc 21 of 21 and clocks 13 of 13 items pass; output setup +188.7 ps (SS) | R08 |
| slew, capacitance, port buffers | within limits | electrical 13 of 13 items pass | R08 |
| core clock insertion from the PLL pin | at most 350 ps | 303.4 ps SS, 237.2 TT, 201.9 FF | R08, `make check-clock` |
| core clock skew | at most 80 ps | 36.4 ps SS, 28.9 TT, 25.1 FF | R08, `make check-clock` |
| SLVT share | at most 25% | 3.30% (3,134 of 94,913 standard cells) | R08, `make check-slvt` |
| static IR drop on VDD, VSS, VDDPLL | at most 2% each | **4.00%, 24.64%, 4.09%: fails** | R08, open |
| PLL keep-out: no cell within 10 um, no signal wire over it | clean | clean | R08, `make check-keepout` |
| DRC and LVS | clean | DRC 0 violations on 115 of the die's 575 windows (67,356 markers in rules that stock blocks break, not judged); LVS 7 of 7 items pass | R08 |
| clock-domain crossings | clean | 8 of 8 items pass | R08 |
| outline aspect | 1.0 to 1.25 | 224.96 x 245.16 um, 1.09 | R07 (floorplan of the frozen RTL) |
| starting utilization | 53% | 53.0% at floorplan, 54.2% routed | R08, `make check-floorplan-routed` |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 85,199 synthesized (85,185 by sign-off's count), 94,913 standard cells routed | R08 |
| coverage of lines and branches | at least 90% | 95.6% lines, 94.8% branches | R08 |
| mutants caught, all and control | 85% and 70% | 27 of 30 (90%), control 100%; survivors: two clock-enable terms and a test-mode select of a reset mux | R08 |
| equivalence of the netlist with the RTL | proved | placed netlist proved (CI); sign-off equiv 6 of 6 items | CI, R08 |
| scan shift through every chain | clean | 16 chains of 1,076 and 1,077 flops, 1,206 shifts, no miss | R08, `make check-scan` |
| control outputs known after reset (four-state) | clean | 10 outputs known through 3.9 us, netlist and RTL | R08, `make check-reset-x` |

## Status

The design is **not signed off**. The whole sign-off run R08 ended SIGNOFF FAIL after 173
minutes: 25 checks passed, and three failed, each in `signoff/pending` with its figures.

- Static IR drop: VDD 4.00% at the southeast corner's macros, VDDPLL 4.09% and VSS 24.64% at the
  PLL, against 2%. The PLL's ground reaches the core VSS grid through one M8 strap far from every
  VSS bump, and each bump is taken as one point on its strap. The fix is in the power grid (a
  ground bump or M9 ground straps over the PLL region, VDDPLL reaching the PLL's pins lower down,
  and bumps modelled over their pad area), which means a new layout and a new whole run.
- Gate-level simulation: 22 of 24 items failed at 0.0 ns from seed 3, because the bench held
  `rst_n` low from time zero and the kit's flop models take an asynchronous reset only on its
  edge. The bench now lets `rst_n` fall 1 ns in (commit fac7776, all 12 RTL runs pass); a run of
  the gate-level simulations with it had not ended when this was written.
- RTL check: 2,968 of 16,971 registers and 39 macro inputs differ, where the check found no
  partner for 267 registers of the RTL and 257 of the netlist. The equivalence tool proves the
  placed netlist equal to the same RTL (CI), and sign-off's equiv check passed, so no functional
  difference is known; the pairing is to be mended.

The RTL is frozen at commit b7f1c0f (see RTL freeze below).

Closed: the specification and interface (`doc/`), the reference model and 35 generated cases,
the RTL of every unit with three lanes, the testbench (12 runs, all passing, workload at 77.25
Msamples/s a lane), coverage and mutants, the constraints of both modes, synthesis, floorplan,
scan, placement, clock tree, routing, the ECO rounds and the GDS, timing in both modes at every
corner, electrical limits, crossings, DRC, LVS and the other layout checks of the sign-off run,
the hand-off views (`make views`), and the project's own checks (clock insertion and skew, SLVT,
keep-out, floorplan and scan on the placed and routed designs, scan shift simulation, four-state
reset simulation), each seen to fail on a bad input. The own IR check reads the sign-off run's
files and fails with the same figures.

Open: the three failing checks above. Known weaknesses: three mutants survive (lane 0's clock-gate
test enable stuck at 1, the merge unit's busy term in its clock enable stuck at 1, and a reset
mux's test select stuck at 0), and each needs a better test; the model has not been
checked against an independent JPEG XL decoder; the cell count is 1.7 times the plan's estimate
(R01), which sets the larger outline; shift-mode hold at FF has 0.6 ps in hand; the netlist
simulations run without delays, so scan capture and shift timing rest on static timing alone;
the top-level bench, run once in a four-state simulator before `rst_n` was given its falling
edge, failed at time zero with `cs_tready` and `cs_req` unknown, and has not been run there
since; the duplicates tool lists repeated port-list shapes and three near-identical SRAM
simulation models.

## RTL freeze

The RTL is frozen at commit b7f1c0f. Synthesis of it gives 85,199 cells, 17,247 of them
registers, and the outline that 53% utilization gives is 224.96 x 245.16 um, aspect 1.09: the
core needs (13,105 um2 of cells at their scan size + 16,120 um2 of SRAMs and PLL) / 0.53 =
55,142 um2, the height of 245.16 um is a lane column (table macro, halo and north band, 908
rows), and the width 55,142 / 245.16 = 224.92 um rounds up to 4,166 sites. The last RTL changes
and their reasons are listed under RTL freeze in `doc/plan.rst`. A later RTL change needs a reason
from a report, a review or a failing test.

## Hand-off

`make views` writes the block's views from the hand-off layout into `build/backend/views/`: the
abstract (`edec.lef`), the timing model at each corner (`edec_slow.lib`, `edec_typical.lib`,
`edec_fast.lib`, each written in a session of its own from constraints without
`set_driving_cell`), the netlist (`edec.v`), the parasitics (`edec.spef`) and the constraints
(`edec.sdc`). The GDS is `build/backend/eco.gds`. In R08's views the clock-to-output of
`smp_tvalid` is 468 ps slow and 253 ps fast.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file (`edec.sv` is the top, `LANES` = 3) |
| `tb/` | the self-checking top-level testbench and the simulation models of the macros |
| `model/` | the reference model, the stream writer and the case generator |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`) |
| `tests/unit/` | unit benches of the RTL units (`make unit`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts: floorplan, scan, power grid, placement, clock tree, routing, finishing, ECO, views |
| `checks/` | the project's own checks (floorplan and scan, clock insertion and skew, SLVT, keep-out, IR, scan chains, netlist simulations) |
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
| `bash .ci/run` | the test command, as CI runs it: `signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants`, the model's tests, the flow through placement with its own stops, equivalence, `signoff run --early` on the placed design, the floorplan check with its bad input, the scan shift and reset simulations of the placed netlist with their bad inputs, and the unit benches of the top level |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make gds` | the stages after placement (tree, shift hold, routing, finishing, ECO rounds) and the GDS of the hand-off, into `build/backend/` |
| `make signoff` | the whole flow to GDS, the full sign-off run and the project's own checks |
| `make views` | the hand-off views |
| `make unit` | the unit benches |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and is not committed; `make` rebuilds it from the committed files.
