R20: the hand-off notes measured on the released layout
=======================================================

The integration notes and the clock tree document still gave R08's figures after release 1.0,
whose layout is R18's. R20 measured every figure of those two documents again on the released
layout, with no change to the RTL, constraints, flow or layout.

How it was run
--------------

A clean checkout of e29f1dd (whose layout inputs equal 7f6c4e5's) was rebuilt with
``make THREADS=8 gds views`` into an empty ``build/``, in 4.5 minutes. The hand-off DEF (SHA-256
2f0d7072...) and the GDS (a5e4cbea...) came out equal to R18's, and the views equal to the
committed ones. On that layout:

- ``signoff run signoff/edec.toml -j 8 -v --only slack,clocks,ir,power --out build/signoff/r20``
  ended SIGNOFF PARTIAL with its four checks passed, in 17 minutes;
- ``make THREADS=4 check-clock check-scan check-slvt check-keepout`` passed, and
  ``checks/clock_groups.py`` grouped the arrival tables by unit.

Lines from the sign-off run:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 487 s
           pass output_setup/func/SS: 0.19933 ns (at least 0), u_clocking.u_core_reset_sync.last[1]$_DFF_PP1_/QN to cs_req[3]
           pass hold/func/FF: 0.003723 ns (at least 0), cs_tdata[53] to u_ingest.capture[53]$_DFF_P_/D
           pass output_hold/func/FF: 0.056613 ns (at least 0), u_merge.smp_tuser[26]$_DFFE_PP_/QN to smp_tuser[26]
           pass hold/shift/FF: 0.007711 ns (at least 0), g_lane[1].u_lane.u_loop.u_rows.top_left[8]$_DFFE_PP_/QN to g_lane[1].u_lane.u_rows.u_macro/wd_in[8]
   PASS  power        3 of 3 items passed, 617 s
           pass total: 79.74 mW on the run test=workload, mode func, corner TT
   PASS  ir           3 of 3 items passed, 943 s
           pass drop/VDD: 0.97571 % (at most 2), 6.83 mV at g_lane[0].u_lane.u_rows.u_macro (4.465, 114.048)
           pass drop/VSS: 1.4953 % (at most 2), 10.5 mV at g_lane[0].u_lane.u_rows.u_macro (4.465, 113.664)
   PASS  clocks       13 of 13 items passed, 1037 s
           pass port_skew/func/SS/clk_core: 0.015382 ns (at most 0.0588), u_merge.smp_tdata[74]$_DFFE_PP_/CLK at 0.2581, mean 0.2735; 0 of 569 port registers over
           pass port_skew/shift/SS/scan_clk: 0.095493 ns (at most 0.5), u_regs.read_addr_ref[5]$_DFFE_PP_/CLK at 0.2086, mean 0.3041; 0 of 32 port registers over

Every figure that R18 recorded came out the same: setup +35.2 ps at SS, hold +3.7 ps (func) and
+7.7 ps (shift) at FF, IR drop 0.98%, 1.50% and 0.73%, power 79.74 mW, insertion 322.8 ps and skew
46.3 ps at SS, SLVT 0.92%.

What changed in the notes
-------------------------

==========================================  =============================  ==========================
figure                                      R08 (old notes)                R20
==========================================  =============================  ==========================
mean ``clk_core`` arrival at port           265.4 / 208.6 / 178.6 ps       273.5 / 215.1 / 184.5 ps
registers, SS / TT / FF
farthest of the 569 port registers          12.8 / 10.7 / 9.8 ps           15.4 / 11.2 / 9.6 ps
output setup slack, SS                      +188.7 ps                      +199.3 ps
output hold slack, FF                       +57.7 ps                       +56.6 ps
worst functional hold, FF                   +3.2 ps                        +3.7 ps
static IR, VDD / VSS / VDDPLL               4.00 / 24.64 / 4.09%           0.98 / 1.50 / 0.73%
power, total                                83.7 mW (PLL counted twice)    79.74 mW
shift hold slack, FF                        +0.6 ps                        +7.7 ps
``scan_clk`` mean arrival, SS               296.5 ps                       304.1 ps
clock insertion and skew, SS                303.4 ps, 36.4 ps              322.8 ps, 46.3 ps
SLVT cells                                  3,134 of 94,913                863 of 93,517
==========================================  =============================  ==========================

The scan chains (16 chains of 1,076 and 1,077 flops, chain 0 with 348 flops on ``ref_clk``, the
lockup latch and 729 core flops) are the same as R08's. The balancing of the tree took 21 changes in
five passes against a target of 278.5 ps (the tree stage's log of the rebuild).

Not run: the other sign-off checks, which R18 and R19 passed on the same layout.
