R05 to R08: the RTL fixes of the sign-off run, port buffers, shift hold, the ECO rounds and R08's whole run
==========================================================================================================

These runs took R04's failures one at a time. Each layout was built from a clean stage
(``make gds``, 4 threads) after the change it tests, and each was judged by the sign-off
command, run whole or limited to the checks that the change concerns.

Reset crossing
--------------

R04 failed the reset crossing ``rst_n`` on the two clock-gate enables and ``lock_armed``, and
on 2,213 more registers that the message only counted. A run of the crossing check alone on a
placed design (``--only crossings``, R05) showed that the reset pin reached the data pins of
2,216 registers in the setup unit, the merge unit, the ingest unit and the register file by
logic alone. Timing the placed netlist in OpenSTA with the functional constraints found the path::

  rst_n (in) -> input192 -> ... -> _087570_/Y (OA222x2) -> ... -> u_ingest.capture_valid/D

Synthesis had merged the test-mode bypass mux of the reset synchronizers (``rst = test_mode ?
test_rst : last``) into the logic behind it, so that case analysis on ``test_mode`` no longer
cut the reset pin's path. The mux is now a wrapper of two kit cells, ``edec_reset_mux``, kept by
synthesis and marked ``dont_touch`` in placement. A first try that only registered the reset
term of the gate enables and took the resets off ``lock_armed`` and the lock synchronizer made
no difference to the count, and it was dropped.

The next run of the check found the one fault left: the first stage of the core reset
synchronizer fed all seven copies of the last stage. The copies now hang off a second stage,
and the check passed on the placed design (``build/signoff/cross_r05``: 8 of 8 items).

The first whole run on R06 then failed the crossing at a third place. The scan stitching had
put ``u_regs.u_done_sync.meta``, a synchronizer's first stage, last before chain 0's lockup
latch, so it fed the latch as well as its second stage. Synchronizer flops now swap with the
nearest plain flop of their domain at that place, and the floorplan and scan check fails the
fault too (seen on R06's layout). R07 and R08 pass the crossing check.

Other RTL changes
-----------------

The four-state reset simulation, new in this round, found ``smp_tlast`` unknown after reset,
because it came straight from the beat register, which has no reset. It is now qualified with
the beat's valid flag.

The top-level smoke bench found ``cs_req`` at 0000 after bring-up. The lane's clock gate
closes as the core reset ends, so the bit reader's ``in_ready`` and ``in_room4`` kept their
reset value of 0 until START or a first beat. A DMA that follows ``cs_req`` could send
nothing before START, against the interface document. Both flags now reset to 1, the state of
an empty FIFO. The top-level bench now checks ``cs_req`` in the first cycle after every reset
and has several cases take their first chunk before START; every run fails on the RTL from
before the fix.

Flow changes
------------

- Placement puts a BUFx2 on every switching port. ``buffer_ports`` leaves out the inputs held
  by case analysis, so ``test_mode`` and ``scan_en`` get theirs by ``insert_buffer``, and the
  clock ports are held ``dont_touch`` meanwhile so that the tree keeps them.
- Repair after the tree and at global route keeps 20% of each slew limit in hand (R04 had one
  net 16% over on sign-off's extraction).
- A stage after the tree repairs hold with the shift constraints alone. On R07 it added 501
  buffers, and took shift hold at the fast corner from -41.5 ps to +7.3 ps on placement estimates.
  A margin of 20 ps had asked for 4,900 buffers, mostly on chain hops that R04 passed without
  any, so the margin is 5 ps.

ECO rounds
----------

R07's whole run (stopped once the failures below were clear) failed three items that the flow
could not see::

  fail slew/func/SS: 14 pins over; worst _110432_/B 0.3574 ns (at most 0.32)
  fail port_buffers: 3 ports meet logic with no buffer or pad between: ref_clk, rst_n, scan_clk
  fail hold/shift/FF: -0.006745 ns (at least 0), scan_in[14] to
       g_lane[2].u_lane.u_symdec.u_window.gather[32]$_DFFE_PP_/SI; 2 of 35031 endpoints miss

The 14 pins are loads of ``test_mode`` behind its port buffer. The timer gives a net held by
case analysis no slew, so no repair saw it. Setup repair had put ``rst_n``'s loads back on the
port net, and the clock ports had been left bare for the tree. The two shift misses are scan
inputs into the first flop of their chain, which only the shift constraints time.

Two ECO rounds now follow the finishing stage (``flow/eco.tcl``, one mode a session, on the
flow's own extraction). The functional round buffers ``rst_n``, ``ref_clk`` and ``scan_clk`` at
their ports and runs ``repair_design`` with the test inputs freed of case analysis (8 buffers in
4 nets, 4 cells resized, 23 nets routed again). The shift round repairs hold to a 10 ps margin
at the endpoints that miss it (12 buffers, 31 nets routed again). Both detailed routes ended
with 0 violations. A first try padded every narrow endpoint and asked for 1,250 buffers, so
both rounds now use ``-hold_missed_only``.

R08: the whole run on the hand-off layout
-----------------------------------------

``signoff run -j 4 signoff/edec.toml --record`` on ``build/backend/eco.def`` and ``eco.gds``
(log in ``build/signoff_full_r08.log``, reports in ``build/signoff/edec``) ended SIGNOFF FAIL
after 173 minutes, with 25 checks passed and gatesim, rtl and ir failed. Timing in
both modes at every corner, the electrical limits, crossings, LVS, grid, routing, macros,
placement, structure, equivalence with synthesis, the bench, coverage (95.6% of lines, 94.8% of
branches), mutants (27 of 30, control 100%), power (83.7 mW), DRC (no violation on 115 of the
die's 575 windows) and the constraint checks (clocks, sdc, constrained, exceptions) passed. Three
checks failed.

The static IR drop failed on all three rails::

  fail drop/VDD: 3.9964 % (at most 2), 28 mV at g_lane[2].u_lane.u_rows.u_macro (220.465, 21.168)
  fail drop/VDDPLL: 4.0931 % (at most 2), 28.7 mV at u_clocking.u_pll (15, 15)
  fail drop/VSS: 24.641 % (at most 2), 172 mV at u_clocking.u_pll (15, 15)

This was the first IR result of the project, since R04 was stopped before it. The PLL draws its
4 mW of ground current through one M8 strap at y = 20 um that joins the PLL's VSS to the core
grid, far from every VSS bump, which gives the 172 mV. VDDPLL's two points sit above the PLL
and reach its pins through M8. VDD's worst point is the southeast corner, 25 um from the nearest
VDD point. Each bump is given to the check as one point on its M9 strap, where a real bump
covers a pad of about 16 um. The next layout needs a VSS bump or M9 ground straps over the PLL
region, VDDPLL straps that reach its pins on a lower layer, and the bumps modelled over their
pad area; ``make check-ir`` reads the same files and gives the same three figures.

The gate-level simulations failed 22 of 24 items, each from seed 3 at 0.0 ns::

  fail synth/test=workload: fails from seed3: BENCH FAIL at 0.0 ns: rst_n low: cs_tready 1,
       cs_req 0011, smp_tvalid 0, all must be 0

The kit's flop models take an asynchronous set or clear on its edge, and the bench held
``rst_n`` low from time zero, so from a random start no reset synchronizer was ever set. The
bench now starts ``rst_n`` high and lets it fall 1 ns in; its 12 runs pass on the RTL with the
same figures (``build/signoff/bench_r09``). A run of the gate-level simulations alone with it
(``--only gatesim --out build/signoff/gatesim_r09``) had not ended when this record was written.

The RTL check failed on 2,968 of 16,971 registers and on 39 macro inputs::

  fail registers: 2968 of 16971 registers' next states differ from the RTL:
       g_lane[0].u_lane.global_transform_count[0], ...
  note: 267 registers of the RTL have no partner: g_lane[0].u_lane.u_packer.slot[7][15], ...
  note: 257 registers of the final netlist have no partner:
       g_lane[0].u_lane.u_loop.u_rows.start_word[34], ...

The check left 267 registers of the RTL and 257 of the netlist without a partner, and a register
whose cone reads an unpaired one cannot be proved. Whether that explains all 2,968 was not traced
register by register. The equivalence tool proves the placed netlist equal to the same RTL
(``make equivalence``, run in CI on this commit's flow), and sign-off's equiv check passed the
final netlist against synthesis, so no functional difference is known. The pairing is still to
be mended, by names that match or by listing the modules as retimed with a reason; until then
the check stands open.

The mutants check passed with three survivors: lane 0's clock-gate test enable stuck at 1, the
merge unit's busy term in its clock enable stuck at 1, and the test select of a core reset mux
stuck at 0. Each needs a better test.

The run's summary lines::

  PASS  drc          3 of 3 items passed, 10039 s
  PASS  mutants      2 of 2 items passed, 10356 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL edec (not signed off): 25 passed; failed: gatesim, rtl, ir; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the run's main figures as ``--record`` wrote them, for later runs to be
compared with.

=====================  ===============  ===============  ===============
figure                 R04 (R03)        R07              R08 (hand-off)
=====================  ===============  ===============  ===============
setup WNS, func, SS    +61.6 ps         +104.2 ps        +104.2 ps
hold WNS, func, FF     +2.0 ps          +2.7 ps          +3.2 ps
hold WNS, shift, FF    -64.6 ps         -6.7 ps          +0.6 ps
removal, shift, FF     -8.0 ps          +24.4 ps         +25.3 ps
slew over the limit    24 pins          14 pins          0
ports without buffer   46               3                0
crossings              fail             pass             pass
static IR, VDD/VSS/    not reached      not reached      4.00/24.64/
VDDPLL                                                   4.09%
standard cells         94,822           94,890           94,913
=====================  ===============  ===============  ===============

The project's own checks on R08's layout all passed: clock insertion 303.4 ps and skew 36.4 ps at
the slow corner (237.2 and 28.9 ps typical, 201.9 and 25.1 ps fast), SLVT 3.30%, no cell or
signal wire in the PLL keep-out, all 50 floorplan and scan items on the placed and on the routed
design (54.2% utilization routed), the scan shift through all 16 chains (1,076 and 1,077 flops,
1,206 shifts) and the four-state reset simulation on the netlist and the RTL, each with its
self-test on bad inputs. ``make check-ir`` fails as the sign-off check does.

What is open
------------

The static IR drop on all three rails and the RTL check, in ``signoff/pending`` with their
figures, and the gate-level simulations until a run passes them with the corrected bench. Shift hold at the
fast corner has only 0.6 ps in hand, after the ECO's 10 ps margin on the flow's extraction, so the
flow's extraction reads scan-input paths about 10 ps better than sign-off's.
