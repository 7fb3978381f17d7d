R03: clock tree, routing and finishing of the three-lane design
===============================================================

We ran the stages after placement on R02's database (``make cts``, ``make route``, ``make gds``, 4
threads, results in ``build/backend``). The clock tree, global route with repair, detailed route,
fill, extraction and the GDS merge each passed on their first run.

Global routing had no overflow and the slow-corner setup WNS was +39.5 ps, so detailed routing
started. It took 27 s of wall time and converged to zero violations::

  global route: 0 overflowing gcells, setup WNS 39.5 ps
  [INFO DRT-0199]   Number of violations = 31.
  [INFO DRT-0199]   Number of violations = 0.
  detailed route: 0 violations
  [INFO DRT-9905] check_wiring: 0 faults.

The trial of the four-lane design had ended with 35 violations at the north pins and between the
SRAM stacks (R02). With the SRAMs on their pin grid, real gaps between macros and the pins clear
of the straps, none of those came back.

=====================  ===============  ===============  ===============
figure                 tree             global route     final
=====================  ===============  ===============  ===============
setup WNS, slow        +40.9 ps         +39.5 ps         +49.3 ps
setup WNS, fast        +316.4 ps        +342.5 ps        +341.5 ps
setup TNS              0                0                0
hold WNS, slow         +28.6 ps         +29.4 ps         +27.2 ps
hold WNS, fast         +6.8 ps          +7.7 ps          +5.0 ps
design area            29,816 um2       --               29,978 um2, 54%
overflow               --               0                --
router violations      --               --               0
=====================  ===============  ===============  ===============

Timing at the tree and global route is on estimated wires, and the final figures are on extracted
parasitics (the kit's single RC set, used for both corners). Before repair, the tree left hold at
-57.5 ps (slow) and -42.9 ps (fast), which hold repair cleared. At the final stage the worst
setup path ends at ``u_setup.u_hist.total[11]`` (+49.3 ps), followed by the table macro's address
of lane 1 (+58.7 ps) and the tree macro's address of lane 1 (+60.9 ps).

The project's own checks on the final layout all passed:

============================  ==========  ==========  ==========
clock, from the PLL pin       slow        typical     fast
============================  ==========  ==========  ==========
insertion (latest arrival)    318.8 ps    249.2 ps    213.0 ps
earliest arrival              276.2 ps    216.2 ps    183.4 ps
skew                          42.6 ps     33.0 ps     29.6 ps
============================  ==========  ==========  ==========

The limits are 350 ps of insertion and 80 ps of skew. SLVT is 862 of 94,822 standard cells
(0.91%, limit 25%), and no standard cell or signal wire lies in the PLL keep-out.

A first sign-off run on this layout stopped at its structure check: a combinational loop through
``clk_core_out_buffer`` and two drivers on ``clk_core_out``. The tree stage had moved the port onto
a buffer of its own but left the mux output net with the port's name, so a netlist read from the
DEF joined the two nets. The tree stage now renames that net (``clk_core_root_in``) and gives the
port's name to the buffer's output, and the lockup latch is listed under ``[[allow]]``. The stages
from the tree on were run again, with the same figures as above to the last digit.

Not checked here: static IR drop, DRC and LVS, which come from the sign-off run (R04). The SRAM
views are typical only, so the slack figures that rest on them are estimates.
