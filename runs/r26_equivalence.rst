R26: the clock-gated placed netlist proved against the RTL
==========================================================

The project's equivalence check of the placed netlist against the RTL (``make equivalence``) gave
no answer on any clock-gated netlist of 1.1. The three attempts of R21 to R23 are in the section
"Equivalence of the gated netlist" of the record "R21 to R25: clock gating of the registers and
SRAMs". R26 is a fourth attempt, on the placement of release 1.1 (R25's layout, the placed netlist
with SHA-256 5ce26cd4...), with the RTL and the layout unchanged.

Cause
-----

The equivalence checker follows the inner stages that synthesis writes beside its netlist. These
stages end before synthesis puts in its own clock gates: in the last stage the 9,330 gated
register bits are still registers with an enable, while the netlist holds 456 library clock gates
in front of plain flops. The checker's account of the open points of the old job, with the gates
taken as enables, listed those 456 gates among the storage cells that have no partner, and with that
relation 45,196 of 70,865 goals were proved. The search then had nothing to lead it across the gates,
and in 600 s it decided none of the 70,865 compare points. The ungated synthesis of the third
attempt proved because its registers met the stages as they are.

Method
------

The step now proves the flow's own netlist in two jobs through a copy of it.

1. The candidate is the placed netlist with ``scan_out`` taken off, as before. Spare cells are
   dropped by their names, with each scan chain joined around a spare flop. A spare whose output
   reaches anything but a scan input stops the step. The lockup latch between the two clock trees
   becomes a wire. Both hold because ``scan_en`` is held at 0, where no flop loads its scan input.
2. The ungated copy is the candidate with each synthesis gate taken out. Its flops take the gate's
   clock, and a multiplexer before their data pin keeps their state unless the gate's enable or
   test enable is high. The 18 gates of the RTL stay.
3. The gates job proves the ungated copy against the candidate register by register, with each
   library clock gate taken as the enable of its flops.
4. The RTL job proves the reference against the ungated copy, with the same keys as the old job
   (mode replace after 8 ticks of reset, registers free, the stages as hints).
5. Where the RTL job ends without an answer, the same job without the stages looks for a
   difference. On a netlist that differs from the RTL the stages lead the search nowhere, and it
   ends unanswered at its wall, while the search without them finds the difference with a trace.

The step passes only if the gates job and one of the two RTL jobs end equivalent. If the gates job
does not, the step ends with no answer, since the RTL jobs then say nothing of the netlist itself.

Results
-------

All jobs ran with 4 threads. Lines from ``make equivalence``:

.. code-block:: text

   equivalence_candidate: 0 spare cells dropped, 1 latches bypassed, 1 nets joined
   ungate_clocks: 456 clock gates turned into enables of 9328 flip-flops
   equivalence: gates job, exit 0 after 6 s
   equivalence: rtl job, exit 0 after 34 s
   equivalence: exit 0 (0 equivalent, 1 not equivalent, 2 no answer)

==============================================  ==========  =========  ===============================
job                                             wall        peak       result
==============================================  ==========  =========  ===============================
old single job, reference against the netlist   600 s       3.4 GB     no answer, 70,865 points open
gates job, copy against the netlist, paired     5.1 s       0.7 GB     equivalent, 71,600 points
the same job with registers free                300 s       --         no answer
RTL job, reference against the copy             29.7 s      2.7 GB     equivalent, 70,232 points
the whole step (``make equivalence``)           79 to 94 s  --         equivalent, in two runs
==============================================  ==========  =========  ===============================

The certificates of both jobs were accepted by the checker's proof checker. The gates job compares
17,318 stored bits of the copy with 17,774 of the netlist, whose 456 more are the gates' latches.

Bad inputs
----------

=================================================================  ==========================================
input                                                              result
=================================================================  ==========================================
ungated copy with the arms of one flop's multiplexer swapped       gates job unequal (exit 1) in 130 s, at
(``g_lane[0].u_lane.global_transforms[0]``)                        that flop's data; 107 s in the self-test
ungated copy with one flop moved to another gate                   equivalent: both gates read the same
                                                                   enable net, so this was no fault
placed netlist with 10 spare cells added by hand (three spare      10 dropped, 3 nets joined, both jobs
flops in two chains, tie cells, inv, nand2, nor2, aoi, oai)        equivalent, 1 min 36 s
the same with a spare inverter driving a cell of the design        refused before any job (exit 2)
copy with ``reg_ack``'s driver inverted (the self-test)            gates job equivalent in 6 s, RTL job no
                                                                   answer at 592 s, the job without the
                                                                   stages unequal at ``reg_ack`` (a trace
                                                                   of 17 frames) in 543 s; step exit 1
=================================================================  ==========================================

What stayed open
----------------

The self-test finds ``reg_ack`` only through the job without the stages, which took 268 s in a
first trial and 543 s in ``make equivalence-selftest``, close to its wall of 600 s. So a netlist
that differs from the RTL may still end with no answer, which fails the step but gives no trace.
With the stages, the job on that netlist left 70,408 points undecided at its wall. The self-test
took 21 min 31 s and is not part of CI.

The claim is that of the old job. Glitches on clocks and resets are not looked for, the crossings
between the three clocks are not checked, an ``x`` of the reference may hold any value, and the PLL
and the SRAMs are compared at their pins alone. The gates are judged as enables of their flops, so
the gate cells' own timing (the enable held steady while the clock is high) is left to the timing
checks. The spare cells and the lockup latch are taken out by the step itself, and the reason for
each holds only while ``scan_en`` is 0. The check of the routed and final netlists is still the one
of sign-off.

On the placed netlist of release 1.2
------------------------------------

The placed netlist of R29, with the 86 spare groups of release 1.2, first stopped in the step's
preparation, because repair had put buffers on some scan hops and the copy took a spare flop that
drives a buffer for one taken into use. Buffers and inverters on a hop now count as the chain,
also where the hop ends at another spare flop. ``make equivalence`` then dropped the 860 spare
cells, joined 74 nets, and proved the netlist in 99 s (gates job 5 s, RTL job 37 s).
``make equivalence-selftest`` on the same netlist took 21 min 51 s: the RTL job gave no answer at
594 s, and the job without the stages found ``reg_ack`` unequal in 534 s, so the step ended with
exit 1 as it must, and the gates job found the copy with one multiplexer changed unequal in 121 s.
