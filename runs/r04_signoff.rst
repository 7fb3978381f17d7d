R04: first whole sign-off run of the routed three-lane design
=============================================================

The whole sign-off command ran on R03's layout (``signoff run -j 4 signoff/edec.toml``, log in
``build/signoff_full.log``, reports in ``build/signoff/edec``), then the project's own checks on
the same layout (``make check-selftest check-clock check-slvt check-keepout check-floorplan``, and
``make check-ir`` on the run's IR files).

A first attempt stopped at the structure check with a loop through ``clk_core_out_buffer`` and two
drivers on ``clk_core_out`` (see R03). After the tree stage's fix this run passed structure,
design, size, placement, LVS, coverage, equivalence and corners, and met setup and hold in the
functional mode at every corner (worst setup +61.6 ps at the slow corner, worst hold +2.0 ps at
the fast one, from ``timing/func/*/setup.rpt`` and ``hold.rpt``).

These items failed::

  fail reset/rst_n: rst_n reaches u_merge_clock_gate.u_icg.ENA, which is no flip-flop, ...
  fail slew/func/SS: 24 pins over; worst _118638_/A1 0.3703 ns (at most 0.32)
  fail port_buffers: 46 ports meet logic with no buffer or pad between: cs_req[0], ...
  fail hold/shift/FF: -0.064629 ns (at least 0), u_regs.core_reset_request$_DFFE_PP_/QN to
       u_clocking.u_core_reset_bit_sync.meta$_DFF_PN1_/D; 79 of 35029 endpoints miss
  fail removal/shift/FF: -0.007994 ns (at least 0), u_clocking.lock_lost$_DFFE_PP1P_/QN to
       u_clocking.u_core_reset_sync.last[0]$_DFF_PP1_/SETN

The slew misses sit on one net. An INVx2 (``_087680_``) at (44.4, 151.5) um drives 24 AND and AO
gates spread over lane 0's strip, and sign-off's extraction gives their inputs up to 370 ps where
the flow's own report at the finishing stage showed no miss. The flow's repair therefore needs a
slew margin (about 20%) at the tree and routing stages.

The port buffers are missing because no stage buffers the ports. The placement stage should put a
buffer at every switching port before timing-driven placement.

The shift-mode hold misses are all on the crossing from the register file's core-reset bit into
its synchronizer in the core, where both sides run on ``scan_clk`` through different trees. The
flow repairs hold against the functional constraints alone, so these paths were never repaired.
Hold repair at the tree and routing stages should also read the shift constraints.

The crossing failure lies in the RTL of the clocking unit and the clock-gate enables, outside the
layout flow.

Every failing item stands in ``signoff/pending`` with its figure. The project's own checks on the
final layout passed: clock insertion 318.8 ps and skew 42.6 ps at the slow corner (R03), SLVT
0.91%, no cell or signal wire in the PLL keep-out, and all 50 floorplan items.

The run was ended at 16:10 UTC, after power had passed and before IR drop, DRC, routing, the
clock and port-skew checks, the constraint checks, mutants and the gate-level simulations had
reported. It gave no verdict and no IR files, so ``make check-ir`` has not run. A second run
limited to the layout checks (``signoff run -j 4 signoff/edec.toml --only
drc,routing,macros,grid --out build/signoff/layout``) on the same layout passed grid (9 of 9
items), macros (19 of 19) and routing (6 of 6: no router marker, open, short or wire outside the
die). Its DRC had not reported when this record was written.

Not run yet on this layout: IR drop, DRC, the clock and constraint checks, gate-level
simulation, the RTL check, mutants, and a whole run to its verdict.

Later, a run of DRC alone on the same layout (``--only drc --out build/signoff/drc_r03``, 6
jobs, 27 minutes) passed: 3 of 3 items, on 115 of the die's 575 windows of 10 um, with 67,747
markers in the 15 rules that stock blocks break too and that the check does not judge.

The diagnosis of the reset crossing above was incomplete. The 2,213 more faults that the
message counted were registers that the reset pin reached past its synchronizers, through the
test-mode bypass mux that synthesis had merged into the logic; R05 records the cause and the fix.
