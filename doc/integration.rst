Integration notes
=================

The block brings its own core clock. The PLL in the southwest corner multiplies the 38.4 MHz
``ref_clk`` to 850 MHz, a test clock mux beside it forms the root of the core clock tree, and
the same root drives ``clk_core_out`` so that the DMA and the sample writer run on the core
clock. The register file stays on ``ref_clk`` so that firmware can program the PLL before the
core clock exists. This note covers what the chip must provide around the block: the clocks
and their budgets, the PLL's supply, test mode and the firmware sequence. The ports and
registers are specified in the interface document.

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

The PLL makes ``f_out = f_ref x F / (R x Q)``. The reset values R = 48, F = 2125 and Q = 2 give
38.4 MHz x 2125 / 96 = 850 MHz. ``clk_core`` and ``ref_clk`` are asynchronous, and every signal
between them passes a two-flop synchronizer or is qualified by one (a toggle with its data held
still). Those paths carry a maximum delay of one core period without clock latency and no hold
check.

``clk_core_out`` leaves the west edge from the root of the core tree, before any buffering.
The core tree then takes up to 350 ps from the PLL pin to its sinks, with 80 ps of skew, and
the stream port registers sit within 30 ps of the tree's mean arrival. The block's timing model
states that mean arrival as the latency of ``clk_core_out``. The chip builds the neighbours'
tree from ``clk_core_out`` so that their registers see the edge at that same mean arrival, and
the port budgets below count from it.

Port budgets
------------

=================================  =========  ==========================================
ports                              budget     meaning
=================================  =========  ==========================================
``cs_t*`` in, ``smp_tready``       470 ps     input delay after the mean arrival
``cs_tready``, ``cs_req``,         620 ps     output delay: the time the neighbour needs
``smp_t*`` out                                before the next edge
``reg_*`` in and out               11.7 ns    of the 26.04 ns ``ref_clk`` period
=================================  =========  ==========================================

Inside the block this leaves, at the slow corner with 35 ps of uncertainty and 30 ps of port
register offset, 1,176 - 470 - 35 - 30 = 641 ps from an input pin to its capture flop's setup,
and 1,176 - 620 - 35 - 30 = 491 ps from a port flop's clock pin to its output pin, both before
the 5% derate. A port flop therefore sits at its edge with at most a gate or two beside it. The
smallest of these paths is ``smp_tready``, which loads the enable of the 189 output flops and
their skid, so its fan-out tree is the first place to look when the east edge misses.

The neighbours' own flops must meet the same numbers from their side: a codestream source
drives ``cs_t*`` within 470 ps of its clock edge (clock-to-output and wire), and a sample
receiver must capture ``smp_t*``, which arrive 1,176 - 620 = 556 ps after the edge at the
latest, and must drive ``smp_tready`` within 470 ps.

PLL and its supply
------------------

The PLL is a 30 x 30 um block in the southwest corner, with signal pins on its north edge
(inputs on M5) and east edge (``clk_out`` and ``lock`` on M4, ``clk_out`` at the northeast
corner). Its abstract obstructs M1 to M7 over the whole area, so no signal routes over it, and
a 10 um placement blockage keeps standard cells away. Its inputs are timed to ``ref_clk`` with
setup and hold arcs, and ``lock`` is asynchronous. The timing model gives 4 mW, the clock team's
typical figure, at every corner.

Its supply ``VDDPLL`` is a separate rail at the core voltage. It is fed from two bumps of its
own and reaches the PLL through M8 and M9 straps over the PLL and its keep-out, which meet the
PLL's own ``VDDPLL`` pins on M8 and M9. The digital VDD straps stop short of that region. The
PLL's ground is the common VSS, joined in metal. Static IR drop on ``VDDPLL`` must stay within 2%
of its voltage (14 mV at 0.7 V), like the digital rails.

``clk_core_out`` is stopped while the PLL is disabled or not yet locked, and it may glitch
while lock is lost. The DMA and the sample writer must be held in reset, or at least ignore
the stream ports, until firmware has released the core.

Test mode
---------

With ``test_mode`` = 1 both test clock muxes select ``scan_clk``, so the core and the register
file shift and capture on it. The PLL's enable is held at 0 and its dividers at their reset
values at its pins, so the PLL neither locks nor unlocks during the test. Lock is taken out of
the core reset, the reset synchronizers are bypassed, and both domains take their reset
straight from ``rst_n``. A scan chain that passes between the register file's tree and the core
tree has a lockup latch at the crossing. ``scan_out`` is driven 0 in the RTL and connected when
the chains are stitched after placement.

Firmware sequence
-----------------

Bring-up after ``rst_n``:

1. Hold ``rst_n`` low for at least four ``ref_clk`` cycles with ``ref_clk`` running, then release
   it. The register port answers from the third ``ref_clk`` edge after the release.
2. For a frequency other than 850 MHz, write PLL_DIV now, while the PLL is off.
3. Write CTRL = 0x3: PLL enabled, core still in reset.
4. Poll STATUS until lock = 1. The settling time is the clock team's figure.
5. Write CTRL = 0x2 to release the core, and poll STATUS until core_in_reset = 0.
6. Write IMAGE_SIZE, FRAME and IRQ_ENABLE.
7. Write START and check that STATUS.access_error stayed 0. The DMA may start sending before
   START, beginning with the global section.
8. Wait for pass_done, by interrupt or by polling. Read FLAG and write FLAG_POP until FLAG
   reads 0, read CORE_SAMPLES if wanted, and clear pass_done with STATUS = 0x10.

The next pass starts again at step 6. A START while pass_busy is 1 is refused, so a pass must
end, or be abandoned by a core reset, before the next one.

For example, a 300 x 200 frame of three channels at 8 bits with 128-sample groups takes
IMAGE_SIZE = 0x00C8012C, FRAME = 0x00000083 and ends after seven stream-end beats, stream 0 and
the 3 x 2 groups.

Loss of lock
~~~~~~~~~~~~

When lock falls while the PLL is enabled, the core goes into reset at once and stays there
until firmware clears STATUS.lock_lost, and the pass in progress is lost. Firmware must:

1. Stop the DMA and make the sample writer drop every stream it holds open, because the
   streams in flight will never get their stream-end beats.
2. Poll STATUS until lock = 1 again, or turn the PLL off and back on with CTRL.
3. Clear lock_lost with STATUS = 0x02, and poll STATUS until core_in_reset = 0.
4. Restart the pass from its global section (steps 6 to 8 above). The codestream port drops
   every beat until a global-section descriptor arrives.

Abandoning a pass and changing the frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To abandon a pass, for example after a DMA fault, write CTRL = 0x3, make the sample writer drop
its open streams, and write CTRL = 0x2 before the next START. To change the frequency, write
CTRL = 0x1 (core reset, PLL off), then PLL_DIV, then follow the bring-up from step 3. Turning
the PLL off with CTRL does not set lock_lost.
