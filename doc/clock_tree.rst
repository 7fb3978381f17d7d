Clock tree
==========

The core clock starts at the PLL in the southwest corner, while the registers and SRAMs fill
three lane columns and a north band across the whole die. We therefore build the top of the tree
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
arms                   3 x BUFx16f (SLVT)    west over lane 0, east between lanes 1 and 2,
                                             north halfway to the north band
clock gates            ICGx2 (SLVT)          on their group's arm, each at the centre of its
                                             own registers
taps                   one BUFx16f a group   on the group's arm, at the centre of the group's
                                             sinks, for its free-running registers
lower tree             BUFx8 to BUFx16f      built by the tree builder below each gate and
                       (SLVT)                each tap
=====================  ====================  =================================================

The groups are the lanes and the north band. The west arm feeds the lower half of the lanes
(lane 0 of three) and the east arm the rest, so the script serves three or four lanes. A register belongs to a lane when its name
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

Left on the tree, the 13 SRAM clock pins would go to a tree of their own, clocked well before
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
PLL pin to the far sinks was about 430 ps, and about 290 ps in SLVT. The three-lane die is
224.6 x 245.2 um, so the trunk runs about 150 um from the root at (43, 41) um to the centre at
(112, 123) um, and a lane's gated tree spans its whole column. The skew budget of 80 ps covers the
spread between the trees after balancing, the spread inside a tree (20 to 30 ps) and the SRAM
leaves.

As built
--------

The figures below come from run R03 (``make cts``, ``make route``, ``make finish``, logs in
``build/backend``) on the three-lane placement of run R02 (94,822 standard cells at the end,
16,900 clock sinks of ``clk_core``). They rest on typical-only SRAM views, so they are estimates.
The tree stage's own report gives the mean arrival of each lower tree at the slow corner before
balancing:

======================  ================  ============
tree                    sinks             mean (ps)
======================  ================  ============
lane gates (3)          4,230 to 4,359    285 to 309
other gates (2)         1,137 and 2,090   265 and 266
north band tap          603               223
lane taps (3)           1 to 191          176 to 225
======================  ================  ============

Balancing made nineteen changes (delay buffers at tree roots and SRAM leaves moved) in six passes, against a target of
286.0 ps, the mean over all registers, until the earliest tree's mean was 276.5 ps. Timing at the
end of the tree stage, with estimated wires and both corners loaded, and at the end of the flow on
extracted wires:

=========  =============  =============  =============  =============
corner     tree setup     tree hold      final setup    final hold
=========  =============  =============  =============  =============
slow       +40.9 ps       +28.6 ps       +49.3 ps       +27.2 ps
fast       +316.4 ps      +6.8 ps        +341.5 ps      +5.0 ps
=========  =============  =============  =============  =============

Setup and hold TNS were 0 at both stages. Before repair, hold missed by 57.5 ps at the slow corner
and 42.9 ps at the fast one. SLVT is 862 of the 94,822 standard cells (0.91%).

The clock check on the tree stage (placement estimates) and on the routed and extracted design:

==========  ========  ==================  ==================  ===============
corner      sinks     tree, latest/skew   routed, earliest    routed, latest
                                                              and skew
==========  ========  ==================  ==================  ===============
slow        16,900    332.2 / 44.0 ps     276.2 ps            318.8 / 42.6 ps
typical     16,900    259.0 / 33.5 ps     216.2 ps            249.2 / 33.0 ps
fast        16,900    221.0 / 30.3 ps     183.4 ps            213.0 / 29.6 ps
==========  ========  ==================  ==================  ===============

The routed tree keeps 31 ps of margin on insertion and 37 ps on skew at the slow corner. The
latest sink is a register of lane 0's row buffer (``g_lane[0].u_lane.u_loop.u_rows.ahead[10]``) at
every corner.

The same tree stage built the layout that sign-off read in run R08 (frozen RTL, port buffers and
the ECO rounds; 94,913 standard cells, 16,902 clock sinks). Balancing there took nine changes in
four passes against a target of 277.2 ps. The clock check on that hand-off layout, routed and
extracted:

==========  ========  ================  ===============  =========
corner      sinks     earliest          latest           skew
==========  ========  ================  ===============  =========
slow        16,902    267.0 ps          303.4 ps         36.4 ps
typical     16,902    208.2 ps          237.2 ps         28.9 ps
fast        16,902    176.8 ps          201.9 ps         25.1 ps
==========  ========  ================  ===============  =========

The latest sink is now lane 0's table macro clock at every corner, and SLVT is 3,134 of the
94,913 standard cells (3.30%).
