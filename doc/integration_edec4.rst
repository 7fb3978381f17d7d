Integration notes of edec4
==========================

The level ``edec4`` is the decoder with four lanes and 17 SRAMs on a 260.334 x 260.55 um die. It is
the RTL of ``edec`` built with ``LANES`` = 4, so its ports, clocks, register map, PLL and test modes
are those of release 1.2. The specification chapter "Four-lane derivative edec4" derives its
outline, floorplan, clock tree, grid and power budget, and "Interface" lists what a fourth lane
changes at the ports (``cs_req[3]``, ``cs_tdest`` = 3, CORE_STATE[3]). These notes give what the
chip must provide around edec4 where it differs from release 1.2. Wherever they say nothing else,
"Integration notes" holds for both levels.

Figures name the run that made them. Those of edec4 come from R47 unless a row names another run:
the closure layout of f1e27ca and 811f27a (R42), rebuilt from an empty ``build/`` at 895bc1c by
``make gds views LEVEL=edec4`` (R46, DEF 4c6c3e86..., GDS 405406f0..., the sums in
``views/edec4/SHA256SUMS``), its whole sign-off run ``signoff run -j 8 --record signoff/edec4.toml``
at 895bc1c, which ended SIGNOFF PASS with 29 checks, and the project's own checks on the same
layout. Its placement and clock tree are those of R39, the first full pass, so a row that names R39
gives a figure that R47 did not read again and that the same placement and tree carry. The views
committed in ``views/edec4/`` are those of this layout (sign-off's ``rebuilt`` check). edec4 is the
layout of release 2.0: its release run R49, from a clean checkout of 19d44b2, rebuilt it byte for
byte and ended SIGNOFF PASS with the six planted faults caught and the record equal to R47's.

Pins
----

Pins use the layers of ``edec``: M4 on the west and east edges, M5 on the north and south edges,
M1 to M7 for signals inside the block and M8 and M9 for supply only. The pin placer chooses the
positions inside each window, so the LEF in ``views/edec4/`` is the reference for them. The windows
of the stream and register ports are those that the floorplan check holds them to, and the scan pins
stand in the logic strips that the floorplan gives them.

=====  ==============================  =====  ====================  ====================  =====
edge   ports                           layer  window                placed                run
=====  ==============================  =====  ====================  ====================  =====
north  ``cs_*`` (154 pins)             M5     x = 65.1 to           x = 118.7 to          R47
                                              195.3 um              145.7 um
east   ``smp_*`` (187 pins)            M4     y = 130.3 to          y = 188.9 to          R47
                                              260.6 um              215.7 um
west   ``reg_*`` (76 pins),            M4     y = 40.0 to 90.0 um   y = 40.0 to 89.9 um   R47
       ``ref_clk``, ``clk_core_out``,
       ``rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``
south  ``scan_in[15:0]``               M5     lane 1's logic strip  x = 93.9 to 122.0 um  R47
south  ``scan_out[15:0]``              M5     lane 3's logic strip  x = 220.5 to          R47
                                                                    223.5 um
=====  ==============================  =====  ====================  ====================  =====

On the west edge ``ref_clk`` and ``scan_clk`` sit lowest (y = 40.0 and 41.6 um), ``test_mode`` and
``clk_core_out`` at y = 50.6 and 50.7 um, and ``scan_en``, ``rst_n`` and the register port from
y = 78.8 um up. North and south pins keep clear of the 98 M5 supply straps, and the floorplan check
found none within 0.15 um of one (R47).

Clocks
------

The clocks, their periods and loads, the crossings between ``clk_core`` and ``ref_clk`` and the
buffer of its own that drives ``clk_core_out`` from the root are as in "Integration notes", section
Clocks. The core tree comes from the same script with one arm for each lane column and regional
copies of the lane gates ("Four-lane derivative edec4", section Clock tree). Its limits are also
those of ``edec``: at most 350 ps from the PLL's ``clk_out`` pin to every register and SRAM clock
pin, 80 ps of skew, and the stream ports' registers within 5% of the period (58.8 ps) of their
mean arrival.

The arrivals that the chip's clock budget needs, from the PLL pin:

=======================================================  ==========  ==========  ==========  =====
figure                                                   SS          TT          FF          run
=======================================================  ==========  ==========  ==========  =====
latest of the 21,481 sinks (insertion)                   332.2 ps    263.9 ps    228.3 ps    R47
earliest sink                                            291.5 ps    228.3 ps    193.4 ps    R47
skew                                                     40.7 ps     35.6 ps     34.9 ps     R47
mean of all sinks                                        313.8 ps    247.2 ps    212.5 ps    R47
mean of the 569 port registers                           289.5 ps    228.8 ps    197.2 ps    R47
farthest port register from that mean                    12.0 ps     13.1 ps     13.9 ps     R47
edge at the ``clk_core_out`` pin                         57.1 ps     44.3 ps     37.5 ps     R39
insertion from ``clk_core_out`` to the port registers'   232.3 ps    184.5 ps    159.7 ps    R39
mean
=======================================================  ==========  ==========  ==========  =====

The chip builds the neighbours' tree from ``clk_core_out`` so that their registers see the edge at
the port registers' mean arrival, and the port budgets below count from that mean. That tree must
therefore take the time in the last row, the difference of the two rows above it. Insertion and skew
come from ``make check-clock LEVEL=edec4`` on late arrivals with the 5% derate, and the port
registers' figures from sign-off's clocks check. The latest sink at every corner is lane 3's
``u_symdec.group_reg[1]``. The farthest port register is the merge unit's ``sample_count[28]``,
after the mean. The worst clock slew at a register is 51.1 ps at TT, against a limit of 60 ps (R47).

Port budgets
------------

The budgets, and the time that they leave inside the block, are those of ``edec`` ("Integration
notes", section Port budgets). Each delay counts from the mean arrival of its clock at the port's
registers, which the constraints take from sign-off's SDC library (``at_mean_arrival``), corner by
corner:

==============================  =====  ========================================================
ports                           mode   constraint
==============================  =====  ========================================================
``cs_t*`` in, ``smp_tready``    func   input delay 0 to 470 ps from the mean arrival of
                                       ``clk_core``
``cs_tready``, ``cs_req``,      func   output delay 0 to 620 ps from the same mean
``smp_t*`` out
``reg_*`` in and out            func   input and output delay 0 to 11.7 ns from the mean
                                       arrival of ``ref_clk``
``scan_in``, ``scan_out``       shift  input and output delay 0 to 2 ns from the mean arrival
                                       of ``scan_clk``
``scan_in``, ``scan_out``       func   at most one core period without clock latency, no
                                       hold check
``rst_n``                       both   at most one period of the mode's clock to the
                                       registers without clock latency, no hold check
stream and register ports       shift  at most 10 ns without clock latency, no hold check
every input and output          both   driven by a BUFx4_ASAP7_75t_R, 10 fF of load
==============================  =====  ========================================================

In the timing of R39 the mean is carried by the register whose clock arrives nearest to it, given as
the delay's reference pin. At SS that is lane 1's ``u_loop.u_rows.top_right[14]``, at 289.5 ps.
The SDC is ``constraints/edec_func.sdc`` and ``constraints/edec_shift.sdc``, the same files as for
``edec``, and ``views/edec4/edec.sdc`` is the functional one without the driving cell. The timing
models in ``views/edec4/`` carry arcs for the register port alone, so the chip times the stream
ports against these budgets, as for ``edec``.

The port timing at sign-off:

================================================  ==========  ==========  ==========  =====
figure                                            SS          TT          FF          run
================================================  ==========  ==========  ==========  =====
mean arrival of ``ref_clk`` at its 338 port       194.0 ps    149.7 ps    125.9 ps    R47
registers, from the port
farthest of those from their mean (at most        1.5 ps      2.4 ps      3.4 ps      R47
1,302 ps)
input setup slack (``smp_tready``)                +93.4 ps    +280.8 ps   +386.0 ps   R47
input hold slack (``smp_tready``)                 +79.3 ps    +39.1 ps    +19.3 ps    R39
output setup slack (``cs_req[0]``)                +123.9 ps   +262.0 ps   +337.8 ps   R47
output hold slack                                 +139.0 ps   +92.9 ps    +63.7 ps    R47
worst functional hold                             +33.7 ps    +21.0 ps    +10.8 ps    R47
================================================  ==========  ==========  ==========  =====

Of the stream ports, ``smp_tready`` has the least margin on both sides. Its worst setup path ends at
the merge unit's ``sample_count[28]`` and its worst hold path at ``u_merge.smp_tdata[70]``, so a
sample receiver must not change ``smp_tready`` before the mean arrival. At SS a register port input
has the worst input hold, ``reg_wdata[14]`` with +73.0 ps. The worst output setup path starts at a
copy of the core reset synchronizer's last stage (``u_clocking.u_core_reset_sync.last[1]``), and
``smp_tvalid`` follows from the next copy with +132.8 ps at SS. The worst output hold is
``smp_tdata[118]`` at SS and ``cs_req[1]`` at TT and FF. The worst functional hold is a path into a
scan flop's SI pin in lane 3, in its row logic at SS and TT and in its packer at FF. The worst
functional setup, at SS, is +37.2 ps from lane 1's table SRAM to a register of its symbol decoder.

Supplies and bumps
------------------

The supplies, the pads of five M9 fingers, the M8 and lower straps and the PLL region's grid follow
the rules of ``edec`` ("Integration notes", section Supplies and bumps). The bump lattice keeps its
50 um pitch on the larger die, which gives VDD a fifth column:

======  =====  ======================================  ===========================  =====
rail    bumps  centres (um)                            landing                      run
======  =====  ======================================  ===========================  =====
VDD     25     x = 45, 95, 145, 195, 245 and           16 x 16 um pad of five M9    R39
               y = 25, 75, 125, 175, 225               fingers, four at (45, 25)
VSS     20     x = 70, 120, 170, 220, same rows        16 x 16 um pad of five M9    R39
                                                       fingers
VDDPLL  2      (5, 35) and (25, 35), over the          the PLL's own M9 pins at     R39
               keep-out                                x = 5 and 25 um
======  =====  ======================================  ===========================  =====

No pad is cut by the die edge. Only the VDD pad at (45, 25) um loses its finger at x = 38 um to the
PLL region, as in ``edec``, where the five VSS pads at x = 220 um also lost one each. IR analysis
feeds VDD at 372 points, VSS at 300 and VDDPLL at 2 (``flow/bump_sources.py``, R39).

The abstract gives each digital rail's pin as the centre finger of each of its bump columns, on M9
from y = 0 to 260.55 um, the die's height: the grid cuts the M9 stripes and their pins back to the
die (R42). It also carries small VDD and VSS shapes where the M1 and M2 rails
and the M6 and M8 straps end at the east and west edges, and where the VSS M5 straps end at the
south edge. The supply is meant to enter at the bumps alone. ``VDDPLL``'s pins are the PLL's three
M9 straps at x = 5, 15 and 25 um, up to y = 39.4 um.

Static IR drop is taken as in ``edec``, at TT with the workload's power, the SRAMs and the PLL at
the specification's fixed figures and each supply fed at the points above, against 2% of the
supply (14 mV at 0.7 V):

======  ================  ===================================================  =====
rail    drop              worst point                                          run
======  ================  ===================================================  =====
VDD     0.59% (4.14 mV)   lane 0's tree macro, at its west edge (4.465,        R47
                          204.768) um
VSS     1.29% (9.05 mV)   the PLL (15, 15) um                                  R47
VDDPLL  0.73% (5.11 mV)   the PLL (15, 15) um                                  R47
======  ================  ===================================================  =====

These equal R31's figures for ``edec`` within 0.01 mV. The worst points are the same and so is the
lattice around them: lane 0's tree macro on the west edge lies 40 um from the VDD column at
x = 45 um, and the PLL's ground reaches bumps 50 um away. By grid layer (``checks/ir_budget.py`` on
R39's cell powers), VDD's worst drop lies 19% in the M9 straps and pads, 35% in M8 and its vias,
33% in the straps and vias from M7 to M5 and 13% in the SRAM's M4 pins. VSS's lies 69% in M9 and
31% in M8, and VDDPLL's lies all in M9.

PLL
---

The PLL, its keep-out, its supply and its views are as in "Integration notes", section PLL. ``make
check-keepout LEVEL=edec4`` found no standard cell within 10 um of it and no signal wire over it
(R47).

Power
-----

Sign-off takes power at TT over the activity of the sustained workload run (every lane busy,
308.99 Msamples/s, 165.7 us), without glitch power. The SRAMs and the PLL count what their Liberty
views charge plus the specification's fixed figures, 35.5 mW in all (3 mW for each of the four
2048 x 39 macros, 1.5 mW for each of the 13 other SRAMs and 4 mW for the PLL), so the figures are
estimates.

=====================================  ========  =====
group at TT                            power     run
=====================================  ========  =====
clock network                          7.52 mW   R47
registers                              8.02 mW   R47
logic                                  1.19 mW   R47
macros (17 SRAMs and the PLL)          46.24 mW  R47
total                                  62.96 mW  R47
=====================================  ========  =====

Sign-off computes power at TT only, and no run has taken the workload's power at SS or FF. Leakage
comes from ``make check-leakage LEVEL=edec4`` at TT and SS, and its TT figure equals sign-off's:

======  =================  =============  ==========  =========  =====
corner  SRAMs and the PLL  clock network  data cells  total      run
======  =================  =============  ==========  =========  =====
TT      2.1913 mW          0.0601 mW      0.0171 mW   2.2685 mW  R47
SS      2.1913 mW          0.3820 mW      0.2132 mW   2.7865 mW  R47
FF      not measured
======  =================  =============  ==========  =========  =====

The SRAMs and the PLL have typical views only, which the SS row uses as well. The 1,459 SLVT cells
(1.40% of the standard cells) all lie in the clock network. edec4's configuration holds power
to 65.0 mW and leakage to 2.30 mW at TT as goals, beside setup of at least 30 ps and hold of at
least 5 ps, and all eight goal items pass (R47). The split by unit and the reasons
for the goals are in "Four-lane derivative edec4", section Power.

Firmware sequence
-----------------

The bring-up, the flags, loss of lock and changes of frequency are as in "Integration notes",
section Firmware sequence, since the register map is the same. With four lanes ``cs_req[3]`` and
``cs_tdest`` = 3 serve lane 3, CORE_STATE[3] shows lane 3 busy, flags come from lanes 0 to 3 and
the merge unit takes the lanes 0 to 3 in turn ("Interface").

Test mode and scan
------------------

Test mode, the shift clock and the tester's timing are as in "Integration notes", section Test mode
and scan. The core test clock mux (``u_clocking.u_core_clock_mux.u_mux``, an SLVT AO22x2) stands at
(41.04, 41.31) um beside the PLL's ``clk_out`` pin, and the register file's
(``u_clocking.u_reg_clock_mux.u_mux``, RVT) at (7.61, 41.04) um on the west edge (R39). ``ref_clk``
and ``scan_clk`` enter through SLVT buffers at the west edge. ``test_mode`` = 1 sends
``scan_clk`` through both, and ``scan_en`` = 1 shifts.

==========  =========  ===================  ==============================================  =====
chains      flops      ``scan_out``         notes                                           run
==========  =========  ===================  ==============================================  =====
0           1,363      inverted             348 flops on ``ref_clk``, the lockup latch and  R47
                                            1,015 core flops
1 to 5      1,363      inverted                                                             R47
6 to 15     1,362      as shifted in                                                        R47
==========  =========  ===================  ==============================================  =====

The 16 chains hold 21,798 scan flops, the 97 spare flops among them. Each flop passes its inverted
output to the next, so the chains of odd length return the complement of what was shifted in.
Chain 0 opens with the register file and ``lock_armed`` and passes to the core's tree through
``scan_lockup_0``. ``make check-scan LEVEL=edec4`` ran 1,492 shifts through all 16 chains of the
hand-off netlist without delays and found no miss, and its self-test caught 3 of 3 bad inputs
(R47). Shift timing at sign-off:

==============================================  ==========  ==========  ==========  =====
figure                                          SS          TT          FF          run
==============================================  ==========  ==========  ==========  =====
shift hold slack                                +33.7 ps    +21.0 ps    +10.8 ps    R47
shift setup slack                               +4,679.5    +4,765.7    +4,815.6    R47
                                                ps          ps          ps
mean arrival of ``scan_clk`` at the 32 scan     320.6 ps    251.8 ps    215.7 ps    R47
port registers, from the port
farthest of those from their mean (at most      122.0 ps    98.8 ps     87.3 ps     R47
500 ps)
``scan_clk`` at the ``clk_core_out`` pin        90.3 ps     69.0 ps     57.5 ps     R39
==============================================  ==========  ==========  ==========  =====

The worst shift hold is a hop inside a chain, one flop's QN straight into the next flop's SI:
lane 3's ``u_loop.u_rows.north_east[4]`` into ``north_east[2]`` at SS and TT, and lane 3's
``u_packer.slot[7][12]`` into ``slot[0][14]`` at FF, where the capturing flop's leaf lags the
launching one by 34 ps under the same regional gate copy. The scan inputs, timed with ``scan_in``
changing right at the mean arrival of ``scan_clk``, are no longer among the ten worst shift-hold
paths at FF; in R39 they were, at +3.3 ps. A tester that drives ``scan_in`` 2 ns after the edge has
those 2 ns in hand as well. The worst shift setup is the half-cycle
path into the lockup latch. The scan port register farthest from the mean is chain 0's first flop,
``u_regs.rdata_q[15]``, on the register file's tree and early. Capture is timed in no mode of its
own and no simulation with delays has run, as for ``edec``.

Spare cells
-----------

edec4 carries 97 groups of spare cells for fixes in metal alone, 970 cells and 113.1 um2 in all
(0.70% of the standard-cell area), with no logic cell more than 20.6 um from a group (R47). The
lattice and the naming are those of "Bushchat-EDEC specification", section Spare cells. Lanes 0 to
3 have 19, 18, 17 and 18 groups, the setup unit 14, the merge unit 7, and the ingest unit and the
register file 2 each. Every group is laid out as in ``edec``, and a fix uses it as "Integration
notes", section Spare cells describes: it takes the nearest group of the unit that it changes, cuts
the inputs that it uses from the group's tie-low net, and rewires only the D input of a spare flop.
Each spare flop takes its clock from one of the free-running taps (the lanes' and the north band's)
and is a member of a scan chain, so a fix must leave its clock, SI and QN as they are.

``make check-spares LEVEL=edec4`` passed on the hand-off DEF and wrote the table below, and its
self-test refused a copy without the register file's groups (R47).

.. include:: spare_groups_edec4.rst

Differences from edec 1.2
-------------------------

==================================  ==============================  ==============================
item                                edec 1.2 (R31)                  edec4 (R47)
==================================  ==============================  ==============================
lanes, SRAMs                        3, 13                           4, 17
outline                             224.964 x 245.16 um             260.334 x 260.55 um
standard cells placed               83,853                          104,445
codestream pins' window             x = 56.2 to 168.7 um            x = 65.1 to 195.3 um
``scan_out``                        lane 2's strip                  lane 3's strip
bumps, VDD / VSS / VDDPLL           20 / 20 / 2                     25 / 20 / 2
core tree                           three arms, five unit gates     one arm a lane, nine copies
                                                                    of the lane gates, clock ECO
sinks on ``clk_core``               17,041                          21,481
insertion, SS / TT / FF             330.8 / 261.2 / 224.9 ps        332.2 / 263.9 / 228.3 ps
skew, SS / TT / FF                  38.1 / 31.6 / 30.0 ps           40.7 / 35.6 / 34.9 ps
port registers' mean, SS            287.9 ps                        289.5 ps
``ref_clk`` port registers' mean,   175.0 ps                        194.0 ps
SS
worst functional hold, FF           +10.9 ps                        +10.8 ps
shift hold, FF                      +8.0 ps                         +10.8 ps
scan chains                         1,085 and 1,086 flops, 3 to     1,362 and 1,363 flops, 0 to
                                    15 inverted                     5 inverted
spare groups                        86, 0.79%, 20.4 um              97, 0.70%, 20.6 um
throughput of the workload          231.7 Msamples/s                308.99 Msamples/s
power at the workload, TT           48.70 mW                        62.96 mW
leakage at TT                       1.73 mW                         2.27 mW
static IR, VDD / VSS / VDDPLL       0.59 / 1.29 / 0.73%             0.59 / 1.29 / 0.73%
state                               released                        released as 2.0 (R49)
==================================  ==============================  ==============================

Open items and known weaknesses
-------------------------------

These describe the layout of R47 (R42's, rebuilt in R46).

- Shapes past the die: the M1 and M2 rails of the first and last rows lie centred on the south and
  north edges, so half of each 18 nm rail, and the rails drawn in the cells of those rows, lie 9 nm
  outside the die; 46 of the 49 VDD straps on M5 end 23 nm past the north edge and 18 of the 49 VSS
  straps on M5 23 nm past the south edge, with their via stacks. ``make check-outline LEVEL=edec4``
  lists 28,555 such shapes in the hand-off GDS and fails. The abstract's obstructions reach from
  y = -0.023 to 260.573 um. The M9 stripes and pins are cut back to the die (R42); rows inset by one
  row at both edges removed every shape past the die but made the tree 22 ps later and were set
  aside (R41). ``edec`` 1.2 has 25,476 shapes of the same kind, which no check of its release
  judges.
- Clock insertion at SS is 332.2 ps, 2.8 ps inside the aim of 335 ps, and 17.8 ps inside the limit.
  The clock ECO that keeps it there picks its buffers by the flow's timing, so another layout may
  size other buffers, and the tree moves by tens of picoseconds with any change of placement (R41).
- Sign-off's RTL check pairs the regional copies of the lanes' unit clock gates with their original
  only when those are listed as retimed; R42's run without that entry failed ``rtl`` on five copies.
  With it, what they feed rests partly on random runs, and 68 of 66,601 compare points rest on
  20,000 random cycles, not on proof (R47). ``make check-gate-copies LEVEL=edec4`` holds each copy
  to its original's cell and input sources (9 of 9), and the placed netlist, before the tree, was
  proved equal to the RTL (``make equivalence LEVEL=edec4``).
- Setup at SS has 37.2 ps and hold at FF 10.8 ps in both modes, against goals of 30 and 5 ps. The
  worst setup path starts at a table SRAM whose clock arrives 60 ps after its capturing register's.
- The sample-loop bound of the bench leaves about 11 cycles a group stream of slack, and judges
  the workload case only. Mutant 21 survives at both levels, as for ``edec``.
- The DRC deck ran on 146 of the die's 729 windows in the whole run; two further draws widened the
  sample (see the release notes). It is not a full-die DRC.
- Power is computed at TT only. Leakage at SS takes the SRAMs' and the PLL's typical views, and
  leakage at FF is not measured. The power and leakage goals rest on the SRAMs' typical views.
- As for ``edec``, the PLL's views are ours, written from the clock team's data sheet, and hold
  between the register file's tree and the core's is not checked in capture.
