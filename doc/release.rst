Release notes
=============

Versions 1.3 (edec) and 2.1 (edec4)
-----------------------------------

Versions 1.3 and 2.1 are the RTL of 1.2 and 2.0 with nine faults mended, each found by a directed
test at the ports and each now caught by a test of the project's testbench that fails on the RTL of
612bb8f. Both levels were laid out anew. The ports, register map, outline, floorplan, bump map and
constraints are those of 1.2 and 2.0; what is seen at the ports changes only where a fault was
mended:

- Prefix codes of 13 to 15 bits decode the coded symbol. Before, a code longer than 12 bits read
  the records of the wrong lengths, and the stream went out of step.
- Every sample on a four-node tree path takes at most 11 cycles, whatever the number of its bits.
  Before, a sample whose renormalization bits and extra bits, or prefix code and extra bits, passed
  32 took 12 or 13 cycles (77.09 to 77.16 Msamples/s a lane on such tokens).
- CTRL = 0x1 on a running core puts the core in reset, as the integration notes' frequency change
  asks. The stream ports now fall at once when CTRL.core_reset is set, asynchronously, and a core
  reset ends two to three core cycles after its cause (two to five before).
- A flag on its way to the reference domain in a core reset is kept whole or lost; before, the FIFO
  could take a false entry 0x80000000. A core read that meets a lock loss returns its data, or 0
  with access_error.
- Flags: an RLE code right after the omitted position gives reason 14; a section cut short gives
  12 on the read that ran out, not a fault read from the zeros past its end; a group section sent
  for a frame of one group gives only its stream-end beat with reason 0; 16 to 24 clusters at
  L = 8 (or 32 at L = 7) give reason 6; an RLE run to position 512, a prefix code overfull by
  repeats and a second cluster longer than 2^L give the model's reasons.

The interface and integration documents also state the first access after ``rst_n`` (at the fourth
``ref_clk`` edge), that ``clk_core_out`` runs from the PLL's enable and may have any frequency until
lock, the core clock range, CORE_STATE's lane busy, ``reg_irq`` one cycle after STATUS, a global
descriptor's group index 0, that ``pll_enable`` may be cleared only with or after ``core_reset``,
and the stream-end beat of a section of kind 2 to 15.

Layouts and runs (the run record "R50 to R61: the RTL mends of releases 1.3 and 2.1"):

=====  ==========  ===========================================================================
run    commit      what and verdict
=====  ==========  ===========================================================================
R51    0db1fcf     both levels laid out from the mended RTL; edec closes, edec4's tree reads
                   356.5 ps latest at SS (over 350)
R52    3025d6b     edec4: regions of at most 600 loads, 350.2 ps
R54    a5c590e     edec whole run with ``--record``: SIGNOFF FAIL on ``rebuilt`` alone (the
                   committed views were 1.2's)
R58    2292283     edec4: unit gates drive their trees, rows inset from the edges: 339.7 ps,
                   no shape past the die
R59    c9705e9     edec4 whole run with ``--record``: SIGNOFF PASS
R60    bc94249     edec whole run with ``--record``: SIGNOFF PASS
R61    e513e4a     edec4 release run from a clean checkout: SIGNOFF PASS, faults and record
=====  ==========  ===========================================================================

R61, the release run of 2.1 (``make signoff LEVEL=edec4 SIGNOFF_ARGS="--release -j 8"`` in a clean
checkout of e513e4a with an empty ``build/``), rebuilt R58's DEF and GDS byte for byte and ended
SIGNOFF PASS with 31 checks passed, the six planted faults (6 of 6) and ``record`` (20 of 20)
among them. Version 1.3 has had no release run: its five faults and its rebuild from a clean
checkout are not shown. CI passed on both levels (24 of 24).

=================================  ===========================  ===========================
figure                             1.3, edec (R60)              2.1, edec4 (R59)
=================================  ===========================  ===========================
setup, func, SS / TT / FF          +35.9 / +255.8 / +331.1 ps   +37.3 / +244.5 / +321.3 ps
hold, func, FF / TT / SS           +11.2 / +21.1 / +34.2 ps     +9.8 / +23.3 / +37.3 ps
hold, shift, FF                    +11.2 ps                     +10.7 ps
insertion and skew, SS             322.7 ps and 36.4 ps         339.7 ps and 51.5 ps
shapes past the die (own check)    not judged                   0
power at the workload, TT          48.82 mW                     64.17 mW
leakage at TT (own check)          1.7338 mW, open              2.2754 mW
static IR, VDD / VSS / VDDPLL      0.61 / 1.28 / 0.73%          0.68 / 1.30 / 0.73%
mutants, all / control             29 of 30 / 20 of 20          29 of 30 / 20 of 20
standard cells placed              82,916                       105,489
hand-off DEF, SHA-256              6aefbe92701ae805...          2331a37b93d0d361...
hand-off GDS, SHA-256              020c566be86587cd...          b2dc1ce0c4b04165...
=================================  ===========================  ===========================

The full sums of edec4's DEF and GDS are in ``views/edec4/SHA256SUMS``. ``make gds views`` and
``make gds views LEVEL=edec4`` rebuild both layouts from a checkout; sign-off's ``rebuilt`` check
compares each rebuild's views with the committed ones.

What stays open: leakage at TT of ``edec`` (1.7338 mW against the project's 1.72 mW, row
``leakage-tt`` of ``signoff/pending``); the release run of 1.3; ``edec``'s outer rows,
whose rails and cells stand about 9 nm past the north and south edges, unjudged, because rows inset as
at edec4 stopped edec's leakage recovery on shift hold at FF (R58).

Version 2.0 (edec4)
-------------------

Version 2.0 is the level ``edec4``: the RTL of 1.2 built with four lanes and 17 SRAMs on a
260.334 x 260.55 um die, for 309 Msamples/s at the sustained workload. Its ports, register map,
PLL, test modes and constraints are those of 1.2, with lane 3's request, destination and state bit
added ("Interface"). The release is the layout of commit 19d44b2: the whole run R47 (``signoff run
-j 8 --record signoff/edec4.toml`` at 895bc1c, whose layout inputs are the same) signed it off with
SIGNOFF PASS, 29 passed, and ``runs/signoff.csv`` is its record. R49 is the release run: in a clean
checkout of 19d44b2 with an empty ``build/`` and the lock beside it, ``make signoff LEVEL=edec4
SIGNOFF_ARGS="--release -j 8"`` rebuilt the layout with R46's DEF and GDS byte for byte (and the
views equal to the committed ones), then ended SIGNOFF PASS with 31 checks passed, among them lock,
the six planted faults and ``record`` (20 of 20 figures equal to R47's), and frozen, antenna and
levels not applicable. ``make signoff`` then ran the project's own checks, and all passed but
``check-outline``, the open item below, so it exited 2. The whole of it took 5,409 s at ``-j 8``,
with at most 27.5 GB of memory in use.

Runs and verdicts:

=====  ==========  ===========================================================================
run    commit      what and verdict
=====  ==========  ===========================================================================
R39    f1582ca     first full pass, whole run with ``--record``: SIGNOFF PASS, 29 passed
R42    03595ac     closure layout (f1e27ca, 811f27a), whole run: SIGNOFF FAIL on ``rtl`` alone
                   (five regional copies of the lanes' unit gates unpaired), every other check
                   passed
R43    895bc1c     whole run with the unit gates listed as retimed: cut off by a machine stop,
                   no verdict
R46    895bc1c     ``make gds views LEVEL=edec4`` from an empty ``build/`` on a new machine:
                   R42's DEF and GDS byte for byte
R47    895bc1c     whole run with ``--record`` on R46's layout: SIGNOFF PASS, 29 passed
R49    19d44b2     release run from a clean checkout, ``--release``: SIGNOFF PASS, 31 passed,
                   faults 6 of 6, record 20 of 20, layout byte-equal to R46's
=====  ==========  ===========================================================================

What changed since the first full pass (R39), class by class (the run record "R40 to R49: closure
of edec4 for release 2.0"):

- Hold in shift mode at FF rose from +3.3 to +10.8 ps. The ECO rounds took the port
  budgets' reference register before the extracted parasitics were read, so they timed the scan
  inputs against another clock arrival than sign-off. They now read the SDC on their parasitics and
  again after the clock sizing, and the shift round repairs hold to 12 ps.
- The M9 stripes and their pins are cut back to the die: the router's one violation is gone
  (0 in R42). The rows' own rails, the cells of the outer rows and the M5 straps' via stacks still
  stand 9 to 23 nm past the north and south edges (28,555 shapes, ``make check-outline LEVEL=edec4``
  fails), and stay open.
- Clock: insertion 332.2 ps at SS and skew 40.7 ps, as R39. The cause of the later lower trees with
  bigger buffers is in the clock tree document; no mend of the tree script reached 335 ps, so the
  clock ECO stays.
- The bench times each lane's samples against the specification's sample-loop bound of 11 cycles a
  sample, so mutant 102 (lane 3 one cycle slower) is caught at four lanes; the reset runs decode the
  four-lane workload case.
- The thread count of synthesis and layout is pinned by level (six for edec4, four for edec), so
  ``make signoff LEVEL=edec4`` with no other argument rebuilds the recorded layout.
- Six faults of edec4's own, and goals of 30 ps setup and 5 ps hold.

=================================  ===========================  ===========================
figure                             2.0 (R47, R49)               first full pass (R39)
=================================  ===========================  ===========================
setup, func, SS / TT / FF          +37.2 / +262.0 / +337.8 ps   +37.2 / +262.0 / +337.8 ps
hold, func, FF / TT / SS           +10.8 / +21.0 / +33.7 ps     +10.8 / +21.0 / +33.7 ps
hold, shift, FF / TT / SS          +10.8 / +21.0 / +33.7 ps     +3.3 / +17.4 / +31.0 ps
insertion and skew, SS             332.2 ps and 40.7 ps         332.2 ps and 40.7 ps
router's violations                0                            1 (M9 past the north edge)
shapes past the die (own check)    28,555                       28,574
power at the workload, TT          62.96 mW                     62.96 mW
leakage at TT / SS (own check)     2.2685 / 2.7865 mW           2.2685 / 2.7865 mW
static IR, VDD / VSS / VDDPLL      0.59 / 1.29 / 0.73%          0.59 / 1.29 / 0.73%
mutants, all / control             29 of 30 / 20 of 20          29 of 30 / 19 of 20
goals                              8 of 8 items                 4 of 4 items
standard cells placed              104,445                      104,442
throughput                         308.99 Msamples/s            308.99 Msamples/s
=================================  ===========================  ===========================

How to rebuild it: ``make gds views LEVEL=edec4`` in a checkout with an empty ``build/`` (about 11
minutes in R46, synthesis included), then ``make signoff LEVEL=edec4`` for the whole sign-off and
the project's own checks. ``views/edec4/SHA256SUMS`` holds the sums of the hand-off DEF
(4c6c3e86...) and GDS (405406f0...), and sign-off's ``rebuilt`` check compares each rebuild with
them. ``edec`` still rebuilds as release 1.2 (``make gds views``: DEF e4a1410b..., GDS
5e9f0609...).

Faults: ``signoff/edec4.toml`` lists six, each built on edec4's own layout and paths: a standard
cell in the PLL keep-out (for sign-off's placement check and for ``make check-keepout``), VDDPLL
joined to VDD (``make check-floorplan-routed``), the lock synchronizer bypassed (``crossings``), the
extra cycle in the sample loop (the throughput run against the goals), and, for the fourth lane,
lane 3's tree SRAM clocked from its gate's input (``make check-sram-gates``). Sign-off plants them
only at a release; each was caught from a copy of the configuration without the release lines
(R44), and R49 planted them as configured and caught all six.

What stays open:

- ``make check-outline LEVEL=edec4`` fails on 28,555 shapes 9 to 23 nm past the north and south
  edges: the outer rows' M1 and M2 rails and the cells drawn on them, and the M5 straps' via stacks.
  Rows inset by one row at both edges removed them but made the tree later than the limit after the
  ECO (R41). ``edec`` 1.2 has 25,476 of the same kind, unjudged.

Known weaknesses beside those of 1.2: the RTL check pairs the regional copies of the lanes' unit
gates with their originals only when the gates are listed as retimed, and ``make
check-gate-copies`` holds the copies in its place; 68 of 66,601 compare points rest on random
cycles; DRC is sampled (146 of 729 windows in R47, 277 of 729 with two further draws, none with a
violation), not run on the full die; the tree moves by tens of picoseconds with any change of placement and the clock ECO picks its
buffers by the flow's timing; the sample-loop bound is judged on the workload case only; power and
leakage rest on the SRAMs' typical-only views; the power split counts each SRAM's clock edges at
its wrapper's input, ahead of the wrapper's own gate, so it does not show how often the macros
themselves are clocked.

The files of the release, built by R46 from 895bc1c and again, byte for byte for the DEF, GDS and
committed views, by R49 from 19d44b2:

.. list-table:: Files of release 2.0
   :header-rows: 1
   :widths: 24 6 9 13 48

   * - file
     - run
     - commit
     - bytes
     - SHA-256
   * - ``eco.def``
     - R46
     - 895bc1c
     - 196,467,202
     - 4c6c3e8603f98ba7b0f4e5abb237ee25e2697a2e9ce8505739125435fecbb1bf
   * - ``eco.gds``
     - R46
     - 895bc1c
     - 196,735,408
     - 405406f0043606b0f56be9f0434fdcc674058fa5323307ea7cf37defa77a0ada
   * - ``edec.lef``
     - R46
     - 895bc1c
     - 159,921
     - 61694c734d12fc45e1873f4a1f777b71fa0db0def6985f15a4cb04e12e207f9e
   * - ``edec_slow.lib``
     - R46
     - 895bc1c
     - 329,380
     - 948fd1b0194acfe507d32312813de52c8fd4911d48aa84087f2ee9a13038404c
   * - ``edec_typical.lib``
     - R46
     - 895bc1c
     - 328,897
     - 6a786d8bfd1af5b5b60c68ca0224a25380cf0a48bf1e3c1d86cfa219e453fa21
   * - ``edec_fast.lib``
     - R46
     - 895bc1c
     - 330,378
     - 0adafcaead0f7f308083e5a39293678dcba67b72b5b7b0d7b102f3ff2102dcae
   * - ``edec.v``
     - R46
     - 895bc1c
     - 13,931,862
     - 0bc82c504fad3ceeaf2b40ed2123bcef917e3cb1663dad6df6f05582ce92cdac
   * - ``edec.spef``
     - R46
     - 895bc1c
     - 119,210,352
     - b4287d70dd6917514a19bd07df0a51a479ba0c50b96276d8eb36e4c5ac485c1d
   * - ``edec.sdc``
     - R46
     - 895bc1c
     - 4,624
     - dd3e6d3bb70a95b418f18a90a86010a96d759ac95ba2bc2fca54e0713cb9c1ef

The DEF and GDS lie in ``build/edec4/backend/`` and the rest in ``build/edec4/backend/views/``; all
but the DEF, GDS and parasitics are committed in ``views/edec4/``.

Version 1.2
-----------

Version 1.2 is the layout that a block takes to tape-out, on the RTL, outline, floorplan, bump map
and grid of 1.1. It carries 86 groups of spare cells for fixes in metal alone, repairs timing with
margins taken from a correlation of the flow's view against sign-off's, takes data cells back to a
higher threshold where slack allows, and has a complete proof of its placed netlist against the
RTL. The release is the layout of commit b71a59b: the whole run R31 (``make signoff
SIGNOFF_ARGS="--record -j 8"``) signed it off with SIGNOFF PASS, 29 passed, and ``runs/signoff.csv``
is its record. R32 is the release run: in a clean checkout of b71a59b with an empty ``build/`` and
the lock beside it, ``make signoff SIGNOFF_ARGS="--release -j 8"`` rebuilt the layout with R31's
DEF and GDS byte for byte (and the views equal to the committed ones), then ran ``signoff run -j 8
--release signoff/edec.toml`` and ended SIGNOFF PASS with 31 checks passed, among them lock, the
five planted faults and ``record`` (20 of 20 figures within tolerance of R31's), and frozen, antenna
and levels not applicable. ``make signoff`` then ran the project's own checks, and all passed but
``check-leakage``, the open item below, so it exited 1. The whole of it took 76 minutes at ``-j 8``.

The correlation (R27, ``runs/r27_r28_correlation.rst``) timed sign-off's 200 worst setup paths of
1.1 in each of the flow's views. On one netlist the flow read them 17.6 ps worse than sign-off on
placement estimates, 14.7 ps on global routes and 10.9 ps on its own extraction, and never more than
1.8 ps better, so the estimates were not the cause of 1.1's +163.4 ps. The cause was repair. Its aim
lies 1 to 1.5% of the period past its margin on a placement, and below that aim it resizes whole
cones, so 1.1's margin of 35 ps lifted the worst paths by more than 100 ps and made 12,373 cells
SLVT. The margins now follow the table (20 ps after the tree, 25 ps at global route, 30 ps of setup
and 12 ps of hold in the functional ECO round), repair leaves SLVT to the clock network, and the
sign-off goals ask for 30 ps of setup and 5 ps of hold.

=================================  ===========================  ===========================  ===========================
figure                             1.2 (R31)                    1.1 (R24)                    1.0 (R18)
=================================  ===========================  ===========================  ===========================
power at the workload, TT          48.70 mW                     48.29 mW                     79.74 mW
macros, registers, clock, logic    36.12 / 6.26 / 5.42 / 0.90   36.11 / 6.25 / 4.84 / 1.09   57.16 / 13.93 / 7.60 / 1.06
leakage at TT                      1.73 mW                      1.87 mW                      1.72 mW
leakage at SS (own check)          2.12 mW                      2.76 mW                      not measured
SLVT share                         1.27%, no data cell          15.0%                        0.92%
spare cells                        86 groups, 860 cells         none                         none
setup, func, SS                    +39.5 ps                     +163.4 ps                    +35.2 ps
hold, func, FF                     +10.9 ps                     +5.5 ps                      +3.7 ps
hold, shift, FF                    +8.0 ps                      +7.0 ps                      +7.7 ps
insertion, SS                      330.8 ps                     319.5 ps                     322.8 ps
static IR, VDD/VSS/VDDPLL          0.59 / 1.29 / 0.73%          0.59 / 1.29 / 0.73%          0.98 / 1.50 / 0.73%
standard cells placed              83,853                       82,464                       93,517
throughput                         231.74 Msamples/s            231.74 Msamples/s            231.74 Msamples/s
=================================  ===========================  ===========================  ===========================

The leakage at SS of 1.1 is the project's check on R25's layout. Leakage at TT stays 0.0126 mW over
1.0's 1.72 mW and is open in ``signoff/pending``: the SRAM views give 1.6757 mW and the SLVT clock
network 0.0436 mW, which leaves less for the data cells than their RVT cells leak. The clock
network, with the 493 clock gates that clock gating brought, stays SLVT for the insertion limit. The clock network's
power rose by 0.58 mW with the spare flops on the core clock root.

New weaknesses beside those of 1.1 below: the spare groups take 0.79% of the standard-cell area,
under the 1% starting point, with every logic cell within 20.4 um of a group; the equivalence
check's self-test finds its planted difference only through its search without synthesis's stages,
in 534 s against a wall of 600 s, and is not part of CI; the step that takes the spares and the
lockup latch out of the netlist before the proof is trusted, not proved, and holds with ``scan_en``
at 0; the RTL check still holds 47 of 53,047 compare points by random cycles.

The files of the release, built by R32 from b71a59b:

.. list-table:: Files of release 1.2
   :header-rows: 1
   :widths: 24 6 9 13 48

   * - file
     - run
     - commit
     - bytes
     - SHA-256
   * - ``eco.gds``
     - R32
     - b71a59b
     - 162,324,716
     - 5e9f0609901ee403612817c3808db5bd64c6d31adcf91850843971e8b3310bc0
   * - ``edec.lef``
     - R32
     - b71a59b
     - 148,630
     - ee9adedcb29405680fe2c9a194dcababa1f4da7ba12963c868ccab1819bdd0c6
   * - ``edec_slow.lib``
     - R32
     - b71a59b
     - 339,133
     - 1074da06e7c3814d611bd2882ce5783f91a5a9f23c4b212d5c5a410e49a5953a
   * - ``edec_typical.lib``
     - R32
     - b71a59b
     - 330,753
     - 88a7dd08caf9bccab87c4aa39aafb06802a6966123fd349f1484d4833850b06d
   * - ``edec_fast.lib``
     - R32
     - b71a59b
     - 328,576
     - 2f3d4a99bf533012b365f16366d4916c0e1a9d0b909c28793ce9be08c1098a7d
   * - ``edec.v``
     - R32
     - b71a59b
     - 11,101,506
     - 885b615a480e7f83ac196021fd22d9778f2631b443dd55366214a8b365af745e
   * - ``edec.spef``
     - R32
     - b71a59b
     - 95,165,558
     - 6fdfaad0628a7d51dcb48853a889e12c6cb7f9c9cb5b8373695f76c6a44e51d9
   * - ``edec.sdc``
     - R32
     - b71a59b
     - 4,624
     - dd3e6d3bb70a95b418f18a90a86010a96d759ac95ba2bc2fca54e0713cb9c1ef
   * - ``constraints/edec_func.sdc``
     - R32
     - b71a59b
     - 4,688
     - 05af0f7cfce8821f6120721a3dff95564057e395d2d4e7237f121faf8af71e30
   * - ``constraints/edec_shift.sdc``
     - R32
     - b71a59b
     - 3,406
     - 8103110ae94dbabc5acfcb2e32de02f58ed795559ead503e6fa79039a698d5ec

The PLL's views (``views/edec_pll/``) are those of 1.0, unchanged. Release 1.1 stays buildable from
its commit 0d8cfdc (``git checkout 0d8cfdc``, then ``make gds views`` or ``make signoff`` into an
empty ``build/``).

Version 1.1
-----------

Version 1.1 cuts the block's power at the sustained workload from 79.74 to 48.29 mW at the typical
corner, with the same function, on the outline, floorplan, bump map and grid of 1.0. Synthesis
puts clock gates in front of groups of registers that share an enable (456 gates for 9,330 of the
17,300 register bits), and each SRAM wrapper has a gate of its own that opens only in cycles that
may access the memory. The RTL change and its reason are listed under RTL freeze in the
specification. The release is the layout of commit 0d8cfdc: the whole run R24
(``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of 4b4d730, whose layout inputs
are the same) signed it off with SIGNOFF PASS, and R25 is the release run
(``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean checkout of 0d8cfdc with an empty
``build/``). R25 rebuilt everything from synthesis to the views in an empty
``build/`` (the hand-off DEF, SHA-256 2c13a4c5..., and the GDS equal to R24's byte for byte, and
the views equal to the committed ones), then ran ``signoff run -j 8 --release signoff/edec.toml``
and ended SIGNOFF PASS with 31 checks passed, among them lock, the five planted faults and
``record`` (20 of 20 figures within tolerance of R24's), and frozen, antenna and levels not
applicable. ``make signoff`` then passed the project's own checks on the same layout and exited 0.
The whole of it took 67 minutes at ``-j 8``.

The budget came from the power split of the 1.0 layout (R20, ``runs/r20_power_split.rst``), and the
project's goal on ``power_mw`` is at most 50 mW. The SRAMs' saving is what their models charge on
each clock edge whatever the chip enable, so it is an upper bound for a real memory.

=============================  ===========================  ===========================
figure                         1.1 (R24)                    1.0 (R18)
=============================  ===========================  ===========================
power at the workload, TT      48.29 mW                     79.74 mW
macros                         36.11 mW                     57.16 mW
registers                      6.25 mW                      13.93 mW
clock network                  4.84 mW                      7.60 mW
logic                          1.09 mW                      1.06 mW
cells by sign-off's count      71,136                       83,609
standard cells placed          82,464                       93,517
clock gates                    500 (5 unit, 495 leaf)       5
tree builder's buffers         481                          810
insertion, SS / TT / FF        319.5 / 252.0 / 217.2 ps     322.8 / 254.5 / 219.0 ps
skew, SS / TT / FF             40.0 / 34.7 / 32.8 ps        46.3 / 38.6 / 35.3 ps
setup, func, SS                +163.4 ps                    +35.2 ps
hold, func, FF                 +5.5 ps                      +3.7 ps
hold, shift, FF                +7.0 ps                      +7.7 ps
static IR, VDD/VSS/VDDPLL      0.59 / 1.29 / 0.73%          0.98 / 1.50 / 0.73%
SLVT share                     15.0%                        0.92%
throughput                     231.74 Msamples/s            231.74 Msamples/s
=============================  ===========================  ===========================

Open in 1.1 (``signoff/pending``): the project's equivalence check of the placed netlist against the
RTL, a CI step, and its self-test give no answer on the clock-gated netlists, where the same RTL
without gates is proved (``runs/r21_r25_clock_gating.rst``); sign-off's equiv and rtl checks pass.
New weaknesses beside those of 1.0 below: shift hold at FF is 0.7 ps below 1.0's; the setup repair
to 35 ps took the SLVT share to 15.0% and leakage at TT from 1.72 to 1.87 mW; one mutant survives,
a reset input of a lane 0 SRAM gate, which changes only when a macro sees an edge in reset; the
SRAM gates open on registered supersets of their chip enables, so the table and tree gates open in
38% of the cycles against 19% and 26% of accesses; synthesis still warns of an unknown before each
gate's OR cell from power-up (FLOW-064), which the reset overrides.

The files of the release, built by R25 from 0d8cfdc:

.. list-table:: Files of release 1.1
   :header-rows: 1
   :widths: 24 6 9 13 48

   * - file
     - run
     - commit
     - bytes
     - SHA-256
   * - ``eco.gds``
     - R25
     - 0d8cfdc
     - 162,013,774
     - 1d3ab0f6e29cb5ab15a18f495c199104de7bfcc34ba4dc0d842a566104db26b7
   * - ``edec.lef``
     - R25
     - 0d8cfdc
     - 148,630
     - ee9adedcb29405680fe2c9a194dcababa1f4da7ba12963c868ccab1819bdd0c6
   * - ``edec_slow.lib``
     - R25
     - 0d8cfdc
     - 340,282
     - 935a4d4655800f67ba14711948d5cd52f69ef0f0077eff3bd4baff76a5e68f84
   * - ``edec_typical.lib``
     - R25
     - 0d8cfdc
     - 338,817
     - 9dd4f980dd800333c78f6ad281802175eccf6e5de65cffc301184715c0222efc
   * - ``edec_fast.lib``
     - R25
     - 0d8cfdc
     - 331,018
     - 576a997b5fe99ab1e745302f8547e1113934155b3ec24b7acb623f1fd0e4a1bd
   * - ``edec.v``
     - R25
     - 0d8cfdc
     - 10,959,130
     - 2091d7c5175c96091b770b0fe410ddad88bafca74f47d4f307db2ea37270eee8
   * - ``edec.spef``
     - R25
     - 0d8cfdc
     - 94,330,971
     - febf82dac267180e352ada29ce301c136b31a48476d1f9d8e8a1448f95ec6c3d
   * - ``edec.sdc``
     - R25
     - 0d8cfdc
     - 4,624
     - dd3e6d3bb70a95b418f18a90a86010a96d759ac95ba2bc2fca54e0713cb9c1ef
   * - ``constraints/edec_func.sdc``
     - R25
     - 0d8cfdc
     - 4,688
     - 05af0f7cfce8821f6120721a3dff95564057e395d2d4e7237f121faf8af71e30
   * - ``constraints/edec_shift.sdc``
     - R25
     - 0d8cfdc
     - 3,406
     - 8103110ae94dbabc5acfcb2e32de02f58ed795559ead503e6fa79039a698d5ec

The PLL's views (``views/edec_pll/``) are those of 1.0, unchanged.

Release 1.0 stays buildable from its commit 7f6c4e5 (``git checkout 7f6c4e5``, then ``make gds
views`` or ``make signoff`` into an empty ``build/``).

Version 1.0.1
-------------

Version 1.0.1 changes documents only. The integration notes and the clock tree document, which an
integrator times the block from, now give the figures of the released layout, measured again in
R20 on a rebuild of it (``runs/r20_handoff.rst``), where they still gave those of an earlier
layout. The corrected notes are in commit a75b514. The layout, the views and ``runs/signoff.csv``
are those of 1.0, unchanged.

Version 1.0
-----------

Version 1.0 of Bushchat-EDEC is the three-lane block at 850 MHz: the JPEG XL modular-mode
entropy decoder with its own PLL, flat in ASAP7, on a 224.964 x 245.16 um outline with 13 SRAMs
and the PLL as black boxes. The RTL is frozen at commit b7f1c0f. The release is the layout of
commit 7f6c4e5: the whole run R18 (``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean
checkout) signed it off with SIGNOFF PASS, and R19 is the release run
(``make signoff SIGNOFF_ARGS="--release -j 8"`` in another clean checkout of 7f6c4e5 on a newly
installed machine, which rebuilt the layout from synthesis on and then ran
``signoff run -j 8 --release signoff/edec.toml``, applying the release bars and planting the block's
own faults). R19 ended SIGNOFF PASS with 30 checks passed, the five faults among them, and lock,
frozen, antenna and levels not applicable.

Contents
~~~~~~~~

The layout files come from ``make gds`` and ``make views`` (``build/backend/``), the others from
the repository.

======================================  =========================================================
file                                    content
======================================  =========================================================
``eco.gds``                             the hand-off layout after the ECO rounds. The 13 SRAMs and
                                        the PLL are empty cells, to be replaced by their own
                                        layouts when the chip is merged
``edec.lef``                            the abstract
``edec_slow.lib``                       timing model, SS, on the slow extraction
``edec_typical.lib``                    timing model, TT, on the slow extraction (ASAP7 has one
                                        set of RC rules)
``edec_fast.lib``                       timing model, FF, on the fast extraction
``edec.v``                              the netlist, without fillers, taps and decaps
``edec.spef``                           the parasitics of the slow extraction
``edec.sdc``                            the functional constraints as the view session read them,
                                        without the driving cells
``constraints/edec_func.sdc``,          the constraints of the functional and shift modes
``constraints/edec_shift.sdc``
``views/edec_pll/edec_pll.lef``,        the PLL's abstract, its timing models at SS, TT and FF and
``edec_pll_ss.lib``, ``_tt.lib``,       its black-box netlist, written by us from the clock team's
``_ff.lib``, ``edec_pll.v``             data sheet and not from a layout
======================================  =========================================================

The timing models carry arcs for the register port only, so the stream ports are timed by the
port budgets of "Integration notes", which also give the pins, bumps, PLL supply, firmware sequence
and scan chains.

Each file of the release is named below with the run that made it, the commit it was built from,
its size and its SHA-256. The GDS, DEF and SPEF are rebuilt by ``make``; ``make signoff`` in a
clean checkout rebuilt R14's layout byte for byte (R15), and R16's layout in the same way (R17, at
359fd40, with every file below equal but the GDS). The GDS has been written without dates since
c904d84; R16's and R17's differed in their header dates alone, and R18 wrote the one below. R19
rebuilt every file of the table from an empty ``build/`` on a newly installed machine and gave the
same bytes. The PLL's
Liberty files carry no leakage, since sign-off adds the data sheet's 4 mW as the macro's power.

.. list-table:: Files
   :header-rows: 1
   :widths: 24 6 9 13 48

   * - file
     - run
     - commit
     - bytes
     - SHA-256
   * - ``eco.gds``
     - R18
     - 7f6c4e5
     - 170,737,010
     - a5e4cbeace3ca20c5d73e6f92a8656e28ef6fcfa3f7104c077bed5c2630b7697
   * - ``edec.lef``
     - R18
     - 7f6c4e5
     - 148,625
     - faecffd25f156fbed2d69ca63ac956d3e59013156cfbf47b773c29295dfd229f
   * - ``edec_slow.lib``
     - R18
     - 7f6c4e5
     - 330,680
     - 2939abea57f1966822e44ab6fa3a9761606c299cb59b9f0b36bbce958200c00c
   * - ``edec_typical.lib``
     - R18
     - 7f6c4e5
     - 330,991
     - 948e0da1ccb70463929c19755ea8c3ef6a24120e2f3ce8d5fdc54b04c1cf7cfb
   * - ``edec_fast.lib``
     - R18
     - 7f6c4e5
     - 329,955
     - 6fda659f1f6915f9a5dd7760d2fafcc2a36a3c75ab2eccb0aa81e9a917174c78
   * - ``edec.v``
     - R18
     - 7f6c4e5
     - 12,512,719
     - d10acafb315a8403dba3ba16664b61d29ef6d6fb2b95432f00855bb8efb25666
   * - ``edec.spef``
     - R18
     - 7f6c4e5
     - 104,081,914
     - 1fac4d5ae7e6d5172fcb5b87a4cd1e0bcfa8df70e563e6ccd9c357616879646e
   * - ``edec.sdc``
     - R18
     - 7f6c4e5
     - 4,546
     - e394d1c8d882a016ce67327438d9b663768f62cbc6588cd64d1ca438bd42b8d5
   * - ``constraints/edec_func.sdc``
     - R18
     - 7f6c4e5
     - 4,610
     - b98a703ef8b568a45d2ad1e8c4565625ceb74f4ae8f88cb001b9a4f3bba1503e
   * - ``constraints/edec_shift.sdc``
     - R18
     - 7f6c4e5
     - 3,247
     - 4d8248c50f2d64be084539bfdca19de5d46597c24183537ca893109e3075f44e
   * - ``views/edec_pll/edec_pll.lef``
     - R18
     - 7f6c4e5
     - 5,120
     - aaca5c1dc7972d112d7cb457360118335eacdf34c3d437c5ddcb3fe9b4f8db11
   * - ``views/edec_pll/edec_pll_ss.lib``
     - R18
     - 7f6c4e5
     - 4,736
     - 629d36e28234747dec6834e0793992834f80e94467be1e346ab2f4d710acffa3
   * - ``views/edec_pll/edec_pll_tt.lib``
     - R18
     - 7f6c4e5
     - 4,719
     - 312aa922777e2c684706fcb06250d747b3c14f7972dae1c05014f0b825c8b054
   * - ``views/edec_pll/edec_pll_ff.lib``
     - R18
     - 7f6c4e5
     - 4,720
     - 8f6b9436b6e694ada1746a86b18b5e752296fb2c53e5159b7c66be6720cd7cfe
   * - ``views/edec_pll/edec_pll.v``
     - R18
     - 7f6c4e5
     - 265
     - 803a1c41e6ea21660f36508730f9522247e5615bd18e8966e3e02dd80627aeba

What is signed off
~~~~~~~~~~~~~~~~~~

R18 ended SIGNOFF PASS with 29 checks passed and none failed: lock, rebuilt, size, design,
structure, crossings, equiv, rtl, lvs, drc (no violation on 115 of the die's 575 windows),
placement, macros, grid, routing, power, ir, electrical, parasitics, slack, corners, clocks, sdc,
constrained, exceptions, bench, coverage (96.0% of lines, 95.5% of branches), mutants (28 of 30,
control 20 of 20), gatesim (24 of 24 items) and goals. The project's own checks passed on the same
layout. R19, the release run, passed the same 29 checks and ``faults`` (5 of 5 planted faults
caught: a standard cell in the PLL keep-out, caught by ``placement`` and by ``make check-keepout``;
VDDPLL joined to VDD, caught by the floorplan check on the routed design; the lock synchronizer
bypassed, caught by ``crossings``; an extra cycle in the sample loop, caught by the workload's
throughput run against the goals), and ``record`` found each of the 20 recorded figures within its
tolerance. Its lock check was not applicable, since the locked limits did not lie beside that
checkout; ``signoff run --only lock`` in the same checkout, with them beside it, passed 2 of 2
items. Its main figures, equal in R18 and R19:

===========================================  ============================================
figure                                       R18 and R19
===========================================  ============================================
setup, func, SS / TT / FF                    +35.2 / +295.1 / +365.3 ps
hold, func, FF / TT / SS                     +3.7 / +17.8 / +32.5 ps
hold, shift, FF                              +7.7 ps
static IR, VDD / VSS / VDDPLL                0.98% / 1.50% / 0.73% (limit 2%)
core clock insertion and skew, SS            322.8 ps and 46.3 ps (limits 350 and 80 ps)
SLVT                                         0.92% (limit 25%)
throughput                                   77.25 Msamples/s a lane, 231.74 with three
power at the workload, TT                    79.7 mW, 57.2 mW of it in the macros
outline                                      224.964 x 245.16 um, 55,152 um2
===========================================  ============================================

What stays open
~~~~~~~~~~~~~~~

Nothing: ``signoff/pending`` is empty and no check failed in R18 or R19. What the checks left out
or estimated is listed under the weaknesses below.

Known weaknesses
~~~~~~~~~~~~~~~~

These stand even when the release run passes:

- The PLL's views are ours, from the clock team's data sheet, and the SRAMs' timing views are
  typical only, so every figure that rests on them (macro timing, power, the static IR drop) is
  an estimate. The PLL's lock time and divider ranges are not in its views.
- The timing models have no arcs for the stream ports or ``clk_core_out``, because the core
  clock starts at the PLL pin inside the block and no port reaches it.
- Hold at FF has 3.7 ps (func) and 7.7 ps (shift) in hand at sign-off (R18); the flow's
  extraction reads 10% more capacitance than sign-off's and hold up to 3.6 ps better.
- The netlist simulations run without delays, so shift timing rests on static timing alone, and
  scan capture is timed in no mode of its own, so its hold between the register file's clock
  tree and the core's is not checked.
- Two mutants survive (lane 0's clock-gate test enable stuck at 1, the merge unit's busy term in
  its clock enable stuck at 1); no test or proof answered them.
- DRC ran on 115 of 575 windows in R18, and 109,618 markers in rules that stock blocks break too
  were not judged. LVS traced metal and vias to the cells' pins with the macros as their LEF pins, because
  the kit has no LVS deck.
- Sign-off held the clock trunk's nets to the LEF's spacing, not to their doubled spacing (R08).
- The model is checked against 182 files of the JPEG XL reference encoder with no mismatch (the
  CI step described in the verification plan), but not against an independent decoder, and the
  encoder never reached reason 11 or prefix codes of 64 symbols or fewer.
- The testbench runs three lanes only, never fills the flag FIFO past eight entries, and never
  loses lock with the core clock running.
- The RTL check held 506 (R18) and 67 (R19) of its 52,804 compare points by 64 random runs of
  20,000 cycles, not by proof (its own note in each run); the share differed between these two runs,
  made on two machines from the same inputs.
- The cell count is 1.7 times the plan's estimate (R01), which sets the larger outline.
- The reference encoder's stream for the effort-1 case ``jxl_flag_prefix`` differed between two
  machines with the same cjxl version (a global section of 475 and of 459 bytes), so for that case
  the regeneration test compares the register writes, expected samples and flags, not the stream;
  the bench runs the committed stream.
