Release 1.3
===========

The timing model at its cause
-----------------------------

Release 1.2's ``make handoff`` failed the Liberty check at every corner on one arc, the
falling setup of ``in_tvalid``. The check times each corner's model on a wrapper of one
instance and the routed netlist flat with the same parasitics, both with 0 ps of input
delay, no input driver and no uncertainty, so both index the model's table at a 0 ps
transition on ``in_tvalid`` and on ``clk``:

=======  ==============  ==============  ===========
Corner   Model           Flat            Optimistic
=======  ==============  ==============  ===========
slow     -42.41 ps       -31.93 ps       10.48 ps
typical  -57.02 ps       -50.28 ps       6.74 ps
fast     -65.22 ps       -60.09 ps       5.13 ps
=======  ==============  ==============  ===========

The conditions were ruled out first. The model of f9 written again in the router's own
session with the views' constraints, and again with the clock uncertainty set to 0, gave
the same -42.41 ps, and that session's own flat timing of the worst falling path gave
-31.96 ps (arrival 281.17 ps at ``u_ingress.held[1]``, clock at the register 335.7 ps,
library setup 22.59 ps). The model writer and the flat timer therefore agree on the
corner, the parasitics, the input transition, the load and the clock arrival, and part
only in the path that the writer takes.

The flat path runs from ``in_tvalid`` through ``accept`` into the slot count's full
adder (``held + accept - take``), from its carry-in to its carry output and on to its sum
through the cell's carry-to-sum arc (FAx1 CON to SN), then through an inverter and a
second adder into ``held[1]``. Every endpoint of the port was timed flat at the slow
corner on f9's netlist and parasitics:

==================  =============  =============  =============  =============
Endpoint            Setup, rise    Setup, fall    Hold, rise     Hold, fall
==================  =============  =============  =============  =============
``held[1]``         -35.34         **-31.93**     **230.00**     **236.54**
``held[0]``         -32.84         -31.97         199.19         190.85
``write_slot``      **-30.05**     -44.05         171.62         183.19
``write_first``     -49.72         -42.97         184.75         180.02
``in_tready``       -62.97         -44.39         187.95         177.28
``closed``          -43.54         -63.70         160.16         189.36
==================  =============  =============  =============  =============

The two paths into ``held`` both take the carry-to-sum arc, and without them the worst
falling setup is ``write_first``'s -42.97 ps (the writer's session gives -42.64), the
model's -42.41 ps within its timer's difference. The rising setup's worst path, into
``write_slot``, has no adder, and the model agrees with it within 1.04 ps.

A one-adder case shows the writer's fault alone (tests/handoff/writer_case, ``make
handoff-writer-case``): three inputs through buffers into one FAx1 whose carry drives 2 fF,
sum and carry into registers, slow corner, 500 ps clock. With the carry loaded the
falling setup of each input runs through the carry-to-sum arc in the flat timing, and
the model leaves it out:

=====  ===========  ===========  ============  ============
Input  Flat, rise   Model, rise  Flat, fall    Model, fall
=====  ===========  ===========  ============  ============
a      129.12 ps    129.13 ps    164.90 ps     131.87 ps
b      128.80 ps    128.81 ps    167.84 ps     132.17 ps
c      125.65 ps    125.67 ps    162.35 ps     128.75 ps
=====  ===========  ===========  ============  ============

Fix
---

The fault lies in the writer, and the port's logic before its first register met it
because an adder sat there. The ingress now steps its count of at most two held slots by
table (754ff97), with no arithmetic, so synthesis puts no adder on ``in_tvalid``'s paths.
The function is the same in every reachable state (0 to 2 slots), the refusal of the
beat after a configuration beat still goes through ``closed_next`` in the same cycle, and
the bench passes every run with every figure unchanged. The mutant draw did not move: the
mutant check at 21327cc drew the same 50 mutants, and the ingress's one (``front_idle_before``
stuck at 1, now at line 137) is still caught.

No scripted step rewrites the model. The Liberty check compares every port and edge, so
another port whose worst path takes that arc fails it, and the writer's fault is listed
as a weakness in the README and in tools/README.rst.

Synthesis of the change (s18) gives 141,687 cells (143,154 at s17) and an estimate
of -76 ps (-10 ps at s17), with the latest path now in the hit order's dispatch
(``head_onehot_q`` to ``dsp_beat_q``). The change is 9 lines in the ingress, so the
difference is the mapper's, which takes other choices across the netlist once its input
changes. The layout closed all the same.

Every endpoint of the port on the new layout (c6, slow corner, sign-off's extraction)
now takes the table's logic, and the model agrees with the flat figure on every edge:

==================  =============  =============  =============  =============
Endpoint            Setup, rise    Setup, fall    Hold, rise     Hold, fall
==================  =============  =============  =============  =============
``held[0]``         **-97.53**     **-94.37**     **261.02**     **276.17**
``held[1]``         -118.56        -120.13        252.37         267.52
``write_slot``      -118.45        -125.57        241.03         254.94
``write_first``     -126.64        -125.89        242.72         255.70
``in_tready``       -136.02        -107.10        247.12         233.37
``closed``          -121.32        -126.45        225.54         241.24
Model (slow)        -97.55         -94.27         270.79         286.00
==================  =============  =============  =============  =============

The setup and hold times moved by about 60 and 40 ps against f9 because the new clock
tree reaches the ingress later (351.7 ps at ``held[0]`` against 335.7 ps at ``held[1]`` in
f9) and the path is shorter (242.9 against 281.2 ps of arrival). The model's hold is
pessimistic by 9.8 ps, as the check's pessimistic bound allows.

Liberty check of c6's hand-off views (``make handoff`` with ``HANDOFF_SIGNOFF`` on c6's
sign-off output), model minus block:

=======  ============  ============  =====================  =====================  ===========
Corner   Setup, worst  Hold, worst   Clock-to-output, late  Clock-to-output,       Most
                                                            early                  optimistic
=======  ============  ============  =====================  =====================  ===========
slow     +0.39 ps      +9.83 ps      +1.20 ps               -0.61 ps               0.24 ps
typical  +0.99 ps      +6.32 ps      +1.05 ps               -0.37 ps               0.28 ps
fast     +0.28 ps      +4.80 ps      +0.67 ps               -0.31 ps               0.18 ps
=======  ============  ============  =====================  =====================  ===========

Each corner passes with 911 ports compared, the LEF check passes, and both self-tests
fail as they must (an abstract with an M8 obstruction, a slow model with one arc moved
30 ps).

Layout c6
---------

The layout of 21327cc was built with ``make final NUM_CORES=6`` in 5 min 22 s, and its
DEF is byte for byte the one that the ingress change's own build gave. A sign-off run
of the slack, electrical, parasitics and corners checks (c6) passed, against f9:

=======================================  ============================  ============================
Figure                                   f9                            c6
=======================================  ============================  ============================
Setup, slow corner, func                 +18.8 ps                      +14.4 ps
                                                                       (``u_axi_read.edge_data[327]``)
Hold, fast corner, func                  +16.0 ps                      +14.3 ps
                                                                       (``u_sampler.smp_end_len[2]``
                                                                       SI)
Flow's final worst setup                 +14.86 ps                     +14.45 ps
Global-route overflow                    0                             18 tracks over the adjusted
                                                                       capacity on 18 gcell edges
                                                                       (M2, M4), all with free
                                                                       tracks
Router DRC after detailed routing        0                             0
=======================================  ============================  ============================

Unlike f9, global routing ends with 18 tracks over the router's adjusted capacity (its
report says every such edge still has free tracks), and detailed routing finished with
no violation. The run's clocks check was stopped after its constraint audit had run 25
minutes, since the release run was about to run it in full.

Clock gate check
----------------

The specification now bounds each unit clock gate's closing from an idle event at the
ports (plan, *Clocks, resets and modes*, gate closing): 4 cycles for the hash and
sampler, the table, each lane and the merger. ``make clock-gate-check`` runs the
testbench with a monitor bound beside it over the idle case and the workload on the
RTL and on both netlists, and finds the gates by a query on each view. On main at
261982f (netlists of the c6 layout):

=======  =====  ================  =================
Unit     Bound  Idle, every view  Workload, every view
=======  =====  ================  =================
hash     4      1                 4
table    4      1                 4
lane0    4      1                 4
lane1    4      1                 4
merger   4      1                 4
=======  =====  ================  =================

The whole target took 73 s. ``make clock-gate-check-selftest`` took 135 s and saw the
check fail on exactly the units named: survivor 20 in the RTL (lane 1, idle and
workload) and with lane 1's SE pin tied high in both netlists (lane 1), survivor 4 in the
RTL (all five gates), and every bound one cycle short in the workload of each view (all
five).

The idle definition goes one step beyond the ports' handshakes: a match job counts as
ended only once its ``seq_tlast`` beat has left, and a record taken on ``sw_`` for a job
that has not ended keeps the block busy. Without that, the workload's idle event comes
5 cycles early, while the merger still sends the job's last sequences, and the gates
stop 9 cycles after it. After an insert job or a configuration packet, and while a lane
still hands over results that the merger has retired (102 cycles at the end of
``clear_table``), the units work behind idle ports, so the check judges only the idle
events after the reset and after a match job, in the idle case and the workload.

Mutant survivors
----------------

Case ``bank24_hit_then_miss`` (eight pairs of lookups on bank 24 in consecutive cycles,
each A hitting a copy that ends before B's window) and case ``record_behind_job_end``
(a job end taken while the next job's first record waits, then a match from byte 0 that
overlaps it, once each way) joined run 8 of the run list. The bench's twelve runs took
about 10 s. Both cases were seen to fail with a wrong expected output, and both pass on
their mutant: the mutant check at f055a7d (547 s) and at 21327cc (513 s) both ended at
25 of 30 and 19 of 20 in control, with survivors 4, 6, 15, 20, 27 and 94. The reasons
from the RTL stand in signoff/pending's mutant row and the design review (S6, S15).

Release run f10
---------------

A first release run (x2) from a clean checkout of bee9f2d was stopped 20 minutes in:
the build machine's disk filled while its sign-off run and a CI trial ran, and the
gate-level simulation, activity and mutant checks of that sign-off run failed on "No
space left on device". Old build folders were removed, and the release was run again
from a clean checkout of 0779560, which differs from bee9f2d only in documents and in the
clock gate check's README.

``make signoff SIGNOFF_JOBS=10 NUM_CORES=6`` (run f10) took 142 minutes, of which the
sign-off command took 92 (its constraint audit ran beside a CI trial for the first half
hour). The layout's DEF is byte for byte that of c6. The sign-off verdict:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2213 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_match_bytes_per_cycle: 13.491 (at least 16)
   SIGNOFF OPEN ldm (not signed off): 26 passed; open: mutants, goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The project's own steps:

.. code-block:: text

   === scan-sim: PASS in 7 s
   === slvt-check: PASS in 1 s          SLVT share: 11.79% of 188141 cells, limit 25%
   === power-check: PASS in 709 s       idle power: 4.499 mW idle against 76.906 mW, 5.85%
   === sensor-ir: PASS in 1018 s        VDD at the sensor: 6.52 mV (0.93% of 0.7 V), limit 1.0%
   === sensor-timing: PASS in 310 s     worst hold slack 31.9 ps at the fast corner
   === floorplan-check: PASS in 25 s    netlist utilization: 66.0% of the fixed core
   === lookup-test: PASS in 14 s
   === lookup-back-to-back: FAIL, listed in signoff/pending in 15 s
   === xcheck: PASS in 1 s
   === clock-gate-check: PASS in 75 s
   === handoff: PASS in 506 s
   listed misses: lookup-back-to-back
   11 passed, 0 failed

Against release 1.2:

========================================  ======================  ======================
Figure                                    f9 (a351c51)            f10 (0779560)
========================================  ======================  ======================
Setup, slow corner, func                  +18.8 ps                +14.4 ps
Hold, fast corner, func                   +16.0 ps                +14.3 ps
Mean clock arrival at port registers, SS  373 ps                  390 ps
Port-register skew, SS                    15.8 ps                 16.6 ps
Clock slew                                26.5 ps                 29.9 ps
Cells, sign-off's count                   142,550                 141,646
Cell area                                 27,525.2 um2            27,270.4 um2
Placed cells                              191,421                 188,141
Power, workload                           253.3 mW                253.0 mW
IR drop, worst rail                       1.32%                   1.33%
Coverage, lines and branches              99.6%, 99.5%            99.6%, 99.5%
Mutants, all and control                  25 of 30, 18 of 20      25 of 30, 19 of 20
Liberty check, most optimistic            10.48 ps (fails)        0.28 ps
Bench figures                             13.491, 16.000, 260     13.491, 16.000, 260
========================================  ======================  ======================

The repair margins of release 1.2 (setup 15 ps, hold 10 ps, slew 10%) were kept, and
both modes close at every corner on sign-off's extraction. The clock tree reaches the
registers about 17 ps later than in f9 and its slew grew by 3.4 ps, within the limits
(60 ps of slew, 37 ps of port-register skew). Control survivor 96 of f9 is caught since
case ``riders_fill_list`` gained its read-ahead limit after release 1.2.

What was not run or not met: the mutant score (25 of 30) and the match goal stay open,
the back-to-back lookup latency (12 against 11) and the history guard probe stay listed,
and the sign-off DRC ran on its 256 sampled windows, not the whole die.
