R01: trial synthesis and the lane count
=======================================

The first synthesis of the whole design, at the slow corner with the functional constraints, was
run with four lanes and again with three. The synthesis estimate includes wires, the clock tree
and port buffers, before any repair.

========  =======  =========  ==============  ===============================
LANES     cells    registers  area (um2)      estimated slack at 1,176 ps
========  =======  =========  ==============  ===============================
4         107,411  20,924     35,407          -42 ps
3         84,694   17,244     27,719          -36 ps
========  =======  =========  ==============  ===============================

The plan estimated 10,000 cells a lane and 9,000 shared, 49,000 in all. The lanes came out at
about 22,000 cells each and the shared units at about 20,000. In a lane, the 8-beat input FIFO
alone is over 1,100 flops, the symbol decoder about 7,100 cells and the bit reader 4,300. The
setup unit is 11,200 cells against 5,000, most of it the prefix-code builder (4,900).

The specification lets the lane count be 3 or 4, whichever comes nearer 50,000 cells, so
``LANES`` is 3. That gives 3 x 77.27 = 231.8 Msamples/s. Three lanes also keep the routed
design near 95,000 cells, which fits the sign-off run's memory on this machine; 150,000 cells
were seen to run out of it.

The workload case was regenerated for three lanes (six groups of 256 x 24, two a lane), and the
bench gave ``FIGURE lane_msps 77.25`` with three lanes, against 77.25 with four.

What was not done: the cell counts were not reduced. The counts above stand against the
plan's estimate, and the larger area is taken into the outline at RTL freeze.
