Verification plan
=================

The block is verified at its ports by one self-checking testbench, ``edec_tb``
(``tb/edec_tb.sv`` and the ``tb/edec_tb_*.sv`` files it uses). It was written from the
interface specification and the codestream subset, not from the RTL, and touches the design
only through the top-level ports of ``edec``. The PLL and SRAM simulation models in
``tb/models/`` stand in for the macros.

Every test case is a folder under ``tests/cases/``, written by the case generator from the
reference model. A case holds the register writes that firmware does for the pass, the
codestream beats, the sample-port beats that the model expects, and the flags it expects. The
testbench reads these files and nothing else, and it writes no files.

How the testbench works
-----------------------

The testbench drives ``ref_clk`` at 26.04 ns (38.4 MHz) and ``rst_n``, and brings the block up
as firmware does: PLL divider, PLL enable with the core reset held, a poll of STATUS.lock, the
core reset released, the case's geometry registers and then START. The core clock comes from
the PLL model inside the design, so core cycles are counted on ``clk_core_out``, and both
stream agents run on that clock.

The agents drive and sample at the falling edge of their clock, so every value is settled
around the rising edge at which the design uses it. This also holds for a zero-delay netlist.

================  ===============================================================================
agent             behaviour
================  ===============================================================================
register master   one access at a time, request held until ``reg_ack``; back-to-back accesses
                  keep ``reg_req`` high into the cycle after the acknowledge
codestream DMA    either follows ``cs_req`` or ignores it and sends the sections in their
                  order, with optional random idle cycles. Following ``cs_req``, it starts a
                  chunk of up to four beats for a lane only in a cycle in which that lane's
                  request is 1, serves the lanes in turn, and holds group lanes back until the
                  global descriptor has gone. Such a DMA must never see ``cs_tready`` at 0
sample receiver   ``smp_tready`` high with a set probability each cycle
scoreboard        each output beat goes to the first open stream with its global bit and
                  group index, and is compared with that stream's next expected beat
flag reader       reads STATUS and FLAG and pops the flag FIFO while the pass runs
================  ===============================================================================

Group sections may go to any lane and decode the same, so the runs over several cases move the
groups of case i by (i + k) lanes, with k fixed for each run (the global section stays on lane
0). The functional, transforms and flags runs go over their cases twice, the second time two
lanes further on. Each lane therefore meets every kind of stream, which a fault in one lane's
copy of the logic needs in order to show.

Beats of different lanes interleave freely at the sample port, so the scoreboard keeps a
cursor for every stream and needs order only within a stream. Bytes that ``smp_tkeep`` marks
invalid, and bit 16 of invalid samples, are left out of the compare. Flags are compared with
the expected list as a multiset, because lanes report in the order in which they finish.

At the end of each pass the testbench waits for STATUS.pass_busy to fall and then checks that
every input beat was taken, that STATUS reads lock and pass_done with no other bit set, that
CORE_SAMPLES equals the valid samples received, and that CORE_STATE is idle (with the
pass-failed bit set exactly when a global flag was expected).

Protocol checks
---------------

These hold in every run, as concurrent assertions in ``tb/edec_tb_checks.sv`` and as checks in
the agents:

- ``smp_tvalid`` stays high, and the beat unchanged, until ``smp_tready`` (assertion and
  receiver).
- A stream-end beat has ``smp_tlast``, ``smp_tkeep`` = 0001, the error bit set exactly for a
  nonzero reason, and its channel, kind, parameter and bit-16 fields at 0.
- ``smp_tkeep`` marks whole samples, valid samples are the low ones, and only a channel's last
  beat is partial (expanded palette beats excepted).
- ``reg_ack`` lasts one cycle and follows a request, and ``reg_rdata`` is 0 outside it.
- ``reg_ack`` and ``reg_irq`` are 0 while ``rst_n`` is low, and ``reg_rdata`` too from 1 ns
  after it falls.
- ``cs_tready``, ``cs_req`` and ``smp_tvalid`` are 0 while the logic behind them is in reset,
  checked on both clocks and 1 ns after ``rst_n`` falls, and no codestream beat is taken then.
- In the first core cycle after a reset in which ``cs_tready`` reads 1, ``cs_req`` shows room
  on every lane, because the FIFOs are empty. Only a reset that a core clock edge saw counts.
  Where a case is offered before START (the small reruns after a reset, and the last case of
  several runs), START waits until the first chunk has been taken. These checks came in after
  the bit reader's FIFO flags were found closed after reset by a unit bench, and every run fails
  on the RTL from before that fix.

Each run ends with ``BENCH PASS`` only when no check failed and at least one check ran. A
watchdog ends every run (4 ms of simulated time by default), and a pass fails when neither
stream port moves for 60 us.

Runs
----

The runs are listed in ``tests/bench_runs.txt`` and selected with ``+test=NAME``. ``+seed=N``
sets the random seed (1 by default) and ``+cases=A,B`` replaces a run's case list. The last
column names the findings of the design review (DR-1 to DR-15, and R2-1 to R2-6 of its second
reading) that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - what it checks
     - review findings
   * - workload
     - Six 256 x 24 groups, two a lane, DMA following ``cs_req``, no back-pressure. Prints the
       throughput figures below, holds each lane to the sample-loop bound, and checks STATUS,
       CORE_STATE (all lanes busy) and CORE_SAMPLES in mid-pass.
     - DR-3 (L = 7)
   * - functional
     - rANS at L = 5, 6, 7 and 8, prefix codes, LZ77 at distances 1, 2, 3 and 1,024, every LZ77
       special distance code at channel widths 20 and 2, a coded tree with entropy-coded context
       maps, large samples into property 5 (\|W\|) with hybrid configs of bias 4 and 5 and
       histogram shift 6, prefix codes of 13 to 15 bits (lengths 1 to 11 and 13, and 1 to 14 and
       14, every symbol in turn), a short mixed pass. The pass_done interrupt is checked, and the
       last case has its codestream sent before START.
     - DR-2, DR-3, DR-4, R2-6
   * - transforms
     - Every fixed predictor (predictor 13 at full row width), a frame coded wholly in the global
       section, a global palette, local RCTs and local palettes.
     - DR-1, DR-6, R2-1, R2-3, R2-4
   * - flags
     - One case for each reason 1 to 14, a pass over 2,048 table entries, a window value above
       65,535, a histogram shift of 14, and a pass of 35 groups whose group headers vary and whose
       groups 32 to 34 are flagged. Faults that sit next to a valid stream: an RLE code right after
       the omitted position, 16 clusters at L = 8, an RLE run ending at position 512, a prefix code
       overfull by repeats, a second cluster longer than 2^L, global sections cut inside a field
       and inside a prefix code (reason 12 on the read that ran out), a transform count cut at the
       section's end, and a group section sent for a frame of one group, which gives only its
       stream-end beat. Every second case leaves its flags in the FIFO until the end, where
       flag_pending and its interrupt are checked.
     - DR-3, DR-5, DR-15, R2-2, R2-3, R2-6
   * - backpressure
     - Random gaps on the codestream and random ``smp_tready``, on palette expansion and LZ77.
     - DR-12
   * - dma_in_order
     - A DMA that ignores ``cs_req`` and sends the global section whole first.
     - DR-8
   * - reset_port
     - ``rst_n`` alone in mid-traffic, off both clock edges, with ``reg_irq`` high before it, then
       the reset values of every register and accesses in the first cycle after the reset.
     - DR-7, R2-5
   * - reset_core
     - The core-reset bit alone in mid-traffic, a core access and a START during the reset, accesses
       in the first cycle after it; CTRL = 0x1 on a running core (reset with the PLL turned off in
       the same write); a core reset written 0 to 5 ``ref_clk`` cycles after a flag shows in STATUS,
       with every FLAG entry then checked against the case's flags.
     - DR-7, R2-5
   * - lock_glitch
     - A 6 ns lock drop with the core clock stopped, in mid-traffic, a core read that meets the
       reset, the lock_lost interrupt; lock drops swept over five offsets between a core read's
       event and its answer, each read ending with its true data or with 0 and access_error.
     - DR-7, R2-5
   * - registers
     - Register map, read-only, unused and write-one-to-clear bits, core accesses and START with the
       core in reset and its clock stopped, a START in a running pass, ``reg_irq``.
     - DR-7
   * - test_mode
     - ``test_mode`` = 1 with ``scan_en`` = 0: both domains on ``scan_clk`` at 10 ns and out of
       reset with ``rst_n``, the PLL held off whatever CTRL says, and a pass decoded as in
       functional mode. A second pass has its first chunks taken before START and a 2 ns pulse
       on ``rst_n`` between two ``scan_clk`` edges before START, which must reset nothing.
     - DR-9
   * - group256
     - One full 256 x 256 group, then four 256 x 16 groups of wide tokens (ANS with hybrid config
       (4, 0, 0), samples up to 65,535 in magnitude, so that 17 extra bits and 16 renormalization
       bits meet in one sample), with each lane held to the sample-loop bound.
     - DR-1

The three reset runs (reset_port, reset_core and lock_glitch) start the level's workload case and
reset once a sixth of its beats have come out, so every lane is decoding a group when the reset
comes. The DMA then stops, and three beats of a group section for lane 0 (its
descriptor and two data beats) are held on the codestream port through the reset. They must
wait while ``cs_tready`` is 0, and the ingest must take and drop them after the reset, because
it discards beats until a global descriptor. Otherwise the setup unit would read them in place
of the next global section. ``smp_tready`` is held high from the first cycle after the reset, a
register read is raised in that cycle, and then the short mixed pass runs again and is checked
in full. Output beats between the reset and the next START fail the run.

Findings DR-10, DR-11, DR-13 and DR-14 concern timing, the floorplan and the clock tree, and
DR-9 is mainly a matter of the scan shift simulation and shift-mode timing. They are covered
there and by the floorplan checks, not by this testbench.

Results
-------

All twelve runs pass on the RTL of this writing, in about 20 s of simulation together on a
loaded machine. Each run's figures come from the run itself. Wall time is for one thread, with
the testbench built on its own.

================  ============  =========  =========  ======
run               result        simulated  wall       checks
================  ============  =========  =========  ======
workload          BENCH PASS    166 us     2.1 s      7,186
functional        BENCH PASS    551 us     4.2 s      9,385
transforms        BENCH PASS    552 us     4.0 s      12,347
flags             BENCH PASS    235 us     1.8 s      3,867
backpressure      BENCH PASS    93 us      0.7 s      7,183
dma_in_order      BENCH PASS    97 us      0.6 s      3,508
reset_port        BENCH PASS    54 us      0.5 s      3,312
reset_core        BENCH PASS    52 us      0.5 s      2,799
lock_glitch       BENCH PASS    53 us      0.7 s      2,915
registers         BENCH PASS    24 us      0.3 s      1,391
test_mode         BENCH PASS    297 us     0.2 s      406
group256          BENCH PASS    697 us     5.7 s      9,256
================  ============  =========  =========  ======

The test_mode row is from the sign-off bench run ``build/signoff/bench_mut``, after the reset pulse
was added (151 us and 222 checks before). That run passed all 16 items in 143 s with the figures
unchanged. In the simulator (``tools/simulate``, seed 1) all twelve runs pass with the same
change, test_mode with 406 checks.

All twelve runs also pass in the simulator's four-state mode, one after another in about 90 s
(``tools/bench_four_state.sh``, a CI step). ``rst_n`` falls 1 ns in rather than being low from time
zero, so that the flop models see a reset edge and ``cs_tready`` and ``cs_req`` are known after it.
The first-cycle ``cs_req`` check judges nothing before ``rst_n`` has first fallen, since a netlist
run from random register values can show ``cs_tready`` 1 at 0.0 ns (R14's gate-level run, seed 3).
With the bit reader's FIFO flags reset to 0 again, the four-state workload run fails with ``cs_req``
0000 after reset.

The testbench fails on a bad input: with one sample bit of ``small_mixed/expect.hex``
inverted, ``+test=functional +cases=small_mixed`` ends with ``BENCH FAIL`` and names group 0,
beat 38 and both values. Earlier RTL failed the functional run on a second pass whose
codestream arrived before START (stream 0 ended with reason 14) and the RTL was corrected.

Throughput
----------

The workload run measures the sample rate over the cycles in which every lane is busy:
from the cycle in which the last lane sends its first group beat to the cycle in which the
first lane ends its last group. Samples are counted at the sample port, and the rate is taken
from core cycles at 850 MHz, so the figure does not depend on the simulator's clock. The figures
below are from the sign-off command's bench run on commit cad70f1.

===================  ==================================================  ===================
figure               meaning                                             workload run
===================  ==================================================  ===================
``msps``             samples a microsecond in the window, at 850 MHz     231.74
``lane_msps``        ``msps`` divided by three, the number of lanes      77.25 (goal 77.2)
``cycles``           core cycles from START to the last output beat      138,827
``window_start_ns``  simulation time at the start of the window          6,328.1
``window_end_ns``    simulation time at its end, for the power run       165,237.5
===================  ==================================================  ===================

At four lanes (level ``edec4``) the bench takes the lane count from the same define as the RTL, and
the workload run decodes ``workload4``, a 2,048 x 24 frame in eight 256 x 24 groups, two a lane,
written by the case generator with its lane count. Its figures from the sign-off command's bench run
of R36 and R39 are ``msps`` 308.99, ``lane_msps`` 77.25 (goals 308.8 and 77.2), ``cycles`` 138,849 and a
window from 6,330.5 to 165,238.7 ns. The three reset runs decode ``workload4`` too. Every other run
decodes the same cases at both levels.

The figures themselves are judged only by the goals of a whole sign-off run, so the workload run
holds each lane to the sample-loop bound of the specification as well: 11 core cycles a sample on a
four-node tree path, which is every path of the workload tree. Each group stream is timed at the
sample port from its first sample beat to its last, and a lane fails the run when its streams take
more than 11 cycles for each sample after their first beat. Rows and channels add no cycle in the
loop. The first beat leaves with the ninth sample and the last one a cycle after its own last sample,
so the merge unit's latency has about one sample's cycles of room. The check reads only the ports
and holds in gate-level simulation as well. In R44 every lane at both levels sent 12,272 timed
samples in 134,972 cycles (10.998 a sample, 20 cycles inside the bound). Mutant 102 of edec4's mutant
check, planted in lane 3 of a copy of the RTL, gives 147,242 cycles against the bound of 134,992 and
ends the workload run with ``BENCH FAIL``, where it had passed every run at 302.51 Msamples/s.

Mutants and coverage
--------------------

The sign-off mutant check needs every run to fail or hang on most single-bit faults. The
testbench is built for that: every output beat of every stream is compared in full, the flags,
STATUS, CORE_SAMPLES and CORE_STATE are read at the end of each pass, ``reg_rdata`` must be 0
outside an acknowledge, the reset runs check the ports in reset, and the register run reads
every field and every unused bit back. A survivor is answered with a test, not an exclusion.

Several cases were written for the survivors and coverage holes of an earlier sign-off run.
Each spreads its groups over all three lanes, so the lane moves of a run can't take the
stimulus away from the lane that a mutant sits in.

================================  ==============================================================
case                              stimulus
================================  ==============================================================
``wide_values``                   samples of -1,250 to -950 and 950 to 1,250 with a split on
                                  property 5 at 1,200, so the negation of W matters in every
                                  bit; hybrid configs (4, 0, 0) and (5, 0, 0) with tokens above
                                  the split (bias 4 and 5); main distributions at histogram
                                  shift 6
``lz77_special``                  all 120 special distance codes in each 20 x 128 group, where
                                  they give 120 different distances
``lz77_narrow``                   special distance codes on a 2-wide channel, where dx + 2 dy is
                                  0 or less and the distance is clamped to 1
``many_groups``                   35 groups of 128 x 1 (the last 16 x 1), flags on groups 32,
                                  33 and 34 (palette d_pred 14 and 15), and varied group headers:
                                  three transforms, transform id 3, a WP header cut short,
                                  non-default WP headers, palette d_pred 0, 5 and 13
``flag_14_histogram_shift``       a distribution with histogram shift 14
================================  ==============================================================

The stream writer gained three options for them: a histogram shift below 13 (the counts are
rounded to the bits that the shift keeps, and the omitted count takes the rest), copies asked for
by distance code, and the two bad transform lists. The writer and the model still agree on
every unflagged stream, which the generator checks.

With these cases in the functional and flags runs, the sign-off run of coverage and mutants
(``signoff run signoff/edec.toml --only coverage,mutants``) gave:

================  =========================  ========  =================
check             result                     bar       earlier run
================  =========================  ========  =================
lines             95.6% (3,412 of 3,570)     90%       above 90%
branches          94.5% (1,768 of 1,870)     90%       88.1% (1,647)
mutants, all      28 of 30 caught            26        24 of 30
mutants, control  20 of 20 caught            14        18 of 20
================  =========================  ========  =================

Before the test described next, three mutants of the draw survived, numbered as in the check's
``mutants.csv``:

======  ==========================================================  ===============================
number  mutant                                                      answer
======  ==========================================================  ===============================
21      test enable of lane 0's clock gate stuck at 1               none, still a survivor
26      busy term of the merge unit's clock enable stuck at 1       none, still a survivor
28      test select of lane 0's core reset mux stuck at 0           reset pulse in the test_mode run
======  ==========================================================  ===============================

Mutant 28 sends lane 0's copy of the core reset through its synchronizer in test mode, so lane 0
leaves reset three ``scan_clk`` edges after the rest of the core. After a whole reset nothing
can reach a lane that early: the ingest raises ``cs_tready`` at the first edge and hands a beat
to a lane at the fourth at the soonest, so no run showed it. A reset that no edge sees does show
it. The test_mode run now decodes small_mixed a second time, with its first chunks taken before
START, and before START ``rst_n`` falls for 2 ns, from 1 ns after a rising edge of ``scan_clk``.
With the synchronizers bypassed no flop sees the pulse: the ports must read 0 during it, STATUS
must read 0 four cycles later, and the pass must decode in full from the beats that the lanes
already hold. The mutant resets lane 0 for three edges, lane 0 loses the start of the global
section, and the run ends with ``no progress for 60000 ns``. Since the FIFOs keep their beats
through such a pulse, the ``cs_req`` check after a reset now counts only resets that a core
clock edge saw.

Mutants 21 and 26 keep a clock gate open where it would close. We found no port at which either
can differ. The registers behind these gates either have enables of their own or are loaded
again before they are read. The merge unit's output beat register has no enable while the port
is idle, but when no lane holds a beat it loads from lane 0's holding register, which gave it
its last value and does not change while the unit is idle, so an open clock loads the same beat
again. The one register that does differ is the merge unit's palette-write ready, which after a
reset rises at once with mutant 26 instead of at the first START, and lane 0 writes the palette
only after START. Both gates also clock SRAMs while they are idle, and the kit's model then
gives unknown read data, which no logic reads before its next read. To look for a difference in
simulation we built the sign-off's mutant netlist with a monitor of every output port, valid or
not, in every core and reference cycle (a scratch build, not part of the testbench), and ran all
twelve runs on the RTL and on each of the two mutants. The ports were equal in every cycle of
every run.

Only a proof could replace them, so we tried the equivalence tool
(``tools/mutant_equivalence.sh``): the RTL against a copy with the one change, both lowered to
gates alike, from the same power-up values and ``rst_n`` low for 8 ticks, every register free
and every input free, ``scan_en`` and ``test_mode`` included. The PLL is cut into ports as in
the flow's check. With ``CUT_RAMS=1`` the SRAMs are cut out too, so that their read data are
inputs shared by both sides and their pins are not compared, a weaker claim that holds only for
equal read data.

=======  ==========  ===============================================================  ========
mutant   SRAMs       result                                                           time
=======  ==========  ===============================================================  ========
26       compared    unequal (exit 1) at the clock pin of the palette SRAM            14 s
21       compared    undecided (exit 2): the tool's own certificate check refused     15 s
                     what its prover wrote
26       cut out     undecided (exit 2): no relation between the registers found,     626 s
                     wall budget used up
21       cut out     undecided (exit 2): the same                                     711 s
=======  ==========  ===============================================================  ========

The difference found for 26 is the palette SRAM's clock, which the mutant runs while the unit is
idle: a RAM pin that no port follows, not a difference at a port. In the runs with the SRAMs cut
out, about 5,000 registers found no partner, mostly those that Yosys numbers rather than names.
The commands were, from the project's root::

  CUT_RAMS=1 THREADS=2 EQUIVALENCE_WALL=900 tools/mutant_equivalence.sh \
      build/signoff/mutants_mut_eq/m26_cut rtl/edec.sv \
      "assign merge_clock_enable = rst_core[RESET_EAST] | pass_start | merge_busy;" \
      "assign merge_clock_enable = rst_core[RESET_EAST] | pass_start | 1'b1;"

and for 21 the same with the lane's ``.scan_enable(scan_en),`` written as
``.scan_enable(SETUP_LANE ? 1'b1 : scan_en),`` (with the line before it, to make the match
unique), in ``m21_cut``. The first two rows are the same without ``CUT_RAMS`` and with
``THREADS=1`` or 2 and a budget of 600 s. The script finds a changed port: with ``reg_ack`` left
ungated by the reset it ends unequal (exit 1) on ``reg_ack`` in 13 s. The two runs with
the SRAMs cut out lost the script's last two lines, because the script was edited while they
ran, so their times are taken from the job file to the tool's verdict. No run proved either
mutant, and an undecided proof is not a proof, so 21 and 26 stay survivors. The bars allow four
survivors among the 30.

With the new test the mutants check alone (``signoff run signoff/edec.toml --only mutants --out
build/signoff/mutants_mut -j 3``, 22 minutes) printed these lines, and its report gives the two
items below them::

  PASS  mutants      2 of 2 items passed, 1320 s
  note: survivor 21 (all): rtl/edec_clock_gate.sv:9: g_lane[0].u_lane.u_clock_gate.scan_enable
        stuck at 1 at pin SE of g_lane[0].u_lane.u_clock_gate.u_icg
  note: survivor 26 (all): rtl/edec.sv:410: u_merge.busy stuck at 1 in
        'rst_core[RESET_EAST] | pass_start | merge_busy', in the logic of merge_clock_enable

  all:     93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Mutant 28 failed the test_mode run there. The draw is the same in every run since RTL freeze,
since the RTL has not changed, and the whole run R18 gave the same result: 28 of 30 and 20 of 20,
with survivors 21 and 26.

Of the 102 branches still missed, most are error paths that no case reaches: histograms and
prefix codes that break the format in ways the writer can't produce (repeated symbols, a sum
above 4,096, an over-full code space), an RCT type above 41, a copy at the start of a stream,
and LZ77 distances above 2,047, which the 256-sample group width keeps out of reach for special
codes. The rest are the test-mode arms of the clock and reset muxes, which only the test_mode
run drives (it is not among the runs that ``design.json`` gives the sign-off), and default arms
of state machines.

Netlist simulations
-------------------

Two short benches run on the netlist of the layout flow with the kit's cell models and no
delays (``make check-scan`` and ``make check-reset-x``, on the routed netlist by default and on
the placed one in CI). The scan bench first traces every chain in the netlist, from
``scan_in[k]`` through each flop's SI and QN, buffers, inverters and the lockup latch to
``scan_out[k]``, and fails on a broken, forked or looping chain or a scan flop on no chain. It
then holds ``test_mode`` and ``scan_en`` at 1 and shifts a walking one, a walking zero,
alternating bits and a pseudo-random tail through all 16 chains at once, and checks that each
``scan_out`` gives the pattern back after exactly the chain's length, with the polarity that the
trace predicts. The reset bench starts from X, holds ``rst_n`` low for 16 reference cycles,
brings the PLL up and releases the core reset, and checks ``cs_tready``, ``cs_req``,
``smp_tvalid``, ``smp_tlast``, ``reg_ack`` and ``reg_irq`` for X or Z at five points up to
2.5 us after the release, and that ``clk_core_out`` toggles. It runs on the RTL too.

Each bench is seen to fail on bad inputs (``make check-scan-selftest`` and
``check-reset-x-selftest``): a moved SI pin, an open scan clock and a chain map one flop too
long for the scan bench, and an open ``reg_ack`` driver for the reset bench. The reset bench
found ``smp_tlast`` unknown after reset, which the RTL then corrected (see RTL freeze in the
specification).

Sign-off's gate-level check runs the twelve bench runs on the synthesized and on the final
netlist, each from random register values (seeds 1, 2 and 3) and from all ones. A netlist run
from random values can show any port value before the first reset, so the bench's first-cycle
``cs_req`` check and its sample monitor judge nothing before ``rst_n`` has first fallen, and
``rst_n`` falls 1 ns in so that the flop models see a reset edge. In R18 and R19 all 24 items
passed, every run from every start. The failures that led to these rules are in the run records
(R08, R14 and R16).

Check against the reference encoder
-----------------------------------

Until this check, the model had only decoded sections of our own stream writer, so a misreading
of ISO/IEC 18181-1 shared by the writer and the model would have passed every test. Here the
reference encoder writes the files instead: ``cjxl`` v0.11.2 of libjxl (Debian's
``libjxl-tools``, installed by CI). ``model/jxl_images.py`` makes 16 images from fixed seeds
(grey and RGB, 8 x 8 to 64 x 64, ramps, noise, random walks, 4 to 400 colours, three 16-bit
images, and 280 x 36, 260 x 20, 300 x 270 and 264 x 260 for several groups). Each is encoded
losslessly in modular mode (``-d 0 -m 1``) with the options below. ``model/jxl_firmware.py``
then does the firmware's part. It reads the signature, SizeHeader, ImageMetadata, the frame
header and the TOC, and sends the LfGlobal section as the global section and each PassGroup
section as a group section (a frame of one group is one section). It runs the model on these
sections, and rebuilds the image from the model's sample-port beats alone: the tags give the
RCT type, the palette indices and the expanded colours, which it undoes before it compares
every sample with the source image. A file whose global section is flagged counts as flagged
with the block's reasons. Where the only reasons are the block's sizes (6, 7, 9 and 11), the
model decodes the file again with those limits lifted and must then equal the source, which
checks the model's own decoding of what the block refuses.

``python3 -m pytest model/test_libjxl.py`` (the CI step ``libjxl_tests``) runs 182 files and
fails on any mismatch, on a pass where a flag is due, and on a flag that is not listed for its
options. ``python3 model/test_libjxl.py`` prints the table file by file. The result is no
mismatch on any file:

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 36

   * - run
     - cjxl options (all with ``-d 0 -m 1``)
     - files
     - result
   * - e2
     - ``-g 1 -X 0 -Y 0 -e 2`` (gradient tree on property 9)
     - 16
     - all pass, with RCT 6 and global palettes where the encoder chose them
   * - e2_g128
     - ``-g 0 -X 0 -Y 0 -e 2``, images of 2 to 9 groups
     - 4
     - all pass
   * - e2_rct
     - as e2 with ``-C`` 1, 6, 10, 19, 33, 41
     - 12
     - all pass
   * - single_leaf
     - ``-g 1 -X 0 -Y 0 -e 4 -I 0 -C 0`` with ``-P`` 0 to 5 and 7 to 13
     - 26
     - all pass, one leaf with each predictor
   * - palette
     - as e2 with ``--modular_palette_colors=256``
     - 3
     - all pass
   * - lz77
     - ``-g 1 -X 0 -Y 0 -e 4 -P 5 -E 0 --faster_decoding=3`` (LZ77, min_symbol 224)
     - 14
     - 9 pass, 4 flagged 7 (distance above 1,024; pass with it lifted), 1 flagged 8 (16-bit image)
   * - learned_tree
     - ``-g 1 -X 0 -Y 0 -e 7 -P 5 -E 0``
     - 16
     - 13 pass, 3 flagged 2 (the tree splits on property 15 even with ``-P 5``)
   * - e1
     - ``-g 1 -e 1`` (the fast lossless path)
     - 14
     - all flagged 9 (prefix alphabets of 257); with it lifted 11 pass and the three 16-bit
       images stop at reason 8
   * - e3
     - ``-g 1 -X 0 -Y 0 -e 3`` (self-correcting tree)
     - 14
     - all flagged, 12 with reason 2 and 2 with reason 1 (a tree of one leaf)
   * - p6
     - ``-g 1 -X 0 -Y 0 -e 7 -P 6 -E 0``
     - 14
     - all flagged, 11 with reason 2 and 3 with reason 1
   * - mix
     - ``-g 1 -X 0 -Y 0 -e 7`` (predictor mix 14)
     - 14
     - 12 flagged (reasons 1 and 2), 2 pass whose trees use no self-correcting leaf
   * - squeeze
     - ``-g 1 -e 7 -R 1``
     - 4
     - 3 flagged 4, 1 flagged 6 (38 clusters, read before the transform list)
   * - channel_palette
     - ``-g 1 -e 2`` (default ``-X`` and ``-Y``)
     - 7
     - 5 pass, 2 flagged 14 (RCT over channel palettes)
   * - previous_channels
     - ``-g 1 -X 0 -Y 0 -e 9 -E 3 -P 5``
     - 7
     - 3 pass, 4 flagged 2 (properties 15 to 22)
   * - lz77_far
     - as lz77 on 264 x 260
     - 1
     - flagged 7, pass with it lifted
   * - encoder_default
     - none
     - 16
     - 11 flagged (1, 2, or 14 for RCT over channel palettes), 1 pass, 4 not sent (see below)

Groups count 13 as well wherever the global section is flagged. With no ``-g`` the encoder chose
groups of 512. Firmware programs 256 for such a frame when it fits in one 256 x 256 group,
which decodes the same, and sends nothing for the four larger images (``refused`` in the
table), because the FRAME register holds only 128 and 256. The encoder never chose prefix
codes outside effort 1, nor a palette of more than 256 colours (not even for 400 colours with
``--modular_palette_colors=1024``), so reasons 11 and the prefix path within 64 symbols are not
reached by it. Nor did it write a context map with LZ77, a local palette or a local RCT.

Nine of these files are testbench cases, written by ``model/gen_libjxl_cases.py`` into
``tests/cases/jxl_*`` and run in the functional run: ``jxl_palette``, ``jxl_lz77``,
``jxl_rct19``, ``jxl_tree``, ``jxl_rgb16``, ``jxl_groups`` and ``jxl_groups_palette`` (three
groups of 128), and ``jxl_flag_property`` (reason 2) and ``jxl_flag_prefix`` (reason 9).
``test_libjxl.py`` regenerates them and fails if a file differs, so it needs the same cjxl
version. One case is the exception: on a second machine with the same cjxl v0.11.2 (which reports
its vector targets as AVX2, SSE4 and SSE2), effort 1 wrote ``jxl_flag_prefix``'s global section in
459 bytes where the machine that made the committed case wrote 475. For that case alone the test
lets the stream files (``input.hex``, ``counts.hex`` and ``case.txt``) differ and warns, while the
register writes, the expected samples and the flags, which the model computes from the fresh
stream, must still equal the committed files; with a committed ``expect.hex`` changed by one digit
it fails. The committed stream is the one that the bench runs. ``signoff run signoff/edec.toml --only bench --out build/signoff/bench_jxl -j 4`` passed
16 of 16 items with them, at 19.7 s of simulation for the twelve runs (16.5 s before), the
functional run taking 975 us of simulated time instead of 551 us. In the simulator
(``tools/simulate``, seed 1) the whole functional run passed too, with 20,196 checks and no
failure.

Planted faults
--------------

Four risks of this block are planted as faults in the sign-off configuration, and each must turn
a passing check into a failing one. The cell in the keep-out is planted twice, for the sign-off
placement check and for our own keep-out check. The sign-off command plants each fault in a copy
of the project and its build, runs the check on a clean copy too, and counts the fault as caught
only when the clean copy passes. The faults carry ``release = true``, so they run only in a
release run. Their scripts and patches are in ``tests/faults/``. The two layout faults find the
cell or the straps they change by a search of the hand-off DEF, so they keep working when the
layout is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - fault
     - how it is planted
     - caught by
   * - ``cell_in_pll_keepout``
     - The placed logic cell nearest the PLL is moved 5 um east of the PLL's edge, inside the
       10 um keep-out (``cell_in_keepout.py``).
     - placement, item ``legal``
   * - ``cell_in_pll_keepout_own_check``
     - The same DEF edit.
     - ``make check-keepout``
   * - ``vddpll_joined_to_vdd``
     - A digital VDD M8 strap that stops at the keep-out is run on to a VDDPLL M9 strap and
       joined to it by a via (``vddpll_short.py``).
     - ``make check-floorplan-routed``
   * - ``lock_synchronizer_bypassed``
     - The PLL's lock feeds the status bit and ``lock_armed`` directly, without ``u_lock_sync``
       (``lock_sync_bypass.patch``).
     - crossings, item ``synchroniser/u_clocking.u_pll.lock``
   * - ``sample_loop_extra_cycle``
     - One more cycle between the symbol and the sample in each lane's sample loop, 12 cycles a
       sample in place of 11 (``sample_loop_cycle.patch``).
     - ``tools/workload_throughput.sh``

The synchronizer fault is synthesized and placed in a folder of its own, and its placed DEF
stands in for the hand-off. Placement is needed because of the scan chains. On a netlist without
them the shift mode has functional paths on ``scan_clk``, and the crossing check then fails on
those whether or not the synchronizer is there. Built the same way without the patch, in a
scratch copy of the project, the placed netlist passed all 8 items of crossings
(``signoff run signoff/edec.toml --only crossings``, 204 s).

The sign-off goals check can't be named for a fault, so the throughput fault is caught by a test
of our own: ``workload_throughput.sh`` runs the workload run on the RTL in the simulator and compares
``FIGURE lane_msps`` with the ``bench_lane_msps`` goal of the limits file. It takes about 5 s. With
the extra cycle the workload run also fails on the sample-loop bound. The script takes a run whose
only failures are the bound's as a throughput failure and prints their lines, while any other failure
of the run still ends in ``cannot run`` (exit 2).

The sign-off command takes ``--release`` only for a whole run, so the faults were tried in a run
of the faults check alone, on a copy of the configuration without the release lines:
``signoff run CONFIG --only faults --out build/signoff/faults_try -j 4``, with the entries of
commit a55d505, on the hand-off DEF of the layout being rebuilt at the time. It ended with
``PASS faults 5 of 5 items passed, 858 s`` and gave these lines:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - fault
     - with the fault
     - clean copy
   * - ``cell_in_pll_keepout``
     - placement 2 of 4 items: ``fail legal: check_placement: placed in rows (1)``, and the cell
       lies on a well with no tap
     - placement 4 of 4 items passed
   * - ``cell_in_pll_keepout_own_check``
     - ``standard cells within 10 um: 1``, ``PLL keep-out: FAIL``
     - ``PLL keep-out: PASS``
   * - ``vddpll_joined_to_vdd``
     - ``FAIL supply: digital VDD shapes over the PLL region: 2``
     - ``floorplan check: 50 passed, 0 failed``
   * - ``lock_synchronizer_bypassed``
     - crossings 7 of 8 items: stage 1 of 2 (``u_clocking.lock_armed``) feeds ``lock_armed``
       and ``lock_lost``, and the lock joins read data ahead of ``u_regs.rdata_q[0]``
     - crossings 8 of 8 items passed
   * - ``sample_loop_extra_cycle``
     - ``throughput: FAIL, lane_msps 70.81 (msps 212.43)`` against a goal of 77.2
     - ``throughput: PASS, lane_msps 77.25 (msps 231.74)``

Not tried: the sign-off routing check, which should find the VDD to VDDPLL join as a short, and
LVS, which would need the GDS written again from the changed DEF. Both take far longer than the
floorplan check, which reads the DEF in under a minute.

SRAM clock gates and assertions
-------------------------------

Release 1.1 gives every SRAM its own clock gate, whose enable is a registered superset of the chip
enable (see RTL freeze in the specification). Assertions in the RTL guard the superset and the
read data that the gates make stale. They are concurrent assertions on the clock of their unit.
Synthesis parses them and passes them over (no message of the 1.1 synthesis log names one), and
the mutant check reads the RTL without them. Verilator, which runs the sign-off bench, checks them
without extra options, and so does the simulator of the unit benches, the four-state bench and
the throughput check.

.. list-table:: Assertions of release 1.1
   :header-rows: 1
   :widths: 24 22 54

   * - assertion
     - module
     - guards
   * - ``gate_open_on_access``
     - each SRAM wrapper
     - ``ce`` implies the gate enable (or the reset), so no access meets a shut gate
   * - ``table_first_read``, ``table_select_read``, ``table_slot_read``
     - ``edec_symdec``
     - the table data of C5, C6 and a prefix code's slot come from a read in the cycle before
   * - ``window_copy_read``
     - ``edec_symdec``
     - a copied value is taken in the cycle after its copy read
   * - ``table_setup_alone``
     - ``edec_symdec``
     - a setup read of the table finds the port free of decoder reads and broadcast writes
   * - ``tree_setup_alone``
     - ``edec_lane``
     - a setup read of the tree meets no walk and no broadcast write
   * - ``tree_patch_read``
     - ``edec_setup``
     - the patched tree word is the one read two cycles after the read reached lane 0
   * - ``ahead_read``
     - ``edec_lane_rows``
     - the word at x + 2 was read wherever that column has a row above
   * - ``palette_even_read``, ``palette_odd_read``, ``palette_merge_read``
     - ``edec_merge``
     - expansion and read-modify-write take palette data in the cycle after their read
   * - ``palette_one_user``
     - ``edec_merge``
     - expansion and read-modify-write never use the palette port together
   * - ``test_mode_static``
     - ``edec_clocking``
     - ``test_mode`` is stable at every ``ref_clk`` edge with ``rst_n`` high

Before the gates, the SRAM models gave unknown read data after an edge with ``ce`` low, so the
four-state bench would show a use of data that no read delivered. With the gates the macro sees no
such edge and holds its last read data, so the read-data assertions take over that check. These
read-data uses were checked. The walker takes ``node_data`` only in the cycle after its own
``node_read``, which by construction is a read of the memory (``walking`` is that flop), so it has
no assertion. The setup unit's table reads arrive in each builder ``LATENCY`` cycles after the
request by construction, and ``table_setup_alone`` covers the one way they could read other data.
The row memory's word is captured in every C2, also where C1 read nothing, and ``ahead_read``
states the invariant that the edge rules rely on.

The gate assertion was seen to fail on a wrong enable, in a scratch copy with ``table_step`` left
out of the table gate's enable (not committed). All twelve runs of ``signoff run
signoff/edec.toml --only bench`` (run folder ``build/assert_fault/signoff``) failed with
``Assertion failed in edec_tb.dut.g_lane[1].u_lane.u_symdec.u_table.gate_open_on_access`` or the
same in another lane, and the workload run in the simulator failed on the same assertion.

The clocking unit bench used to change ``test_mode`` with ``rst_n`` high. It now changes it inside
a reset, as the tester does. The top-level bench sets ``test_mode`` at time zero, before the first
``ref_clk`` edge and with ``rst_n`` falling 1 ns later, and passes unchanged.

Gate activity
~~~~~~~~~~~~~

The shares below count core cycles in the workload window (6,328.1 to 165,237.5 ns, 135,127
core cycles) of the workload run in the simulator (seed 1), with counters bound to each wrapper
in a scratch build. An open cycle is an edge at the macro, and an access an edge with ``ce`` at 1.
In 1.0 each lane memory took every lane clock edge, which runs in every core cycle of the window,
and the palette every merge clock edge. The three lanes differ by one cycle at most.

==============  ===========  ===========  ============
memory          1.0 edges    open (1.1)   access
==============  ===========  ===========  ============
table           100%         36.35%       18.17%
tree            100%         36.35%       27.26%
rows            100%         18.17%       17.73%
window          100%         0%           0%
palette         5.69%        0%           0%
==============  ===========  ===========  ============

The table gate is open twice as often as the table is read, because a leaf can appear in any
cycle of a walk and only the memory's own read data tells which. Over the whole run (140,596 core
cycles from the first edge) lane 0's table is open 38.19% and read 18.84%, and its tree is open
38.19% and accessed 26.25%. The window and palette gates then open only in reset (0.71%), since
the workload has no LZ77 and no global palette.

Synthesis warnings of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 synthesis log gave these warnings. The answers are in the RTL and constraints of release
1.1, and the 1.1 figures are from ``make synth`` at four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - warning
     - where
     - answer
   * - SV-276 (ten reads past an array's end)
     - prefix builder ``counts``, ``cl_count``, ``cl_next``; merge ``hold_keep``, ``hold_user``,
       ``hold_data``, ``hold_last``; channel list ``coded``, ``list``; sample loop
       ``channel_table``
     - fixed in the RTL: each array is read through 2^n entries whose extra entries are zero and
       unreachable. None remains in the 1.1 log.
   * - SV-265 (21 and 524 more)
     - registers, clock gates and SRAM clock pins behind the test clock and reset muxes
     - unreachable in use: ``test_mode`` turns the muxes and also holds the PLL off, and the two
       ways race only while ``test_mode`` changes. The tester changes it with the clocks stopped
       and ``rst_n`` low, where every register is held in reset or takes its reset value, and
       ``test_mode_static`` asserts it. The warnings stay (20 and 531 more in 1.1).
   * - FLOW-064
     - ``g_lane[0].u_lane.u_clock_gate.u_icg`` and 10 more
     - fixed in the RTL: each gate wrapper joins the unit's reset to the enable with a kit OR cell
       at the gate, so the gate is open through reset in the cells too. The 1.1 log still names
       ``u_reset_or``'s enable pin and 12 more places, with the unknown coming from registers
       without reset (``cfg_addr_q`` and 240 more). The cells of the 1.1 netlist passed the reset
       check below. Open.
   * - OUT-012
     - the dont_use ICG held in the netlist
     - synthesis now allows the kit's ICGx1 and names it; the five RTL gates and the new SRAM gates
       use it
   * - SDC-002
     - ``get_cells -filter ref_name == edec_pll`` before mapping
     - the filter looks for the PLL, a macro that has its cell from the start, and no register can
       match it; the PLL is found in every tool that reads the constraints (the layout flow stops
       on an unmatched constraint). The warning stays in the 1.1 log.
   * - SEQ-017
     - ``register_inputs``, the pins of ``all_registers`` that end the ``rst_n`` and lock bounds
     - fixed in the constraints: in the functional mode ``rst_n`` reaches set and clear pins alone
       and ``lock`` the lock-lost flag's set and its synchronizer on ``ref_clk``, so the bounds end
       at ``all_registers -async_pins`` and the data pins of ``ref_clk``. The old bounds also put
       every register's enable under an exception, and synthesis then gated no clock
       (``runs/r21_r25_clock_gating.rst``). None remains in the 1.1 log.

Checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~

The whole run R24 (``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean checkout) ended SIGNOFF
PASS on the clock-gated layout. The function checks gave:

================================  ==========================================================
check                             result
================================  ==========================================================
bench (design, bench)             16 of 16 items, msps 231.74, lane_msps 77.25, as in 1.0
coverage                          lines 96.1%, branches 95.6% (bar 90%)
mutants                           29 of 30 caught (96.7%), control 20 of 20; survivor 21
gate-level simulation             24 of 24 items, the synthesized and the final netlist, seeds
                                  1, 2 and 3 and all ones
RTL check                         7 of 7 items; 45 of 52,976 compare points rest on 20,000
                                  random cycles (the check's own note)
equivalence (sign-off)            6 of 6 items, final netlist against the synthesized one
synthesis                         71,136 cells by sign-off's count, 17,300 registers, 456 gates
                                  of clock gating for 9,330 bits
reset check, RTL and netlist      both pass (``make check-reset-x`` in ``make signoff``)
``make unit``, four-state bench   every unit bench passes; 12 of 12 runs in four-state
                                  simulation (CI)
================================  ==========================================================

The draw of mutants changed with the RTL. The one survivor, 21, holds a reset input of a lane 0
SRAM gate at 0 (the net that the check names ``u_window.u_memory.u_clock_gate.reset``, at pin B of
``u_rows.u_clock_gate.u_reset_or``). The reset only holds a memory's gate open while the lane's
registers take their synchronous reset, and no memory is read or written in reset, so the mutant
changes when the macro sees an edge and nothing the bench can see. It stands as a survivor within the bars (four allowed), with no proof.
The survivors of 1.0 (lane 0's gate test enable and the merge unit's busy term) were not drawn
or were caught in R24.

Checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes no RTL, so the bench, coverage and mutants of R31 gave the figures of 1.1. The
layout adds spare cells, and the checks that read the netlist take them as follows:

================================  ==========================================================
check                             result on R31's layout
================================  ==========================================================
gate-level simulation             24 of 24 items, the spare flops included
RTL check                         7 of 7 items; 47 of 53,047 compare points rest on 20,000
                                  random cycles
equivalence (sign-off)            6 of 6 items, final netlist against the synthesized one
equivalence of the placed         proved (``make equivalence``, 99 s): the 860 spare cells and
netlist against the RTL           the lockup latch are taken out on a copy, and the gates of
                                  synthesis are proved as enables before the RTL job (R26)
equivalence self-test             the copy with ``reg_ack``'s driver inverted ends unequal
                                  (exit 1) in 22 minutes, by the search without the stages
scan shift, reset check           both pass, with 17,363 scan flops on 16 chains
================================  ==========================================================

The step that takes spares and the lockup latch out before the proof is not itself proved. It
holds while ``scan_en`` is 0, the constant of every job, where no flop loads its scan input.

What is not covered
-------------------

- Scan capture, and shift timing: the scan bench has no delays, and shift-mode hold rests on
  the sign-off timing alone.
- Four lanes: the testbench never overrides ``LANES``, so only the built value of 3 is run.
- Flag FIFO overflow: no case has more than eight flags in a pass.
- Malformed histograms and prefix codes beyond the bad shift and the cases of flag_06, flag_09,
  flag_12 and flag_14, and LZ77 copies at the start of a stream or at a distance code above 2,166.
- The flag_overflow interrupt enable, and IMAGE_SIZE or FRAME changed during a pass, whose
  outcome the interface leaves open.
- A lock loss with the core clock running on: the glitch run stops the clock.
- A DMA that interleaves chunks of different lanes: the DMA model completes one chunk before
  it starts the next.
