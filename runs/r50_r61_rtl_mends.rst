R50 to R61: the RTL mends of versions 1.3 and 2.1
=================================================

Directed tests at the ports found nine faults in the RTL of releases 1.2 and 2.0, the same at both
levels. Each was mended in the RTL, and each has a test in the project's testbench that failed on
the RTL of 612bb8f and passes now. Both levels were then laid out anew and signed off.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - fault and cause
     - mend
     - test, and what the RTL of 612bb8f gave
   * - Prefix codes of 13 to 15 bits decoded the wrong symbol: the record index of the symbol
       decoder's select address was a 2-bit sum that wrapped for the fourth group, so C5 read
       entry 0 in place of entry 4.
     - A 3-bit sum. No other address or index sum of the decoder, its submodules or the bit reader
       is truncated.
     - ``prefix_long`` in the functional run: ``case prefix_long: group 0 beat 1 differs``; unit run
       ``long`` of the symbol decoder: 494 errors.
   * - A sample whose C8 take (16 renormalization bits and the extra bits, or a prefix code and its
       extra bits) passed the 32-bit peek took two consumes and one or two more cycles, 11.38
       cycles a sample on wide tokens.
     - A lead take in C7 (a prefix code's bits, or 16 bits of an ANS value with 16 or more extra
       bits) leaves C8 at most 31 bits; the bit reader's buffer grows to 80 bits, kept at 48.
     - ``wide_tokens`` judged at 11 cycles a sample in the group256 run: ``lane 0 took 93010
       cycles for 8176 samples, above 89936``; now 10.998 cycles a sample on every lane of both
       levels. Unit runs ``wide`` and ``ans_wide`` at full rate: one error for each value over 32
       bits.
   * - CTRL = 0x1 on a running core left the core out of reset: the core-reset bit reached the
       reset only through a synchronizer on ``clk_core``, which the same write stopped.
     - The bit asserts the core reset at once, as lock loss does; the reset synchronizer releases
       it. The ports now fall at once, and a core reset ends two to three core cycles after its
       cause.
     - reset_core: ``core in reset: cs_tready 1, cs_req 0111 ... all must be 0``, then STATUS read
       0 for 4, and the register port hung until the watchdog.
   * - A core reset while a flag crossed put a false entry (0x80000000) in the flag FIFO, and a
       lock loss could turn a core read into 0 without access_error: the flag and read words were
       cleared by the core reset while their toggles, reset by ``rst_n`` alone, still crossed.
     - Both words reset with ``rst_n`` alone; the read word loads on the raw edge of its request.
     - reset_core, core resets 0 to 5 ``ref_clk`` cycles after the first flag of
       ``flag_13_many_groups``: ``FLAG 80000000 is no flag of the pass`` at four of the six
       offsets; lock_glitch, lock drops across a core read: ``00000000 with access_error 0``.
   * - An RLE code right after the omitted position was taken without a flag.
     - The count phase flags it with reason 14.
     - ``flag_14_rle_after_omit`` in the flags run: the group samples of a pass that should fail.
   * - A section cut short was flagged with a fault read from the zeros past its end (3 or 14 in
       place of 12): the setup unit's checks wrote their reason after the overrun had set 12.
     - A set fault holds its reason in the setup unit; the lane header rejects a bad transform
       count a cycle later, after its overrun check; an LZ77 length of 32 or more extra bits ends
       its command at once.
     - ``flag_12_global_cut_dequant`` (3 for 12), ``flag_12_global_cut_prefix`` (14 for 12),
       ``flag_12_header_cut`` (14 for 12); unit runs of the setup unit, the lane and the symbol
       decoder.
   * - A group section sent for a frame of one group was decoded: the channel list marked every
       non-empty channel coded although stream 0 had coded them all.
     - The list is empty when the frame fits one group, and the lane sends only the stream-end
       beat.
     - ``global_only_group``: two samples decoded from the byte and reason 12.
   * - Truncated sums in the setup unit: the table-size check (16 clusters at L = 8 not flagged),
       the RLE end (a run to position 512 wrapped), the count read-ahead, the scratch addresses of
       a distribution longer than 2^L, and the prefix code's space count (an overfull code
       accepted).
     - Sums and fields wide enough for their range.
     - ``flag_06_table_16x256``, ``flag_14_long_rle``, ``flag_14_repeat_overfull``,
       ``flag_12_long_second_cluster``: each a wrong or missing reason; unit cases of the setup
       unit.

The tests were run on 612bb8f in a copy of the project with the new testbench and cases: the
functional, flags, group256, reset_core and lock_glitch runs failed with the lines above, at both
levels (``FAIL bench 11 of 16``), and the unit benches of the symbol decoder, the setup unit, the
lane and the clocking and register units failed on their new runs. On the mended RTL every run
passes at both levels. ``simple_equal`` (two equal simple symbols, reason 14) passes on both, and
guards the order of checks in the histogram reader rather than a fault of 612bb8f. The prefix cut of
``flag_12_global_cut_prefix`` showed the fault at 3 of 24 cut positions tried, so the case sits at
one of those.

R50: the source checks of edec on the mended RTL
------------------------------------------------

``signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants`` at 0db1fcf passed every
check: bench 16 of 16, coverage 96.6% of lines and 96.0% of branches, mutants 29 of 30 and control
20 of 20 (the survivor, as in 1.2, is a reset input of a lane 0 SRAM gate) in 765 s at ``-j 3``.
The bench's runs take 13.7 to 17.1 s of simulation together at edec and 14.5 to 19.6 s at edec4,
against 13.6 s before the new cases, with the machine loaded.

R51 to R58: the layouts, and the clock tree of edec4
----------------------------------------------------

R51 built both levels from the mended RTL with the flow of 612bb8f, and edec4 once more in a folder of
its own with the rows one row inside the north and south edges (the ``row_inset`` setting, new in the
floorplan). edec's tree read 322.7 ps latest at SS and every stage closed. edec4's did not:

=====  ==============================================  =======================  ====================
run    change                                          latest at SS, rows at    latest at SS, rows
                                                       the edges                inset
=====  ==============================================  =======================  ====================
R51    the flow of 612bb8f                             356.5 ps                 380.4 ps
R52    a region splits while it has over 600 loads     350.2 ps                 366.3 ps
R53    ... over 300 loads                              350.4 ps                 369.3 ps
R55    slowest BUFx12f of a late path to BUFx16f in    350.9 ps (aim 330 and    --
       the ECO round                                   aim 320)
R56    late leaf gates one level up at the tree stage  774.3 ps                 failed
R57    late leaf gates one level up in the ECO round   350.8 ps                 385.5 ps
R58    unit gates drive their trees (ICGx4, no root    346.1 ps                 **339.7 ps**
       buffer), regions of at most 600 loads
=====  ==============================================  =======================  ====================

In R51 all 607 registers past 350 ps lay in lane 1, below the unit gate copy of its first region,
which had 851 loads against about 430 for every other region and one more level in its lower tree.
A region now also splits while it has more than 600 loads (R52). The latest registers then sat in
lane 0's first region, eight cells below the arm, and the ECO's sizing found no small buffer left on
their paths. The path of R52's latest register, with each stage's delay at SS:

.. code-block:: text

   clk_core_arm_lane0 (BUFx16f)                           31.5   143.0
   g_lane[0].u_lane.u_clock_gate.u_icg_region1 (ICGx2)    47.1   190.1
   clkbuf_0__022619__region1 (BUFx12f, fanout 1)          17.2   207.3
   clkbuf_leaf_0__022619__region1 (BUFx16f, fanout 7)     26.0   233.3
   clkbuf_2_2_0__022619__region1 (BUFx12f, fanout 1)      29.9   263.2
   clkbuf_3_4__f__022619__region1 (BUFx12f, fanout 1)     15.2   278.4
   clkbuf_leaf_13__022619__region1 (BUFx16f, fanout 8)    24.0   302.4
   clkbuf_leaf_29__022619__region1 (BUFx12f, fanout 24)   26.6   329.0

Bigger branch buffers (R55), smaller regions (R53) and moving the latest leaf gates one level up in
the ECO round (R57) each left the latest register within a picosecond of R52's. Moving leaf gates up
at the tree stage, in every balancing pass, did not converge: 74 to 142 moves a pass, and one lane's
registers at 774 ps (R56); it was dropped. The tree builder's root buffer under each unit gate, a
BUFx12f with a single load, costs about 15 ps on every gated path. With ``unit_gate_drives_tree``
the tree stage takes it out and sizes each unit gate and copy to ICGx4, which then drives its tree's
first branch (R58): 346.1 ps with the rows at the edges and 339.7 ps with the rows inset, where the
smaller placement area of each region's registers now shortens the trees. The outline check finds no
shape past the die on the inset layout, and the router left no violation, so edec4 keeps the inset
rows. ``make gds views LEVEL=edec4`` in ``build/edec4`` then gave the variant's DEF (2331a37b...)
and GDS (b2dc1ce0...) byte for byte.

edec with inset rows was tried once (R58): leakage recovery stopped on shift hold at FF (6.8 ps
before its first swap, below its floor), so edec keeps its rows at the edges and its outline stays
unjudged.

R54 and R60: whole runs of edec
-------------------------------

R54, ``make signoff SIGNOFF_ARGS="--record"`` at a5c590e (edec's layout inputs as in R51), ended
SIGNOFF FAIL on ``rebuilt`` alone (1 of 6 items): the committed views were still those of 1.2. Every
other check passed. The views of R51's layout were then committed, and R60 ran the whole sign-off
again on the same layout.

R59: the whole run of edec4
---------------------------

R59, ``make signoff LEVEL=edec4 SIGNOFF_ARGS="--record"`` at c9705e9 (the layout of R58), ran
``signoff run -j 8 --record signoff/edec4.toml`` and then the project's own checks. CI ran beside it
for its first 20 minutes.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 2326 s
   PASS  gatesim      24 of 24 items passed, 5393 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS edec4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   slow      21621     288.1     339.7    51.5  pass
   PASS outline: 0 shapes past the die
   gate copies: 12 of 12 the same cell as the original, with inputs from the same sources: PASS
   leakage at TT: 2.2754 mW with the macros (limit 2.3 mW) ... PASS

Memory in use peaked at 23.4 GB once CI had finished (34.6 GB with it). Against R47 on 2.0's layout,
setup at SS is +37.3 ps (+37.2), hold at FF +9.8 ps in the functional mode (+10.8) and +10.7 ps in
shift, power 64.17 mW (62.96), leakage 2.2754 mW (2.2685), and the worst setup path runs from lane
0's table SRAM to ``product_middle[23]``, as R47's did from lane 1's. The worst functional hold at FF is
``cs_tvalid`` into ``u_ingest.capture_valid``.

R60: the whole run of edec
--------------------------

R60, ``make signoff SIGNOFF_ARGS="--record"`` with ``THREADS=12`` at bc94249, rebuilt edec's stages
after placement (their scripts had changed in lines that only edec4's settings reach) and gave R51's
DEF and GDS byte for byte, then ran ``signoff run -j 12 --record signoff/edec.toml`` and the project's
own checks.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took about 3,020 s at ``-j 12`` with nothing else running, and memory in use peaked at 29.8 GB
while the stages were rebuilt and the checks began. Every figure equals R54's (the record file is
unchanged); only the bench's simulation time moved (18.0 s to 19.3 s). The project's own checks
after it all passed but leakage at TT (1.7338 mW against 1.72 mW, ``leakage-tt`` in
``signoff/pending``): clock 322.7 ps and 36.4 ps at SS, SLVT 1.27%, IR 0.61, 1.28 and 0.73%, keep-out,
floorplan, SRAM gates 13 of 13, 84 spare groups within 20.4 um, 16 scan chains, four-state reset,
and each self-test.

R61: the release run of 2.1
---------------------------

In a clean clone of e513e4a with an empty ``build/`` and the lock beside it, ``make signoff
LEVEL=edec4 SIGNOFF_ARGS="--release -j 8"`` rebuilt the layout with R58's DEF (2331a37b...) and GDS
(b2dc1ce0...) byte for byte and ended SIGNOFF PASS edec4: 31 passed; not applicable: frozen,
antenna, levels, with lock, rebuilt, faults (6 of 6) and record (20 of 20) among the passed checks,
in about 5,800 s with at most 26.7 GB of memory in use. The project's own checks that ``make
signoff`` runs after it were not waited for; R59 ran them on the same layout.

Not run: the release run of 1.3 (``--release`` from a clean checkout, with the planted
faults), and a DRC of the full die (146 of 729 windows at edec4, 115 of 575 at edec).
