Bushchat-EDEC specification
===========================

Bushchat-EDEC is the modular-mode entropy decoder of the camera SoC's still-image codec. It
takes a JPEG XL codestream that firmware has already parsed down to its sections, decodes the
global MA tree and entropy code once per pass, and then decodes up to three groups at a time,
one in each lane. Decoded samples leave on a tagged 128-bit stream toward the DMA and the
frame-store writer. The block is flat in ASAP7 and runs on one 850 MHz core clock made by the
clock team's PLL inside the block.

The top module and the sign-off level are both ``edec``. There is no hardened partition. The
PLL (``edec_pll``) is a black box whose abstract, timing model and netlist we write ourselves
from the clock team's interface.

This document is the specification. The companion documents hold the parts that are long
enough to stand alone, and they are part of the specification:

=============================  =====================================================
document                       content
=============================  =====================================================
Interface (interface.rst)      ports, protocols, register map, reset behaviour seen
                               at the ports
Codestream subset              what part of JPEG XL is decoded, and every flag
(codestream.rst)
Entropy path (entropy.rst)     bit reader, symbol decoder, table formats
Setup unit (setup.rst)         tree and entropy-code decoding, table build
Lane (lane.rst)                sample loop as built, row and window memories
Integration notes              clocking, budgets, PLL supply, firmware sequence
(integration.rst)
Verification plan              testbench runs and what each covers
(verification.rst)
Design review                  findings on the plan and how each is covered
(design_review.rst)
Four-lane derivative           the level edec4: size, outline, floorplan, clock
(edec4.rst)                    tree budget, grid, scan, power and RTL freeze
=============================  =====================================================

Data flow
---------

Firmware parses the frame header and the TOC. For each pass it programs the frame geometry
(image size, group size, channel count and bit depth) over the register port, writes START,
and then streams the sections on the codestream port. Every section starts with a descriptor
beat that says whether it is the global section or a group section, and carries the group
index.

The global modular section goes to lane 0's input FIFO. The setup unit reads it through lane
0's bit reader and decodes the tree and the entropy code. The tree's own code and the context
map's own code are built in lane 0's table memory, which serves as scratch until the data
tables overwrite it. Leaves are first written with their context number. Once the context map
is known, the setup unit reads each leaf back from lane 0's tree memory and writes it to all
lanes with its cluster. When the tables are in place, lane 0 decodes the rest of the
global section as stream 0: the stream header, the global palette's meta-channel and every
channel small enough to be coded globally. The palette's values go into the palette memory,
and other global channels go out like a group's.

The other lanes start their first group only when lane 0 has finished stream 0, and they take
lane 0's global transform list with that start, so that their channel lists and the merge
unit's palette reads are right. Each lane then takes one group section at a time. It parses the
group's stream header (global-tree flag, WP header and transform list), derives the group's
channel list from the frame geometry and the transforms, and decodes one channel at a time in
raster order into a small output FIFO. A local palette's meta-channel goes out with its own
tag. Local palette indices and RCT channels go out as decoded, with the transform in the tags,
and the codec's next stage inverts them. The merge unit takes whole beats from the lanes in
turn, expands the global palette through the palette memory, and drives the sample stream.

=================  =========  ==========================================================
unit               instances  job
=================  =========  ==========================================================
``edec_ingest``    1          codestream port, skid register, routing to the lanes,
                              ``cs_req``
``edec_setup``     1          tree and entropy-code decoding, table build, leaf patching,
                              broadcast writes, through lane 0's bit reader and memories
``edec_lane``      LANES (3)  bit reader with input FIFO, stream header parser, property
                              and predictor unit, tree walker, symbol decoder, loop
                              control, output packer
``edec_merge``     1          lane arbitration, palette memory and expansion, output
                              flops
``edec_regs``      1          register file in the reference domain, crossings to the
                              core
``edec_clocking``  1          PLL, test clock muxes, reset synchronizers, lock monitor
=================  =========  ==========================================================

The plan estimated 10,000 cells a lane and 9,000 shared. The first synthesis gave about
22,000 a lane and 20,000 shared, 107,411 cells with four lanes and 84,694 with three. The lane
count may be 3 or 4, whichever comes nearer 50,000 cells, so ``LANES`` is 3 (the trial
synthesis record in runs/ has the figures). The rest of this document is written for three
lanes, and the RTL also builds with four.

A pass whose global section is flagged cannot decode any group correctly, because the tree,
the tables or the palette are incomplete. Such a pass is marked failed. Until the next START
every lane consumes each group section it is given and reports it with the pass-failed
reason, so that no group is hung or decoded with stale tables.

The sample loop
---------------

The W neighbour and the rANS state both feed the next sample, so a lane decodes one sample at
a time. The loop is bounded at 11 core cycles on a four-node tree path (root, two decision
nodes and a leaf). That gives 850 / 11 = 77.27 Msamples/s a lane and 231.8 Msamples/s for three
lanes. The cycle table below is the plan; the lane document gives the loop as built.

=====  ==========================================================================
cycle  work
=====  ==========================================================================
C0     W from the previous sample. Properties 0 to 14 from N, W, NW, NE, NN and WW,
       and every fixed predictor in parallel (predictor 13 with NEE as well)
C1     root compare (the root node is held in flops), read of the next node
C2     second node compare, read of the third node
C3     third node compare, read of the leaf
C4     the leaf gives cluster, predictor, offset and multiplier. Table read at
       (cluster << L) + (state[11:0] >> (12 - L))
C5     symbol select against the cutoff; a second read fetches the alias symbol's
       frequency when the position is past the cutoff
C6-C7  frequency times (state >> 12) plus offset gives the new state, with
       renormalisation by 16 bits when the state falls below 2^16
C8     hybrid-integer extra bits, read behind the renormalisation bits
C9     signed unpack, multiplier and offset
C10    prediction plus residual gives the sample, which is written to the output
       FIFO and the row memory and becomes W
=====  ==========================================================================

Every step from one memory read to the next is one register stage, and nothing in the loop is
retimed across it. The next symbol's table read needs the new state only at its own C4, four
cycles after C7, so the multiply is not on the sample-to-sample path. The walk takes one cycle
a node, so a shorter path ends the loop earlier and a deeper tree costs one cycle a level. An
LZ77 length token costs one more symbol decode for the distance. During a copy the residual
comes from the window memory instead of the symbol decoder, but the tree is still walked for
the predictor. Prefix codes have no multiply, so they search their table in C4 to C7.

The throughput figure is taken from the sustained workload run of the testbench: every lane
busy on groups 256 samples wide with four-node paths everywhere. It prints ``FIGURE msps``
(samples a microsecond at 850 MHz, from core-clock cycles over a window with every lane
busy) and ``FIGURE lane_msps`` (msps divided by the number of lanes). The locked goal is
lane_msps of at least 77.2, which leaves 0.07 Msamples/s (0.1%) for row, channel and group
overheads, so these must be hidden in the pipeline.

Memories
--------

All memories are single-port ASAP7 fake RAMs, each behind one wrapper module. Their pins are on
one side, on M4.

===================================  ==================  ==============  ========  ======
use                                  macro               size (um)       per lane  total
===================================  ==================  ==============  ========  ======
tree nodes (256 x 34)                fakeram7_256x34     8.93 x 42.0     1         3
alias or prefix tables (2048 x 39)   fakeram7_2048x39    20.33 x 166.6   1         3
two rows above (256 x 34)            fakeram7_256x34     8.93 x 42.0     1         3
LZ77 window (256 x 64)               fakeram_256x64      16.72 x 42.0    1         3
palette (256 x 64), shared           fakeram_256x64      16.72 x 42.0    --        1
===================================  ==================  ==============  ========  ======

With three lanes the 13 memories take 3 x 3,387.0 + 6 x 375.1 + 4 x 702.2 = 15,220 um2
(20,060 um2 for the 17 of four lanes). Their Liberty views are
typical only, so sign-off derates them by 10% and every figure that rests on them is an
estimate. The setup unit's writes go to six macros in three lane columns. The write bus is
registered at the setup unit and again at the top of each lane column, so no write path
crosses the die in one cycle.

Clocks, resets and modes
------------------------

=============  ================================================  =========  ===================
clock          source                                            period     domain
=============  ================================================  =========  ===================
``clk_core``   PLL output pin, through the test clock mux        1.176 ns   everything but the
                                                                            register file
``ref_clk``    port                                              26.04 ns   register file, PLL
                                                                            reference, dividers
``scan_clk``   port, through both test clock muxes               10 ns      every scan flop in
                                                                            shift
=============  ================================================  =========  ===================

``clk_core`` and ``ref_clk`` are asynchronous. ``clk_core_out`` is a generated clock on its
port, taken at the clock root. The PLL divides as f = fref x F / (R x Q). For 850 MHz from
38.4 MHz, R = 48, F = 2125 and Q = 2, which are the divider registers' reset values.

Configuration lives in the reference domain and is static while a pass runs. The core takes it
on a start toggle that passes through a two-flop synchronizer, so the data is qualified by that
toggle. Status and flag reports cross by toggle handshakes. Every crossing has a
``set_max_delay -ignore_clock_latency`` bound of one core period with ``set_false_path -hold``.

Resets act as follows.

- ``rst_n`` low resets both domains. The reference domain releases through a synchronizer on
  its own clock. The core stays in reset until firmware clears the core-reset bit, which comes
  out of reset set.
- The core-reset bit resets the core domain alone. It asserts the core reset at once, as loss of
  lock does, because the write that sets it may also stop the PLL, and the core reset synchronizer
  releases it on ``clk_core``. The register file keeps its contents, the flag FIFO and the
  configuration included.
- Loss of lock, while the PLL is enabled, sets a sticky flag asynchronously. The flag holds the
  core in reset until firmware clears it, so even a glitch shorter than a reference cycle is
  seen by the reference domain.
- While the core is in reset, every toggle edge detector on both sides loads its synchronized
  input (so no false edge is seen at release), the reference copy of the core's status is
  cleared, and a register access waiting on the core ends with an error. Register accesses to
  core registers while the core is in reset complete at once with an error, so ``reg_ack``
  never waits on a stopped clock.
- After a core reset the ingest discards codestream beats until the descriptor of a global
  section arrives, so the rest of an interrupted section cannot block the next pass.

No port accepts a transfer while the logic behind it is in reset. ``cs_tready``, ``cs_req`` and
``smp_tvalid`` read 0 while the core is in reset, even with its clock stopped, because each
port group has its own copy of the core reset synchronizer's last stage at its edge and the
outputs are gated by it. ``reg_ack`` stays 0 while the reference domain is in reset.

Functional flops have synchronous resets, because no ASAP7 scan flop has an asynchronous one.
Only the synchronizers assert asynchronously.

=========  ==============================  ==================================================
mode       case analysis                   clocks
=========  ==============================  ==================================================
``func``   ``test_mode`` 0, ``scan_en`` 0  ``clk_core``, ``ref_clk``
``shift``  ``test_mode`` 1, ``scan_en`` 1  ``scan_clk`` on all scan flops, ``ref_clk`` on the
                                           PLL only
=========  ==============================  ==================================================

Design for test
---------------

Every functional flop is a scan flop, in 16 chains of equal length within 5%, stitched by
placement. Clock gates are ICG cells with their test enable on ``scan_en``: one a lane, one for
the setup unit, one for the merge unit and one for each SRAM, each behind a wrapper. A second test clock mux puts
the register file on ``scan_clk`` in test mode. The register file's flops and the core's sit on
different trees, so a chain that passes from one to the other has a lockup latch there. No chain
ends on a synchronizer's first stage.

When ``test_mode`` is 1, the PLL's enable is held low and its dividers at their reset values at
the PLL's pins, lock is taken out of the core reset, and both domains take their reset from
``rst_n`` directly.

Floorplan
---------

The outline is a rectangle whose height comes from a lane column and whose width comes from a
starting utilization of 53%, where utilization is cell, SRAM and PLL area over the core area.
The three-lane netlist has 13,105 um2 of standard cells once its flops are counted at their scan
size, and its 13 SRAMs and the PLL take 16,120 um2, so the core needs
(13,105 + 16,120) / 0.53 = 55,142 um2. A lane column stacks the 166.6 um table macro, its 18.4 um
halo and the 60 um north band, which rounds up to 908 rows and a height of 245.16 um, and the width
is then 55,142 / 245.16 = 224.92 um, rounded up to 4,166 sites of 0.054 um, or 224.96 um. The
aspect is 1.09, inside the required 1.0 to 1.25 (run R07).

The floorplan script derives this outline from the netlist and prints it, so the derivation holds
for three or four lanes. A netlist too large for the column would make the width exceed the
height, and the outline then becomes the larger of that square and the column's height. Since RTL
freeze the width itself stays at the frozen 4,166 sites (``outline_sites`` in
``flow/settings.tcl``): synthesis with element names for arrays (R11 on) gives 24 um2 less cell
area for the same RTL, which would move the width to 224.75 um and the area out of the
specification's window of 55,150 to 55,155 um2. Every macro is found by its
instance name (``g_lane[*]`` for the lanes), placed on the 0.054 um site grid in x, and on a
multiple of 2.16 um in y, where the 0.27 um rows meet the 0.048 um M4 tracks of the SRAM pins.

- The PLL sits at the southwest corner. A 10 um placement blockage surrounds it, and its
  abstract blocks M1 to M7 over its whole area. Its clock output pin is at its northeast corner.
  The test clock mux and the clock root buffer sit at (40, 40) um, just outside the blockage.
- The lanes are three north-south columns, lane 0 in the west. Each table macro stands on the
  south edge with its pins facing its own lane's logic. Lanes 0 and 1 put their table macros
  back to back (R0 and MY) starting at x = 50 um, so that no read pin faces the keep-out, with
  1.08 um between their backs for M4 spacing. Lane 2's table stands alone at x = 148.1 um, MY,
  with its logic to the east. Lane 0's logic has the 50 um west of its table, and lanes 1 and 2
  each get a 56.3 um strip beside their table's pins. With four lanes, lanes 2 and 3 form a
  second pair in the same way.
- Each lane's three small macros are stacked at the south end of its column, at the far side of
  its strip with their pins toward the logic, so they mirror their table's orientation. Lane 0's
  sit on the west edge above the register file. A stack that does not stand on the die edge keeps
  1.08 um from its neighbour, and stacked macros are 2.16 um apart, so the router can reach
  every pin.
- A band of about 60 um along the north holds the ingest unit under the codestream pins (north,
  middle), the setup unit beside it, and the merge unit and palette memory in the northeast
  under the sample pins (east, upper half).
- North and south pins keep 0.3 um clear of the M5 straps, because a pin over a strap shorts to
  it, or to the via stack that joins it to the rail at the die edge.
- The register port, ``ref_clk``, ``clk_core_out``, ``rst_n`` and the test controls are on the
  west edge from y = 40 to 90 um, and the register file sits beside them. The scan inputs are on
  the south edge in lane 1's strip and the scan outputs in the last lane's.
- Signals use M1 to M7; M8 and M9 carry power.

RTL freeze
----------

The RTL is frozen at commit b7f1c0f. Its netlist from synthesis had 85,199 cells, 17,247 of
them registers, and the outline that 53% utilization gives is 224.96 x 245.16 um with an
aspect of 1.09, derived as in the floorplan section above (run R07). Since R11 synthesis names
the bits of unpacked arrays by element (``start_word[1][0]``), as sign-off's RTL check names
them, and the same RTL gives 84,654 cells; the outline stays as frozen. The last changes before the
freeze each came from a report or a failing test:

=====================================  ==========================================================
change                                 reason
=====================================  ==========================================================
test reset mux kept as kit cells       the sign-off crossing check found the reset pin past its
(``edec_reset_mux``)                   synchronizers, because synthesis had merged the bypass mux
                                       into the logic behind it (R04)
second stage in the reset              the same check found the first stage feeding all copies
synchronizers                          of the last stage (R05)
``smp_tlast`` qualified with its       the four-state reset simulation found it unknown after
valid flag                             reset (R05)
bit reader FIFO flags reset to 1       the top-level smoke bench found ``cs_req`` at 0 after
                                       bring-up, against the interface document (R05)
=====================================  ==========================================================

A later RTL change needs a reason from a report, a review or a failing test, and it is listed
here with that reason. Release 1.1 made these changes, each with the function at the ports
unchanged:

=====================================  ==========================================================
change                                 reason
=====================================  ==========================================================
a clock gate in every SRAM wrapper,    the power split of 1.0 at the typical corner on the
open only in cycles that may access    workload: the SRAM models charge clock-pin energy on every
the memory                             edge whatever the chip enable, 29.2 mW of the 79.74 mW,
                                       and registers without gates take every edge
the unit's reset joined to each gate   synthesis found the lane gate's enable unknown from
enable by a kit OR cell at the gate    power-up where the text had it (FLOW-064)
arrays read through 2^n entries        synthesis found ten reads that could pass the end of
                                       their array (SV-276)
assertion that ``test_mode`` changes   synthesis found that a change of ``test_mode`` reaches the
only with ``rst_n`` low                clocks and resets by two racing ways (SV-265)
=====================================  ==========================================================

Each SRAM's gate enable is a registered superset of its chip enable, taken from flops of its unit
on the same clock, so that no memory read path reaches the gate. The saving at the macros is the
model's: a real memory that draws little clock power while its chip enable is low saves less, so
the figure is an upper bound. The verification plan lists each enable's share of open cycles.

Clock tree
----------

The root is the test clock mux beside the PLL. A trunk on M6 and M7, with double width and
spacing, runs from there to the die centre, and an H-tree splits it to the four lane columns and
the north band. Below each tap the tree builder balances the flops, the clock gates and the SRAM
clock pins together: the SRAMs are taken off the builder's macro tree and hung on the register
tree. Insertion is measured from the PLL output pin to every sink and must stay within 350 ps,
with skew within 80 ps, at every corner. The far sinks are the northeast lane and the merge
unit, about 390 um of wire from the PLL pin.

At the slow corner an RVT tree adds up to about 430 ps on that path (mux 45, repeaters 220,
clock gate 47, two fan-out levels 100, and 5% derate). The tree's buffers, muxes and clock gates
are therefore SLVT, about 290 ps, while the flops stay LVT or RVT, so that SLVT stays under 25%
of the cells. The tree's wire RC is set for the layers it uses.

SLVT belongs to the clock network alone. Repair after placement may use RVT and LVT, and a last
stage after the ECO rounds takes LVT data cells back to RVT, within their footprints and without
moving a cell, wherever setup keeps 35 ps in the flow's view. The project holds the SLVT share to
2% of the standard cells beside the 25% limit, and leakage at TT to release 1.0's 1.72 mW. The
repair margins after the tree (20 ps), at global route (25 ps) and in the functional ECO round
(30 ps of setup, 12 ps of hold) come from the setup and hold correlation of R27, which gives each
one's reason.

Spare cells
-----------

The block carries spare cells so that a late fix can be made in metal alone. They come in
groups of ten cells in two abutting rows, about 2.2 by 0.54 um, which the flow places and fixes
after the first global placement, so that the timing-driven placement, repair and every later
legalization work around them. All are RVT cells of ordinary drive, since placement bars the
thin cells and SLVT.

=====================  =======================  ==============================================
kind                   cell                     wiring
=====================  =======================  ==============================================
``inv1``, ``inv2``     ``INVx2_ASAP7_75t_R``    input on the group's tie-low net
``nand2``              ``NAND2x1_ASAP7_75t_R``  inputs on the tie-low net
``nor2``               ``NOR2x1_ASAP7_75t_R``   inputs on the tie-low net
``aoi``                ``AOI22x1_ASAP7_75t_R``  inputs on the tie-low net
``oai``                ``OAI22x1_ASAP7_75t_R``  inputs on the tie-low net
``mux``                ``AO22x1_ASAP7_75t_R``   inputs on the tie-low net
``flop``               ``SDFHx1_ASAP7_75t_R``   D on the tie-low net, SE on ``scan_en``, SI and
                                                QN in a scan chain, clock on the core clock root
``tielo``              ``TIELOx1_ASAP7_75t_R``  drives the group's inputs
``tiehi``              ``TIEHIx1_ASAP7_75t_R``  free, a constant 1 for a fix
=====================  =======================  ==============================================

The kit has no MUX2 cell. The AO22 serves as one, with the select on one AND pair and its
complement from a spare inverter on the other. The gate outputs stay open. The gates, the tie
cells and the tie nets are dont_touch, so repair neither sizes them nor buffers their nets. The
flop is a scan flop with its QN in a chain like every other flop, and it is not dont_touch,
because the tree builder stops on a sink that is.

Every flop of the lanes, the setup unit and the merge unit sits behind a clock gate, while the
ingest unit and the register port's core side keep registers on the root of the core clock. The
spare flops all take that root, so a fix can use them in any cycle, and the gated trees keep
their sinks. Clock tree synthesis hangs them on the tap of their lane, or the nearest tap for the
shared units, as it does other free-running registers.

The groups lie on a square lattice of 29 um over the core. No point of the core lies further
than 20.5 um from the nearest lattice point, and a group moves at most half a pitch to the nearest free sites
beside a macro, so no logic cell is more than about 25 um from a group. A lattice point over a
macro or the PLL's keep-out finds no free row within half a pitch and gets no group. The logic
that a fix is most likely to touch (the lanes' control, header and symbol decoders, the setup
unit, the merge unit and the register port) gets twice the density: where most of the
registers within half a pitch of a lattice square's centre belong to it, the centre gets a
group too. Each group belongs to the unit that has most registers within half a pitch of it, and
every such unit has at least two groups. An even spread of 1% of the standard-cell area would be
about 110 groups. The lattice with its denser control regions gives 86 groups of 860 cells and
100.3 um2, 0.79% of the standard-cell area, and already brings every logic cell within 20.4 um
of a group, inside the 25 um bound, so no more were added (``make check-spares`` on the hand-off
layout of R29).

Each spare is named ``<unit>.spare_<NN>_<kind>``, where the unit is the top-level prefix of the
region it serves (``g_lane[0]`` to ``g_lane[2]``, ``u_setup``, ``u_merge``, ``u_regs`` or
``u_ingest``), NN numbers the groups over the whole block in two digits, west to east by
half-pitch column and south to north within a column, and a digit tells two cells of one kind
apart. A netlist step that must leave the spares out matches ``\.spare_[0-9]+_`` in the instance
name. The groups, their cells and their places are listed in the integration notes under Spare
cells.

Power
-----

The digital grid is VDD and VSS with M1 and M2 rails, M5 straps over the SRAMs to reach their
M4 pins, and straps up to M9. Bumps sit on a 50 um grid for each rail. The PLL's supply
``VDDPLL`` has its own M8 and M9 straps over the PLL and its keep-out and two bumps of its own.
The digital VDD straps stop short of that region. The PLL's ground is the common VSS, joined in
metal.

Static IR drop is taken at the typical corner with 4 mW for the PLL, 3 mW for each 2048 x 39
macro and 1.5 mW for each other SRAM, and must stay within 2% on VDD, VSS and VDDPLL. The
block is flat, so the whole 2% is this level's.

Layout pictures
---------------

The layout pictures are drawn by openroad from the hand-off DEF (``make pictures``), with the
supply nets, the filler cells and the M8 and M9 straps left out so that the cells can be seen. The
IR maps are drawn from the voltage files of the sign-off run's ir step (``make ir-maps``). Both
targets are in flow/pictures.mk, and every picture is generated and committed together with its
generator.

Synthesis kept hierarchical names on registers and macros only. To colour a unit, the picture
script gives every other cell the unit that most of its neighbours have, over nets of up to 16
pins. About 2% of the cells (the clock tree and cells with no named neighbour) stay uncoloured.
The labels shorten the first level of the instance names (``lane 0`` is ``g_lane[0].u_lane``).

=============================  ===========================================================
picture                        content
=============================  ===========================================================
doc/layout_routed.png          units and macros at README size
doc/layout_units.png           cells and macros coloured by unit
doc/layout_macros.png          the 13 SRAMs and the PLL in their unit's colour, with the
                               PLL's placement blockage
doc/layout_clock.png           ``clk_core`` from the PLL (red, leaf nets yellow) and the
                               register port's ``ref_clk`` (blue, leaf nets cyan), followed
                               from each clock's source through the cells that pass it
doc/layout_congestion.png      global-route congestion, from a global route rerun in the
                               picture session with the routing stage's layer settings,
                               because the DEF carries no guides
doc/ir_VDD.png,                static IR drop (VSS: rise) of each rail, worst pin in each
doc/ir_VSS.png,                2 um square, on a scale from 0 to the 99.9th percentile
doc/ir_VDDPLL.png
=============================  ===========================================================

The layout pictures come from the hand-off DEF of release 1.1 (build/backend/eco.def, SHA-256
2c13a4c5..., R24, commit 4b4d730). The global route of the picture session used 15.66% of the
capacity with no overflow, against 15.34% in the routing stage's own log. The macros read high on
the congestion map because their obstructions leave little capacity below M5. The IR maps come from
R24's ir step (typical corner, on the same layout).

Budgets
-------

===================  ======================================================================
item                 budget
===================  ======================================================================
period, slow corner  1,176 ps, less 35 ps of setup uncertainty and 5% OCV (10% on the
                     SRAM and PLL arcs, whose views are typical only)
tree node step       SRAM clock-to-output (240 ps derated), property select, 21-bit
                     compare, next address, SRAM setup (55 ps derated)
stream inputs        470 ps of input delay on every ``cs_`` and ``smp_`` input, captured in
                     flops at the port's edge
stream outputs       620 ps of output delay on every ``cs_`` and ``smp_`` output, driven from
                     flops at the port's edge
register port        11.7 ns in and out of 26.04 ns
port registers       within 30 ps of the mean clock arrival; no path runs from an input port
                     to an output port
clock                insertion 350 ps, skew 80 ps, at every corner
SLVT                 at most 25% of cells
IR                   2% a rail
===================  ======================================================================

The port budgets count from the mean clock arrival at the block's registers, which the
block's timing model states. The chip balances the clock of the AXI neighbours, which run on
``clk_core_out``, to that arrival. A stream input flop therefore has 1,176 - 470 - 35 = 671 ps
less its own setup and the input buffer and wire, and a stream output flop has 1,176 - 620 - 35
= 521 ps for its clock-to-output, the output buffer and the wire to the pin.

Sign-off names
--------------

The level is ``edec`` (signoff/edec.toml with the specification's limits in
signoff/edec.limits.toml). The clocks are ``clk_core``, ``ref_clk`` and ``scan_clk``, with the
generated clock ``clk_core_out`` on its port, and the modes ``func`` and ``shift``. The PLL's
cell is ``edec_pll``. The port prefixes are ``cs_``, ``smp_``, ``reg_`` and ``scan_``. The
workload run prints ``FIGURE msps`` and ``FIGURE lane_msps``.
