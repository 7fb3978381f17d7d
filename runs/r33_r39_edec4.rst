R33 to R39: edec4 from its configuration to a first full pass
==============================================================

The lane count now comes from the level's design file, and the level ``edec4`` builds the same RTL
with four lanes into ``build/edec4/``. These runs check that ``edec`` did not move, size and place
edec4, try its clock tree, and take it once through layout and a whole sign-off run.

R33: edec rebuilt after the change
----------------------------------

A clean checkout of 4f36659 (the lane count's define, the level plumbing and edec4's first tree)
ran ``make gds`` into an empty ``build/`` at the default four threads, in 409 s. The hand-off DEF
and GDS came out equal to R31's:

.. code-block:: text

   e4a1410bf2efb1bb49c1746f533e1a5cf89f4ebae833b8397fec19b77942643b  build/backend/eco.def
   5e9f0609901ee403612817c3808db5bd64c6d31adcf91850843971e8b3310bc0  build/backend/eco.gds

Synthesis of the changed RTL had already given a netlist equal to that of the unchanged RTL
(SHA-256 7d824e83...). R37 repeats the rebuild on the last flow commit.

R34: source checks of both levels
---------------------------------

``signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants -j 4`` passed all five
checks in 646 s, and the same on ``signoff/edec4.toml`` in 765 s. Lines from the edec4 run:

.. code-block:: text

   figures: bench_msps=308.99 bench_lane_msps=77.25 bench_cycles=1.3885e+05
   note: survivor 102 (control): rtl/edec_symdec.sv:264: 'start_op == OP_VALUE' inverted, in the logic of g_lane[3].u_lane.u_symdec.issue_first

==========================  ======================  ======================
figure                      edec                    edec4
==========================  ======================  ======================
workload, Msamples/s        231.74                  308.99
a lane                      77.25                   77.25
lines, branches             96.11%, 95.56%          96.11%, 95.56%
mutants, all                29 of 30                29 of 30
mutants, control            20 of 20                19 of 20
==========================  ======================  ======================

The second survivor at four lanes, mutant 102, makes lane 3 take 12 cycles a sample instead of 11 and
decodes correctly: with it the workload run gives 302.51 Msamples/s and 75.63 a lane and still ends
BENCH PASS, because the bench prints the throughput and does not judge it. Only the goals of a whole
sign-off run catch it. A better test would have the workload run fail below the goal, which is a
change to the bench, so it is listed as a weakness. Mutant 21 survives at both levels as before.

R35: first synthesis, outline, placement and the tree trials
------------------------------------------------------------

Synthesis of edec4 at 4f36659 gave 88,389 cells, 21,725 registers and 619 clock gates, with
14,925 um2 of standard cells at scan size, so the core needs 67,708 um2 at 53% and the outline became
260.334 x 260.55 um (the specification chapter "Four-lane derivative edec4" derives it). Placement
reached 54% utilization with +59.1 ps of setup at SS on ideal clocks, 97 spare groups and 16 chains
of 1,362 or 1,363 flops, and the floorplan check passed 54 of 54 items.

The tree was then built on that placement in several forms, each with ``flow/cts.tcl`` into a folder
of its own and judged by ``make check-clock`` on the placement estimate. The scripts of the forms
that were set aside are not kept.

=====================================================  ===========  ==========================
form                                                   latest (ps)  latest groups
=====================================================  ===========  ==========================
D: one arm a lane, one unit gate a lane                378.1        lane 0 378.1, lane 2 342.9
A: every unit gate split at 120 um, on its own arm     377.4        lane 0 377.4
E: every unit gate split at 120 um, nearest arm        358.9        lane 0 358.9, lane 3 356.9
F: E split at 80 um                                    379.8        merge 379.8, lane 0 369.1
G: E with the arms at the taps                         361.8        lane 0 361.8, lane 3 359.4
S: a buffer of its own from the centre for every gate  396.9        lane 3 396.9, lane 1 366.4
T: S split at 80 um                                    391.7        lane 3 391.7
K: arms moved to the centres of their loads            369.8        lane 3 369.8, lane 0 363.0
K2: K split at 90 um                                   425.0        lane 3 425.0
db: D, only BUFx12f and BUFx16f in the lower trees     369.8        lane 0 369.8
eb: E with BUFx12f and BUFx16f only                    376.2        lane 3 376.2
el: lane gates (3,000 or more) split, nearest arm      351.8        lane 0 351.8, lane 3 348.3
elb: el with BUFx12f and BUFx16f only                  367.6        lane 3 367.6
elg: el with the arms at the taps                      356.1        lane 0 356.1
el100: el split at 100 um                              377.4        lane 3 377.4
elw: el with lane 0's arm beside its own table         353.4        lane 0 353.4, lane 3 351.2
=====================================================  ===========  ==========================

Form D showed the cause. Lane 0's registers reach from its column at x = 14 um to its packer by the
merge unit at x = 219 um, and the one tree below its unit gate came out about 35 ps later than the
other lanes'. Arrival at the pins of the gates (``report_arrival`` on the tree stage's database)
showed where the splits lose it again: a copy that hangs on its own lane's arm 100 to 145 um away took
its edge up to 76 ps after the arm's input, so a copy must take its clock from the arm nearest to it.
Splitting the merge and setup gates as well loads lane 3's arm with nine gates (E), and finer regions
(F, el100) load every arm further. Buffers of their own for every gate (S, T) and arms moved onto
their loads (K) lengthen the centre's net instead. Bigger buffers in the lower trees made every
form later, for a reason not looked into. Form el is built: lane gates of 3,000 registers or more are split at 120 um,
and every unit gate and copy hangs on its nearest arm.

R36: the first full pass
------------------------

R36 built edec4's layout with form el at 390ba52 (``make gds views LEVEL=edec4 THREADS=6``, 555 s
from synthesis), then ran the whole sign-off ``signoff run -j 6 signoff/edec4.toml`` and the project's
own checks on it.

The layout stages took 555 s from synthesis at six threads. The leakage stage first stopped on
the first build of this layout, at ``leakage: max slack of slow below 31.761627197265625 ps with
no swap left to undo``: the ECO round had left the worst path at 31.8 ps, under the stage's target
of 35 ps, so the start itself was the floor, and a swap on a side load moved that path by
hundredths of a picosecond that the undo steps could not trace to a cell of it. The floor is now
the start less half a picosecond wherever the start is under the target, which leaves edec, whose
start lies far above, as it was. The stage then swapped 9,092 data cells to RVT (LVT from 12,691
to 3,599) and kept setup at 35.0 ps in the flow's view.

=========================================  ===============  ===============
figure (flow's view, SS unless named)      after the tree   hand-off
=========================================  ===============  ===============
setup WNS, func                            +35.8 ps         +35.0 ps
hold WNS, func, FF                         -31.3 ps         +12.1 ps
hold WNS, shift, FF                        --               +7.4 ps
global route overflow                      --               0 gcells
detailed route violations                  --               1 (M9, 9 nm past the die's edge)
standard cells, RVT / LVT / SLVT           --               99,359 / 3,599 / 1,459
=========================================  ===============  ===============

The whole sign-off run ``signoff run -j 6 signoff/edec4.toml`` took 4,731 s. The machine had at
most 31.9 GB in use while it ran, with CI, the tree trials and the pictures beside it. Lines from
its log:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 2257 s
   PASS  power        3 of 3 items passed, 3306 s
   PASS  clocks       13 of 13 items passed, 3387 s
   FAIL  gatesim      13 of 24 items passed, 3685 s
           fail final/test=functional: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   PASS  drc          3 of 3 items passed, 4500 s
           note: the deck ran on 146 of the die's 729 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4712 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for edec4: run once with --record, and commit it
   SIGNOFF FAIL edec4 (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, antenna, levels, faults

===================================  =====================================
sign-off figure                      R36
===================================  =====================================
setup, func, SS / TT / FF            +37.2 / +259.9 / +339.3 ps
hold, func, FF / TT / SS             +10.8 / +21.0 / +33.7 ps
hold, shift, FF / TT / SS            +3.5 / +17.3 / +33.7 ps
power at the workload, TT            62.94 mW
macros / registers / clock / logic   46.24 / 8.02 / 7.50 / 1.19 mW
leakage at TT                        2.268 mW
static IR, VDD / VSS / VDDPLL        0.59 / 1.29 / 0.73%
cells, sign-off's count              88,371
die                                  67,830 um2
wire length                          725,731 um
===================================  =====================================

Gatesim failed on time. The final netlist's functional run had reached 519 of its 957 us when the
20 minutes that a gate-level run gets ran out, while the synthesized netlist's same run passed, so
``signoff/edec4.toml`` gives the tools three times their time (``patience = 3``). Record fails
until a run with ``--record`` writes edec4's row into ``runs/signoff.csv``.

The project's own checks on the hand-off layout all passed: clock insertion 341.0, 268.2 and
230.0 ps with skew 49.5, 39.9 and 36.6 ps at SS, TT and FF (limit 350 and 80 ps), the SLVT share
1.40%, the keep-out, the floorplan check on the routed layout (54 of 54), the SRAM gates (17 of 17)
and the spare groups (97, 20.6 um) with their self-tests, scan shift and the reset simulation on
the hand-off netlist with their self-tests, static IR from sign-off's files, and the equivalence of
the placed netlist with the RTL (``make equivalence LEVEL=edec4``, exit 0, 166 s). Insertion is 6 ps
over the first pass's 335 ps, in lane 0 alone, and stays open.


R37: both levels rebuilt from the last flow commit
--------------------------------------------------

A clean checkout of 390ba52 rebuilt ``edec`` with ``make gds`` into an empty ``build/`` and gave R31's
DEF (e4a1410b...) and GDS (5e9f0609...) again. The same checkout rebuilt edec4 with
``make gds LEVEL=edec4 THREADS=6`` and gave R36's DEF (31d05809...) and GDS (208f02b7...) byte for
byte.

R38: lane 0's late registers and the clock ECO
----------------------------------------------

R38 traced the clock path of R36's latest registers on the hand-off database with its SS
parasitics, tried two changes of the tree script on the first placement, and then sized the tree's
slow stages in the functional ECO round.

All 445 registers after 333 ps at SS belong to lane 0 and hang behind one buffer. The path of the
latest one (``g_lane[0].u_lane.u_loop.u_rows.ahead[7]``), with each driver's output at SS:

.. code-block:: text

   u_clocking.u_core_clock_mux.u_mux           AO22x2     ( 41.04,  41.31)               29.1 ps
   clk_core_root                               BUFx16f    ( 43.31,  41.31)               52.9
   clk_core_centre                             BUFx16f    (130.19, 130.95)              111.5
   clk_core_arm_lane0                          BUFx16f    ( 93.91, 130.14)              143.4
   g_lane[0].u_lane.u_clock_gate.u_icg_region2 ICGx2      ( 41.96, 196.56)              192.3
   clkbuf_0__022478__region2                   BUFx12f    ( 42.34, 199.53) fanout 1     209.8
   clkbuf_leaf_0__022478__region2              BUFx8      ( 35.10, 193.05) fanout 9     250.3
   clkbuf_leaf_3__022478__region2              BUFx8      ( 21.82, 144.99) fanout 3     297.9
   clkbuf_leaf_8__022478__region2              BUFx12f    ( 18.85, 144.18) fanout 3     321.5
   clockgate$_162_clone1                       ICGx2      ( 13.23, 132.03) fanout 2     340.8

The copy for lane 0's second region stands at its registers' centre, but its lower tree reaches
48 um south to a clone of a leaf gate at y = 132 um, in the first region. Leaf gates are cloned after
the unit gates are split, so a clone keeps its original's feed whatever region it lands in. The one
BUFx8 at the head of that tree drives nine buffers, and its stage took 40.5 ps; the stages below it
took 45 to 53 ps. Sizing that buffer up to BUFx12f in the timer alone, on the same parasitics, moved
the latest register from 341.0 to 325.8 ps.

Two changes of the tree script were tried on the first placement, each judged by ``make
check-clock`` on the tree stage's database (placement estimate, SS):

=========================================================  ===========  ==========  =============
tree                                                       lane 0       latest      mean, all
=========================================================  ===========  ==========  =============
form el as built (R36)                                     351.8 ps     351.8 ps    326.1 ps
B: each region's first copy placed after the split         363.2 ps     363.2 ps    334.6 ps
A+B: leaf gates cloned before the split, then B            380.3 ps     380.3 ps    338.0 ps
C: each leaf gate moved to its nearest regional copy       351.8 ps     363.6 ps    336.0 ps
=========================================================  ===========  ==========  =============

C shortened lane 0's second region (its lower tree from 130.6 to 149.2 ps down to 127.6 to 137.6 ps
by the tree builder's report), but the trees of gates that no trial touched moved as well: the
setup unit's lower tree went from 97.6 to 111.3 ps to 126.5 to 143.0 ps in B and in C alike, and C
added 16 balancing buffers to the 39 of R36. The tree builder balances gated branches against the
rest of the tree, so a change in one region shifts others by 10 to 30 ps, more than the 6 ps sought.
None of the three was taken.

The fix went into the functional ECO round instead (``flow/eco.tcl``, commit 327b2bd). Where a
level sets ``eco_clock_insertion_aim`` (330 ps for edec4, none for edec), every register of
``clk_core`` whose latest arrival at SS lies past the aim has the slowest buffer stage smaller than
BUFx12f on its clock path sized up to BUFx12f, before the round's setup and hold repair. On R36's
routed layout it found 989 registers past 330 ps and sized seven BUFx8 of lane 0's second region,
all below the buffer above:

.. code-block:: text

   eco: 989 registers of clk_core after 330.0 ps at the slow corner
   eco: clock buffer clkbuf_leaf_0__022478__region2 (BUFx8_ASAP7_75t_SL, 40.5 ps) to BUFx12f_ASAP7_75t_SL
   eco: clock buffer clkbuf_leaf_4__022478__region2 (BUFx8_ASAP7_75t_SL, 47.0 ps) to BUFx12f_ASAP7_75t_SL
   eco: clock buffer clkbuf_leaf_5__022478__region2 (BUFx8_ASAP7_75t_SL, 46.4 ps) to BUFx12f_ASAP7_75t_SL
   eco: clock buffer clkbuf_1_0__f__022478__region2 (BUFx8_ASAP7_75t_SL, 53.1 ps) to BUFx12f_ASAP7_75t_SL
   eco: clock buffer clkbuf_leaf_7__022478__region2 (BUFx8_ASAP7_75t_SL, 50.3 ps) to BUFx12f_ASAP7_75t_SL
   eco: clock buffer clkbuf_leaf_3__022478__region2 (BUFx8_ASAP7_75t_SL, 47.6 ps) to BUFx12f_ASAP7_75t_SL
   eco: clock buffer clkbuf_leaf_1__022478__region2 (BUFx8_ASAP7_75t_SL, 45.1 ps) to BUFx12f_ASAP7_75t_SL

=========================================  ===============  ===============
figure (flow's view, SS unless named)      R36              with the ECO
=========================================  ===============  ===============
clock insertion, ``make check-clock``      341.0 ps         332.2 ps
lane 0's latest register                   341.0 ps         330.1 ps
skew, SS                                   49.5 ps          40.7 ps
setup WNS, func, before leakage recovery   +49.1 ps         +43.0 ps
hold WNS, func, FF, hand-off               +12.1 ps         +11.7 ps
hold WNS, shift, FF, hand-off              +7.4 ps          +5.3 ps
data cells swapped to RVT                  9,092            9,060
=========================================  ===============  ===============

The latest register is now lane 3's ``u_symdec.group_reg[1]`` at 332.2 ps, as in R36, and lane 0's
mean fell from 319.2 to 314.6 ps. The registers behind the sized buffers now take their edge up to
11 ps earlier, so paths from them lost hold margin (shift at FF from +7.4 to +5.3 ps in the flow's
view) and paths into them setup margin, which the round's repair and the leakage stage's floor of
35 ps absorbed.

A whole sign-off run with ``--record`` on R36's layout was started before the ECO was written and
stopped after 47 minutes, once the layout was to change; it had passed rebuilt, lock, size,
structure, design, bench, coverage, placement, crossings and lvs. Its figures are not used.

R39: the first full pass with the clock ECO, its whole sign-off run and the project's checks
---------------------------------------------------------------------------------------------

R39 rebuilt edec4's layout at 327b2bd (``make gds views LEVEL=edec4 THREADS=6``, 951 s from
synthesis; every stage up to finishing gave R36's database again, SHA-256 d0963f6e... of
``final.odb``), then ran the whole sign-off ``signoff run -j 8 --record signoff/edec4.toml`` on it
at f1582ca (the same layout inputs, with the views written by ``make views``; the run's
checkout also held the parasitics and the views' own constraints that ``make views`` writes beside
them, which the commit leaves to the build and sign-off does not read). The hand-off DEF and
GDS have the SHA-256 sums 32bdc43a... and c05c15b7.... The run took 9,226 s, with CI and the
project's checks beside it for part of the time, and the machine had at most 31.4 GB in use. Lines
from its log:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 2794 s
   PASS  power        3 of 3 items passed, 4679 s
   PASS  gatesim      24 of 24 items passed, 6996 s
   PASS  drc          3 of 3 items passed, 8344 s
           note: the deck ran on 146 of the die's 729 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 8406 s
           note: survivor 102 (control): rtl/edec_symdec.sv:264: 'start_op == OP_VALUE' inverted, in the logic of g_lane[3].u_lane.u_symdec.issue_first
   PASS  rtl          7 of 7 items passed, 9226 s
           note: not a full proof: 184 of 66898 compare points rest on 20000 random cycles (...)
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS edec4: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` holds its 18 figures for edec4. Record was not applicable because this run
wrote the row; a later run compares against it.

===================================  =======================  =======================
sign-off figure                      R36                      R39
===================================  =======================  =======================
setup, func, SS / TT / FF            +37.2 / +259.9 / +339.3  +37.2 / +262.0 / +337.8 ps
hold, func, FF / TT / SS             +10.8 / +21.0 / +33.7    +10.8 / +21.0 / +33.7 ps
hold, shift, FF / TT / SS            +3.5 / +17.3 / +33.7     +3.3 / +17.4 / +31.0 ps
power at the workload, TT            62.94 mW                 62.96 mW
macros / registers / clock / logic   46.24 / 8.02 / 7.50 /    46.24 / 8.02 / 7.52 /
                                     1.19 mW                  1.19 mW
leakage at TT                        2.268 mW                 2.268 mW
static IR, VDD / VSS / VDDPLL        0.59 / 1.29 / 0.73%      0.59 / 1.29 / 0.73%
worst clock slew, TT                 51.1 ps                  51.1 ps
placed cells, sign-off's count       104,417                  104,442
wire length                          725,731 um               725,753 um
gatesim                              13 of 24 (time-out)      24 of 24
verdict                              FAIL (gatesim, record)   PASS
===================================  =======================  =======================

The project's own checks on R39's hand-off layout, each by ``make TARGET LEVEL=edec4``:

==============================  =============================================================  ======
check                           result                                                         exit
==============================  =============================================================  ======
check-clock                     332.2 / 263.9 / 228.3 ps latest, skew 40.7 / 35.6 / 34.9 ps    0
                                at SS / TT / FF (limits 350 and 80 ps)
check-slvt                      1.40% (1,459 cells, all in the clock network)                  0
check-leakage                   2.2685 mW at TT, equal to sign-off's (bar 2.30 mW); clock      0
                                network 0.0601 mW, data cells 0.0171 mW; 2.7865 mW at SS
check-ir                        VDD 0.59%, VSS 1.29%, VDDPLL 0.73% (limit 2%)                  0
check-keepout                   no cell within 10 um, no signal wire over the PLL              0
check-floorplan-routed          54 of 54 items                                                 0
check-sram-gates, self-test     17 of 17; the rewired macro caught                             0, 0
check-spares, self-test         97 groups, 0.70% of cell area, largest distance 20.6 um;       0, 0
                                the copy without u_regs's groups refused
check-scan, self-test           16 chains of 1,362 and 1,363 flops; 3 of 3 bad inputs          0, 0
                                caught
check-reset-x, self-test        netlist and RTL pass; 1 of 1 bad input caught                  0, 0
equivalence                     the placed netlist proved equal to the RTL (238 s)             0
power-split                     split total 62.957 mW, equal to sign-off's power_mw            0
==============================  =============================================================  ======

The same checkout rebuilt ``edec`` at 327b2bd with ``make gds`` into an empty ``build/`` and gave
R31's DEF (e4a1410b...) and GDS (5e9f0609...) byte for byte, since edec sets no clock aim for the
ECO round.

CI (``.ci/run``) on a clean clone of a commit of the same files passed 23 of 23 steps in 2,168 s
while the sign-off run took eight cores beside it, and on a clean clone of 02d074c, with the
records of this run, 23 of 23 in 1,653 s on an otherwise idle machine; both with an empty HOME.
