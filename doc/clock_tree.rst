Clock tree
==========

The core clock starts at the PLL in the southwest corner, while the registers and SRAMs fill
four lane columns and a north band across the whole die. We therefore build the top of the tree
by hand, as a trunk and an H-tree of placed buffers that brings the edge to the middle of each
column and of the north band at nearly the same time, and let the tree builder fan out below
those points.

Structure
---------

The root is the core test clock mux (``u_clocking/u_core_clock_mux/u_mux``), which sits just
outside the PLL keep-out at about (41, 41) um, next to the PLL's ``clk_out`` pin. Two buffers
hang on the mux output. One drives ``clk_core_out`` to the west edge, so the port is taken at
the root but its pin and wire do not load the trunk. The other drives the trunk.

=====================  ====================  =================================================
level                  cells                 place
=====================  ====================  =================================================
root                   mux, AO22x2 (SLVT)    beside the PLL's ``clk_out`` pin
port buffer            BUFx16f (SLVT)        beside the mux, drives ``clk_core_out``
trunk                  BUFx16f (SLVT)        beside the mux, drives the wire to the die centre
centre                 BUFx16f (SLVT)        die centre
arms                   3 x BUFx16f (SLVT)    west and east between the lane columns, north
                                             halfway to the north band
clock gates            ICGx2 (SLVT)          on their group's arm, each at the centre of its
                                             own registers
taps                   one BUFx16f a group   on the group's arm, at the centre of the group's
                                             sinks, for its free-running registers
lower tree             BUFx8 to BUFx16f      built by the tree builder below each gate and
                       (SLVT)                each tap
=====================  ====================  =================================================

The groups are the four lanes and the north band. A register belongs to a lane when its name
carries the lane index (``g_lane[2]`` for example), and otherwise to the north band, unless it
lies below the band; then it joins the nearest tap. The synchronizers of the clocking unit
beside the PLL are such a case. Each tap sits at the centre of gravity of its group's sinks,
counted through the clock gates, so a lane whose registers crowd toward the north gets its tap
there.

Each path from the PLL pin to a register passes the same cells: mux, trunk buffer, centre
buffer and arm, then either its clock gate or its group's tap, then the lower tree. The gate and
the tap are peers on the arm, which keeps a lane's gated registers and its few free-running ones
together. The RTL's gate wrapper holds an ICGx1; the tree stage makes it the x2 cell of the same
function, because it drives the root of a tree across a whole lane. The lower trees differ in
size (a lane's gated net has over 4,000 registers, a tap can have one), so the shallow ones get
delay buffers at their root until their mean arrival is within 12 ps of the mean over all
registers.

The trunk, the centre and the arm nets carry a non-default rule of double width and double
spacing on M6 and M7, and every clock net that reaches no register or macro pin is routed on
M6 and M7 only. The leaf nets use the signal layers. For estimates before routing the tree's
wires are priced at the M4 and M5 values, where most of its length lies, instead of the
platform's default for clock wires, which is almost three times the resistance.

Every cell of the tree is SLVT. The mux keeps its footprint and changes only its threshold, the
clock gates become the SLVT x2 cell, and the tree builder and the balancing use SLVT buffers
alone. The
registers keep the thresholds that synthesis and placement gave them, so SLVT stays far below
its 25% cap.

SRAM clock pins
~~~~~~~~~~~~~~~

Left on the tree, the 17 SRAM clock pins would go to a tree of their own, clocked well before
the registers, which costs hold buffers on every path into and out of the macros. Their pins
are therefore taken off the clock before the tree is built. Once it stands, each macro gets a
leaf buffer of its own beside its clock pin. That buffer is fed from the net that feeds the
nearest leaf buffer of the macro's own clock, found by following buffers only, so a lane's
SRAMs stay behind the lane's clock gate and see the edge one leaf buffer after that net, like
the registers around them. A macro that still lands more than 25 ps after the mean is fed one
level further up, and one that lands early gets a delay buffer.

The register file
~~~~~~~~~~~~~~~~~

The register file runs on ``ref_clk`` through its own test clock mux on the west edge. Its tree
is a plain one built by the tree builder from that mux. In test mode both muxes pass
``scan_clk``, and a chain that crosses between the two trees has a lockup latch.

Budgets
-------

The specification sets, at every corner, an insertion delay of at most 350 ps from the PLL's
``clk_out`` pin to every sink, and a skew within 80 ps. We measure both on every rising-edge
register and SRAM clock pin of ``clk_core``, with propagated clocks and the 5% late derate of
the constraints. Insertion is the latest arrival, and skew is the spread of the arrivals, both
taken from late arrivals so that the two ends carry the same derate. Clock gates are not
sinks. The check is ``checks/clock_tree.py``, fed one arrival table a corner by
``checks/clock_arrivals.tcl`` (``make check-clock``).

The slow corner sets the insertion. The plan's estimate for an RVT tree over the 390 um from the
PLL pin to the far sinks was about 430 ps, and about 290 ps in SLVT. The die of the first
placement is 265 x 265 um, so the trunk runs about 180 um to the centre, and a lane's gated tree
spans a whole column. The stages of the slowest path of the tree as built, to lane 0's tree
memory (late arrivals at the slow corner with the 5% derate), are:

==========================================  ==========  ======================================
stage                                        ps          note
==========================================  ==========  ======================================
mux                                          31          AO22x2 (SLVT), two buffer loads
trunk buffer                                 26          BUFx16f
trunk wire and centre buffer                 63          about 180 um on M6 and M7
west arm                                     29          BUFx16f, gates and taps of lanes 0, 1
lane 0 clock gate                            41          ICGx2 (SLVT) at its registers' centre
lower tree, three levels                     99          SLVT buffers
SRAM leaf buffer and its wire                53          BUFx8 driving 25 fF
total                                        342
==========================================  ==========  ======================================

The latest register, in the same lane, passes a fourth level of the lower tree instead of the
SRAM leaf and lands at 339 ps, so the SRAM leaves land with the registers around them. The
8 ps between 342 and the 350 ps limit is the margin that the routed wires must keep, so the
measurement after routing, on extracted parasitics, is the one that counts.

The skew budget of 80 ps covers the spread between the trees after balancing (their means
differ by up to 20 ps), the spread inside a tree (20 to 30 ps) and the SRAM leaves.

As built
--------

The figures below come from the tree stage (``make cts``, log and database in
``build/backend``) on the placement of the full design written at 12:15 UTC on 21 December
(122,000 cells, 21,195 clock sinks), copied to a folder of its own so that later placements did
not change it under the run. They rest on placement estimates of the wires and on typical-only
SRAM views, so they are estimates. The clock check read them with
``make check-clock CHECK_DB=build/backend/cts.odb CHECK_SPEF_SLOW= CHECK_SPEF_FAST=``.

==========  ===========  ==========  ==========  ===========  ========
corner      sinks        earliest    latest      skew         result
==========  ===========  ==========  ==========  ===========  ========
slow        21,195       309.0 ps    342.2 ps    33.2 ps      pass
typical     21,195       244.5 ps    270.2 ps    25.6 ps      pass
fast        21,195       209.5 ps    234.9 ps    25.5 ps      pass
==========  ===========  ==========  ==========  ===========  ========

The tree stage's own report gives the mean arrival of each lower tree at the slow corner before
balancing:

======================  ================  ============
tree                    sinks             mean (ps)
======================  ================  ============
lane gates (4)          4,198 to 4,327    304 to 308
other gates (2)         1,323 and 2,090   287 and 272
north band tap          644               247
lane taps (4)           1 to 171          216 to 245
======================  ================  ============

Balancing put fourteen delay buffers on the five tap trees and on the gated tree of 2,090
registers, against a target of 298.5 ps, the mean over all registers. Timing at the end of the
tree stage, with estimated wires and both corners loaded:

=========  ==============  ==============  ==============  ==============
corner     setup WNS       setup TNS       hold WNS        hold TNS
=========  ==============  ==============  ==============  ==============
slow       +17.3 ps        0               +28.3 ps        0
fast       +315.1 ps       0               +6.5 ps         0
=========  ==============  ==============  ==============  ==============

Before repair, hold missed by 53 ps at the slow corner and 38 ps at the fast one, and about
2,900 hold buffers went in. After the stage 2,101 of the 117,547 standard cells are SLVT (1.8%).

Earlier runs of the same stage decided the structure. The placement changed between some of
them, so their figures only show the direction, all at the slow corner:

==============================================================  ================
tree                                                            arrivals (ps)
==============================================================  ================
gates below a tap, every tree balanced up to the latest one     383 to 436
gates below a tap, balanced up to the mean                      327 to 363
as before, with leaf clusters of 32 sinks and 50 um             339 to 387
gates straight on the arms, at the centre of their registers    309 to 342
==============================================================  ================

Routed trial
~~~~~~~~~~~~

The flow's own placement cannot yet be routed in detail, because its stacked SRAMs sit off the
M4 track grid and the router finds no access to their pins. As a trial we ran the floorplan,
grid and placement scripts on a copy in which those SRAMs sit on multiples of 2.16 um (the
least common multiple of the 0.27 um rows and the 0.048 um M4 pitch) and each back-to-back
table pair stands 1 um apart, and took that copy through the tree, routing and finishing
stages. Detailed routing ended with 35 violations, at the north-edge pins and between the two
middle SRAM stacks, which sit 34 nm apart, so extraction had to be told to accept the few
shorts. On those extracted wires the clock check read:

==========  ===========  ==========  ==========  ===========  ========
corner      sinks        earliest    latest      skew         result
==========  ===========  ==========  ==========  ===========  ========
slow        21,195       285.2 ps    335.8 ps    50.6 ps      pass
typical     21,195       224.1 ps    268.1 ps    43.9 ps      pass
fast        21,195       191.5 ps    233.9 ps    42.4 ps      pass
==========  ===========  ==========  ==========  ===========  ========

Against the estimates of the tree stage the skew grew by 15 to 17 ps once the wires were
routed and extracted, while the latest arrival stayed near 340 ps. The routed tree keeps 14 ps
of margin on insertion and 29 ps on skew at the slow corner.
These figures come from a trial layout, not from the flow, and stand here until the flow's own
placement routes.
