Four-lane derivative edec4
==========================

The level ``edec4`` is the same RTL as ``edec`` with four lanes instead of three, for a camera SoC
that needs the planned 309 Msamples/s. Its top module, ports, clocks, modes, port budgets and pin
edges are those of ``edec``. The lane count comes from the level's design file
(``designs/edec4.json`` defines ``EDEC_LANES`` as 4, and ``rtl/edec.sv`` and the bench take 3 when it
is not defined), so ``edec`` keeps the netlist, layout and GDS of release 1.2. Each level has its own
flow settings (``flow/settings_edec4.tcl`` starts from ``flow/settings.tcl``), sign-off
configuration (``signoff/edec4.toml``), build folder (``build/edec4/``) and views (``views/edec4/``).
Every make target takes the level as ``LEVEL=edec4``.

This chapter gives what differs from ``edec``. Everything else in this specification holds for both
levels.

Size
----

The first synthesis of edec4 (run R35, at commit 4f36659) gave these figures, beside release 1.2's:

=====================================  ====================  ====================
item                                   edec (1.2)            edec4 (R35)
=====================================  ====================  ====================
lanes, SRAMs                           3, 13                 4, 17
cells, synthesis                       71,150                88,389
registers                              17,300                21,725
clock gates of synthesis and wrappers  474                   619
standard-cell area at scan size        13,105 um2            14,925 um2
SRAM and PLL area                      16,120 um2            20,960 um2
standard cells routed                  83,853                104,417
=====================================  ====================  ====================

Sign-off counts 88,371 cells for the ceiling of 100,000 (the figure ``synth_cells`` of R36 and R39, in the
run record and ``runs/signoff.csv``). A fourth lane adds 17,239 cells and 4,425 registers, and clock gating takes 145 more
gates, 4 of them for the fourth lane's SRAMs.

SRAMs
-----

=====================================  ==================  ===============  ========  =====
use                                    macro               size (um)        per lane  total
=====================================  ==================  ===============  ========  =====
tree nodes (256 x 34)                  fakeram7_256x34     8.93 x 42.0      1         4
alias or prefix tables (2048 x 39)     fakeram7_2048x39    20.33 x 166.6    1         4
two rows above (256 x 34)              fakeram7_256x34     8.93 x 42.0      1         4
LZ77 window (256 x 64)                 fakeram_256x64      16.72 x 42.0     1         4
palette (256 x 64), shared             fakeram_256x64      16.72 x 42.0     --        1
=====================================  ==================  ===============  ========  =====

The 17 macros take 20,060 um2 and the PLL 900 um2. Their instance names follow ``edec``'s, with
``g_lane[3]`` for the fourth lane (``g_lane[3].u_lane.u_symdec.u_table.u_macro`` for its table).

Outline
-------

The outline is derived as for ``edec``, at 53% utilization with the flops counted at their scan
size. The netlist of R35 has 14,925 um2 of standard cells, so the core needs
(14,925 + 20,960) / 0.53 = 67,708 um2. A lane column (table macro, halo and the 60 um north band)
is 245.16 um tall, and at that height the width would be 276.2 um, wider than tall. The aspect, height
over width as the floorplan check computes it, must lie from 1.0 to 1.25, so the outline becomes the
square of sqrt(67,708) = 260.2 um. That rounds to 964 rows (260.28 um) and 4,821 sites (260.334 um),
one site more than the height because the east pins keep half a micron from the last pair of M5
straps. The height then takes one row more, so that it is not below the width: 965 rows, 260.55 um.

===================  ===================================  ==========================================
item                 value                                derivation
===================  ===================================  ==========================================
width                260.334 um (4,821 sites)             sqrt of the core area, east pin clearance
height               260.55 um (965 rows)                 not below the width
area                 67,830 um2                           utilization 52.9%
aspect               1.001                                height over width
north band           75.5 um                              height less the table macro and its halo
===================  ===================================  ==========================================

The outline is frozen in ``flow/settings_edec4.tcl`` (``outline_sites`` and ``outline_rows``), since
a square's height follows the cell area too. It was fixed after the tree had been tried on the
first placement (see Clock tree), and it becomes the goal on ``die_area_um2``: 67,830 um2 for the
specification's limits.

A row's rails, and the outer shapes of the cells on it, stand 9 nm past the row's edge, so rows
that reach the die's north and south edges leave shapes past the die in the GDS (28,555 on R42's
layout, with the rows at the edges as in ``edec``). The outer rows of edec4 therefore stand one row
inside both edges (``row_inset``), 963 rows of the 965 that the outline holds, and ``make
check-outline LEVEL=edec4`` finds no shape past the die (R58, R59). The grid cuts its M9 stripes and
pins back to the die (``grid_m9_to_die``), which pdngen would run on to the rails' ends. With the
rows inset the tree first came out past the 350 ps limit (R41, and R51 on the mended RTL); it meets
it since the unit gates drive their own trees (see Clock tree and "Clock tree", section The
four-lane level).

Floorplan
---------

The floorplan script places edec4 by the same rules as ``edec``, and only the outline differs.
Lanes 0 and 1 put their table macros back to back from x = 50 um (R0 and MY), and lanes 2 and 3 do
the same at x = 176.4 um, so each lane has a logic strip of 43.5 um beside its table's pins. Each
lane's three small macros are stacked at the south end of its strip, lane 0's on the west edge above
the register file. The north band is 75.5 um, 15.5 um more than in ``edec``, and holds the ingest
unit under the codestream pins in the middle of the north edge, the setup unit west of it, and the
merge unit with the palette in the northeast under the sample pins. The register port,
``ref_clk``, ``clk_core_out``, ``rst_n`` and the test controls stay on the west edge from y = 40 to
90 um, and the clocking unit's synchronizers beside them. As in ``edec``, placement pulls the
register file's core side up to its crossings into the lanes and the setup unit, at x = 67 to 118 um
and y = 169 to 197 um, above the table pair of lanes 0 and 1. The scan inputs are on the south edge
in lane 1's strip and the scan outputs in lane 3's.

The setup unit writes the tree and table macros of all four lanes. Placement puts it at
x = 32 to 71 um and y = 101 to 234 um (5% to 95% of its registers, R35), beside lane 0's logic,
because it also reads through lane 0's bit reader and memories. Its write bus is registered at the
unit and again at the top of each lane column, so no write crosses the die in one cycle, and the
first placement's worst paths are inside the lanes (+59.1 ps at SS with ideal clocks, R35).

Clock tree
----------

Budget by group
~~~~~~~~~~~~~~~

The tree keeps ``edec``'s levels: the test clock mux at (41.3, 41.5) um, a trunk buffer, the centre
buffer at the die centre, arms, unit gates and taps, the lower trees of the tree builder, and the
leaf gates. Every path shares the part up to the arms. On the first placement of edec4 its figures
at SS, with the 5% derate and the tree's own wire values, were: 25 ps through the mux, 54 ps through
the trunk buffer and the 178 um trunk, and 41 to 49 ps through the centre buffer to the arms, so the
arms take the edge at 125 to 134 ps. Below a gate ``edec``'s lower trees and leaf gates take 150 to
175 ps at SS. With 335 ps for the first pass at SS after routing, which the placement estimate reads
about 8 ps higher (R31's tree stage read 338.3 ps where the routed layout gave 330.8), each group
has about 205 ps from its arm to its latest register, of which the lower tree takes up to 175 ps.
The part from the arm to the gate or tap is wire on M6 and M7 at double width, about 0.2 ps a
micron at SS where one load hangs on it (the trunk's 178 um take 34 ps beside its buffer's 20 ps).
The budget of each group therefore follows from where its registers lie on the first placement
(R35): the distance from its arm to the centre of its registers sets the wire (a lane's arm stands
on the centre's row at y = 130.3 um below its tap, and the shared units hang on the north arm at
(130.2, 172.8) um), and what is left of the 205 ps goes to the lower tree, whose spread is the box of 90% of the group's
registers:

=====================  ====================  ======================  ==========  =================
group                  registers' centre     spread (5% to 95%)      arm wire    lower tree
                       (um)                  (um)                    (ps)        budget (ps)
=====================  ====================  ======================  ==========  =================
lane 0                 (75.9, 184.5)         205 x 130               11          194
lane 1                 (125.3, 154.0)        124 x 184               5           200
lane 2                 (163.5, 145.8)        66 x 206                3           202
lane 3                 (212.4, 160.8)        79 x 167                6           199
setup unit             (51.7, 188.4)         38 x 133                19          186
merge unit             (226.3, 200.5)        78 x 48                 25          180
ingest unit            (134.8, 252.4)        27 x 16                 17          188
register file (core)   (96.9, 175.5)         51 x 28                 7           198
=====================  ====================  ======================  ==========  =================

The lower trees of ``edec`` took up to 175 ps over lanes of about 175 x 125 um. Lane 0's registers
spread wider than any group of ``edec`` (from its column at x = 14 um to its packer beside the merge
unit at x = 219 um), and a lower tree over all of them from one gate was expected to miss its
budget, which the first trial confirmed (below).

With ``edec``'s structure the west and east arms stand between the taps of two lanes each, so every
lane tap lies 30 to 45 um off its arm, where lane 0's tap sat on its arm in ``edec``. One arm a lane
puts each arm straight below its tap instead.

Structure
~~~~~~~~~

``flow/settings_edec4.tcl`` gives the tree three things that ``edec`` does not use:

- one arm for each lane column (``clock_arms lanes``), on the centre's row below its lane's tap;
- regional copies of the large unit gates (``unit_gate_cluster_diameter`` 120 um,
  ``unit_gate_split_sinks`` 3,000): a unit gate with at least 3,000 registers below it whose loads
  spread wider than 120 um is cloned, one copy for each region of its loads, with the same enable
  and test enable. A region also splits in two while it has more than 600 loads. Each copy stands
  at the centre of its registers. Only the lane gates qualify;
- unit gates that drive their trees (``unit_gate_drives_tree``): the tree stage takes out the tree
  builder's single-load root buffer below each unit gate and copy and makes the gate ICGx4.

Every unit gate and copy then takes its clock from the arm nearest to it (the lane arms and the
north arm), since every arm is at the same level of the H-tree. On the layout of version 2.1 the
lane gates get 12 copies in all, three for each lane (R58), and the merge and setup gates hang on the
arms of lanes 3 and 0. On release 2.0's layout they had 9 (lane 0 five regions, lane 1 three, lane 2
two, lane 3 three).

Trials on the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree was built on the first placement in several forms before the outline was fixed (R35). The
latest sink and the worst group at SS, on the placement estimate:

=====================================================  ==============  ===========================
tree                                                   latest (ps)     worst group (mean, ps)
=====================================================  ==============  ===========================
one arm a lane, one unit gate a lane                   378.1           lane 0 (363.8)
every unit gate split, copies on their own gate's arm  377.4           lane 0 (353.8)
every gate split, each copy on the nearest arm         358.9           lane 3 (335.6)
lane gates split, copies on the nearest arm (built)    351.8           lane 0 (332.6)
=====================================================  ==============  ===========================

The run record "R33 to R39: edec4 from its configuration to a first full pass" lists the other
forms tried and why each was set aside. On the routed layout of R36 the built tree read 341.0 ps
latest at SS, 6 ps over the first pass's 335 ps, with lane 0 alone over its budget. Its latest
registers all hung behind one BUFx8 at the head of the lower tree of lane 0's second region, which
drove nine buffers up to 48 um away: a clone of a leaf gate had landed in the first region and kept
its original's feed (R38). The functional ECO round now sizes the slowest small buffer on the clock
path of every register later than 330 ps at SS up to BUFx12f (``eco_clock_insertion_aim`` in
``flow/settings_edec4.tcl``), and on this layout it sized seven BUFx8 of that tree. The hand-off
layout of R39 then reads 332.2 ps latest at SS with 40.7 ps of skew (``make check-clock
LEVEL=edec4``), within the first pass's 335 ps:

=====================  ======  ==========  ==========  ==========  =====
group                  sinks   mean        latest      R36 latest  run
=====================  ======  ==========  ==========  ==========  =====
lane 0                 4,388   314.6 ps    330.1 ps    341.0 ps    R39
lane 1                 4,258   314.1 ps    330.3 ps    330.3 ps    R39
lane 2                 4,257   313.2 ps    327.3 ps    327.3 ps    R39
lane 3                 4,258   313.2 ps    332.2 ps    332.2 ps    R39
merge unit             1,332   317.8 ps    327.7 ps    327.7 ps    R39
setup unit             2,138   313.4 ps    320.8 ps    320.8 ps    R39
ingest unit            606     307.4 ps    311.1 ps    311.1 ps    R39
register file (core)   230     313.3 ps    320.1 ps    320.1 ps    R39
clocking unit          14      314.8 ps    322.0 ps    322.0 ps    R39
all sinks              21,481  313.8 ps    332.2 ps    341.0 ps    R39
=====================  ======  ==========  ==========  ==========  =====

At TT and FF the latest sinks arrive at 263.9 and 228.3 ps, with 35.6 and 34.9 ps of skew. Every
group is within its budget and the first pass's 335 ps; lane 3 leaves 2.8 ps of it, and closure
keeps the 15 ps up to the limit of 350 ps. Two changes of the tree script that would keep leaf clones
in their regions were tried on the first placement and made the tree later (R38), because the tree
builder balances gated branches against the rest of the tree and a change in one region moved
others by 10 to 30 ps.
Bigger buffers in the lower trees make the tree later because each branch then takes fewer loads
and the trees grow a level (R40, clock tree document, section "Buffer sizes in the lower trees").

Both ECO rounds read the SDC after their extracted parasitics, and the functional round again after
the clock sizing (``eco_sdc_on_parasitics``), because the port budgets take their reference register
from the clock arrivals found when the SDC is read. Read before the parasitics, the shift round saw
its worst scan-in hold paths 4.9 ps better than with them, which let R39 reach sign-off at +3.3 ps.
The shift round repairs hold to 12 ps (``eco_shift_hold_margin``), as the functional round does (R42).

Power grid and scan
-------------------

The bump lattice keeps its 50 um pitch on the new outline. VDD columns stand at x = 45, 95, 145,
195 and 245 um and VSS columns at x = 70, 120, 170 and 220 um, on rows y = 25, 75, 125, 175 and
225 um: 25 VDD bumps and 20 VSS bumps, and VDDPLL keeps its two over the PLL's keep-out. No column
is cut off by the edge, and only the VDD pad at (45, 25) um loses a finger to the PLL region, as in
``edec``. ``flow/bump_sources.py --settings flow/settings_edec4.tcl --die 260.334 260.55`` writes
the feed points into ``signoff/edec4.toml``.

The 16 scan chains keep their ports and hold 1,362 or 1,363 flops each, 21,798 in all with the
spare flops (R36). The spare groups keep their 29 um lattice and their rules, which give 97 groups
of ten cells on the larger die, 0.70% of the standard-cell area, with every logic cell within
20.6 um of a group (``make check-spares LEVEL=edec4``, R36). The groups are listed in
``doc/spare_groups_edec4.rst``.

Power
-----

The budget comes from the power split of edec4's whole sign-off run on its first full pass
(``make power-split LEVEL=edec4`` on R39's sign-off files; R36's run gave the same parts within
0.02 mW). Power is at TT over the workload run's activity, and the split's total equals sign-off's
``power_mw`` of 62.957 mW. The clock network, the tree's buffers and gates with the clock pins they
drive, is counted apart from the units; the macros' power is that of their Liberty views plus the
fixed powers that the specification's limits give them.

==========================  =============  =========  =====  ========  ========
unit                        clock network  registers  logic  macros    total
==========================  =============  =========  =====  ========  ========
lane 0                      0.032          1.762      0.001  10.219    12.014
lane 1                      0.022          1.737      0.001  10.123    11.883
lane 2                      0.019          1.735      0.000  10.122    11.876
lane 3                      0.014          1.731      0.001  10.124    11.870
merge unit                  0.001          0.055      0.000  1.645     1.701
ingest unit                 0.000          0.637      0.000  0.000     0.637
setup unit                  0.001          0.081      0.000  0.000     0.083
register file               0.000          0.263      0.000  0.000     0.263
clocking unit and PLL       0.004          0.016      0.000  4.001     4.020
clock tree                  6.745          0.000      0.000  0.000     6.745
other                       0.681          0.000      1.185  0.000     1.865
total (mW)                  7.519          8.016      1.187  46.235    62.957
==========================  =============  =========  =====  ========  ========

The 17 SRAMs and the PLL take 46.2 mW, 73% of the total, and 35.5 mW of that is their fixed
powers. Each lane takes about 11.9 mW, one more lane than ``edec``'s 1.2 (48.70 mW with 13 SRAMs),
and the clock network grows from 5.42 to 7.52 mW with the fourth lane and the longer arms. Leakage
at TT is 2.2685 mW, 2.1913 of it in the macros' views and 0.0772 mW in the standard cells (the
clock network's 1,459 SLVT cells 0.0601, the data cells 0.0171), by ``make check-leakage
LEVEL=edec4``, equal to sign-off's ``leakage_power_mw``.

Neither goal is carried over from ``edec``. Closure adds hold buffers and changes the tree, which
in ``edec``'s releases moved power by up to 0.6 mW and leakage by up to 0.03 mW; the goals keep
about 3% and 1.4% over the first pass for that:

- ``power_mw`` at most 65.0 mW at the workload, TT (first pass 62.96 mW);
- ``leakage_power_mw`` at most 2.30 mW at TT (first pass 2.2685 mW), which leaves the standard
  cells 0.109 mW beside the macros' 2.191 mW.

Both stand in ``signoff/edec4.toml`` as goals, and ``make check-leakage LEVEL=edec4`` uses the same
2.30 mW bar. Both rest on the SRAMs' typical-only views, so they are estimates.

IR drop by grid layer (``checks/ir_budget.py`` with R39's cell powers): VDD's worst drop, 4.15 mV
(0.59%) at lane 0's tree SRAM in the west, is 19% in the M9 straps and pads, 35% in M8 and its vias,
33% in the straps and vias from M7 to M5 and 13% in the SRAM's M4 pins; VSS's, 9.06 mV (1.29%) at
the PLL, is 69% in M9 and 31% in M8 and its vias;
VDDPLL's 5.11 mV (0.73%) lies all in M9.

RTL freeze
----------

The RTL of edec4 is frozen as that of release 1.2 with the lane count's source added (commit
4f36659): ``rtl/edec.sv`` takes ``LANES`` from ``EDEC_LANES``, 3 where it is not defined. A later
RTL change needs a reason from a report, a review or a failing test, as for ``edec``.

Verification
------------

The bench and the locked cases serve both levels. The bench takes the lane count from the same
define as the RTL, and its workload run decodes ``workload4`` at four lanes: a 2,048 x 24 frame in
eight 256 x 24 groups, two a lane, written by ``model/gen_cases.py`` with its lane count. All twelve
bench runs pass at three and at four lanes. At four lanes the workload run gives 308.99 Msamples/s
and 77.25 a lane, against the goals of 308.8 and 77.2 (R34).

Sign-off's RTL check compares the final netlist with the RTL register by register. The regional
copies of the lane gates have no RTL register of their own, and without a setting the check paired
five of the nine with none and failed ``rtl`` on them and on the SRAM wrapper gates behind them
(R42). ``signoff/edec4.toml`` therefore lists the four lane gates under ``[[retimed]]``, so that
what they feed rests on the check's random runs where it is not proved, and R47 passed ``rtl`` so.
That each copy is its original's cell with the same enable, test enable and clock sources is held by
the project's own check, ``make check-gate-copies LEVEL=edec4``, with a self-test on a copy whose
enable is moved to another net; ``make equivalence LEVEL=edec4`` proves the placed netlist, before
the tree and its copies, against the RTL.
