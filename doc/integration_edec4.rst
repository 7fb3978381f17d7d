Integration notes of edec4
==========================

The level ``edec4`` is the decoder with four lanes and 17 SRAMs on a 260.334 x 260.55 um die. It is
the RTL of ``edec`` built with ``LANES`` = 4, so its ports, clocks, register map, PLL and test modes
are those of ``edec`` 1.3, with the core reset of "Interface", section Resets. The specification
chapter "Four-lane derivative edec4" derives its outline, floorplan, clock tree, grid and power
budget, and "Interface" lists what a fourth lane changes at the ports (``cs_req[3]``,
``cs_tdest`` = 3, CORE_STATE[3]). These notes give what the chip must provide around edec4 where it
differs from ``edec``. Wherever they say nothing else, "Integration notes" holds for both levels.

Figures name the run that made them. Those of edec4 describe the layout of version 2.1, built in
R58 (DEF 2331a37b..., GDS b2dc1ce0..., the sums in ``views/edec4/SHA256SUMS``), and come from R59
unless a row names another run. R59 is the whole sign-off run ``signoff run -j 8 --record
signoff/edec4.toml`` on that layout, which ended SIGNOFF PASS with 29 checks, followed by the
project's own checks of ``make signoff``, which all passed. It planted no faults and compared no
record, as only a release run does. Version 2.1 builds the mended RTL on the outline, bumps and grid
of 2.0, stands the rows one row inside the north and south edges and drives the lanes' clock trees
straight from their gates (see Clocks). A figure that names R39, R42 or R47 was taken on the
layout of 2.0 and not read again on 2.1. The views committed in ``views/edec4/`` are those of this
layout (sign-off's ``rebuilt`` check).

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

In R47 the west edge had ``ref_clk`` and ``scan_clk`` lowest (y = 40.0 and 41.6 um), ``test_mode``
and ``clk_core_out`` at y = 50.6 and 50.7 um, and ``scan_en``, ``rst_n`` and the register port from
y = 78.8 um up. In R59 the floorplan check found every pin in its window, and no north or south pin
within 0.15 um of one of the 98 M5 supply straps.

Clocks
------

The clocks, their periods and loads, the crossings between ``clk_core`` and ``ref_clk`` and the
buffer of its own that drives ``clk_core_out`` from the root are as in "Integration notes", section
Clocks. The core tree comes from the same script with one arm for each lane column and twelve
regional copies of the lane gates, three for each lane. A region of a lane gate's loads splits while
it has more than 600 loads. Each lane's unit gate and its copies are ICGx4 cells and drive their
trees themselves, without the tree builder's root buffer ("Four-lane derivative edec4", section
Clock tree, and "Clock tree", section The four-lane level). Its limits are also those of ``edec``:
at most 350 ps from the PLL's ``clk_out`` pin to every register and SRAM clock pin, 80 ps of skew,
and the stream ports' registers within 5% of the period (58.8 ps) of their mean arrival.

The arrivals that the chip's clock budget needs, from the PLL pin:

=======================================================  ==========  ==========  ==========  =====
figure                                                   SS          TT          FF          run
=======================================================  ==========  ==========  ==========  =====
latest of the 21,621 sinks (insertion)                   339.7 ps    270.9 ps    235.7 ps    R59
earliest sink                                            288.1 ps    226.6 ps    192.2 ps    R59
skew                                                     51.5 ps     44.3 ps     43.6 ps     R59
mean of all sinks                                        312.4 ps    245.7 ps    210.9 ps    R59
mean of the 569 port registers                           287.5 ps    226.8 ps    195.1 ps    R59
farthest port register from that mean                    15.6 ps     15.6 ps     15.6 ps     R59
edge at the ``clk_core_out`` pin                         57.1 ps     44.3 ps     37.5 ps     R39
insertion from ``clk_core_out`` to the port registers'   232.3 ps    184.5 ps    159.7 ps    R39
mean
=======================================================  ==========  ==========  ==========  =====

The chip builds the neighbours' tree from ``clk_core_out`` so that their registers see the edge at
the port registers' mean arrival, and the port budgets below count from that mean. That tree must
therefore take the port registers' mean less the edge at ``clk_core_out``. R59 did not read the
edge at ``clk_core_out``, so the last two rows are R39's, whose port registers' mean was 289.5 ps at
SS, 2.0 ps later than R59's. Insertion and skew come from ``make check-clock LEVEL=edec4`` on late
arrivals with the 5% derate, and the port registers' figures from sign-off's clocks check. The
latest sink at every corner is lane 0's ``u_loop.u_rows.ahead[13]``. The farthest port register is
the merge unit's ``sample_count[17]``, after the mean. The worst clock slew at a register is
47.1 ps at TT, against a limit of 60 ps.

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

The constraints carry the mean on the register whose clock arrives nearest to it, given as the
delay's reference pin. In R39 that was lane 1's ``u_loop.u_rows.top_right[14]`` at SS, at 289.5 ps.
The SDC is ``constraints/edec_func.sdc`` and ``constraints/edec_shift.sdc``, the same files as for
``edec``, and ``views/edec4/edec.sdc`` is the functional one without the driving cell. The timing
models in ``views/edec4/`` carry arcs for the register port alone, so the chip times the stream
ports against these budgets, as for ``edec``.

The port timing at sign-off:

================================================  ==========  ==========  ==========  =====
figure                                            SS          TT          FF          run
================================================  ==========  ==========  ==========  =====
mean arrival of ``ref_clk`` at its 338 port       191.6 ps    147.6 ps    123.9 ps    R59
registers, from the port
farthest of those from their mean (at most        2.5 ps      2.1 ps      1.8 ps      R59
1,302 ps)
input setup slack (``smp_tready``)                +93.4 ps    +280.8 ps   +386.0 ps   R47
input hold slack (``smp_tready``)                 +79.3 ps    +39.1 ps    +19.3 ps    R39
output setup slack (``cs_req[3]``)                +103.5 ps   +244.5 ps   +321.3 ps   R59
output hold slack                                 +158.5 ps   +104.2 ps   +72.0 ps    R59
worst functional setup                            +37.3 ps    +244.5 ps   +321.3 ps   R59
worst functional hold                             +37.3 ps    +23.3 ps    +9.8 ps     R59
================================================  ==========  ==========  ==========  =====

R59's report does not give the input slacks port by port, so the two input rows are those of the
layout of 2.0. There ``smp_tready`` had the least margin of the stream ports on both sides, with its
worst setup path ending at the merge unit's ``sample_count[28]`` and its worst hold path at
``u_merge.smp_tdata[70]``, and at SS a register port input had the worst input hold,
``reg_wdata[14]`` with +73.0 ps (R47). In R59 the worst setup path into a register at FF starts at
``smp_tready``, +397.9 ps into ``u_merge.skid_beat[151]``, and the worst functional hold at FF is an
input path as well, +9.8 ps from ``cs_tvalid`` into ``u_ingest.capture_valid``. Neither a sample
receiver nor a codestream sender may therefore change its inputs before the mean arrival.

The worst output setup path at every corner runs from a copy of the core reset synchronizer's last
stage (``u_clocking.u_core_reset_sync.last[1]``) to ``cs_req[3]``, and at TT and FF it is the worst
functional setup of all. In R47 ``smp_tvalid`` followed from the next copy with +132.8 ps at SS. The
worst output hold is ``smp_tuser[26]`` at every corner. At SS and TT the worst functional hold is a
path into a scan flop's SI pin, at SS from the ingest unit's ``skid[1][119]`` into lane 0's bit
reader and at TT inside lane 2, from ``table_data_q[34]`` into its predictor. The worst functional
setup, at SS, is +37.3 ps from lane 0's table SRAM to a register of its symbol decoder
(``product_middle[23]``).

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
feeds VDD at 372 points, VSS at 300 and VDDPLL at 2 (``flow/bump_sources.py``).

The abstract gives each digital rail's pin as the centre finger of each of its bump columns, on M9
from y = 0 to 260.55 um, the die's height, since the grid cuts the M9 stripes and their pins back to
the die. It also carries small VDD and VSS shapes where the M1 and M2 rails and the M6 and M8 straps
end at the east and west edges, and where the VSS M5 straps end at the south edge. The supply is
meant to enter at the bumps alone. ``VDDPLL``'s pins are the PLL's three M9 straps at x = 5, 15 and
25 um, up to y = 39.4 um.

The rows stand one row inside the north and south edges, so no rail, strap, via or cell reaches
past the die, and the abstract's obstructions cover the die exactly. ``make check-outline
LEVEL=edec4`` finds no shape past the die in the hand-off GDS.

Static IR drop is taken as in ``edec``, at TT with the workload's power, the SRAMs and the PLL at
the specification's fixed figures and each supply fed at the points above, against 2% of the
supply (14 mV at 0.7 V):

======  ================  ===================================================  =====
rail    drop              worst point                                          run
======  ================  ===================================================  =====
VDD     0.68% (4.76 mV)   the ``ref_clk`` input buffer on the west edge        R59
                          (0.297, 40.23) um
VSS     1.30% (9.08 mV)   the PLL (15, 15) um                                  R59
VDDPLL  0.73% (5.11 mV)   the PLL (15, 15) um                                  R59
======  ================  ===================================================  =====

VSS and VDDPLL keep their worst point at the PLL, whose ground reaches bumps 50 um away, and their
drops moved by 0.03 mV at most from those of 2.0 (R47). VDD's worst point is now the SLVT buffer
that takes ``ref_clk`` in at the west edge, about 45 um from the VDD column at x = 45 um. On the
layout of 2.0 it was lane 0's tree macro at its west edge (4.465, 204.768) um, with 4.14 mV, and
there ``checks/ir_budget.py`` on R39's cell powers put 19% of the drop in the M9 straps and pads,
35% in M8 and its vias, 33% in the straps and vias from M7 to M5 and 13% in the SRAM's M4 pins. By
the same split VSS's drop lay 69% in M9 and 31% in M8, and VDDPLL's all in M9 (R39).

PLL
---

The PLL, its keep-out, its supply and its views are as in "Integration notes", section PLL. ``make
check-keepout LEVEL=edec4`` found no standard cell within 10 um of it and no signal wire over it.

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
clock network                          8.51 mW   R59
registers                              8.09 mW   R59
logic                                  1.33 mW   R59
macros (17 SRAMs and the PLL)          46.24 mW  R59
total                                  64.17 mW  R59
=====================================  ========  =====

Sign-off computes power at TT only, and no run has taken the workload's power at SS or FF. Leakage
comes from ``make check-leakage LEVEL=edec4`` at TT and SS, and its TT figure equals sign-off's:

======  =================  =============  ==========  =========  =====
corner  SRAMs and the PLL  clock network  data cells  total      run
======  =================  =============  ==========  =========  =====
TT      2.1913 mW          0.0669 mW      0.0173 mW   2.2754 mW  R59
SS      2.1913 mW          0.4245 mW      0.2155 mW   2.8313 mW  R59
FF      not measured
======  =================  =============  ==========  =========  =====

The SRAMs and the PLL have typical views only, which the SS row uses as well. The 1,564 SLVT cells
(1.48% of the standard cells) all lie in the clock network. edec4's configuration holds power
to 65.0 mW and leakage to 2.30 mW at TT as goals, beside setup of at least 30 ps and hold of at
least 5 ps, and all eight goal items pass. The split by unit and the reasons for the goals are in
"Four-lane derivative edec4", section Power.

Firmware sequence
-----------------

The bring-up, the flags, loss of lock, the abandoning of a pass and changes of frequency are as in
"Integration notes", from section Firmware sequence on, since the register map is the same. With
four lanes ``cs_req[3]`` and ``cs_tdest`` = 3 serve lane 3, CORE_STATE[3] shows lane 3 busy, flags
come from lanes 0 to 3 and the merge unit takes the lanes 0 to 3 in turn ("Interface").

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
0           1,372      as shifted in        the flops on ``ref_clk``, the lockup latch and  R59
                                            core flops
1 to 3      1,372      as shifted in                                                        R59
4 to 15     1,371      inverted                                                             R59
==========  =========  ===================  ==============================================  =====

The 16 chains hold 21,940 scan flops, the 96 spare flops among them. Each flop passes its inverted
output to the next, so the chains of odd length return the complement of what was shifted in.
Chain 0 opens with the register file and ``lock_armed`` and passes to the core's tree through
``scan_lockup_0``. ``make check-scan LEVEL=edec4`` ran 1,501 shifts through all 16 chains of the
hand-off netlist without delays and found no miss, and its self-test caught 3 of 3 bad inputs.
Shift timing at sign-off:

==============================================  ==========  ==========  ==========  =====
figure                                          SS          TT          FF          run
==============================================  ==========  ==========  ==========  =====
shift hold slack                                +37.3 ps    +23.3 ps    +10.7 ps    R59
shift setup slack                               +4,746.0    +4,816.9    +4,856.8    R59
                                                ps          ps          ps
mean arrival of ``scan_clk`` at the 32 scan     318.7 ps    250.0 ps    213.7 ps    R59
port registers, from the port
farthest of those from their mean (at most      122.5 ps    98.3 ps     86.2 ps     R59
500 ps)
``scan_clk`` at the ``clk_core_out`` pin        90.3 ps     69.0 ps     57.5 ps     R39
==============================================  ==========  ==========  ==========  =====

The worst shift hold is a hop inside a chain, one flop's QN straight into the next flop's SI: the
ingest unit's ``u_ingest.skid[1][119]`` into lane 0's ``u_bitreader.fifo_data[2][110]`` at SS, lane
2's ``table_data_q[34]`` into ``u_loop.u_predict.weighted_near[10]`` at TT, and lane 3's
``u_bitreader.fifo_data[0][56]`` into ``fifo_data[6][32]`` at FF. At SS and TT these are also the
worst functional holds. The scan inputs are timed with ``scan_in`` changing right at the mean
arrival of ``scan_clk``, and in R47 they were not among the ten worst shift-hold paths at FF. A
tester that drives ``scan_in`` 2 ns after the edge has those 2 ns in hand as well. The worst shift
setup is the half-cycle path into the lockup latch. The scan port register farthest from the mean
is the register file's ``u_regs.image_size_q[11]``, on the register file's tree and early. Capture
is timed in no mode of its own and no simulation with delays has run, as for ``edec``.

Spare cells
-----------

edec4 carries 96 groups of spare cells for fixes in metal alone, 960 cells and 112.0 um2 in all
(0.69% of the standard-cell area), with no logic cell more than 20.5 um from a group. The lattice
and the naming are those of "Bushchat-EDEC specification", section Spare cells. Lanes 0 to 3 have
17, 19, 13 and 21 groups, the setup unit 16, the merge unit 6, and the ingest unit and the register
file 2 each. Every group is laid out as in ``edec``, and a fix uses it as "Integration
notes", section Spare cells describes: it takes the nearest group of the unit that it changes, cuts
the inputs that it uses from the group's tie-low net, and rewires only the D input of a spare flop.
Each spare flop takes its clock from one of the free-running taps (the lanes' and the north band's)
and is a member of a scan chain, so a fix must leave its clock, SI and QN as they are.

``make check-spares LEVEL=edec4`` passed on the hand-off DEF and wrote the table below, and its
self-test refused a copy without the register file's groups.

.. include:: spare_groups_edec4.rst

Differences from edec 1.2
-------------------------

==================================  ==============================  ==============================
item                                edec 1.2 (R31)                  edec4 (R59)
==================================  ==============================  ==============================
lanes, SRAMs                        3, 13                           4, 17
outline                             224.964 x 245.16 um             260.334 x 260.55 um
standard cells placed               83,853                          105,489
codestream pins' window             x = 56.2 to 168.7 um            x = 65.1 to 195.3 um
``scan_out``                        lane 2's strip                  lane 3's strip
bumps, VDD / VSS / VDDPLL           20 / 20 / 2                     25 / 20 / 2
core tree                           three arms, five unit gates     one arm a lane, twelve copies
                                                                    of the lane gates, lane gates
                                                                    ICGx4 without root buffer,
                                                                    clock ECO
sinks on ``clk_core``               17,041                          21,621
insertion, SS / TT / FF             330.8 / 261.2 / 224.9 ps        339.7 / 270.9 / 235.7 ps
skew, SS / TT / FF                  38.1 / 31.6 / 30.0 ps           51.5 / 44.3 / 43.6 ps
port registers' mean, SS            287.9 ps                        287.5 ps
``ref_clk`` port registers' mean,   175.0 ps                        191.6 ps
SS
worst functional hold, FF           +10.9 ps                        +9.8 ps
shift hold, FF                      +8.0 ps                         +10.7 ps
scan chains                         1,085 and 1,086 flops, 3 to     1,371 and 1,372 flops, 4 to
                                    15 inverted                     15 inverted
spare groups                        86, 0.79%, 20.4 um              96, 0.69%, 20.5 um
throughput of the workload          231.7 Msamples/s                308.99 Msamples/s
power at the workload, TT           48.70 mW                        64.17 mW
leakage at TT                       1.73 mW                         2.28 mW
static IR, VDD / VSS / VDDPLL       0.59 / 1.29 / 0.73%             0.68 / 1.30 / 0.73%
state                               released                        version 2.1, signed off (R59)
==================================  ==============================  ==============================

Open items and known weaknesses
-------------------------------

These describe the layout of version 2.1, built in R58 and signed off by R59.

- Clock insertion at SS is 339.7 ps, 10.3 ps inside the limit of 350 ps and 4.7 ps past the tree
  budget's aim of 335 ps. The latest register is lane 0's ``u_loop.u_rows.ahead[13]``. The clock
  ECO picks its buffers by the flow's timing, so another layout may size other buffers, and the
  tree moves by tens of picoseconds with any change of placement ("Clock tree", section The
  four-lane level).
- Sign-off's RTL check pairs the regional copies of the lanes' unit clock gates with their original
  only when those are listed as retimed; R42's run without that entry failed ``rtl`` on five copies.
  With it, what they feed rests partly on random runs, and 66 of 67,026 compare points rest on
  20,000 random cycles, not on proof. ``make check-gate-copies LEVEL=edec4`` holds each copy to its
  original's cell and input sources (12 of 12). ``make equivalence LEVEL=edec4`` proved the placed
  netlist, before the tree, equal to the RTL on the layout of 2.0 (R47), and R59 did not run it.
- Setup at SS has 37.3 ps and hold at FF 9.8 ps (10.7 ps in shift), against goals of 30 and 5 ps.
  The worst setup path starts at lane 0's table SRAM, whose timing views are typical only, so its
  slack is an estimate. The worst hold at FF is the input ``cs_tvalid`` (see Port budgets).
- The sample-loop bound of the bench leaves about 11 cycles a group stream of slack, and judges
  the workload case only (R47). Mutant 21 survives at both levels, as for ``edec``, and R59 caught
  29 of 30 mutants and 20 of 20 control mutants.
- The DRC deck ran on 146 of the die's 729 windows, with no violation outside the 15 rules that
  stock blocks break too. It is not a full-die DRC.
- Power is computed at TT only. Leakage at SS takes the SRAMs' and the PLL's typical views, and
  leakage at FF is not measured. The power and leakage goals rest on the SRAMs' typical views.
- As for ``edec``, the PLL's views are ours, written from the clock team's data sheet, and hold
  between the register file's tree and the core's is not checked in capture.
