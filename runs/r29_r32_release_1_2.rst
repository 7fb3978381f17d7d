R29 to R32: the layout of release 1.2
=====================================

Release 1.2 keeps the RTL, outline, floorplan, bump map and grid of 1.1. Its layout adds 86 groups
of spare cells after the first placement, repairs setup with the margins that R27's correlation
gave (``runs/r27_r28_correlation.rst``), and ends with a stage that takes data cells back to a
higher threshold where the slack allows.

R29: spare cells and the new margins
------------------------------------

R29 ran the flow from placement with the spare groups in and the margins of R28. The spare flops
sit on the core clock root and ride the scan chains, which now hold 1,085 and 1,086 flops. The
tree's latest sink at SS became a spare flop of the setup unit. With the spares in, the placement
read setup 17.7 ps better after the tree (+31.8 against +14.1 ps), so the repair after the tree
had almost nothing to do.

=========================================  ===============  ===============
figure (flow's view)                       R28              R29
=========================================  ===============  ===============
setup WNS after the tree, before repair    +14.1 ps         +31.8 ps
setup WNS at global route, repaired        +57.7 ps         +54.7 ps
setup WNS, extracted, after the ECO        +60.3 ps         +62.5 ps
hold WNS at FF, func / shift               +12.1 / +12.1    +12.1 / +10.3
standard cells                             82,607           83,853
SLVT / LVT cells                           1,009 / 9,182    1,061 / 7,782
=========================================  ===============  ===============

``make equivalence`` on R29's placed netlist first stopped in its preparation: repair had buffered
some scan hops, and the step refused a spare flop whose output reached a scan input through a
buffer. With buffers and inverters on a hop counted as the chain, the step dropped the 860 spare
cells, joined 74 nets and proved the netlist in 99 s (gates job 5 s, RTL job 37 s).

R30: leakage recovery
---------------------

The leakage stage after the ECO rounds swaps LVT and SLVT data cells to RVT, or SLVT to LVT,
within their footprints, in steps from the most slack down. Func setup at SS must stay at 35 ps in
the flow's view and hold may fall in no scene of either mode. The 1,061 cells of the clock network
are left alone. On R29's layout the stage first stopped when a path fell below its floor through a
cell that an earlier step had swapped. It now takes such swaps back too.

=========================================  ===============  ===============
figure                                     R29              R30
=========================================  ===============  ===============
RVT / LVT / SLVT cells                     75,010 / 7,782   80,223 / 2,569
                                           / 1,061          / 1,061
cells swapped                              --               5,213
setup WNS, func, SS, flow                  +62.5 ps         +35.0 ps
hold WNS at FF, func / shift, flow         +12.1 / +10.3    +12.1 / +10.3
=========================================  ===============  ===============

No cell moved and no wire changed. The stage extracted the layout again, and the project's own
checks passed on it, except leakage at TT (below).

R31: the whole run with ``--record``
------------------------------------

R31 ran ``make signoff SIGNOFF_ARGS="--record -j 8"`` on R30's layout at 608f053, in 61 minutes,
and wrote ``runs/signoff.csv``. Lines from its log:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 715 s
   PASS  power        3 of 3 items passed, 2085 s
   PASS  clocks       13 of 13 items passed, 2294 s
   PASS  gatesim      24 of 24 items passed, 3382 s
   PASS  rtl          7 of 7 items passed, 3467 s
           note: not a full proof: 47 of 53047 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` then ran the project's own checks. All passed except ``check-leakage``:

.. code-block:: text

   TT: 1.7326 mW, standard cells 0.0569 mW, macros 1.6757 mW
   TT standard cells: clock network 0.0436 mW, data 0.0133 mW
   SS: 2.1217 mW, standard cells 0.4460 mW, macros 1.6757 mW
   leakage at TT: 1.7326 mW with the macros (limit 1.72 mW), standard cells 0.0569 mW against 0.0443 mW left by the macros: FAIL

======================================  ===============  ===============
sign-off figure                         R24 (1.1)        R31
======================================  ===============  ===============
setup, func, SS / TT / FF               +163.4 / +329.6  +39.5 / +277.4
                                        / +380.0 ps      / +349.4 ps
hold, func, FF                          +5.5 ps          +10.9 ps
hold, shift, FF                         +7.0 ps          +8.0 ps
power at the workload, TT               48.29 mW         48.70 mW
macros / registers / clock / logic      36.11 / 6.25 /   36.12 / 6.26 /
                                        4.84 / 1.09 mW   5.42 / 0.90 mW
leakage at TT                           1.87 mW          1.73 mW
leakage at SS (``make check-leakage``)  2.76 mW          2.12 mW
SLVT share (``make check-slvt``)        15.0%            1.27%, no data
                                                         cell
insertion at SS (``make check-clock``)  319.5 ps         330.8 ps
static IR, VDD / VSS / VDDPLL           0.59 / 1.29 /    0.59 / 1.29 /
                                        0.73%            0.73%
standard cells placed                   82,464           83,853
======================================  ===============  ===============

Leakage at TT stays 0.0126 mW over release 1.0's 1.72 mW. The SRAM views alone give 1.6757 mW, and
the clock network's 1,061 SLVT cells 0.0436 mW, so the bar would leave 0.0007 mW for the data cells,
whose RVT cells alone leak 0.0106 mW. The clock network keeps SLVT for the insertion limit and is
left out of the recovery, so the item stays open in ``signoff/pending``. The clock network's power
rose by 0.58 mW, from the 86 spare flops on the core clock root and the tree that now reaches them.

R32: the release run
--------------------

R32 is the release run of 1.2. A clean checkout of b71a59b, with an empty ``build/`` and the lock
beside it, ran ``make signoff SIGNOFF_ARGS="--release -j 8"`` in 76 minutes. ``make`` rebuilt
everything from synthesis, and the hand-off DEF (SHA-256 e4a1410b...) and GDS (5e9f0609...) came
out equal to R31's. Lines from its log:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 334 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS edec: 31 passed; not applicable: frozen, antenna, levels

The project's own checks then gave the results of R31: all passed but ``check-leakage``
(1.7326 mW at TT against 1.72 mW), so ``make signoff`` exited 1.
