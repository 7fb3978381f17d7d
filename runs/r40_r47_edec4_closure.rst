R40 to R49: closure and release 2.0 of edec4
============================================

The first full pass of edec4 (R39) ended SIGNOFF PASS with shift hold at +3.3 ps at FF, an M9 shape
of the grid 9 nm past the die's top edge, a mutant that slows lane 3 surviving, and the reset runs
decoding the three-lane workload. These runs close those by class on one layout, R42, and run the
whole sign-off on it.

R40: why bigger buffers made the lower trees later
--------------------------------------------------

R40 rebuilt forms el and elb of R35 on the first placement, each with ``flow/cts.tcl`` into a folder
of its own, and read them at SS on the placement estimate. The rebuilt el gave the flow's
``cts.def`` byte for byte, and the two forms read 351.8 and 367.6 ps latest, as in R35. Everything
down to the unit gates is the same in both, and the gates and their regional copies take their clock
at the same times (156.7 to 178.6 ps).

The difference lies below the gates. The tree builder gives a branch net about the same load in
both forms (17.9 fF with BUFx8, 16.6 fF without), and BUFx12f and BUFx16f have 2.34 fF at their
input against 0.85 fF for BUFx8. A branch buffer then takes 4.6 loads instead of 6.1, and 11 of the
15 gated trees gain one to three levels. Each stage is faster, but a register passes 4.38 buffers
below its gate instead of 3.54. The latest register's path in each form, with each driver's output:

.. code-block:: text

   el   clk_core_arm_lane3 163.1  u_icg 195.7  clkbuf_0 215.8  clkbuf_leaf_0 253.5  clkbuf_leaf_1 281.3
        clkbuf_leaf_4 304.9  clockgate$_563 343.9  register 346.7
   elb  clk_core_arm_lane3 163.1  u_icg 203.2  clkbuf_0 227.4  clkbuf_leaf_0 265.4  clkbuf_2_1__f 292.3
        clkbuf_leaf_2 313.4  clkbuf_leaf_14 (fanout 1, 0.8 um) 330.2  clockgate$_563 364.8  register 367.6

The change that follows from this, BUFx10 and BUFx12 (half the input) in place of BUFx12f and
BUFx16f, was tried once: the trees got shallower but every stage slower, 372.4 ps latest with 71.3 ps
of skew. Sizing all of el's BUFx8 to BUFx12f in the timer alone gave 349.2 ps. No list reaches 335 ps
at the tree stage, so the clock ECO of the functional round stays. The cause and its table are in the
clock tree document, section "Buffer sizes in the lower trees". Routed arrivals of these forms were
not measured.

R41: rows inset from the north and south edges, set aside
---------------------------------------------------------

A row's rails and its cells' outer shapes stand 9 nm past the row's edge, and edec4's rows reach
the die's north and south edges. The outline check (``make check-outline``, new, with a self-test on
a layout with one cell across the north edge) lists 28,574 shapes of R39's GDS past the die: the
M1 and M2 rails and their via arrays, the cells of the outer rows, the M5 straps' via stacks at the
rails' ends (23 nm past), and the M9 stripes, which pdngen runs to the rails' ends. edec's released
GDS has 25,476 of the same kind.

R41 built the layout once with the rows one row short of both edges (963 of 965 rows, the outline
unchanged) in a folder of its own. Its GDS had no shape past the die, and the router had no
violation. But the placement moved everywhere, and the tree builder's tree came out about 25 ps
later (the tree stage's report, 345.8 ps in R39 against 367.9 ps). The functional ECO round found
8,136 registers past 330 ps at SS, against 989 in R39, and its 99 sized buffers did not move the
latest one: lane 3's ``u_symdec.u_window.held_value[1]`` at 362.4 ps on the shift round's extracted
parasitics, over the limit of 350 ps. Its path has eight buffer levels below lane 3's unit gate, all
BUFx12f or BUFx16f but the last:

.. code-block:: text

   g_lane[3].u_lane.u_clock_gate.u_icg/GCLK (ICGx2)      190.0
   clkbuf_0__022481_/Y (BUFx12f)                         211.4
   clkbuf_leaf_0__022481_/Y (BUFx16f, fanout 9)          255.8
   clkbuf_3_1__f__022481_/Y (BUFx12f, fanout 2)          281.7
   clkbuf_4_1__f__022481_/Y (BUFx12f, fanout 1)          298.0
   clkbuf_leaf_5__022481_/Y (BUFx12f)                    317.8
   clkbuf_leaf_16__022481_/Y (BUFx8, fanout 12)          346.7

The inset was therefore set aside. The tree of this level moves by tens of picoseconds with any
change of placement, as R38 found for changes of the tree script, and the rows stay at the die's
edges until the tree is made robust. Only the M9 stripes are cut back to the die (R42).

R42: the closure layout
-----------------------

**Shift hold.** Sign-off's worst shift-hold paths of R39 at FF were scan inputs into the first flop
of their chains. The input's external delay is the clock arrival at the port budget's reference
register, ``u_merge.hold_data[335]``, which ``at_mean_arrival`` picks when the SDC is read:

.. code-block:: text

   Startpoint: scan_in[4] (input port clocked by scan_clk)
   Endpoint: g_lane[1].u_lane.u_symdec.base_reg[6]$_DFFE_PP_
     0.1986 ^ u_merge.hold_data[335]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.1986 v input external delay
     0.2566 v g_lane[1].u_lane.u_symdec.base_reg[6]$_DFFE_PP_/SI   data arrival
     0.2348 ^ g_lane[1].u_lane.u_symdec.base_reg[6]$_DFFE_PP_/CLK
     0.2533   data required time
     0.0033   slack (MET)
   scan_in[14] -> g_lane[3].u_lane.u_symdec.nbits_code_reg[3]$_DFFE_PP_/SI      0.0039
   scan_in[7]  -> g_lane[1].u_lane.tree_data_q[19]$_DFF_P_/SI                   0.0047

The ECO rounds read the SDC before the extracted parasitics, so their reference register came from
other arrivals. On R39's hand-off database, the shift SDC read before the parasitics gives +10.2 ps at
FF, the figure that the shift round reported, and read after them +5.3 ps, the leakage stage's
figure. Sign-off read +3.3 ps. The clock ECO had moved the registers behind its seven buffers up to
11 ps earlier, which is what brought these paths under the margin, but the round could not see it.
Both ECO rounds of edec4 now read the SDC after the parasitics, and the functional round reads it
again after the clock sizing (``eco_sdc_on_parasitics``). The shift round repairs hold to 12 ps, the
goal of 5 ps plus up to 5.9 ps between the flow's extraction and sign-off's (``eco_shift_hold_margin``).
edec's released rounds keep their order and 10 ps.

**The M9 shape.** The grid script cuts the M9 stripes and their pins back to the die (19 shapes,
``grid_m9_to_die``, edec4 only). The components of the placed DEF equal R39's, so the tree is R39's.

R42 is the layout of f1e27ca (the grid) and 811f27a (the ECO rounds). It was built twice: once into a folder of its own and once with
``make gds views LEVEL=edec4`` in ``build/edec4``, with no thread count on the command line (the
level pins six), in 848 s. Both gave the same files:

.. code-block:: text

   4c6c3e8603f98ba7b0f4e5abb237ee25e2697a2e9ce8505739125435fecbb1bf  build/edec4/backend/eco.def
   405406f0043606b0f56be9f0434fdcc674058fa5323307ea7cf37defa77a0ada  build/edec4/backend/eco.gds

============================================  ===============  ===============
figure (flow's view, SS unless named)         R39              R42
============================================  ===============  ===============
hold WNS, shift, FF, shift round's view       +10.2 ps         +12.0 ps
hold WNS, shift, FF, hand-off                 +5.3 ps          +12.1 ps
hold WNS, func, FF, hand-off                  +11.7 ps         +12.1 ps
setup WNS, func, hand-off                     +35.0 ps         +35.0 ps
detailed route violations                     1 (M9)           0
shapes past the die (``make check-outline``)  28,574           28,555
clock insertion, ``make check-clock``         332.2 ps         332.2 ps
skew, SS / TT / FF                            40.7 / 35.6 /    40.7 / 35.6 /
                                              34.9 ps          34.9 ps
============================================  ===============  ===============

The outline check still fails, on the rows' shapes of R41's list less the 19 stripes. It stays open.

**R42's whole run.** ``signoff run -j 8 --record signoff/edec4.toml`` at 03595ac on this layout took
6,426 s, with at most 26.3 GB of the machine's memory in use, and ended SIGNOFF FAIL on ``rtl`` alone.
Every other check passed: setup +37.2 ps at SS (+262.0 ps TT, +337.8 ps FF), hold +10.8 ps at FF in
both modes, power 62.96 mW, gatesim 24 of 24, mutants with mutant 102 caught and only mutant 21
surviving, drc on 146 of 729 windows, and the eight goals. The RTL check listed five regional copies
of the lanes' unit clock gates as registers "only in the final netlist" (lane 0's ``region1`` and
``region2`` and ``region1`` of lanes 1 to 3), and then the nine SRAM wrapper gates and the nine
macros' clock inputs behind them as different. R39's run had passed ``rtl`` 7 of 7 on the same tree.
The copies are the cell of their original with the same enable, test enable and clock nets, or the
same signals through the ECO's buffers; ``make check-gate-copies`` (new, with a self-test on a copy
whose enable is moved to another net) judges exactly that and passed 9 of 9. 895bc1c lists the four
unit gates under ``[[retimed]]``, so that what they feed rests on the check's random runs.

R43, the whole run at 895bc1c with that entry, was cut off 29 minutes in, when the machine was shut
down, and gave no verdict. It has no row.

R44: the bench's sample-loop bound, the reset runs' case and the faults
-----------------------------------------------------------------------

The bench printed throughput without judging it, so mutant 102 of edec4's mutant check survived: it
inverts ``start_op == OP_VALUE`` in lane 3's ``issue_first`` and gives lane 3 12 cycles a sample.
The workload run now holds each lane to the specification's bound of 11 cycles a sample on a
four-node path ("Decoding lane", section "The sample loop"). It times each group stream at the
sample port, from its first sample beat to its last, against 11 cycles for each sample after the
first beat, so it reads only the ports and runs unchanged at gate level. The three reset runs
(``reset_port``, ``reset_core``, ``lock_glitch``) now decode the level's own workload case, so lane 3
is busy in them at four lanes. The throughput check still catches the extra cycle in the sample loop:
a workload run whose only failures are the bound's is a throughput failure with its figure, and any
other failure still ends as "cannot run".

=================================================  ==============================  ==============================
run                                                before                          after
=================================================  ==============================  ==============================
mutant 102, workload run at four lanes (scratch    BENCH PASS, 302.51 Msamples/s   BENCH FAIL, lane 3 147,242
copy of the RTL, simulator)                                                        cycles against 134,992
every lane, real RTL, both levels, RTL and gates   not judged                      12,272 samples in 134,972
                                                                                   cycles (10.998 a sample)
reset runs at four lanes                           ``workload``, reset after 772   ``workload4``, reset after
                                                   of 4,615 beats                  1,029 of 6,153 beats
=================================================  ==============================  ==============================

.. code-block:: text

   BENCH FAIL at 180274.9 ns: sample loop bound: lane 3 took 147242 cycles for 12272 samples, above 134992 at 11 cycles a sample

At edec, ``signoff run signoff/edec.toml --only bench,coverage`` passed (bench 16 of 16, lines 96.1%,
branches 95.6%), ``--only gatesim`` passed 24 of 24 items in 6,854 s, and ``--only mutants`` caught 29
of 30 and 20 of 20 in control, with survivor 21 (the reset input of a lane 0 SRAM gate) as in R24. No
drawn mutant of edec is caught by the bound alone. edec4's bench and coverage passed the same way
before the whole run, and its mutants and gate-level runs are R42's whole run.

edec4 got six faults, each built on its own layout: the cell in the PLL keep-out (for sign-off's
placement check and for ``check-keepout``), VDDPLL joined to VDD (``check-floorplan-routed``), the lock
synchronizer bypassed (crossings), the extra cycle in the sample loop (the throughput check at four
lanes), and, for the fourth lane, lane 3's tree SRAM clocked from its gate's input
(``check-sram-gates``). sign-off plants faults only with ``--release``, which refuses ``--only``, so
each level's faults were tried from a copy of its configuration without the ``release`` lines
(``signoff run COPY --only faults``). All six of edec4 were caught on the first full pass's layout
(the sample-loop fault once more on R42's bench, 1 of 1 in 19 s), and edec's five were caught as
before (5 of 5, 929 s). The release run is the first to plant them as configured.

R45: edec rebuilt
-----------------

``make gds`` of edec at 4677a98 (its layout at the four threads that the Makefile now
pins for it) into a folder of its own took 723 s and gave release 1.2's files byte for byte:

.. code-block:: text

   e4a1410bf2efb1bb49c1746f533e1a5cf89f4ebae833b8397fec19b77942643b  build/edec_rebuild/backend/eco.def
   5e9f0609901ee403612817c3808db5bd64c6d31adcf91850843971e8b3310bc0  build/edec_rebuild/backend/eco.gds

R46: the closure layout rebuilt on a new machine
------------------------------------------------

The machine was replaced after R43, and ``build/`` started empty. ``make gds views LEVEL=edec4`` at
895bc1c, with no thread count given (the level pins six), ran synthesis and every layout stage in
about 11 minutes and gave R42's files byte for byte (DEF 4c6c3e86..., GDS 405406f0...), equal to
``views/edec4/SHA256SUMS``; the netlist, LEF, SDC and Liberty views equal the committed ones.

R47: the whole run on the closure layout
----------------------------------------

``signoff run -j 8 --record signoff/edec4.toml`` at 895bc1c on R46's layout took 4,530 s, with at
most 23.4 GB of the machine's memory in use (15.8 GB resident in the run's largest process); for its
first five minutes the project's layout checks ran beside it, one at a time. It ended:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2895 s
           note: not a full proof: 68 of 66601 compare points rest on 20000 random cycles (...)
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS edec4: 29 passed; not applicable: frozen, antenna, levels, faults, record

With the four unit gates listed under ``[[retimed]]``, ``rtl`` proved 21,831 of 21,899 registers'
next states, 226 of 226 outputs and 970 of 970 macro inputs, and found no difference in 64 random
runs of 20,000 cycles. That the copies are their originals is held by ``make check-gate-copies``
(9 of 9), not by sign-off's proof. The figures went into ``runs/signoff.csv``:

==============================  ===============  ===============
figure (sign-off)               R39              R47
==============================  ===============  ===============
setup, func, SS / TT / FF       +37.2 / +262.0   +37.2 / +262.0
                                / +337.8 ps      / +337.8 ps
hold, func, FF / TT / SS        +10.8 / +21.0    +10.8 / +21.0
                                / +33.7 ps       / +33.7 ps
hold, shift, FF / TT / SS       +3.3 / +17.4     +10.8 / +21.0
                                / +31.0 ps       / +33.7 ps
power at the workload, TT       62.96 mW         62.96 mW
leakage, TT                     2.2685 mW        2.2685 mW
static IR, VDD / VSS / VDDPLL   0.59 / 1.29 /    0.59 / 1.29 /
                                0.73%            0.73%
mutants, all / control          29 of 30 /       29 of 30 /
                                19 of 20         20 of 20
goals (items)                   4 of 4           8 of 8
==============================  ===============  ===============

Shift hold at FF is now the internal scan hop that also bounds functional hold, and no scan input
is among the ten paths of the shift mode's hold report at FF.

Worst paths
~~~~~~~~~~~

Setup, func, SS, +37.2 ps (``timing/func/SS/setup.rpt`` of R47): lane 1's table SRAM read into the
symbol decoder's product.

.. code-block:: text

   0.1488 ^ clk_core_arm_north/Y (BUFx16f_ASAP7_75t_SL)
   0.1757 ^ g_lane[1].u_lane.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
   0.2577 ^ clkbuf_leaf_0__022479_/Y (BUFx12f_ASAP7_75t_SL)
   0.3308 ^ g_lane[1].u_lane.u_symdec.u_table.u_clock_gate.u_icg/GCLK (ICGx2, 25.2 fF, slew 134.7 ps)
   0.5731 ^ g_lane[1].u_lane.u_symdec.u_table.u_macro/rd_out[30] (fakeram7_2048x39, 239.8 ps)
            OR2x2, OR3x1, 11 FAx1 carry stages, AO32x1, 2 AO21x1, AOI21xp5
   1.3738 ^ g_lane[1].u_lane.u_symdec.product_middle[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   capture clock 1.4489 (0.2729 after the edge, clockgate$_312 under the same unit gate)
   1.4110 data required time, 0.0372 slack (MET)

What limits it: the SRAM's own clock arrives 60 ps after the capturing register's (its wrapper's
ICGx2 drives the macro's 25 fF clock pin alone, 73 ps and 135 ps of slew), the SRAM's typical-only
view gives 240 ps from clock to data, and the product is a ripple of eleven full adders. The next
step would be an ICGx4 or a buffer behind the SRAM wrappers' gates of the table SRAMs, which takes
the SRAM clock earlier by about half that stage, with the SRAM's input hold (its address and data
from registers on the earlier tree) checked at FF; the RTL is not touched.

Hold, func and shift, FF, +10.8 ps (``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt``):
a scan hop in lane 3's packer, one flop's QN straight into the next flop's SI.

.. code-block:: text

   0.1164 ^ g_lane[3].u_lane.u_clock_gate.u_icg_region2/GCLK (ICGx2_ASAP7_75t_SL)
   0.1301 ^ clkbuf_0__022481__region2/Y (BUFx12f_ASAP7_75t_SL)
   0.1551 ^ clkbuf_leaf_8__022481__region2/Y (BUFx12f_ASAP7_75t_SL, fanout 11)
   0.1784 ^ g_lane[3].u_lane.u_packer.slot[7][12]$_DFFE_PP_/CLK   (launch, behind clockgate$_482)
   0.2185 v g_lane[3].u_lane.u_packer.slot[0][14]$_DFFE_PP_/SI    data arrival
   capture: clkbuf_leaf_7__022481__region2/Y (fanout 16) 0.1873, clockgate$_475/GCLK 0.2114, CLK 0.2128
   0.2078 data required time (0.0100 uncertainty, -0.0221 pessimism removed, 0.0071 hold time)
   0.0108 slack (MET)

In shift mode the same path starts at ``scan_clk`` through the test clock mux and gives the same
slack. What limits it: there is no cell between QN and SI, so the slack is the flop's 40 ps clock to
output less the 34 ps by which the capturing leaf (clkbuf_leaf_7, 45 fF) lags the launching one
(clkbuf_leaf_8, 25 fF) under the same regional copy. The ECO's hold repair stops at its 12 ps in the
flow's view. The next step would be a scan order that keeps hops within one leaf net, or a hold
margin of 15 ps in the shift round with the flow-to-sign-off difference measured again on this
level.

The project's own checks on the same layout (``make TARGET LEVEL=edec4``, after R47 unless named):

==============================  =============================================================  ======
check                           result                                                         exit
==============================  =============================================================  ======
check-clock                     332.2 / 263.9 / 228.3 ps latest, skew 40.7 / 35.6 / 34.9 ps    0
                                at SS / TT / FF (limits 350 and 80 ps; aim 335 ps)
check-slvt                      1.40% (1,459 of 104,445 cells, all in the clock network)       0
check-leakage                   2.2685 mW at TT, equal to sign-off's (bar 2.30 mW); clock      0
                                network 0.0601 mW, data cells 0.0171 mW; 2.7865 mW at SS
check-ir                        VDD 0.59%, VSS 1.29%, VDDPLL 0.73% (limit 2%)                  0
check-keepout                   no cell within 10 um, no signal wire over the PLL              0
check-floorplan,                pass on the placed and on the routed design                    0, 0
check-floorplan-routed
check-sram-gates, self-test     17 of 17; the rewired macro caught                             0, 0
check-spares, self-test         97 groups, 970 cells, largest distance 20.6 um; the copy       0, 0
                                without u_regs's groups refused
check-scan, self-test           16 chains of 1,362 and 1,363 flops, 1,492 shifts, no miss;     0, 0
                                3 of 3 bad inputs caught
check-reset-x, self-test        netlist and RTL pass; 1 of 1 bad input caught                  0, 0
check-gate-copies, self-test    9 of 9 copies their original's cell and sources; the moved     0, 0
                                enable caught
check-outline, self-test        28,555 shapes of the hand-off GDS past the die: FAIL (open);   2, 0
                                the cell across the north edge caught
equivalence                     the placed netlist proved equal to the RTL (92 s)              0
power-split                     split total 62.9566 mW, equal to sign-off's power_mw           0
==============================  =============================================================  ======

``check-leakage``, run first while R47 was still going, took the cells' input states from the timer,
since sign-off's activity file was not yet written, and read 2.2617 mW; run again after R47, with
the workload's states, it gave sign-off's figure, as in the table. The power split's SRAM table gives
100.0% of the window's cycles with a clock edge at every lane SRAM, against 0 to 27.3% with an
access. Its probe (``checks/power_probe.py``) counts those edges at each wrapper's clock input, ahead
of the wrapper's own gate, as R20's split did before the gates came, so the column does not show how
often the macros themselves are clocked; the gated edges at the macros were not counted.

R48: edec rebuilt on the new machine
------------------------------------

``make gds views`` of edec at 895bc1c into the empty ``build/`` (four threads, pinned for the level)
took 452 s, beside the DRC draws below, and gave release 1.2's DEF (e4a1410b...) and GDS
(5e9f0609...) byte for byte, with the six views equal to ``views/edec/``.

DRC draws on the closure layout
-------------------------------

After R47, two further draws of sign-off's DRC ran on the same layout, each on its own output
folder: ``signoff run signoff/edec4.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2``
and the same with ``--seed 3`` and ``drc_seed3``, side by side, 1,486 s and 1,493 s. Each ended
SIGNOFF PARTIAL with drc passed: 0 violations on 146 windows, and 140,559 and 142,647 markers in
the 16 rules that stock blocks break too, which sign-off does not judge (R47's draw: 142,021).
``checks/drc_windows.py --die 260.334 260.55 --grid 27`` on the three output folders counts the
windows they cover:

.. code-block:: text

   build/signoff/edec4: 146 windows
   build/signoff/drc_seed2: 146 windows
   build/signoff/drc_seed3: 146 windows
   together: 277 of 729 windows
   by row, south to north: 1 0 4 4 4 4 6 6 6 7 11 9 12 15 11 11 9 19 20 23 21 19 18 14 10 9 4

The draws overlap (64 and 65 windows shared with R47's, 30 in all three, by the same script with
the sets intersected), and together they fall mostly in the northern half: the nine southern rows
hold 35 of the 277 windows, and the second row from the south none. Why sign-off's draw falls so
was not looked into. No draw found a violation, so nothing was mended before the
release run. This widens the sample; it is not a full-die DRC.

R49: the release run of 2.0
---------------------------

In a clean clone of 19d44b2 at ``/work/release-2.0``, with an empty ``build/`` and the locked files
beside it, ``make signoff LEVEL=edec4 SIGNOFF_ARGS="--release -j 8"`` ran synthesis and every layout
stage, which gave R46's DEF (4c6c3e86...) and GDS (405406f0...) byte for byte, then the whole
sign-off with the release bars and the six faults planted, then the project's own checks. It took
5,409 s in all, with at most 27.5 GB of the machine's memory in use and nothing else heavy running.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rtl          7 of 7 items passed, 2604 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 358 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS edec4: 31 passed; not applicable: frozen, antenna, levels

The faults were caught as configured: the cell in the keep-out by ``placement`` and by
``check-keepout`` (1 cell within 10 um), VDDPLL joined to VDD by ``check-floorplan-routed``, the
lock synchronizer bypassed by ``crossings``, the extra cycle in the sample loop by the throughput
check ("throughput: FAIL"), and lane 3's tree SRAM clocked past its gate by ``check-sram-gates``.
``record`` found each of the 20 figures equal to R47's. The project's checks after it all passed
but ``check-outline`` (28,555 shapes past the die, the open item above), so ``make signoff`` exited
2.
