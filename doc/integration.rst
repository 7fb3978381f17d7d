Integration notes
=================

The block brings its own core clock. The PLL in the southwest corner multiplies the 38.4 MHz
``ref_clk`` to 850 MHz, a test clock mux beside it forms the root of the core clock tree, and
the same root drives ``clk_core_out`` so that the DMA and the sample writer run on the core
clock. The register file stays on ``ref_clk`` so that firmware can program the PLL before the
core clock exists. This note covers what the chip must provide around the block: pins, clocks
and their budgets, supplies and bumps, the PLL, the firmware sequence and scan test. The ports
and registers are specified in "Interface".

Figures name the run that made them. They describe the hand-off layout of release 1.3, on which
the whole sign-off run R54 ran, with the project's own checks of ``make signoff`` on the same
layout. Every check passed except two. Leakage at TT is open (see Power), and the comparison of
the committed views with the layout's own failed because release 1.2's views were still committed
during the run. The views committed in ``views/edec/`` are now equal to those that R54 wrote.
Release 1.3 mends the core reset (see "Interface", section Resets, and Abandoning a pass below)
and keeps the outline, floorplan, bumps, grid and flow of 1.2, whose flow added spare cells (see
Spare cells), repair margins taken from a setup correlation and a leakage recovery stage after
the ECO rounds. The figures of release 1.2's layout are in the record of R31, those of 1.1 in the
record of R24 and those of 1.0 in the record of R20.

Pins
----

Pins sit on M4 on the west and east edges and on M5 on the north and south edges. Signals use
M1 to M7 inside the block, and M8 and M9 carry supply only. Within each span the pin placer
chooses the positions, which can move from one layout to the next, so the block's LEF is the
reference for them.

=====  =====================================  =====  ==================================================
edge   ports                                  layer  span
=====  =====================================  =====  ==================================================
north  ``cs_*`` (154 pins)                    M5     middle half of the edge (x = 56.2 to 168.7 um on
                                                     the 224.96 um outline of the RTL freeze)
east   ``smp_*`` (187 pins)                   M4     y = 132.6 to 243.2 um, beside the merge unit
west   ``reg_*`` (76 pins), ``ref_clk``,      M4     y = 40 to 90 um, from the north edge of the PLL's
       ``clk_core_out``, ``rst_n``,                  keep-out, beside the clocking unit and the
       ``scan_clk``, ``test_mode``,                  register file
       ``scan_en``
south  ``scan_in[15:0]``                      M5     lane 1's logic strip, between its table macro and
                                                     its stack of small macros
south  ``scan_out[15:0]``                     M5     lane 2's logic strip, likewise
=====  =====================================  =====  ==================================================

North and south pins keep 0.3 um clear of the M5 supply straps (a VDD and VSS pair every 5.4 um
from x = 0.3 um), because a pin over a strap would short to it or to its via stack at the die
edge.

Clocks
------

==================  ===========================  ==========  ======================================
clock               source                       period      loads
==================  ===========================  ==========  ======================================
``clk_core``        PLL ``clk_out`` through the  1.176 ns    every core flop, clock gate and SRAM,
                    core test clock mux                      and ``clk_core_out``
``ref_clk``         port, through the register   26.04 ns    register file, PLL reference and
                    test clock mux                           divider inputs
``scan_clk``        port, through both muxes     10 ns       every scan flop in test mode
``clk_core_out``    generated from the root      1.176 ns    the DMA and the sample writer
==================  ===========================  ==========  ======================================

``clk_core`` and ``ref_clk`` are asynchronous, and every signal between them passes a two-flop
synchronizer or is qualified by one (a toggle with its data held still). Those paths carry a
maximum delay of one core period without clock latency and no hold check.

``clk_core_out`` leaves the west edge from the root of the core tree through a buffer of its own,
so the port's wire and load stay off the trunk. The core tree takes up to 350 ps from the PLL pin
to its sinks, with 80 ps of skew, and the registers of the stream ports sit within 30 ps of the
tree's mean arrival (sign-off allows 5% of the period, 58.8 ps). The chip builds the neighbours'
tree from ``clk_core_out`` so that their registers see the edge at that same mean arrival, and
the port budgets below count from it. The clock tree document describes the tree.

Port budgets
------------

=================================  =========  ==========================================
ports                              budget     meaning
=================================  =========  ==========================================
``cs_t*`` in, ``smp_tready``       470 ps     input delay after the mean arrival
``cs_tready``, ``cs_req``,         620 ps     output delay: the time the neighbour needs
``smp_t*`` out                                before the next edge
``reg_*`` in and out               11.7 ns    of the 26.04 ns ``ref_clk`` period, after
                                              the mean arrival of ``ref_clk``
``scan_in``, ``scan_out``          2 ns       of the 10 ns ``scan_clk`` period, in shift
=================================  =========  ==========================================

Every input has a minimum delay of 0, so a neighbour may change its outputs right at the mean
arrival. Inside the block this leaves, at the slow corner with 35 ps of uncertainty and 30 ps
of port register offset, 1,176 - 470 - 35 - 30 = 641 ps from an input pin to its capture
flop's setup, and 1,176 - 620 - 35 - 30 = 491 ps from a port flop's clock pin to its output
pin, both before the 5% derate. A port flop therefore sits at its edge with at most a gate or
two beside it. The smallest of these paths is ``smp_tready``, which loads the enable of the 189
output flops and their skid, so its fan-out tree is the first place to look when the east edge
misses.

The neighbours' own flops must meet the same numbers from their side: a codestream source
drives ``cs_t*`` within 470 ps of its clock edge (clock-to-output and wire), and a sample
receiver must capture ``smp_t*``, which arrive 1,176 - 620 = 556 ps after the edge at the
latest, and must drive ``smp_tready`` within 470 ps.

The arrivals that the chip must match, and the port timing at sign-off:

================================================  ==========  ==========  ==========  =====
figure                                            SS          TT          FF          run
================================================  ==========  ==========  ==========  =====
mean arrival of ``clk_core`` at its port          284.1 ps    222.5 ps    190.2 ps    R54
registers, from the PLL pin
farthest of the 569 registers on core port        14.4 ps     11.1 ps     9.3 ps      R54
paths from that mean (at most 58.8 ps)
mean arrival of ``ref_clk`` at its 338 port       195.6 ps    148.2 ps    122.8 ps    R54
registers, from the port
farthest of those from their mean (at most        1.8 ps      2.0 ps      2.0 ps      R54
1,302 ps)
output setup slack (``smp_tvalid``)               +120.9 ps   +255.8 ps   +331.1 ps   R54
output hold slack (``smp_tdata[20]``, at FF       +124.2 ps   +81.1 ps    +55.1 ps    R54
``smp_tdata[23]``)
worst functional hold                             +34.2 ps    +21.1 ps    +11.2 ps    R54
================================================  ==========  ==========  ==========  =====

At every corner the worst output setup path runs from a copy of the core reset synchronizer's
last stage (``u_clocking.u_core_reset_sync.last[2]``) to ``smp_tvalid``, and the same copy is the
farthest core port register, ahead of the mean. The worst functional hold at FF is a check at a
scan input inside lane 1's symbol decoder (``cluster_config`` from the bit reader's ``buffer``),
and at SS and TT one inside lane 2's channel unit (``current`` from the bit reader's
``word_data``). On the layout of R31 the worst input path had +12.1 ps of hold at FF,
``cs_tdata[35]`` into its capture flop ``u_ingest.capture[35]``, so a codestream source must not
change ``cs_t*`` earlier than the mean arrival.

The timing models of the hand-off (``make views``, committed in ``views/edec/``) carry arcs for the
register port alone. The stream
ports and ``clk_core_out`` have none, because ``clk_core`` starts at the PLL pin inside the block
and no port reaches it, so the chip times the stream ports against the budgets above rather than
against the models.

Supplies and bumps
------------------

The digital supply is VDD and VSS, and the PLL has its own ``VDDPLL`` at the core voltage. Its
ground is the common VSS, joined in metal. The block has no supply pins below M9. Bumps land on
M9 at these places:

=========  ======  ==========================================  ====================================
rail       bumps   centres (um)                                landing
=========  ======  ==========================================  ====================================
VDD        20      x = 45, 95, 145, 195 and y = 25, 75, 125,   16 x 16 um pad of five M9 fingers
                   175, 225 (x = 45 + 50k, y = 25 + 50j)
VSS        20      x = 70, 120, 170, 220, same rows            16 x 16 um pad of five M9 fingers
VDDPLL     2       (5, 35) and (25, 35), over the keep-out     the PLL's own M9 pins at x = 5 and
                                                               25 um, run on north
=========  ======  ==========================================  ====================================

The kit allows M9 no wider than 2 um, so a pad cannot be one plate. Each digital bump lands
instead on five 2 um fingers of its rail, 3.5 um apart (at -7, -3.5, 0, +3.5 and +7 um from the
bump's column), joined by two 2 um bars 7 um south and 7 um north of the bump. Fingers that the
PLL region or the die edge cut off are left out: the VDD pad at (45, 25) um has four fingers,
because the one at x = 38 um would cross the PLL region, and the five VSS pads at x = 220 um
have four, because the one at x = 227 um lies past the die edge. IR analysis feeds each bump at
its pad's fingers, on its row and on both bars (``flow/bump_sources.py`` writes these points
into the sign-off configuration).

The fingers run the height of the die in bundles of five under each bump column, and via arrays
join them to every M8 strap of their rail. The M8 straps are 1.5 um wide and alternate VDD and
VSS every 2.5 um, with VSS on multiples of 5 um so that the PLL's ground pins at y = 10 and
20 um run straight on into them. Below M8 the grid has M1 and M2 rails, M5 straps that also
reach the SRAMs' M4 supply pins, and M6 and M7 straps. The digital grid stops 0.5 um short of
the PLL region, which is the PLL and its 10 um keep-out (40 x 40 um at the southwest corner).

The PLL's abstract has obstructions on M1 to M7 only, so M8 and M9 over it are free for its
supplies. Its own pins are 1.6 um straps across the whole PLL: ``VDDPLL`` on M8 at y = 5, 15
and 25 um and on M9 at x = 5, 15 and 25 um, VSS on M8 at y = 10 and 20 um and on M9 at x = 10
and 20 um. In the PLL region:

============  ======================================================================================
rail          shapes
============  ======================================================================================
``VDDPLL``    Each pin is covered by a 2 um shape that runs on to 0.5 um short of the region's edge.
              Two M8 straps (1.5 um, at y = 32 and 35.5 um) over the keep-out join its three M9
              pins, under its two bumps.
VSS           Each pin runs on out of the region into the core strap of the same track (M8 at
              y = 10 and 20 um, M9 at x = 20 um), and an M9 bar just north of the region joins
              the pin at x = 10 um to the core's fingers. A mesh of 1 um VSS strips fills the gaps
              between the PLL's pins on M8 and M9, 1 um clear of every ``VDDPLL`` shape, with two
              more M9 fingers just east of the PLL, so that its ground current spreads toward
              bumps 50 um away.
both          Via arrays join each rail's own M8 and M9 pins where they cross inside the PLL, and
              every crossing of VSS strips on M8 and M9.
============  ======================================================================================

Static IR drop must stay within 2% of the supply (14 mV at 0.7 V) on VDD, VSS and ``VDDPLL``,
at the typical corner. The block is flat, so the whole 2% is this level's.

======  ================  ===================================================  =====
rail    drop              worst point                                          run
======  ================  ===================================================  =====
VDD     0.61% (4.30 mV)   lane 0's tree macro, at its west edge (4.47,         R54
                          204.77) um
VSS     1.28% (8.93 mV)   the PLL (15, 15) um                                  R54
VDDPLL  0.73% (5.11 mV)   the PLL (15, 15) um                                  R54
======  ================  ===================================================  =====

These figures take the workload's power at the typical corner, with the SRAMs and the PLL at the
specification's fixed figures and each supply fed at the bump points above. The worst VDD point lies
at lane 0's tree macro on the die's west edge, 40 um from the nearest VDD bump column (x = 45 um),
and the worst VSS point at the PLL, whose ground reaches bumps 50 um away.

PLL
---

The PLL is a 30 x 30 um black box at (0, 0), with its signal inputs on its north edge (M5) and
``clk_out`` and ``lock`` on its east edge (M4, ``clk_out`` at the northeast corner, y = 29 um).
No standard cell may stand within 10 um of it (a placement blockage), and no signal wire may
cross it (routing obstructions on M1 to M7 over its area). ``make check-keepout`` found neither
in R54. Its inputs are timed to ``ref_clk`` with setup and hold arcs, and ``lock`` is
asynchronous.

``VDDPLL`` runs at the core voltage (0.63, 0.70 and 0.77 V at SS, TT and FF in its views). The
clock team's data sheet gives 4 mW, its typical figure, which we use at every corner (about
5.7 mA at 0.7 V). Sign-off adds that 4 mW to the macro's power from the specification's limits,
so the PLL's Liberty views carry no leakage and the PLL is counted once.

We wrote the PLL's views ourselves from the clock team's data sheet, and none of them comes from
a layout. ``views/edec_pll/make_views.py`` writes the abstract and the Liberty models, and the
black-box netlist is written by hand. The chip must check them against the clock team's own
views before it merges the PLL's layout.

=================  ======================  ==============================================================
view               file                    content
=================  ======================  ==============================================================
abstract           ``edec_pll.lef``        30 x 30 um, signal pins on the block's M4 and M5 tracks,
                                           supply straps on M8 and M9, obstructions on M1 to M7
timing, SS/TT/FF   ``edec_pll_ss.lib``,    setup and hold of every input to ``ref_clk`` (120/40, 80/30
                   ``edec_pll_tt.lib``,    and 55/20 ps), 0.8 fF inputs and a 1.5 fF ``ref_clk``,
                   ``edec_pll_ff.lib``     outputs without arcs and at most 20 fF of load, no leakage
black box          ``edec_pll.v``          the seven ports
=================  ======================  ==============================================================

``clk_core_out`` is stopped while the PLL is disabled. It runs from the PLL's enable and may
have any frequency until lock, because the block does not gate it by lock, and it may glitch
while lock is lost. The DMA and the sample writer must be held in reset, or at least ignore
the stream ports, until firmware has released the core.

Power
-----

Sign-off takes power at the typical corner with the activity of the sustained workload run
(every lane busy, 231.7 Msamples/s), without glitch power. The SRAMs' and the PLL's power is
what their Liberty views and the specification's limits state (3 mW for each 2048 x 39 macro,
1.5 mW for each other SRAM, 4 mW for the PLL), so the figures are estimates.

=====================================  ========  =====
group                                  power     run
=====================================  ========  =====
clock network                          5.45 mW   R54
registers                              6.26 mW   R54
logic                                  0.99 mW   R54
macros (13 SRAMs and the PLL)          36.12 mW  R54
total                                  48.82 mW  R54
=====================================  ========  =====

The macros' figure holds the specification's fixed figures (28.0 mW, the PLL's 4 mW among them)
and what the SRAM models' Liberty charges on every edge of their clock pins, which since release
1.1 come only in cycles with an access or its registered superset. That saving is the models',
an upper bound for a real memory. The workload run lasts 165.7 us (R54).

Leakage is 1.73 mW of the total, against 1.87 mW in 1.1 (R24). Repair no longer makes data cells
SLVT, so the 1,056 SLVT cells all belong to the clock network, and on the layout of R31 the leakage
recovery stage took 5,213 data cells back to RVT. ``make check-leakage`` splits the 1.7338 mW at
TT into 1.6757 mW for the SRAM views, 0.0445 mW for the clock network and 0.0136 mW for the data
cells (R54). The project's leakage check holds release 1.0's 1.72 mW at TT as its bar, and R54's
layout stays 0.014 mW over it, so that item is open.

Firmware sequence
-----------------

The PLL makes ``f_out = f_ref x F / (R x Q)``. For 850 MHz from 38.4 MHz the dividers are
R = 48, F = 2125 and Q = 2: 38.4 MHz x 2125 / (48 x 2) = 81,600 / 96 = 850.0 MHz. These are the
reset values of PLL_DIV, whose word is Q << 24 | F << 8 | R = 0x02000000 + 0x00084D00 + 0x30 =
0x02084D30, the value that the testbench writes. The constraints time the core at 1,176 ps,
just under the 1,176.5 ps of 850 MHz. R, F and Q have 6, 12 and 3 bits. The ranges the PLL
accepts and its lock time are the clock team's figures and are not in its views. Any core
frequency up to 850 MHz that the PLL makes may be used, also below ``ref_clk``, and only
850 MHz is signed off. The PLL model of the testbench locks 1 us after it is enabled, and the
bench polls STATUS up to 4,000 times.

Bring-up after ``rst_n``:

====  ================================  ============  ==============================================
step  access                            value         note
====  ================================  ============  ==============================================
1     ``rst_n`` low, ``ref_clk``        at least 4    the register port answers from the fourth
      running                           cycles        ``ref_clk`` edge after the release; CTRL then
                                                      reads 0x1 and STATUS 0x04
2     write PLL_DIV                     0x02084D30    only needed for a frequency other than
                                                      850 MHz, and only while the PLL is off
3     write CTRL                        0x3           PLL enabled, core still in reset
4     poll STATUS                       bit 0         until lock = 1
5     write STATUS                      0xD2          clears lock_lost, pass_done, access_error and
                                                      flag_overflow
6     write CTRL                        0x2           core released
7     poll STATUS                       bit 2         until core_in_reset = 0; STATUS then reads 0x01
8     write IMAGE_SIZE, FRAME,          per pass
      IRQ_ENABLE
9     write START                       any           STATUS.access_error must stay 0
10    wait for pass_done                bit 4         by interrupt or polling; then read FLAG and
                                                      write FLAG_POP until FLAG reads 0, read
                                                      CORE_SAMPLES if wanted, and clear pass_done
                                                      with STATUS = 0x10
====  ================================  ============  ==============================================

The DMA may start sending before START, beginning with the global section. The next pass starts
again at step 8. A START while pass_busy is 1 is refused, so a pass must end, or be abandoned by
a core reset, before the next one.

For example, a 300 x 200 frame of three channels at 8 bits with 128-sample groups takes
IMAGE_SIZE = 0x00C8012C, FRAME = 0x00000083 and ends after seven stream-end beats, stream 0 and
the 3 x 2 groups.

Flags
~~~~~

STATUS raises these events, and ``reg_irq`` follows each one enabled in IRQ_ENABLE:

.. list-table::
   :header-rows: 1
   :widths: 6 16 42 36

   * - bit
     - field
     - cause
     - firmware
   * - 1
     - lock_lost
     - lock fell while the PLL was enabled, and the core is held in reset
     - see Loss of lock
   * - 4
     - pass_done
     - the last stream-end beat of the pass has left
     - empty the flag FIFO, write 0x10
   * - 5
     - flag_pending
     - the flag FIFO holds an entry
     - read FLAG and write FLAG_POP until FLAG reads 0
   * - 6
     - access_error
     - a START was refused (pass busy or core in reset), or a core register was read with the
       core in reset
     - correct the sequence, write 0x40
   * - 7
     - flag_overflow
     - a flag arrived while the FIFO held eight entries, and was dropped
     - take the missing reasons from the stream-end beats, write 0x80

A FLAG entry gives the group index in bits [15:0], the reason in [23:16] and the global bit in
[30], with [31] set. The same reason leaves on the stream's stream-end beat (``smp_tdata[7:0]``,
with ``smp_tuser[30]`` set), and the samples that the stream sent before it are unusable. The
reasons are listed in "Decoded codestream subset", section Flags.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - reason
     - meaning
     - firmware
   * - 1 to 11
     - the stream uses a feature or a size outside the block's subset, or a sample lies outside
       17 bits
     - discard the group's samples; the frame must be decoded by other means or refused
   * - 12
     - a bit was needed beyond the section's last byte
     - the section was cut short: check its length against the TOC and the DMA descriptor
   * - 13
     - the pass had failed in its global section
     - no group of the pass decodes; the entry with the global bit gives the cause
   * - 14
     - invalid data, a construct outside the subset, a bad descriptor kind or group index
     - as for 1 to 11, and check the descriptors

Loss of lock
~~~~~~~~~~~~

Lock-lost is armed once lock has been seen with the PLL enabled. When lock then falls while the
PLL is enabled, the core goes into reset at once and stays there until firmware clears
STATUS.lock_lost, and the pass in progress is lost. Firmware must:

1. Stop the DMA and make the sample writer drop every stream it holds open, because the
   streams in flight will never get their stream-end beats.
2. Poll STATUS until lock = 1 again, or turn the PLL off and back on with CTRL.
3. Clear lock_lost with STATUS = 0x02, and poll STATUS until core_in_reset = 0. A clear while
   the PLL is still unlocked leaves lock_lost at 1.
4. Restart the pass from its global section (steps 8 to 10 above). The codestream port drops
   every beat until a global-section descriptor arrives.

Abandoning a pass and changing the frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To abandon a pass, for example after a DMA fault, write CTRL = 0x3, make the sample writer drop
its open streams, and write CTRL = 0x2 before the next START. To change the frequency, write
CTRL = 0x1 (core reset, PLL off), then PLL_DIV, then follow the bring-up from step 3. Turning
the PLL off with CTRL does not set lock_lost. The block is signed off at 850 MHz only.

The core-reset bit puts the core into reset at once. ``cs_tready``, ``cs_req`` and
``smp_tvalid`` fall asynchronously in the same instant, even with the core clock stopped, so the
single write of 0x1 resets a running core although it stops the PLL as well. A core reset, from
the bit or from a loss of lock, ends two to three core cycles after its cause goes away, and
STATUS.core_in_reset falls two to three ``ref_clk`` cycles after that. A flag that was on its way
to the register file when the reset came is either kept whole or lost, and the flag FIFO keeps
its entries through a core reset, so entries read after the reset may be flags of the abandoned
pass.

Test mode and scan
------------------

With ``test_mode`` = 1 both test clock muxes select ``scan_clk``, so the core and the register
file shift and capture on it. The PLL's enable is held at 0 and its dividers at their reset
values at its pins, so the PLL neither locks nor unlocks during the test. Lock and the core-reset
bit are taken out of the core reset, the reset synchronizers are bypassed, and both domains take
their reset straight from ``rst_n``. ``scan_en`` = 1 shifts and ``scan_en`` = 0 captures. The
tester shifts at 100 MHz (10 ns) and drives ``scan_in`` and strobes ``scan_out`` 2 ns from the
``scan_clk`` edge.

Every functional flop is a scan flop. Each flop passes its inverted output (QN) to the next, so
a chain of odd length returns the complement of what was shifted in. The flops on ``ref_clk``
(the register file and ``lock_armed``) open chain 0, and one lockup latch (``scan_lockup_0``)
follows them where the chain passes to the core's tree. The latch takes the register file's
clock, which holds it closed through the high phase, so the core's later edge still sees the old
bit.

==========  =========  ===================  ==============================================  =====
chains      flops      ``scan_out``         notes                                           run
==========  =========  ===================  ==============================================  =====
0           1,092      as shifted in        348 flops on ``ref_clk``, the lockup latch and  R54
                                            744 core flops
1 to 13     1,092      as shifted in                                                        R54
14 and 15   1,091      inverted                                                             R54
==========  =========  ===================  ==============================================  =====

The 16 chains hold 17,470 scan flops, the 84 spare flops among them (R54). Shift timing and the
scan ports at sign-off:

===========================================  ==========  ==========  ==========  =====
figure                                       SS          TT          FF          run
===========================================  ==========  ==========  ==========  =====
shift hold slack                             +34.2 ps    +21.1 ps    +11.2 ps    R54
shift setup slack                            +4,682 ps   +4,776 ps   +4,828 ps   R54
mean arrival of ``scan_clk``, from the port  315.3 ps    245.7 ps    208.8 ps    R54
farthest of the 32 scan port registers from  114.8 ps    94.1 ps     83.4 ps     R54
that mean (at most 500 ps)
===========================================  ==========  ==========  ==========  =====

``make check-scan`` ran 1,221 shifts through all 16 chains of the hand-off netlist (R54) without
delays and found no miss. Capture is timed in no mode of its own (the constraints cover the
functional mode and shift), and no simulation with delays has run. Its setup is far inside the functional
mode's, but hold between the register file's tree and the core's, which the functional mode
leaves untimed because the two clocks are asynchronous there, is not checked in capture.

Spare cells
-----------

The hand-off layout carries 84 groups of spare cells for fixes in metal alone, 840 cells and
98.0 um2 in all (0.77% of the standard-cell area), with no logic cell more than 20.4 um from a
group. The specification gives the design under Spare cells. Each group stands fixed in two
abutting rows, the flop with both tie cells and both inverters in the lower row and the NAND2,
NOR2, AOI22, OAI22 and AO22 in the upper one.

A fix starts from the groups of the unit that it changes and takes the nearest. Every input of
a group sits on the group's tie-low net, so a fix first cuts the inputs that it uses from that
net, and the tie-high cell gives a constant 1. The AO22 makes a mux with a spare inverter on its
select. The flop's D is tied low and its clock is the core clock root, so a fix that uses it
rewires D and leaves the clock and the scan pins as they are. The spare flops are ordinary
members of the scan chains, which is why the 16 chains hold 1,091 and 1,092 flops (17,470
in all), and a fix must not cut SI or QN.

``make check-spares`` checks on the hand-off DEF that every group is complete, fixed and wired to
its own tie cell with nothing else on that net, that the flop's pins are connected and its clock
is not tied, that each lane and shared unit has a group, and that every logic cell lies within
the 25 um bound. When it passes it writes the table below. ``make check-spares-selftest`` takes
the register port's groups out of a copy of the DEF and must see the check fail. The figures and
the table come from the hand-off layout of R54.

.. include:: spare_groups.rst

