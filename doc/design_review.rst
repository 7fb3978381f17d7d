Design review
=============

The plan was reviewed before design work started, from the requirements and the plan alone.
The reviews worked concrete cases through the plan and reported only faults they could show.
A second reading of the plan added six cases (R2-1 to R2-6). Each row gives the failing case,
its severity, the fix that the specification now carries, and the test or run that covers it.
Test cases are folders under tests/cases; bench runs are listed in the verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The global section carries stream 0 (stream header, global palette, small channels), and
       groups carry their own transform lists. A lane that reads only a per-pass channel list
       loses sync with no flag.
     - high
     - Lanes parse each stream header and derive the channel list from the geometry and the
       transforms. Lane 0 decodes stream 0, and the global palette goes to the palette memory.
       Squeeze and meta-channels wider than 256 are flagged.
     - bench run ``transforms`` (cases ``global_palette``, ``global_only``,
       ``local_transforms``), run ``flags`` (``flag_04_squeeze``, ``flag_11_meta_width``), run
       ``group256``
   * - DR-2
     - The tree is entropy coded with its own histograms, and the context map can have its own
       code. The setup unit had no memory for them, and leaves written before the context map
       could not carry the cluster.
     - high
     - The setup unit builds the tree's and the context map's codes in lane 0's table memory as
       scratch, writes leaves with their context number, and patches them with the cluster.
     - bench run ``functional``, case ``coded_tree`` (entropy-coded tree and context map with
       MTF, several clusters)
   * - DR-3
     - With log_alpha_size L from 5 to 8, a 64-bucket alias table returns the wrong symbol at
       L = 5 and the state diverges with no flag.
     - high
     - Table address (cluster << L) + (state[11:0] >> (12 - L)); 2^L entries a cluster; more
       than 2,048 entries is flagged.
     - bench run ``functional`` (cases ``rans_l5`` to ``rans_l8``), run ``flags``
       (``table_over``, ``flag_06_table_size``)
   * - DR-4
     - LZ77 writes are gathered four to a word, so a copy at distance 1 reads a stale word.
     - high
     - A copy source in the gather flops or in a word waiting for the port is read from there.
     - bench runs ``functional`` and ``backpressure``, case ``lz77`` (distances 1, 2, 3 and
       1,024, overlapping copies)
   * - DR-5
     - The window keeps the value before signed unpacking, which needs 17 bits; a value above
       65,535 is stored wrongly and a later copy is off.
     - high
     - A group with LZ77 that writes a value above 65,535 to the window is flagged.
     - bench run ``flags``, cases ``window_value`` and ``flag_08_window_value``
   * - DR-6
     - Predictor 13 needs NEE at column x + 2 of the row above.
     - medium
     - The row memory is read at x + 2, and NEE takes NE's value at the row end.
     - bench run ``transforms``, case ``predictors`` (predictor 13 at full row width)
   * - DR-7
     - A core-only reset or a lock loss left the toggle handshakes out of step, could start a
       pass by itself, missed a short lock glitch, and could hang a register access.
     - high
     - Sticky asynchronous lock-lost flag that holds the core in reset; edge detectors load
       their inputs during reset; waiting accesses end with an error; the core-reset bit
       asserts the core reset at once and the reset synchronizer releases it on ``clk_core``.
     - bench runs ``reset_port``, ``reset_core``, ``lock_glitch`` and ``registers``, each
       reset in mid-traffic and followed by an access on every port in the first cycle after it
   * - DR-8
     - A DMA that ignores ``cs_req`` and interleaves sections fills the lane FIFOs while the
       setup unit waits for the global section, and the pass deadlocks.
     - medium
     - Such a DMA must send the global section whole before any group section of the pass.
     - bench run ``dma_in_order``
   * - DR-9
     - In shift the PLL's controls toggle and the PLL locks and unlocks at random; chains
       between the register file's tree and the core's miss hold.
     - medium
     - In test mode the PLL is held off at reset dividers, lock is out of the core reset, and
       both domains reset from ``rst_n``; lockup latches between the trees.
     - bench run ``test_mode`` (both domains on ``scan_clk``, PLL held off). The scan shift
       simulation through every chain and shift-mode timing on the routed design are open
   * - DR-10
     - No port carried the core clock out, so no register in the chip had the edge that the
       port budgets count from.
     - high
     - ``clk_core_out`` leaves from the clock root as a generated clock; the chip balances the
       neighbours' clock to the mean register arrival.
     - integration notes; the port budgets at sign-off on the routed design are open
   * - DR-11
     - A square outline cannot hold the 166.6 um table macro under the 60 um north band.
     - high
     - Height from the lane column, width from 53% utilization, aspect 1.0 to 1.25.
     - floorplan run and the floorplan check in CI
   * - DR-12
     - ``cs_tready`` depended on the same beat's ``cs_tdest`` (input to output path);
       ``smp_tvalid`` was gated by a far reset synchronizer.
     - medium
     - ``cs_tready`` from a flop with a two-entry skid register; a reset copy at each port
       group's edge.
     - bench run ``backpressure``; the port budgets at sign-off on the routed design are open
   * - DR-13
     - An RVT clock tree from the PLL to the far corner takes about 430 ps against 350.
     - medium
     - SLVT tree buffers, muxes and clock gates, LVT or RVT flops, wire RC set for the tree's
       layers.
     - clock tree run with the project's insertion, skew and SLVT checks
   * - DR-14
     - Lane 0's table started too far west, its pins faced the keep-out, and the clock root lay
       under it.
     - medium
     - Table pair from x = 50 um, root at (40, 40) um, register port on the west from y = 40 to
       90 um, small macros stacked.
     - floorplan run and the floorplan check in CI
   * - DR-15
     - A section that ended before its last sample had no reason code, and the bit reader could
       read the next descriptor as data.
     - low
     - The bit reader stops at ``cs_tlast`` and the group is flagged as ended early.
     - bench run ``flags``, case ``flag_12_ended_early`` (truncated group followed by a good
       one)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With a global palette, lanes 1 to 3 could start before lane 0 has decoded stream 0,
       derive the wrong channel list, and read palette entries not yet written.
     - high
     - Lanes 1 to 3 start only after lane 0 finishes stream 0, and take its global transform
       list with the start.
     - bench run ``transforms``, case ``global_palette`` with a DMA that follows ``cs_req``
   * - R2-2
     - A flagged global section left the groups of the pass hung or decoded with stale tables.
     - high
     - A flag in the global section marks the pass failed; each later group section is
       consumed and reported with reason 13 until the next START.
     - bench run ``flags``: case ``flag_13_pass_failed``, and ``flag_05_tree_size``,
       ``flag_06_table_size`` and ``flag_09_prefix_code``, whose groups are reported the same way
   * - R2-3
     - Sixteen-bit output samples can't carry RCT channels (Co of -5 against a grey sample of
       65,531).
     - high
     - Samples are 17-bit two's complement with bit 16 of each in ``smp_tuser[39:32]``; only
       values outside 17 bits are flagged.
     - bench runs ``transforms`` (``local_transforms``, negative RCT samples) and ``flags``
       (``flag_10_sample_range``)
   * - R2-4
     - A local palette over a global palette was expanded in the wrong order.
     - medium
     - The local palette's meta-channel (global indices) is expanded through the palette
       memory, and the local indices go out as decoded.
     - bench run ``transforms``, case ``local_transforms`` (local palette over a global palette)
   * - R2-5
     - After a core-only reset the rest of an interrupted section could block the next pass.
     - medium
     - After a core reset the ingest discards beats until a global-section descriptor;
       firmware makes the sample writer drop open streams before a restart.
     - bench runs ``reset_core``, ``reset_port`` and ``lock_glitch``: beats of a group section
       held through the reset must be dropped, then a full pass
   * - R2-6
     - The two-level prefix table can't hold ordinary skewed codes in 64 entries, and JPEG XL
       fixes log_alpha_size at 15 for prefix codes.
     - medium
     - Prefix clusters get a fixed 64 entries holding a canonical code (per-length limits and
       the sorted symbols), searched in C4 to C7; prefix alphabets of at most 64 symbols.
     - bench runs ``functional`` (case ``prefix``, lengths up to 15, 64 symbols with unequal
       lengths) and ``flags`` (``flag_09_prefix_code``)

Review of the clock gating release
----------------------------------

The plan of release 1.1 (clock gating of the registers and SRAMs on the 1.0 outline) was reviewed
before its design work. Four faults were serious.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - Nested gates push insertion past 350 ps. Nearly every register already sits behind one of
       the five unit gates, and 1.0's latest sink arrives at 322.8 ps at SS. A synthesized gate with
       many registers gets a tree of its own, a level of 30 to 47 ps.
     - high
     - Synthesis gives a gate at most 24 registers, about a leaf cluster. The tree stage clones a
       gate whose registers spread over more than 40 um, sizes each by its registers, and gives it
       to the tree builder as a sink, so it stands where a leaf buffer would. Insertion is checked
       on the placement estimate right after the tree.
     - R21 to R23 (``runs/r21_r25_clock_gating.rst``): hanging the gates on the nets above the
       leaves read 441 ps; as sinks 340 ps at placement and 319.5 ps routed in R23 (``make
       check-clock``)
   * - CG-2
     - SRAM gates break the tree stage's macro step ("no leaf buffer below"), and searching from
       the gate's input net instead would hang the macro beside its gate, which every simulation
       and equivalence before the tree would miss.
     - high
     - The tree stage leaves a macro behind an ICG on its gate and moves only ungated macros;
       the gate stands beside the macro's clock pin. ``checks/sram_clock_gates.py`` traces each
       macro's clock pin on the hand-off netlist through buffers to the first gate, which must be
       its own wrapper's.
     - ``make check-sram-gates`` (13 of 13 in R23 and R24), and ``make check-sram-gates-selftest``,
       which rewires one macro beside its gate and must see the check fail
   * - CG-3
     - Gating an SRAM on its exact chip enable loads the tightest paths: the worst 1.0 path ends
       at lane 2's table macro, and the tree memory's read data drives its own next chip enable.
     - high
     - Each SRAM gate opens on a registered superset of its chip enable, from flops of its unit,
       and an assertion in each wrapper holds ``ce`` to the enable. The tree balances the macro's
       clock pin, not the gate's, to the registers around it.
     - the assertion ``gate_open_on_access``, seen to fail on a wrong enable; setup at SS +163.4
       ps in R23 against +35.2 ps in 1.0, hold at FF +5.5 ps against +3.7 ps
   * - CG-4
     - The 1.0 synthesis settings allow no clock gate: the dont-use list holds every ICG.
     - high
     - The dont-use list frees the RVT ICGx1, which clock gating names. Synthesis then still gated
       nothing, because the constraints' bounds on ``rst_n`` and ``lock`` ended at every data pin;
       they now end at the pins those inputs reach.
     - synthesis gave 460 gates in R21 and 456 for 9,330 of 17,300 bits with the 1.1 RTL (OUT-012 and
       SEQ-017 gone from the log)

The lesser points of the same review and their answers:

- Synchronizers, toggle edge detectors, reset copies and the output and skid registers of the
  ports stay on free clocks (the clocking unit, the register file, ``*sync*``, ``*toggle*``, the
  ingest unit's capture and skid registers and the merge unit's output and skid registers are
  excepted from clock gating). Crossings and port skew pass in R24.
- Every gate's registers are balanced: the balancing of the tree stage follows the registers up
  through buffers and leaf gates to their tree's root.
- The flow's shift sessions see the gated registers' clocks: with ``scan_en`` held at 1 the layout
  tool's timer passes the edge through each gate (all 17,314 sequential cells of R23's layout on ``scan_clk``), and
  every gate's test enable is on ``scan_en`` (the scan swap moves the gates of synthesis there).
- With gating the SRAM models no longer see an edge with ``ce`` low, so the read-data assertions of
  the verification plan now show a use of data that no read delivered.
- Static IR keeps the specification's fixed macro figures; the SRAM saving counts in the power
  figure only.


Review of release 1.2
---------------------

The plan of release 1.2 (setup correlation and leakage recovery, spare cells, and a complete proof
of the gated netlist, on the 1.1 outline and RTL) was reviewed before its work, against the
project as it stood. Five faults were found, and the plan carried their fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1.2-1
     - Spare flops off the chains fail the floorplan check ("flops without scan", or scan flops on
       no chain) and the scan check. Stitching runs after the first placement, and the second
       placement moves spares that are not fixed. A spare without a unit prefix makes the
       clock-arrival tables exit.
     - high
     - Spares go in after the first placement and before stitching, fixed and named under their
       unit. Their flops are scan flops on the chains.
     - ``make check-spares``, ``check-floorplan``, ``check-floorplan-routed``, ``check-scan`` and
       ``check-clock`` on R30's layout (86 groups, 17,363 scan flops on 16 chains); placement at
       sign-off in R31
   * - DR-1.2-2
     - A unit-by-unit proof of another synthesis does not cover the flow's placed netlist. Paired
       registers already fail on the gates' latches and the lockup latch, and spares add flops
       with no partner.
     - high
     - Prove cuts of the flow's own netlist. Take the lockup latch and spares out on a copy, with
       reasons.
     - ``make equivalence`` on the placed netlist (R26)
   * - DR-1.2-3
     - A goal on the SLVT share or on SS leakage can't be computed by sign-off. A check that can't
       run fails. Changing the power corner to SS would move ``power_mw`` and IR.
     - medium
     - Goals on sign-off's figures in ns. SLVT and SS leakage go in the project's own checks.
     - goals in R31; ``make check-slvt`` and ``make check-leakage``
   * - DR-1.2-4
     - Func hold at FF is repaired to 0 ps on extracted parasitics, so +5.5 ps is chance. A
       slack-driven threshold swap on the clock network would slow 1,007 SLVT tree cells and push
       insertion to about 367 ps.
     - high
     - Give the ECO round a hold margin. Exclude clock cells from the swap, and run the swap after
       the ECO rounds.
     - hold correlation of R27 (margin 12 ps); leakage recovery in R30 leaves the 1,061 clock
       network cells alone; insertion and hold at sign-off in R31
   * - DR-1.2-5
     - A stock power recovery on the routed database sizes cells down and moves them, so wires
       move. The repair's margin comes on top of an extra aim of 1 to 1.5% of the period on a
       placement.
     - medium
     - Same-footprint swaps with no size-down or moves on the routed database. Count the extra aim
       in the correlation.
     - the leakage stage checks that no cell moved (R30); the margins of R28 count the extra aim
       (``runs/r27_r28_correlation.rst``)

Review of the four-lane derivative edec4
----------------------------------------

The plan of edec4 (the same RTL at four lanes, with its own outline, floorplan and clock tree) was
reviewed by reading it against release 1.2 (commit b71a59b), the floorplan and clock tree scripts,
the floorplan check and the specification's limits for the new level.

.. list-table::
   :header-rows: 1
   :widths: 9 37 8 22 24

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - DR-2.0-1
     - The plan gave edec4 about 290 x 245 um and called it aspect 1.18, which is width over
       height. The floorplan check computes height over width, 0.845, below 1.0, so the CI
       floorplan step fails. The floorplan script would not build it either: at about 69,900 um2
       the width exceeds a column's height and the script grows the outline to a square.
     - high
     - A square outline from the first synthesis of edec4, with the extra height in the north band,
       and the bump lattice and spare count laid out again on it.
     - the outline of R35 (260.334 x 260.55 um, aspect 1.001), ``make check-floorplan
       LEVEL=edec4`` in CI and on the routed layout of R36 (54 of 54 items); bumps in R36's IR
       analysis; 97 spare groups by ``make check-spares LEVEL=edec4`` (R36)
   * - DR-2.0-2
     - With arms at the midpoint of two lane taps each, every lane tap lies 30 to 45 um from its
       arm, while the north band gains only the trunk's extra length. From edec's latest sinks the
       lanes reach 335 to 347 ps and the north band 338 to 343 ps at SS, over the first pass's
       335 ps. The trunk and arms already use M6 and M7 at double width.
     - high
     - An insertion budget by group from edec4's geometry before the tree, and a tree structure
       that edec does not use, tried on the first placement before the outline is fixed. If the
       first full pass exceeds 335 ps, the tree is redesigned before closure.
     - the budget and the trials on the first placement (R35, specification chapter "Four-lane
       derivative edec4"); ``make check-clock LEVEL=edec4`` on the routed layout of R36: 341.0 ps
       at SS, lane 0 over 335 ps; after the clock ECO of R38, on the hand-off layout of R39:
       332.2 ps at SS, every group within 335 ps, skew 40.7 ps
