# Bushchat-EDEC

Bushchat-EDEC is the JPEG XL modular-mode entropy decoder of a camera SoC's still-image codec.
Firmware parses the frame down to its sections and streams them in over a 128-bit AXI4-Stream
port; the block decodes the global MA tree and entropy code once per pass (rANS with alias
tables or prefix codes, hybrid integers, LZ77) and then decodes three groups at a time, one in
each lane, each lane running the gradient properties, the fixed predictors and the tree walk in
an 11-cycle sample loop. Samples leave on a tagged 128-bit stream. A 32-bit register port on the
38.4 MHz reference clock programs the PLL that makes the 850 MHz core clock inside the block. The
design is flat in ASAP7, with 13 SRAMs and the PLL as a black box.

![placed layout](doc/layout_placed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The RTL, bench and
cases are those of commit cad70f1 and the layout scripts those of commit f867175; nothing that
the figures rest on changed after those commits. Figures that rest on the SRAMs' typical-only
views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput of the sustained workload (`bench_lane_msps`) | at least 77.2 | 77.25 a lane, 231.74 Msamples/s with 3 lanes | sign-off bench on cad70f1 |
| setup, func mode, SS and FF, 5% OCV | at least 0 | +61.6 ps (SS) | R04 |
| hold, func mode | at least 0 | +2.0 ps (FF) | R04 |
| hold and removal, shift mode | at least 0 | -64.6 ps (FF), removal -8.0 ps | R04, open |
| port budgets (470 ps in, 620 ps out, register port 11.7 ns) | in the SDC, met | constraints pass the early sign-off; slack met in func | CI, R04 |
| core clock insertion from the PLL pin | at most 350 ps | 318.8 ps SS, 249.2 TT, 213.0 FF | R03 |
| core clock skew | at most 80 ps | 42.6 ps SS, 33.0 TT, 29.6 FF | R03 |
| SLVT share | at most 25% | 0.91% | R03 |
| static IR drop on VDD, VSS, VDDPLL | at most 2% each | not measured yet | open |
| PLL keep-out: no cell within 10 um, no signal wire over it | clean | clean | R03 |
| DRC and LVS | clean | LVS passes; routing, macros and grid checks pass; DRC not reported yet | R04, open |
| clock-domain crossings | clean | fails on the reset into two clock-gate enables | R04, open |
| slew, capacitance, port buffers | within limits | 24 pins over the slew limit (370 ps against 320), 46 ports unbuffered | R04, open |
| outline aspect | 1.0 to 1.25 | 224.64 x 245.16 um, 1.09 | R02 |
| starting utilization | 53% | 53.0% at floorplan, 53.5% placed | R02 |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 84,694 synthesized, 94,822 routed | R01, R03 |
| coverage of lines and branches | at least 90% | 95.6% and 94.5% | sign-off on cad70f1 |
| mutants caught, all and control | 85% and 70% | 28 of 30, 20 of 20 | sign-off on cad70f1 |
| equivalence of the placed netlist with the RTL | proved | proved | CI |

## Status

The design is **not signed off**. The first whole sign-off run on the routed design (R04)
met setup and hold in the functional mode at every corner, and passed LVS, equivalence,
structure, placement, coverage and power, but it was cut short before IR, DRC, routing, the
clock and constraint checks, gate-level simulation and mutants reported (a later run of the
layout checks alone passed routing, macros and grid), and it failed the
items listed in `signoff/pending` with their figures: the reset crossing into the setup and
merge clock-gate enables (an RTL fix), slow-corner slew on one inverter, unbuffered ports and
shift-mode hold.

Closed: the specification and interface (`doc/`), the reference model and 35 generated cases,
the RTL of every unit with three lanes, the testbench (12 runs, all passing, workload at 77.25
Msamples/s a lane), coverage and mutants, the constraints of both modes, synthesis, the
floorplan and placement with their CI check, equivalence of the placed netlist, a routed
layout with zero router violations and a GDS, and the clock tree within its insertion and skew
limits.

Open: everything in `signoff/pending`; a whole sign-off run that reaches the end; IR drop;
DRC; the scan shift simulation through every chain; the four-state simulation of the control
outputs after reset; the hand-off views (LEF, Liberty, SPEF, SDC) from `make views`, which were
run only on a four-lane trial layout; RTL freeze. The cell count is 1.7 times the plan's
estimate (R01), which sets the larger outline.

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
| `checks/` | the project's own checks (floorplan and scan, clock insertion and skew, SLVT, keep-out, IR) |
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
| `bash .ci/run` | the test command, as CI runs it: `signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants`, the model's tests, the flow through placement with its own stops, equivalence, `signoff run --early` on the placed design, and the floorplan check with its bad input |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make signoff` | the whole flow to GDS, the full sign-off run and the project's own checks |
| `make unit` | the unit benches |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and is not committed; `make` rebuilds it from the committed files.
