Clock tree
==========

The core clock starts at the PLL in the southwest corner, while the registers and SRAMs fill
three lane columns and a north band across the whole die. We therefore build the top of the tree
by hand, as a trunk and an H-tree of placed buffers that brings the edge to the middle of each
column and of the north band at nearly the same time, and let the tree builder fan out below
those points. ``flow/cts.tcl`` does both.

Structure
---------

The root is the core test clock mux (``u_clocking/u_core_clock_mux/u_mux``). The floorplan
places it on the first row above the PLL keep-out, one micron clear of it, at (41.04, 41.31) um,
next to the PLL's ``clk_out`` pin. Two buffers hang on the mux output, one 2 um to each side. One
drives ``clk_core_out`` to the west edge, so the port is taken at the root but its pin and wire
do not load the trunk. The other drives the trunk.

=====================  ====================  =================================================
level                  cells                 place
=====================  ====================  =================================================
root                   mux, AO22x2 (SLVT)    beside the PLL's ``clk_out`` pin
port buffer            BUFx16f (SLVT)        beside the mux, drives ``clk_core_out``
trunk                  BUFx16f (SLVT)        beside the mux, drives the wire to the die centre
centre                 BUFx16f (SLVT)        die centre, (112.5, 122.6) um
arms                   3 x BUFx16f (SLVT)    west over lane 0, east between lanes 1 and 2,
                                             north halfway to the north band
unit gates             5 x ICGx2 (SLVT)      on their group's arm, each at the centre of its
                                             own registers
taps                   one BUFx16f (SLVT)    on the group's arm, at the centre of the group's
                       for each group with   sinks (each lane and the north band in R31)
                       free-running
                       registers
lower tree             BUFx8 to BUFx16f      built by the tree builder below each unit gate
                       (SLVT)                and each tap
leaf gates             ICGx2 to ICGx4        sinks of the lower tree, each at the centre of
                       (SLVT)                its registers or beside its SRAM's clock pin
=====================  ====================  =================================================

The groups are the lanes and the north band. The west arm feeds the lower half of the lanes
(lane 0 of three) and the east arm the rest, so the script serves three or four lanes. A
register belongs to a lane when its name carries the lane index (``g_lane[2]`` for example), and
otherwise to the north band, unless it lies below the band; then it joins the nearest tap. The
synchronizers of the clocking unit beside the PLL are such a case. Each tap sits at the centre
of gravity of its group's sinks, counted through the clock gates, so a lane whose registers
crowd toward the north gets its tap there.

Each path from the PLL pin to a register passes the same cells: mux, trunk buffer, centre
buffer and arm, then either its unit gate or its group's tap, then the lower tree, and for a
gated register its leaf gate. The gate and
the tap are peers on the arm, which keeps a lane's gated registers and its few free-running ones
together. The RTL's gate wrapper holds an ICGx1; the tree stage makes it the x2 cell of the same
function, because it drives the root of a tree across a whole lane. The clock gates are those of
the three lanes, the setup unit and the merge unit.

Leaf gates
~~~~~~~~~~

Below the unit gates lie the gates of clock gating: those that synthesis puts in front of groups
of registers that share an enable, at most 24 registers each, and the gate of each SRAM wrapper,
which drives its macro's clock pin alone. Each of these drives a leaf cluster or one macro and gets
no tree of its own. The tree stage moves each gate to the centre of its registers, or beside its
macro's clock pin, and sizes it by its load (ICGx2 up to 8 registers, ICGx3 up to 16, ICGx4 above,
ICGx2 for a macro). A gate whose registers spread over more than 40 um, the leaf cluster's
diameter, is cloned, one copy for each cluster of its registers, with the same enable and test
enable. The tree builder then takes each gate as a sink and balances the time behind it against
the registers beside it, so that a gate stands where a leaf buffer would and adds no level.

A first version took the gates off the clock and hung each on the net that fed its nearest leaf
buffer once the tree stood. Up to 79 gates then hung on one such net, and insertion read 441 ps
at the slow corner on the placement estimate (``runs/r21_r25_clock_gating.rst``).

An SRAM behind its gate must stay there: the tree stage leaves every macro whose clock net an ICG
drives on that gate, and ``make check-sram-gates`` traces each macro's clock pin on the hand-off
netlist to its own wrapper's gate. A macro without a gate would still be taken off the clock
before the tree and hung beside the nearest leaf buffer of its own clock afterwards, since the
tree builder puts ungated macros on a tree of their own, clocked well before the registers.

The register file
~~~~~~~~~~~~~~~~~

The register file runs on ``ref_clk`` through its own test clock mux on the west edge. Its tree
is a plain one built by the tree builder from that mux. In test mode both muxes pass
``scan_clk``, and the one chain that crosses between the two trees (chain 0) has a lockup latch.

Wires and the trunk rule
------------------------

The trunk, the centre net and the three arm nets carry a non-default rule, ``clock_trunk``, of
double width and double spacing on M6 and M7. Every clock net that reaches no register or macro
clock pin (these five, the tap nets and the tree builder's inner levels) is routed on M6 and M7
only, and the leaf nets use the signal layers M2 to M7. The tree builder adds no rule of its own
(``-apply_ndr none``). Before routing, the tree's wires are priced at the M4 and M5 values,
where most of the leaf length lies, instead of the platform's default for clock wires, which is
almost three times the resistance.

Sign-off's routing check holds the nets of the rule to the LEF's spacing, not to the rule's
doubled spacing, so the double spacing itself is not checked there.

Balancing
---------

The lower trees differ in size (a lane's gated net has over 4,000 registers, a tap can have a
handful), and the tree builder balances each on its own. After it, the tree stage takes the
mean arrival over all registers at the slow corner as its target and, in up to six passes:

- puts a delay buffer (BUFx4, SLVT) at the root of every lower tree whose mean arrival is more
  than 12 ps early,
- gives a macro more than 12 ps early a delay buffer of its own, between its gate and its pin,
- feeds a macro more than 25 ps late from one level further up, moving its gate's clock input.

A register behind a leaf gate counts in the mean of the lower tree above its gate, and a macro is
balanced at its own clock pin, not at its gate's, so that the macro's inputs keep their hold
against the registers that drive them.

The far corner
~~~~~~~~~~~~~~

The sinks farthest from the PLL are the northeast: lane 2's upper registers, the merge unit and
its palette macro under the sample pins, and the ingest unit under the codestream pins, about
390 um of wire from the PLL pin. Nothing is built for distance alone. Every register is reached
through the same five cells above its lower tree, the east arm stands between the taps of lanes
1 and 2, the north arm halfway to the north band, and each gate and tap at the centre of its own
sinks, so the extra distance to the northeast lies in the trunk and arm wires that every path
shares. What is left is the lower trees' own difference, which the balancing above takes up.

In release 1.1 the northeast was therefore not late, and the latest sinks were lane 0's in the
southwest, whose tree lies farthest from its tap (R24). In release 1.2 the lanes lie within 6 ps
of the mean of all sinks, and every shared unit arrives after it, the ingest unit under the
codestream pins latest with a mean 10.9 ps after. The latest sink is a spare flop of the setup
unit, ``u_setup.spare_42_flop``, at 330.8 ps. Mean and latest arrival by group at the slow corner,
from the arrival tables of the hand-off layout (``make check-clock``, late arrivals with the 5%
derate, grouped by ``checks/clock_groups.py``), with the spare flops counted in their units:

=====================  ======  ==========  ==========  =====
group                  sinks   mean        latest      run
=====================  ======  ==========  ==========  =====
lane 0                 4,390   310.5 ps    321.8 ps    R31
lane 1                 4,254   310.1 ps    319.7 ps    R31
lane 2                 4,260   305.2 ps    316.3 ps    R31
merge unit             1,145   315.8 ps    322.9 ps    R31
setup unit             2,144   317.5 ps    330.8 ps    R31
ingest unit            605     321.8 ps    328.6 ps    R31
register file (core)   230     320.6 ps    330.7 ps    R31
clocking unit          13      312.3 ps    329.4 ps    R31
all sinks              17,041  310.9 ps    330.8 ps    R31
=====================  ======  ==========  ==========  =====

The setup unit's mean comes from its gated tree, which was already the latest at the tree stage,
with a mean of 308.4 ps against the balancing target of 299.7 ps on the placement estimate. That
tree has six levels where the lanes' have three to five (the tree stage's log of R31's layout).
The balancing only delays early trees and brings nothing forward, so that tree stays late. The
ingest unit and the register file's core registers arrive later than in R24. Both sit on the
free-running taps, which now also carry the 86 spare flops, and no run has measured that effect
apart. The 13 SRAM clock pins arrive from 303.3 to 320.6 ps,
each behind its own gate. In release 1.1 the mean of all sinks was 302.6 ps with a latest of
319.5 ps (R24). In release 1.0, without leaf gates, every sink was reached through the same levels
and the mean of all sinks was 294.1 ps with a latest of 322.8 ps (R20).

The port edge
~~~~~~~~~~~~~

The port budgets count from the mean arrival of ``clk_core`` at the block's registers, and the
specification puts the registers on the stream ports within 30 ps of it. These registers are
the ingest unit's capture and flow-control flops under the north pins, the merge unit's output
flops and skid under the east pins, and each port group's copy of the core reset
synchronizer's last stage. Most of them sit on the north band's tap or the merge unit's gate,
one cell below the arms like every other register, and their trees are small and local, so they
land close to the mean without a tree of their own. Sign-off checks them in its clocks check:

===========================================  ==========  ==========  ==========  =====
figure                                       SS          TT          FF          run
===========================================  ==========  ==========  ==========  =====
mean arrival of ``clk_core`` at the 569      287.9 ps    226.5 ps    194.6 ps    R31
port registers (sign-off's clocks check)
farthest of the 569 port registers from it   15.7 ps     16.1 ps     17.7 ps     R31
===========================================  ==========  ==========  ==========  =====

From the same arrival tables as above, at the slow corner, the codestream port's capture and
flow-control flops arrive 7.8 to 14.1 ps after the mean of all sinks, and the sample port's output
and skid flops from 0.9 ps before it to 9.5 ps after it (R31). The port registers stay on free
clocks, and on average they arrive 1.9 ps (ingest unit) and 4.6 ps (merge unit) before the other
registers of their unit (R31).

``clk_core_out`` leaves through its own buffer at the root, so it does not carry the tree's
insertion. The chip adds the neighbours' insertion from that pin so that their registers see the
edge at the mean arrival above.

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
PLL pin to the far sinks was about 430 ps, and about 290 ps in SLVT. On the 224.96 x 245.16 um
outline the trunk runs about 150 um from the root to the centre, and a lane's gated tree spans
its whole column. The skew budget of 80 ps covers the spread between the trees after balancing,
the spread inside a tree (20 to 30 ps) and the SRAM leaves.

As built
--------

The hand-off layout of release 1.2 (83,853 standard cells) has 17,041 sinks on ``clk_core``, the
86 spare flops on the core clock root among them, and 493 clock gates. These are the five unit
gates and 488 leaf gates (469 from synthesis and the SRAM wrappers, 19 clones). By their load the
tree stage made 405 leaf gates ICGx4, 48 ICGx3 and 35 ICGx2, the 13 SRAM gates among the last. The
tree builder put in 548 buffers, 529 below the unit gates and taps and 19 in the register file's
tree, against 481 in 1.1 (R24) and 810 in 1.0, since each leaf gate takes a leaf buffer's place.
Balancing put in 7 delay buffers in two passes against a target of 299.7 ps, and a third pass
found nothing left to change. The clock check on that layout, routed and extracted:

==========  ========  ==========  ==========  =========  =====
corner      sinks     earliest    latest      skew       run
==========  ========  ==========  ==========  =========  =====
slow        17,041    292.7 ps    330.8 ps    38.1 ps    R31
typical     17,041    229.6 ps    261.2 ps    31.6 ps    R31
fast        17,041    194.9 ps    224.9 ps    30.0 ps    R31
==========  ========  ==========  ==========  =========  =====

The latest sink at the slow corner is the setup unit's spare flop ``u_setup.spare_42_flop``, and
at the typical and fast corners ``u_setup.spare_29_flop``. The earliest at the slow corner is a
register of lane 2's control unit (``flag_group[15]``). The tree keeps 19 ps of margin on
insertion and 42 ps on skew at the slow corner, against 30 ps and 40 ps in 1.1 (319.5 ps and
40.0 ps, R24) and 27 ps and 34 ps in 1.0 (322.8 ps and 46.3 ps, R20). The worst clock slew at a
register is 47.0 ps at TT (limit 60 ps, R31). The first tree, on the three-lane placement before
the RTL freeze, is in the record of run R03.

SLVT
~~~~

Placement may not use SLVT, so that it stays for the clock tree. The tree stage makes the mux,
the clock gates, its own buffers, the tree builder's buffers, the delay buffers and the SRAM
leaves SLVT. Since release 1.2 timing repair after the tree, at global route and in the ECO rounds
may not use SLVT either. The ECO round's buffers on the ``ref_clk`` and ``scan_clk`` ports are the
only SLVT cells added after the tree stage, and the leakage recovery after the ECO rounds leaves
the clock network as it is.

=============================================  ===============  =====
figure                                         value            run
=============================================  ===============  =====
SLVT cells, of all standard cells              1,061 of         R31
                                               83,853 (1.27%)
clock tree buffers among them (builder 548,    565              R31
delay 7, trunk, arms, taps and port 10)
port buffers of ``ref_clk`` and ``scan_clk``   2                R31
clock gates among them (5 unit, 488 leaf)      493              R31
core test clock mux                            1                R31
=============================================  ===============  =====

No data cell is SLVT in R31. The clock network has 1,062 cells, and the one that is not SLVT is
the register file's test clock mux (an RVT AO22x2). Repair now works to the margins that the setup
correlation of R27 gave (record "R27 and R28: setup correlation and the repair margins", section
The fix), which are 20 ps after the tree, 25 ps at global route, and 30 ps of setup and 12 ps of
hold in the functional ECO round. It reaches them with RVT and LVT. The leakage recovery then took
5,213 data cells back to RVT while func setup at SS stayed at 35 ps in the flow's view. In release
1.1 the repair to 35 ps had made 11,366 data cells SLVT (R24), and release 1.0 had 863 SLVT cells
(R20). ``make check-slvt`` holds the share to the specification's 25% and to the project's own bar
of 2%. The tree's cells were counted in the hand-off DEF by their instance names and masters.

The four-lane level
-------------------

The tree of ``edec4`` is built by the same script with two settings that ``edec`` does not use, one
arm for each lane column and regional copies of the lane unit gates, each copy fed from its nearest
arm. Its budget by group, the forms tried on the first placement and the arrivals of its first full
pass are in the specification chapter "Four-lane derivative edec4". The routed tree first read
341.0 ps latest at SS (R36); the functional ECO round now sizes up the slowest small buffer on the
clock path of each register later than 330 ps at SS, which took seven BUFx8 of lane 0's lower tree
to BUFx12f and left 332.2 ps latest and 40.7 ps of skew at SS (R39).

With the RTL of release 2.1 the same script gave 356.5 ps latest at SS after the ECO (R51), and
every register past 350 ps lay below lane 1's first region, whose unit gate copy had 851 loads
against about 430 for the other regions and a lower tree one level deeper. Two rules of the
four-lane level followed. A region also splits in two while it has more than 600 loads
(``unit_gate_region_loads`` in the script), which gave 350.2 ps (R52). The tree builder put a
BUFx12f with a single load under each unit gate and copy, about 15 ps on every gated path, so
with ``unit_gate_drives_tree`` that buffer goes and each unit gate and copy, made ICGx4, drives its
tree's first branch itself. The routed tree then reads 346.1 ps latest at SS (R58). Taking the
lower trees' BUFx12f to BUFx16f in the ECO round, a lower ECO aim of 320 ps, regions of at most 300
loads and moving late leaf gates one level up in the ECO round all left the latest register
between 350.2 and 350.9 ps (R53, R55, R57), and rows inset from the die's edges made the tree 15 to
35 ps later (R51 to R57).

Buffer sizes in the lower trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lower trees of ``edec4`` are built from BUFx8, BUFx12f and BUFx16f (``clock_tree_buffers``).
Without BUFx8 the tree comes out later, although each of its stages is faster. R40 rebuilt both
forms on the first placement and read them at SS on the placement estimate. The trunk, the arms and
the unit gates are the same in both, and the gates take their clock at the same times, so the
whole difference lies below the gates.

The leaf clusters come out the same in both forms, 388 leaf buffers below the lane, setup and merge
gates with 21.8 loads each, and the difference lies in the branches above them. The tree builder
gives a branch net about the same load in both forms, 17.9 fF of pins and wire with BUFx8 against
16.6 fF without. BUFx12f and BUFx16f have 2.34 fF at their input against 0.85 fF for BUFx8, so
without BUFx8 a branch buffer drives 4.6 loads instead of 6.1, and 11 of these 15 trees gain one to
three levels. The builder also evens out the branches to leaf gates with a single BUFx12f beside the
gate, which takes 15 to 24 ps with almost no load. A register then passes 4.38 buffers below its
gate or tap instead of 3.54. Each stage is faster without BUFx8 (26.4 ps at a leaf buffer against
32.7 ps), but the extra level costs more than that saves, and the registers arrive 13 ps later on
average. The latest register sits behind a leaf gate in lane 3's gated tree, which went from five
buffer levels to six.

========================================================  ===============  ===============  =====
figure (SS, placement estimate)                           BUFx8 to         BUFx12f and      run
                                                          BUFx16f (built)  BUFx16f
========================================================  ===============  ===============  =====
latest register                                           351.8 ps         367.6 ps         R40
mean of all registers                                     326.1 ps         339.0 ps         R40
skew                                                      50.5 ps          54.8 ps          R40
buffers of the tree builder                               724              856              R40
buffers between a unit gate or tap and a register, mean   3.54             4.38             R40
time from a unit gate or tap to its registers, mean       153.7 ps         166.7 ps         R40
loads of a branch buffer below a unit gate, mean          6.1              4.6              R40
load of such a branch net with pins and wire, mean        17.9 fF          16.6 fF          R40
single buffers in front of a leaf gate                    8                38               R40
stage at a leaf buffer below a unit gate, mean            32.7 ps          26.4 ps          R40
========================================================  ===============  ===============  =====

BUFx8 therefore stays in the list for its small input capacitance, although a BUFx8 that drives a
large load is the slowest stage of the tree. The trade runs the other way as well. With BUFx10 and
BUFx12 in place of BUFx12f and BUFx16f, whose inputs are half as large, a branch buffer drove 7.4
loads and a register passed 3.42 buffers below its gate or tap, but a stage at a leaf buffer took
36.8 ps, and the latest register came at 372.4 ps with 71.3 ps of skew (R40). Sizing all of the
built tree's BUFx8 to BUFx12f once the tree stands, tried in the timer alone, moved the latest
register only from 351.8 to 349.2 ps, since the late paths of lanes 0 and 3 owe more to their number
of levels than to the BUFx8 stages on them. None of the three lists brings the tree to the first
pass's 335 ps before the ECO, and neither does the sizing, so the clock ECO of the functional round
stays.
