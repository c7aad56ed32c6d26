Release 1.1
===========

This record covers release 1.1: the clean release run of release 1.0 that failed on
another build machine, the dense-data stop and its rule, the lane changes for the match
rate, and the layouts and sign-off runs of the release.

Release run of 17eb3ee on another build machine
-----------------------------------------------

A ``make signoff`` from a clean checkout of 17eb3ee (release 1.0's RTL and flow, the lock
present) on another build machine with 15 cores and ``SIGNOFF_JOBS=12`` ended
**SIGNOFF FAIL** after 174 minutes (run x1). The constraint audit of the sign-off command
(checks sdc, exceptions, constrained and clocks) had not finished after its 60-minute
time-out, while it listed the 58,839 register data pins, so those four checks failed as
time-outs. Every other check, and every one of the project's own checks, gave what the
README states for run f7.

On this machine the same audit took 4,457 to 4,458 seconds in run f7 and passed, so the
verdict of a clean run depended on the speed of the build machine. The layout has about
165,000 cells, twice the size that the command's time-outs suit, and signoff/ldm.toml now
sets ``patience = 3``, which triples every time-out of the command (d3c67cf). The audit
then has 180 minutes where it needed 74 here.

Dense data stops the block
--------------------------

Release 1.0's plan listed densely sampled data as a weakness. Six cases written by the
model (run list entries 8 at NoC latency 128 and 12 at 1,024) put a short repeated
pattern into both reference and target at ``rate_log`` 6: a run of 00 07 (hex), sampled
at every second position, and a run of "bh" and two spaces, sampled at every fourth. Every
sample of such a run looks up one bucket, which holds the reference run's last four
windows, so every sample is a hit with four candidates in one bank. On the release 1.0
RTL (the locked testbench, one case at a time):

====================  ==========  ==========================================================
Case                  min_match   Release 1.0 at NoC latency 128 / 1,024
====================  ==========  ==========================================================
dense_pairs_255       255         pass / watchdog, no progress for 8,192 cycles
dense_pairs_32        32          pass / watchdog
dense_quads_255       255         pass / watchdog
dense_quads_32        32          pass / watchdog
dense_pairs_copy      255         watchdog / watchdog (a stop)
dense_quads_copy      255         watchdog / watchdog (a stop)
====================  ==========  ==========================================================

In the two copy cases the target copies the reference from 400 bytes before the run, and
its one sample before the run matches the whole copy but has its sure end only 255 bytes
on. The run's hits fill both lane queues, the lookups behind the dispatch register hold
the tags, and the ingress stops at beat 314 (316 for the quads) with no read outstanding::

  BENCH FAIL cycle 6987: watchdog: case dense_pairs_copy made no progress for 4608 cycles:
  314 of 369 ingress beats, 1 of 1 records, 0 of 2 sequences, 316 reads, 0 read beats outstanding

With the watchdog widened in a scratch copy of the testbench (outside the repository) no
beat moved for 55,296 cycles at 128 and 413,696 at 1,024, so this is a stop. The four
run-only cases do not stop: each sample there ends after 32 to 38 bytes, but each costs
its lane a read round trip, and at 1,024 no beat moves for longer than the testbench
allows. They finished in 22,135 to 41,284 cycles with the watchdog widened. A sweep of
the distance D between the long sample and the first dense hit stopped for D up to 70 and
completed from 110 on, so the stop needs the dense hits inside ``[p, p + min_match)``.

The fix is a function rule (plan, *Function rules* and *Progress and deadlock*): a match
job keeps a lookup hit only while fewer than 8 hits were kept in its previous
``min_match`` positions, and takes it as a miss otherwise. Eight is the full places of one
lane, and the window is ``min_match`` because the hash and sampler lag lies inside it.
The model and the hit order apply it, and the hit order asserts that no ``min_match``
positions hold more kept hits than a lane's places (seen to fail with the limit at 9).
It drops no hit of the workload (0 of 374) and changes no release 1.0 case's output.
``crowded_job_ends`` drops 38 of 223 hits, all inside an accepted match. Only
``dense_pairs_255`` and ``dense_quads_255`` change their expected output (the match
(600, 256) becomes (601, 293) and (602, 302)). On a 1 MB copy in the model the rule
drops 0 hits at ``min_match`` 64, 11 at 128 and 371 (2.3%) at 255, and with an edit every
1,024 bytes no sequence differs at any setting.

The rule removed the stop, but three run-only cases still exceeded the watchdog at 1,024
(8,192 cycles without a beat). Every sample of a dense run read the same lines again, and
12 unused one-line reads of each sample held the burst list for a round trip, so each
sample cost about two round trips. A sample with three or four candidates now keeps the
lines, bursts and candidate state of the sample before it in its lane when both have the
same candidates, job and backward reach (7c42af5, 425e16f):

====================  ===============================  ==============  ===========
Case at 1,024         Before (watchdog widened)        Release 1.1     Reads
====================  ===============================  ==============  ===========
dense_pairs_255       22,063 cycles                    8,130 (pass)    522 to 104
dense_quads_255       19,750                           6,906 (pass)    515 to 104
dense_quads_32        41,212                           6,844 (pass)    1,170 to 104
====================  ===============================  ==============  ===========

The longest wait without a beat is now 3,334 cycles. Every run of the run list passes
on the release RTL.

Lost match rate
---------------

The lost-rate accounting (``make account``, tests/accounting) counts the match job's
cycles with the ingress held, by cause, from a simulation of the RTL with the accounting
bound in. On release 1.0 at NoC latency 128, in bytes per cycle:

================  ======  ==========  =============  =====  ========
Match job         Rate    Lane queue  History guard  Order  Sampler
================  ======  ==========  =============  =====  ========
workload          10.785  5.013       0.185          0      0.017
edits_1024        5.715   10.174      0              0.106  0.006
four_copies       3.667   12.268      0              0      0.063
================  ======  ==========  =============  =====  ========

Tags and the rider list lost nothing (the rider list does not exist in release 1.0). The
hit order's oldest hit finds no lane place: the riders of a long match fill lane 0's 8
places, and lane 1 spends 1,734 of its 3,140 running cycles waiting for a sample's first
lines. Each lane change of the plan was then built on its own and measured (trial
builds, not kept in the repository):

=============================================  ========  ==========  ===========  =======
Trial                                          workload  edits_1024  four_copies  Cells
=============================================  ========  ==========  ===========  =======
Lane choice by pending samples                 10.739    5.78        3.58         127,756
Full-rate stream, 4-word read queue            11.237    5.71        3.67         132,426
Compact riders (32) on the lane choice         11.011    7.167       3.663        135,470
Split candidates on the lane choice            10.739    not read    3.99         129,101
=============================================  ========  ==========  ===========  =======

The full-rate stream cut lane 0's fill waits from 439 to 148 cycles but left the lane
queue full. The rider list cut the workload's lane-queue loss from 5.18 to 2.99, and the
loss moved to the history guard (1.45) and, on ``edits_1024``, to the order FIFO (6.82).
The split made the dense runs' samples lose their held lines, and three dense cases
again failed the watchdog at 1,024. Together the four were estimated at about 140,000
cells. None is in the release, whose figures are those of release 1.0 but for
``edits_1024`` (5.73): the three match goals stay open in signoff/pending.

The release RTL's accounting (``make account`` at 3747154) is release 1.0's on the
workload (1,238 held cycles, 5.013 bytes per cycle to the lane queue) and on
``four_copies``, and 1,837 held cycles on ``edits_1024`` (10.189 to the lane queue).

Layout
------

The release RTL has 127,654 cells after synthesis (127,093 in release 1.0): 457 for the
kept-hit rule in the hit order and 104 for the held lines in the lane fetch. It went
through the flow with release 1.0's outline, macros and their placement, on 8 cores for
the layout. The flow's final report read setup +11.8 ps at the slow corner and no
violation. A sign-off run of the slack and electrical checks of that layout (run c2,
3747154) passed setup (+19.5 ps) and hold (+3.4 ps) in both modes at every corner, and
failed electrical on one pin::

  fail slew/func/SS: 1 pins over; worst rebuffer21797/Y 0.3222 ns (at most 0.32)

``rebuffer21797`` is an ``HB1xp67`` buffer that the routed-design repair had placed for
hold. That repair mends slew and load after its hold repair, but it sees the nets that it
routes again only as global-route estimates, and this one came out longer. The repair
now mends slew and load a second time on the extracted wires of the nets it routed
again, and moves only what that changes (bdebe17). In the next layout that round found
one slew violation, resized one cell and routed two nets again. The same two checks then
passed (run c3, bdebe17)::

  PASS  slack        42 of 42 items passed, 749 s
  figures: period_ns=0.7407 setup_slack_ns=0.019526 hold_slack_ns=0.003357

The worst setup paths of the units named in release 1.0's weaknesses were read on that
layout at the slow corner with the sign-off run's extracted wires:

=============================================  =========  ================================
Endpoints                                      Slack      Worst endpoint
=============================================  =========  ================================
Sampler (u_sampler)                            +19.5 ps   ``current_pending[2]``
Gear hash (u_hash), prefix sums                +30.1 ps   ``prefix_sum_3[509]``
Hit order (u_table.u_order), kept-hit rule     +40.6 ps   ``keep_q``
=============================================  =========  ================================

The sampler's path is the design's worst. Its margin and the hash's still depend on
placement, as in release 1.0 (+22 ps and +14 to +24 ps there).

Release run f8
--------------

Release 1.1 is bdebe17. ``make signoff SIGNOFF_JOBS=10 NUM_CORES=8`` ran once in a clean
checkout of it beside the locked limits on this build machine, from 18:27 to 20:28 UTC
(120 minutes). It synthesized the RTL (127,613 cells in the sign-off count), built the
layout to a merged GDS, ran the whole sign-off command and then the project's own checks
and ``make handoff``. The layout has the same slack figures as run c3, so the flow
repeats at a fixed thread count. From the sign-off report::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        15 of 15 items passed, 65 s
  PASS  slack        42 of 42 items passed, 980 s
  PASS  equiv        6 of 6 items passed, 1118 s
  PASS  ir           2 of 2 items passed, 1487 s
  OPEN  mutants      1 of 2 items passed, 1600 s
  PASS  drc          3 of 3 items passed, 2117 s
  PASS  sdc          20 of 20 items passed, 4425 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN ldm (not signed off): 26 passed; open: mutants, goals; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

The constraint audit took 4,425 seconds, inside its time-out of three times the
command's own. Setup is met by 19.5 ps at the slow corner (the sampler) and hold by
3.4 ps at the fast corner, against 14.9 ps in release 1.0. IR drop is 1.35% on the worst
rail, DRC finds nothing in its 256 windows, router violations are 0, and coverage is
99.6% of lines and 99.4% of branches. The mutant draw is release 1.0's, with the same
five survivors, and survivor 20's set-aside proof again stopped at its 65-second CPU
limit. runs/signoff.csv is this run's ``--record``.

The project's own checks all passed::

  PASS  SLVT share: 13.03% of 171542 cells, limit 25%
  PASS  idle power: 4.562 mW idle against 68.116 mW at full load, 6.70%, limit 15%
  PASS  VDD at the sensor: 6.41 mV (0.92% of 0.7 V), limit 2.0%
  sensor_timing: worst hold slack 39.8 ps at the fast corner
  lookup: worst latency 11 cycles, limit 11
  PASS  slow timing model against the block: 0 figures outside the tolerance

The scan shift test passed on all 16 chains, the floorplan check 12 of 12 and the
four-state reset check. doc/layout.png is this run's picture. A CI trial of ``.ci/run``
with an empty HOME in a clean clone of 9111583 (the release with the run record added)
passed 17 of 17 in 23 minutes, and again at bfeb9c5 (the documents renewed), in 23
minutes.

Not checked, and weaknesses
---------------------------

- The three match goals are open (10.785, 5.73 and 3.67 bytes per cycle) after the four
  lane trials above. The mutant score is open at 25 of 30, one of the five survivors by a
  proof that the sign-off command stopped at its fixed limit.
- At NoC latency 1,024 case ``read_ahead``, which the run list takes at 128, fails the
  testbench's progress limit. Its long match is found after the target's last beat and
  streams for about 8,200 cycles with no port moving. It matches the model in 11,826
  cycles with the limit widened.
- Hold at the fast corner keeps 3.4 ps, and the sampler's setup margin of 19.5 ps is the
  design's worst; both depend on placement.
- The trial branches of the lane changes are not kept in the repository, so their
  figures here can be repeated only by building those changes again.
- The clock arrives 518 ps after ``clk`` at the slow corner in run f8, against 374 ps in
  run f7 (sign-off's clock arrival figure). Setup, hold and the port budgets, which follow
  the tree, pass, and the integration notes give the new insertion delays. The cause of
  the longer tree was not looked into.
- The session that writes the slow corner's timing model reports -1.1 ps of setup under
  the views' own constraints (flow/ldm_views.sdc, without driving cells). Sign-off's
  +19.5 ps is under the functional constraints. The Liberty check of each corner passes.
