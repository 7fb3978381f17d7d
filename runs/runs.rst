Runs
====

Each run that decided something has a record of its own in this folder. Slack is at the slow
corner for setup and the worse of the two corners for hold; figures before the tree are on ideal
clocks. Area is the design area that the layout tool reports (standard cells and macros), or
synthesis's area for R01.

===  ======================================  =============  =========  ===  ========  ========  =======  ==========
run  state                                   stage reached  WNS (ps)   TNS  hold WNS  overflow  DRC      area (um2)
===  ======================================  =============  =========  ===  ========  ========  =======  ==========
R01  0eec6fb, four and three lanes           synthesis      -36 (est)  --   --        --        --       27,718
R02  0eec6fb with the three-lane floorplan   placement      +50.2      0    -9.0      --        --       29,527
R03  as R02                                  GDS            +49.3      0    +5.0      0         0        29,978
R04  R03 with the root net renamed           sign-off       +61.6      0    -64.6     --        see R04  29,978
R05  2c4f881, reset muxes kept               crossings      +103.4     0    +7.4      0         0        29,999
R06  b7f1c0f, bit reader fixed               crossings      +27.2      0    +4.9      0         0        30,030
R07  75d22ef, scan stitching fixed           sign-off       +104.2     0    -6.7      0         0        29,996
R08  7ead735, ECO rounds                     sign-off       +104.2     0    +0.6      0         0        29,997
R14  078fd82+, new grid, element names       ECO            +42.1      0    +8.2      0         0        --
R15  2004220, R14 rebuilt from a checkout    sign-off       +50.2      0    +7.8      0         --       --
R16  ffd5256, array names of the RTL check   sign-off       +35.2      0    +3.7      0         see R16  --
R17  359fd40, sample monitor mended          sign-off       +35.2      0    +3.7      0         0        --
R18  7f6c4e5, pending row taken out          sign-off       +35.2      0    +3.7      0         0        --
R19  7f6c4e5, release, new machine           sign-off       +35.2      0    +3.7      0         0        --
R20  e29f1dd, release layout measured again  sign-off part  +35.2      0    +3.7      --        --       --
R21  9d7c251, register gating                sign-off part  +122.0     0    +5.2      0         --       --
R22  94ca8e8, SRAM gates                     sign-off part  +32.1      0    +7.1      0         --       --
R23  f6c77ff, gates sized, setup to 35       sign-off part  +163.4     0    +5.5      0         --       29,048
R24  4b4d730, clean checkout                 sign-off       +163.4     0    +5.5      0         0        --
R25  0d8cfdc, release 1.1                    sign-off       +163.4     0    +5.5      0         0        --
R28  57d64e9, margins from the correlation   sign-off part  +69.3      0    +7.9      0         --       --
R29  ee7f009, spare cells                    ECO            +62.5      0    +10.3     0         0        --
R30  323b75b, leakage recovery               leakage        +35.0      0    +10.3     0         0        --
R31  608f053, whole run with --record        sign-off       +39.5      0    +8.0      0         0        --
R32  b71a59b, release 1.2                    sign-off       +39.5      0    +8.0      0         0        --
R33  4f36659, edec rebuilt, lanes by define  GDS            +39.5      0    +8.0      0         0        --
R35  4f36659, edec4 synthesis, tree trials   placement      +59.1      0    --        --        --       36,485
R36  390ba52, edec4 first full pass          sign-off       +37.2      0    +3.5      0         0        37,274
R38  327b2bd, clock ECO on R36's layout      ECO            +35.0      0    +5.3      0         1        --
R39  f1582ca, edec4 whole run, --record      sign-off       +37.2      0    +3.3      0         0        37,276
R42  03595ac, edec4 closure layout            sign-off       +37.2      0    +10.8     0         0        --
R46  895bc1c, R42 rebuilt, new machine        GDS            +35.0      0    +12.1     0         0        --
R47  895bc1c, edec4 whole run, --record      sign-off       +37.2      0    +10.8     0         0        --
R49  19d44b2, release 2.0 of edec4           sign-off       +37.2      0    +10.8     0         0        --
R51  0db1fcf, edec, the mended RTL           GDS            +35.0      0    +12.1     0         0        29,076
R52  3025d6b, edec4, regions of 600 loads    GDS            +35.1      0    +12.1     0         0        --
R54  a5c590e, edec whole run, --record       sign-off       +35.9      0    +11.2     0         0        --
R58  2292283, edec4 2.1, inset rows          GDS            +35.0      0    +12.0     0         0        37,427
R59  c9705e9, edec4 whole run, --record      sign-off       +37.3      0    +9.8      0         0        --
R60  bc94249, edec whole run, --record       sign-off       +35.9      0    +11.2     0         0        --
R61  e513e4a, release 2.1 of edec4           sign-off       +37.3      0    +9.8      0         0        --
===  ======================================  =============  =========  ===  ========  ========  =======  ==========

R33 to R39 are recorded in ``runs/r33_r39_edec4.rst``: R33 and R37 rebuilt edec byte for byte after
the lane count came to the level's design file, R34 ran the source checks of both levels, R35 is the
first synthesis and placement of edec4 with the clock tree trials, R36 its first full pass with a
whole sign-off run, R38 the clock ECO that took lane 0's late registers back under 335 ps (flow's
view after leakage recovery; its one DRC is the router's M9 shape past the die's edge), and R39 the
layout with that ECO and its whole run with ``--record``, which ended SIGNOFF PASS. R33's figures
are R31's, since its layout is R31's. R34 and R37 built no new layout and have no row.
R28 to R32 are recorded in ``runs/r27_r28_correlation.rst`` and ``runs/r29_r32_release_1_2.rst``:
R28 is 1.1's layout repaired with the margins that R27's correlation gave, R29 adds the spare
cells, R30 the leakage recovery, R31 is the whole run with ``--record`` of release 1.2 and R32 its
release run. R29 and
R30 give the flow's own figures on extracted parasitics. R27 built no layout and has no row. It
timed sign-off's worst endpoints of R25 in each of the flow's views; its tables are in the setup
and hold correlation records of release 1.1. R26 built no layout and has no row. It proved R25's placed netlist equal to the RTL through a copy
with the synthesis gates made enables again, and is recorded in "R26: the clock-gated placed netlist
proved against the RTL".
R21 to R25 are recorded in ``runs/r21_r25_clock_gating.rst``: the layouts of release 1.1 with clock
gating, R24 its whole run with ``--record`` and R25 its release run. R20 is recorded in ``runs/r20_handoff.rst``: four sign-off checks and the project's layout checks
on the released layout, for the hand-off notes. R17 to R19 are recorded in ``runs/r17_r19_release.rst``: R17 and R18 are whole runs with
``--record`` (R18 ended SIGNOFF PASS and ``runs/signoff.csv`` is its record), R19 the release run.
R09 to R16 are recorded in ``runs/r09_r16_closure.rst``: R11 to R14 are layouts judged by an IR
estimate, R14's figures are the flow's own after the ECO rounds, R15 was stopped after 15 checks had
passed, and R16 is the whole run that recorded the same figures before R18. R04, R07 and R08's figures are
sign-off's on extracted wires: setup in the functional mode, hold
over both modes. R05 and R06 give the flow's own figures at the finishing stage; their whole runs
were stopped early, once a crossing or bench failure had shown that the layout would be built
again (``runs/r05_r08_closure.rst`` records R05 to R08). R01 gives the three-lane figures; the four-lane synthesis had 107,411 cells and 35,407 um2. R03's
DRC column is the detailed router's count; the sign-off decks' figures are in R04.

R20 is a partial sign-off run (slack, clocks, IR drop and power) on the release layout of 7f6c4e5.
Its power, 79.74 mW, is split by part and unit in ``runs/r20_power_split.rst``, with the budget of
clock gating for the next release.

R40 to R49 are recorded in ``runs/r40_r47_edec4_closure.rst``: R40 read why bigger buffers made the
lower trees later, R41 tried rows inset from the die's edges and was set aside, R42 is the closure
layout (M9 cut back to the die, ECO rounds on their own parasitics, 12 ps of shift hold) with a
whole run that failed ``rtl`` alone, R43 a whole run cut off by a machine stop, R44 the bench's
sample-loop bound and the faults, R45 and R48 rebuilt edec byte for byte, R46 rebuilt R42's layout
byte for byte on a new machine, R47 is its whole run with ``--record``, which ended SIGNOFF PASS,
and R49 the release run of 2.0, which ended SIGNOFF PASS with the faults and the record.
R46's figures are the flow's own after leakage recovery; R42's, R47's and R49's are sign-off's. R40, R41,
R43, R44, R45 and R48 built no layout of their own that was kept, and have no row.

R50 to R61 are recorded in ``runs/r50_r61_rtl_mends.rst``: the layouts and whole runs of versions 1.3
and 2.1, after the RTL mends. R50 ran the source checks, R51 to R58 built the layouts and the clock
tree of edec4 (R53, R55, R56 and R57 were set aside and have no row), R54 and R60 are whole runs of
edec (R54 failed ``rebuilt`` alone, on 1.2's committed views) R59 the whole run of edec4 and R61 its release run. R51's,
R52's and R58's figures are the flow's own after leakage recovery, the others sign-off's.
