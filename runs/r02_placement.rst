R02: three-lane floorplan and placement
=======================================

We placed the three-lane netlist (``LANES`` = 3) with a floorplan rewritten for it (``make place``,
4 threads, results in ``build/flow``). The floorplan script now finds every macro by its instance
name, derives the outline from the netlist and puts the SRAMs on the grid of their M4 pins.

The four-lane floorplan had routed only after a trial had moved its stacked SRAMs onto that grid
(DRT-0073, 1,011 pins without an access point). That trial still left 35 violations: north pins on
M5 over the VSS straps and their via stacks at the die edge (for example ``cs_tdata[81]`` against
VSS at (97.74, 265.66) on M4), and M4 spacing between the stacks of lanes 1 and 2, which stood
34 nm apart. The new floorplan keeps every SRAM on a multiple of 2.16 um in y, leaves 1.08 um
between neighbouring macros and 2.16 um between stacked ones, and keeps north and south pins
0.3 um clear of the M5 straps.

The synthesis log gives 84,694 cells, 17,244 registers and 27,718 um2 with macros. The floorplan log
reads::

  outline: cells 13068 um2, macros 16120 um2, core 224.640 x 245.160 um, aspect 1.091, utilization 53.0%

=============================  =====================
figure                         R02
=============================  =====================
outline                        224.64 x 245.16 um
placed components              96,056 (6,762 taps)
design area                    29,527 um2, 54%
utilization (floorplan check)  53.5%
setup WNS / TNS, slow          +50.2 ps / 0
hold WNS, ideal clocks         -9.0 ps (before the tree)
threshold mix                  85,391 RVT, 10,651 LVT, 0 SLVT
scan                           16 chains of 1,076 to 1,077 flops, 1 lockup latch
run time                       synthesis 29 s, floorplan to grid 8 s, placement 48 s
=============================  =====================

The worst setup paths at placement have 50 to 60 ps left. They are the lane bit reader's group
field into the channel list (``g_lane[0].u_lane.u_bitreader.sec_group[0]`` to
``u_channels.stream_id[15]``, +50.2 ps), the tree macro's read data back into its own address
(+51.2 ps) and the table read into the rANS multiply (+58.0 ps).

The floorplan check passed all 50 of its items. It had first failed three scan items on this
netlist because it followed chains only through BUF, HB and INV cells up to a depth of six, while
placement repair had put a CKINVDC inverter and deeper rebuffer trees on two flops' outputs
(``_016877_``, ``_016784_``). It now follows CKINV cells too and up to 16 levels. On the copy of
the DEF with a cell moved into the PLL keep-out it still fails (``FAIL keep-out: 1 standard cells
within 10 um of the PLL``).

Next: the clock tree, routing and sign-off on this placement (R03).
