R27 and R28: setup correlation and the repair margins
=====================================================

Release 1.1 was signed off at +163.4 ps of setup at SS, while the flow had repaired setup to a margin
of 35 ps. On the way 12,373 of 82,464 cells became SLVT, and leakage at TT rose from 1.72 to
1.87 mW. R27 measured where the flow's view of setup parts from sign-off's, and R28 is the first
layout with the margins set from that table.

R27: the correlation table
--------------------------

The layout of release 1.1 was rebuilt from 0d8cfdc's flow, with the tree and global-route stages
also saving their databases before repair, and came out with R25's DEF. ``make correlation`` then
took sign-off's 200 worst setup endpoints from R25's timing tables (func, SS) and timed each in the
flow's own views. The generated tables are in the setup and hold correlation records of release 1.1
beside this one.

===========================================  =====================  =============  ==============
view (flow minus sign-off, ps)               mean                   worst          best
===========================================  =====================  =============  ==============
placement estimates, hand-off netlist        -17.6                  -53.7          +1.8
global-route estimates, hand-off netlist     -14.7                  -36.8          +0.4
flow's extraction, hand-off                  -10.9                  -22.1          -1.4
after the tree, before repair                -22.8 (median +10.2)   -200.4         +81.9
global route, before repair                  +19.5                  -160.1         +98.4
===========================================  =====================  =============  ==============

On one netlist the flow reads setup a little worse than sign-off in every view, and never more
than 1.8 ps better. The flow's extraction carries 10% more wire capacitance than sign-off's (per
net, median 1.17), which ``checks/parasitics_compare.py`` gave on the two SPEF files. Derates and
uncertainty come from the same SDC on both sides, and the gated clocks' latency shows no split of
its own: the extracted views stay within 22 ps on every path, gated or not. So the wire RC of the
estimate is not what cost the slack.

The cause is repair. 199 of the 200 paths hold cells that repair put in or changed after placement.
The flow's worst path after the tree (``u_setup.u_prefix.space[16]``, +9.6 ps) ended at +330.9 ps
at sign-off, and the worst at global route (``g_lane[1].u_lane.u_loop.u_predict.select_west``,
+36.3 ps) went to +184.0 ps in one step of the global-route repair and ended at +196.4 ps at
sign-off. The repair aims 1 to 1.5% of the period past its margin on a placement and under 1% on
global routes, so a margin of 35 ps aimed at 47 to 53 ps. Below that aim the repair sizes whole
cones at once: after the tree it resized 10,865 cells in its first step and 12,296 in all, and at
global route 532 cells (383 of them to another threshold) lifted the worst path from +36 to
+147 ps. Most of these cells took SLVT.

Hold was compared on the extracted views at FF. There the flow reads the 200 worst hold paths 2.0 ps
better than sign-off on average and up to 5.9 ps better, from the same extra capacitance, which
slows data more than it does the clock. The functional ECO round repaired hold to 0 ps, so 1.1's
+5.5 ps at sign-off was chance.

The fix
-------

Each margin now comes from the table, with its reason beside it in the flow:

==========================  ===========  ==========  ==============================================
stage                       before       now         reason
==========================  ===========  ==========  ==============================================
after the tree              35 ps        20 ps       flow at most 1.8 ps better, repair aims 12 to
                                                     18 ps further, so 32 to 38 ps
global route                35 ps        25 ps       flow at most 0.4 ps better, the rest to the ECO
                                                     round
functional ECO, setup       0 ps         30 ps       extracted view always worse, goal 30 ps
functional ECO, hold        0 ps         12 ps       flow up to 5.9 ps better, goal 5 ps
==========================  ===========  ==========  ==============================================

Repair after the tree, at global route and in the ECO round also leaves SLVT to the clock network,
as placement already did. The sign-off goals are ``setup_slack_ns`` of at least 0.030 and
``hold_slack_ns`` of at least 0.005.

R28: the flow with the new margins
----------------------------------

R28 rebuilt the layout of R27 from the tree on with the new margins and no other change:

===================================  ===============  ===============
figure (flow's view)                 R25 (1.1)        R28
===================================  ===============  ===============
setup WNS after the tree's repair    +42.0 ps         +38.4 ps
setup WNS at global route, repaired  +147.0 ps        +57.7 ps
setup WNS, extracted, hand-off       +156.2 ps        +60.3 ps
hold WNS at FF, func, hand-off       +10.1 ps         +12.1 ps
cells resized after the tree         12,296           14,019
SLVT cells                           12,373           1,009
LVT cells                            5,522            9,182
===================================  ===============  ===============

``signoff run signoff/edec.toml --only slack,power -j 4`` on R28's layout passed both checks in
18 minutes:

===================================  ===============  ===============
sign-off figure                      R25 (1.1)        R28
===================================  ===============  ===============
setup, func, SS                      +163.4 ps        +69.3 ps
hold, func, FF                       +5.5 ps          +7.9 ps
hold, shift, FF                      +7.0 ps          +10.7 ps
power at TT                          48.29 mW         48.02 mW
leakage at TT                        1.87 mW          1.74 mW
===================================  ===============  ===============

Sign-off read setup 9.0 ps better than the flow's extraction and hold 4.2 ps worse, both inside the
bounds of R27's table. The repair still resizes many cells after the tree, for area as well as
slack, but now between RVT and LVT. The leakage recovery stage that follows the ECO rounds takes the
LVT data cells back where slack allows. R28 had no spare cells, and its layout was not carried
further.
