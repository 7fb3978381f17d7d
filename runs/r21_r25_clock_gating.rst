R21 to R25: clock gating of the registers and SRAMs
===================================================

Release 1.1 gates the clocks of the registers in synthesis and of each SRAM in its wrapper, on the
outline, floorplan, bump map and grid of 1.0. The budget came from the power split of R20
(``runs/r20_power_split.rst``). R21 to R23 are layouts judged by partial sign-off runs, each built
from placement to the ECO rounds; R24 is the whole run with ``--record`` and R25 the release run.

=====  =========================================  ==============================================  =================================
run    build                                      sign-off checks                                 result
=====  =========================================  ==============================================  =================================
R21    1.0 RTL, register gating, gates as sinks   ``--only slack,clocks,power``                   pass; 69.69 mW
R22    1.1 RTL (SRAM gates), as R21               ``--only slack,clocks,power,ir,electrical``     clocks failed (slew 60.2 ps at TT)
R23    R22 with leaf gates sized by load and      ``--only slack,clocks,electrical``              pass
       setup repaired to 35 ps
R24    R23's commit, clean checkout               whole run, ``--record``                         see below
=====  =========================================  ==============================================  =================================

Synthesis gates no clock under the 1.0 constraints
--------------------------------------------------

With the kit's ICGx1 freed from the dont-use list and ``set_clock_gating`` in the script, the first
synthesis still put in no gate::

   Note: [SEQ-011] module edec: no clock gates: no enable can be taken

Leaving out the register policy and the kept registers changed nothing. Dropping the constraint
lines of the asynchronous inputs did: the bounds on ``rst_n`` and ``lock`` ended at every data pin
(``all_registers -data_pins``), so every register's enable lay on a path under an exception, and
such an enable keeps its multiplexer. In the functional mode ``rst_n`` reaches only set and clear
pins, and ``lock`` the lock-lost flag's set and its synchronizer on ``ref_clk``, so the bounds now end
there. Synthesis then gave 474 gates for 9,694 bits, and the warning on register names in the
constraints (SEQ-017) went with the old lines. Leaving the crossings, reset copies, register file
and port registers on free clocks took it to 460 gates for 9,398 bits, and with the SRAM gates of
1.1 to 456 for 9,330 of 17,300 bits (71,150 cells, against 83,623 in 1.0, since the enables'
multiplexers go).

Leaf gates in the tree
----------------------

The first tree took every synthesized gate off the clock, built the tree, and hung each gate on the
net that fed its nearest leaf buffer. On the placement estimate the slow corner read 441.1 ps of
insertion and 159.2 ps of skew. Up to 79 gates hung on one net above the leaves, and gates on such
a net saw the edge at 380 ps where a leaf buffer's input saw it at about 300 ps. The second tree
left the gates on the clock as sinks of the tree builder, which balances the time behind a gate
against the registers beside it, and cloned a gate whose registers spread over more than 40 um.
That read 340.4 ps and 46.9 ps on the same placement, and 326.0 ps and 43.1 ps routed (R21's
layout).

R21, register gating on the 1.0 RTL
-----------------------------------

=================================  ===================  ===================
figure                             R18 (1.0)            R21
=================================  ===================  ===================
power at the workload, TT          79.74 mW             69.69 mW
macros                             57.16 mW             57.17 mW
registers                          13.93 mW             6.12 mW
clock network                      7.60 mW              5.49 mW
logic                              1.06 mW              0.91 mW
setup, func, SS                    +35.2 ps             +122.0 ps
hold, func, FF                     +3.7 ps              +5.2 ps
hold, shift, FF                    +7.7 ps              +7.4 ps
=================================  ===================  ===================

R22, the SRAM gates
-------------------

The RTL of 1.1 gives each SRAM wrapper its own gate, opened by a registered superset of its chip
enable, and joins each unit's reset to the enable of its gate. Power fell to 48.36 mW (macros
36.11, registers 6.19, clock network 5.14, logic 0.91), and static IR read 0.59% on VDD, 1.29% on
VSS and 0.73% on VDDPLL. Setup at SS came to +32.1 ps, on lane 0's symbol decoder configuration
into ``length_start`` (the family of 1.0's worst path, +35.2 ps), and hold at FF to +7.1 ps (func)
and +8.7 ps (shift). The clocks check failed::

   fail slew/func/TT: 60.169 ps (at most 60), g_lane[1].u_lane.u_packer.out_user[20]$_DFFE_PP_/CLK; 7 of 17301 pins over

The pin sat behind an ICGx3 that drove 24 registers. Each leaf gate is now sized by its registers
(ICGx2 up to 8, ICGx3 up to 16, ICGx4 above). The flow read that worst setup path 5 ps worse than
sign-off (+27.2 ps), so setup repair after the tree and at global route now works to 35 ps in the
flow's view.

R23
---

The clocks check passed with a worst clock slew of 47.8 ps at TT. Setup at SS rose to +163.4 ps
and hold at FF read +5.5 ps (func) and +7.0 ps (shift). Insertion was 319.5, 252.0 and 217.2 ps at
SS, TT and FF with skew 40.0, 34.7 and 32.8 ps (``make check-clock``), and every SRAM was clocked
through its own gate (``make check-sram-gates``). The repair to 35 ps chose SLVT for many cells:
12,373 of 82,464 standard cells (15.0%, limit 25%), against 0.92% in 1.0. The hold repair after the
tree put in 2,194 buffers and the shift session 797, against 1,641 and 351 in 1.0.

Equivalence of the gated netlist
--------------------------------

The project's equivalence check of the placed netlist against the RTL, which proved 1.0's in about
two minutes, ended without an answer on every gated netlist tried:

==============================================  ==========  ===================================
netlist                                         wall        result
==============================================  ==========  ===================================
R21's placement (1.0 RTL, register gating)      600 s       exit 2, budget exhausted
R22's placement, with the hints' key            600 s       exit 2, budget exhausted
``clock_gates: as_enables``
R23's placement, as R22                         1,800 s     exit 2, 16,656 points differ with
                                                            registers paired by name or behaviour,
                                                            no relation found
R23's synthesized netlist                       600 s       exit 2, budget exhausted
the same RTL synthesized without clock gating   600 s       equivalent, in about two minutes
R23's placement against that ungated netlist,   1,800 s     exit 2 at once: the gates' latches
registers paired by name                                    and the lockup latch have no partner
the same, registers free (mode replace)         900 s       exit 2, no relation between the
                                                            registers found
==============================================  ==========  ===================================

So the gates of clock gating alone keep the checker from an answer: the same RTL without them is
proved, and a proof in two steps through the ungated netlist fails at the gates too. The check
stays in CI and is listed in ``signoff/pending``. Sign-off's own equivalence check (final netlist
against the synthesized one) and its RTL check judge the gated netlist by their own means (R24).

R24, the whole run with ``--record``
------------------------------------

R24 ran ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of 4b4d730 with an empty
``build/``. ``make`` rebuilt everything from synthesis to the views, and the layout came out as
R23's (the clock check gave the same figures). The sign-off run took 60 minutes in all, and
``make signoff`` then ran the project's own checks and exited 0. Lines from its log:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 656 s
   PASS  slack        48 of 48 items passed, 878 s
   PASS  power        3 of 3 items passed, 2194 s
   PASS  rtl          7 of 7 items passed, 2254 s
   PASS  clocks       13 of 13 items passed, 2405 s
   PASS  ir           3 of 3 items passed, 2872 s
   PASS  gatesim      24 of 24 items passed, 3117 s
   PASS  drc          3 of 3 items passed, 3168 s
   PASS  mutants      2 of 2 items passed, 3285 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, levels, faults, record

==========================  ===========================  ===========================
figure                      R18 (1.0)                    R24 (1.1)
==========================  ===========================  ===========================
power at the workload, TT   79.74 mW                     48.29 mW (goal 50)
macros                      57.16 mW                     36.11 mW
registers                   13.93 mW                     6.25 mW
clock network               7.60 mW                      4.84 mW
logic                       1.06 mW                      1.09 mW
leakage (in the above)      1.72 mW                      1.87 mW
setup, func, SS             +35.2 ps                     +163.4 ps
hold, func, FF              +3.7 ps                      +5.5 ps
hold, shift, FF             +7.7 ps                      +7.0 ps
insertion, SS / TT / FF     322.8 / 254.5 / 219.0 ps     319.5 / 252.0 / 217.2 ps
skew, SS / TT / FF          46.3 / 38.6 / 35.3 ps        40.0 / 34.7 / 32.8 ps
static IR, VDD/VSS/VDDPLL   0.98 / 1.50 / 0.73%          0.59 / 1.29 / 0.73%
cells by sign-off's count   83,609                       71,136
standard cells placed       93,517                       82,464
clock gates                 5                            500 (5 unit, 495 leaf)
tree builder's buffers      810                          481
hold buffers                4,086                        6,109
SLVT share                  0.92%                        15.0%
mutants, all and control    28 of 30, 20 of 20           29 of 30, 20 of 20
coverage, lines/branches    96.0 / 95.5%                 96.1 / 95.6%
throughput                  231.74 Msamples/s            231.74 Msamples/s
==========================  ===========================  ===========================

Hold at FF in shift mode came out 0.7 ps below 1.0's (+7.0 against +7.7 ps), on a scan input
into lane 2's window; the functional hold at FF, the margin that 1.0 held closest, is 1.8 ps
better. The setup repair to 35 ps took the SLVT share from 0.92% to 15.0% (limit 25%), and leakage
at TT from 1.72 to 1.87 mW. The project's own checks on the same layout passed: clock insertion and
skew at every corner, SLVT share, PLL keep-out, static IR from the run's files, 50 of 50 floorplan
and scan items on the placed and the routed designs, every SRAM clocked through its own gate (13 of
13) with the self-test's rewired macro caught, the scan shift through 16 chains of 1,079 and 1,080
flops, and the four-state reset run on the netlist and the RTL.

R25, the release run
--------------------

R25 ran ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean checkout of 0d8cfdc, with the
locked limits beside it and an empty ``build/``. ``make`` rebuilt everything from synthesis to the
views, and the hand-off DEF (SHA-256 2c13a4c5...), the GDS (1d3ab0f6...) and the views came out
equal to R24's and to the committed views, byte for byte. The whole took 67 minutes. Lines from its
log:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 1674 s
           note: not a full proof: 45 of 52976 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3315 s
           note: survivor 21 (all): rtl/edec_clock_gate.sv:14: g_lane[0].u_lane.u_symdec.u_window.u_memory.u_clock_gate.reset stuck at 0 at pin B of g_lane[0].u_lane.u_rows.u_clock_gate.u_reset_or
   PASS  gatesim      24 of 24 items passed, 3363 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 288 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS edec: 31 passed; not applicable: frozen, antenna, levels

``make signoff`` then ran the project's own checks on the same layout and exited 0 (clock
insertion and skew, SLVT share, keep-out, IR, floorplan and scan on the placed and routed designs,
SRAM clock gates with their self-test, scan shift and the reset runs with their self-tests). The
items of ``signoff/pending`` are the project's own and did not stop the release run.

