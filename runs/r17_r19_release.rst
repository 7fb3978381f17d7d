R17 to R19: the gate-level item, the recording run and the release run
======================================================================

R17, R18 and R19 are whole sign-off runs at ``-j 8`` on the layout that R16 judged: each rebuild
from a clean checkout (R17, and R19 on another machine) gave the same hand-off DEF (SHA-256
2f0d7072...) and the same views, byte for byte. Each run's own figures are those of R16 below, since the layout, the parasitics and the
workload are the same.

R17
---

R17 ran ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of 359fd40, the first
commit with the mended sample monitor of the bench. ``make`` rebuilt everything from synthesis to the
views (about 8 minutes at four threads), and the sign-off run took 89 minutes. It ended:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 4759 s
           fail pending/*: nothing fails under the pending row edec:gatesim: remove the row
   SIGNOFF FAIL edec (not signed off): 28 passed; failed: gatesim; not applicable: frozen,
   antenna, levels, faults, record

Every gate-level simulation passed: each of the twelve runs on the synthesized and on the final
netlist, from the register values of seeds 1, 2 and 3 and from all ones. The one failing item was the
row of ``signoff/pending`` that still listed the gate-level check as open, so the row was taken out
(7f6c4e5). Its ``runs/signoff.csv`` was equal to R16's.

Two commits lie between R17 and R18: the pending row, and the GDS merge, which now writes no dates
into the library and cell headers. R16's GDS and its rebuild in R17 differed in 1,398 bytes, all of
them dates; two merges of the same DEF without dates gave equal files.

R18
---

R18 ran ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of 7f6c4e5, with R17's
``build/flow`` and ``build/backend`` copied in. ``make`` found only the GDS merge changed and wrote
the GDS again (SHA-256 a5e4cbea...); the views were unchanged. The sign-off run took 84 minutes,
and ``make signoff`` then ran the project's own checks and exited 0. Lines from its log:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  crossings    8 of 8 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 679 s
   PASS  lvs          7 of 7 items passed, 1199 s
   PASS  grid         9 of 9 items passed, 1679 s
   PASS  power        3 of 3 items passed, 2558 s
   PASS  slack        48 of 48 items passed, 2610 s
   PASS  ir           3 of 3 items passed, 3666 s
   PASS  rtl          7 of 7 items passed, 4188 s
   PASS  gatesim      24 of 24 items passed, 4413 s
   PASS  routing      6 of 6 items passed, 4569 s
   PASS  drc          3 of 3 items passed, 4878 s
   PASS  mutants      2 of 2 items passed, 5040 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS edec: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` as R18 wrote it is equal to the committed file, byte for byte.

==============  ======================================================================
item            R18
==============  ======================================================================
setup, func     +35.2 ps SS, +295.1 ps TT, +365.3 ps FF (worst SS path: lane 2's
                symbol decoder configuration into its table macro)
hold, func      +3.7 ps FF (``cs_tdata[53]`` into ``u_ingest.capture[53]``), +17.8 ps
                TT, +32.5 ps SS
hold, shift     +7.7 ps FF, +17.8 ps TT, +32.5 ps SS
output budgets  setup +199.3 ps SS (``cs_req[3]``), hold +56.6 ps FF (``smp_tuser[26]``)
static IR       VDD 0.98% (6.83 mV), VSS 1.50% (10.47 mV), VDDPLL 0.73% (5.11 mV)
power           79.74 mW at TT on the workload run, 57.16 mW of it in the macros
coverage        96.0% of lines (3,429 of 3,571), 95.5% of branches (1,784 of 1,868)
mutants         28 of 30 caught, control 20 of 20; survivors 21 and 26
gate-level      24 of 24 items: twelve runs on each of the synthesized and the final
                netlist, each from seeds 1, 2, 3 and all ones
RTL check       7 of 7 items; 16,797 of 17,302 registers' next states proved and the
                rest held in 64 random runs of 20,000 cycles (the check's own note)
DRC             0 violations on 115 of 575 windows; 109,618 markers in 16 rules that
                stock blocks break too were not judged
goals           77.25 Msamples/s a lane, 231.74 with three lanes; 55,152 um2
==============  ======================================================================

The project's own checks on R18's layout gave R16's figures: clock insertion 322.8, 254.5 and
219.0 ps with skew 46.3, 38.6 and 35.3 ps (SS, TT, FF); SLVT 0.92% (863 of 93,517 standard cells);
PLL keep-out clean; 50 of 50 floorplan and scan items on the placed and the routed designs; scan
shift through 16 chains of 1,076 and 1,077 flops; the four-state reset run on the netlist and the
RTL; static IR from R18's files; and each self-test caught its bad inputs.

R19
---

R19 is the release run. It ran ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a clean checkout
of 7f6c4e5 on a newly installed machine, with an empty ``build/``: ``make`` rebuilt everything from
synthesis to the views in about five minutes at four threads (synthesis again gave 83,623 cells),
and ``signoff run -j 8 --release signoff/edec.toml`` then took 50 minutes including the planted
faults. The hand-off DEF (2f0d7072...), the GDS (a5e4cbea..., 170,737,010 bytes), the SPEF and the
six committed views came out equal to R18's, byte for byte. Lines from its log:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  slack        48 of 48 items passed, 1180 s
   PASS  rtl          7 of 7 items passed, 1624 s
           note: not a full proof: 67 of 52804 compare points rest on 20000 random cycles
   PASS  ir           3 of 3 items passed, 1943 s
   PASS  gatesim      24 of 24 items passed, 2052 s
   PASS  drc          3 of 3 items passed, 2250 s
   PASS  mutants      2 of 2 items passed, 2384 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 286 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS edec: 30 passed; not applicable: lock, frozen, antenna, levels

The lock was not applicable because the locked limits did not lie beside that checkout.
``signoff run signoff/edec.toml --only lock --out LOCK_OUT`` in the same checkout, with them put
beside it, passed 2 of 2 items (SIGNOFF PARTIAL, since it ran one check). ``record`` compared the
20 figures of ``runs/signoff.csv`` with the run's and found each within its tolerance, and every
figure in the table of R18 above came out the same: setup +35.2 ps at SS, hold +3.7 ps at FF in
the functional mode and +7.7 ps in shift, static IR 0.98%, 1.50% and 0.73%, 79.74 mW at the
workload, coverage 96.0% and 95.5%, 28 of 30 mutants with the same two survivors, 24 of 24
gate-level items, 231.74 Msamples/s. The RTL check held 67 of its 52,804 compare points by random
cycles, where R18 held 506; the other points were proved.

The five faults, each planted in a copy of the project by the sign-off command:

================================  =====================================================================
fault                             what caught it in R19
================================  =====================================================================
cell_in_pll_keepout               ``placement:legal``: check_placement: placed in rows (1):
                                  ref_clk_port11714
cell_in_pll_keepout_own_check     ``make check-keepout`` exited 2: standard cells within 10 um: 1
vddpll_joined_to_vdd              ``make check-floorplan-routed`` exited 2: FAIL supply: digital VDD
                                  shapes over the PLL region
lock_synchronizer_bypassed        ``crossings:synchroniser/u_clocking.u_pll.lock``: logic ahead of
                                  ``u_regs.rdata_q[0]`` joins the lock and can glitch; stage 1 of 2
                                  must feed one flip-flop of its own clock
sample_loop_extra_cycle           ``tools/workload_throughput.sh`` exited 1: throughput: FAIL
================================  =====================================================================

``make signoff`` then ran the project's own checks on the same layout and exited 0 with R18's
figures: clock insertion 322.8, 254.5 and 219.0 ps and skew 46.3, 38.6 and 35.3 ps (SS, TT, FF);
SLVT 0.92% (863 of 93,517 standard cells); PLL keep-out clean (no cell within 10 um, no signal
wire over it); the floorplan check 50 of 50 on the placed and on the routed design; scan shift
through 16 chains of 1,076 and 1,077 flops; the four-state reset run on the netlist and on the
RTL; static IR from R19's files (6.83, 10.47 and 5.11 mV); and each self-test caught its bad
inputs.
