Lane and ingress revision
=========================

Sign-off's goals report on run f6 gave 13.57 bytes per cycle for insert jobs and 7.721 for
match jobs against 16, and the second review's cases edits_1024 and four_copies ran at
3.76 and 2.21. This record covers the revision that followed (ingress, sampler, lanes,
read unit), the layouts and sign-off runs of it, and the routed netlist's equivalence
proof. The build machine was replaced before these runs, so run b1 rebuilt f6's design
first.

Runs before the revision
------------------------

Run b1 (24d7b58) is f6's RTL through the unchanged flow on the new machine. Synthesis gives
111,832 cells (111,791 in f6), and the flow's final report reads setup +13.7 ps and no
violation, as in f6. The flow takes six minutes from the netlist to GDS.

A sign-off run of b1 with only the sdc, clocks and goals checks (3,620 s on 4 cores) shows
that the period item of the sdc check passes now that the locked limits give ``pm_clk`` its
own entry (11.852 ns), so the two period rows left signoff/pending. The outline's area,
now a goal, reads 125,858.7 um2 against at most 125,860.

Ingress and read unit
---------------------

The ingress now starts the table clear once the previous job's last table access has
passed and keeps ``in_tready`` low from the config beat until the table is ready, so the
clear leaves the insert job's window, and the sampler counts beats without samples instead
of storing them. The workload's insert job runs at 16.000 bytes per cycle, with a setup
latency of 260 cycles (``job_setup_cycles``) and 13.684 bytes per cycle from the config beat
(``insert_job_bytes_per_cycle``). The read unit registers every ``m_axi_r*`` input raw at
its edge.

The trial layout t1 (fc953b8) missed setup by 19.1 ps at the slow corner, 112 ps in all,
from the sampler's current-beat bank fields through about 15 levels of logic into the
enable of the clock gates that synthesis had inferred for that register::

  Startpoint: u_sampler.current_bank[19]$_DFFE_PP_
  Endpoint: clockgate$_995 (rising clock gating-check end-point clocked by clk)
                                -19.12   slack (VIOLATED)

The whole sign-off run w1 (f442251, the same design, 62 minutes on 10 cores) ended FAIL::

  FAIL  electrical   slew/func/SS: 2 pins over; worst hold33713/A 0.4603 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.019214 ns, u_sampler.current_bank[19] to clockgate$_995/ENA;
                     256 of 60620 endpoints miss, by 1.67 ns in all
  FAIL  mutants      80 % (at least 85), 24 of 30 caught
  FAIL  record       figures differ from runs/signoff.csv (the new rates and figures)
  OPEN  goals        bench_match_bytes_per_cycle: 7.753 (at least 16)

Every other check passed, DRC on its 256 sampled windows included. Two fixes followed. The
sampler's current beat now sits in two registers, the next one loaded by an enable made of
registers, and each bank's room is registered a cycle ahead (01ced6c, 1537d1c). The
routed-design repair now mends slew and load after its hold repair, since a weak hold
buffer in front of a long wire had caused the two slew misses (80f2fd0); run t2 of t1's
netlist then reported no slew violation.

Lanes
-----

A lane now reads the opening lines of its next waiting sample into the half of the line
buffer that a sample with one or two candidates leaves free, keeps eight compact samples
in its queue (twelve cost about 5,500 cells more for 0.3 bytes per cycle), and lets a
single candidate on the offset of the sample before it in the lane ride on that sample's
stream. The merger's order FIFO has 20 entries. Candidates are not spread over the lanes.
The bench figures at NoC latency 128, each from its case's per-job line:

===========================  ==========  ==================  ===========
Match job                    Before      After the revision  Goal
===========================  ==========  ==================  ===========
workload                     7.721       10.785              16
edits_1024                   3.76        5.71                16
four_copies                  2.21        3.67                its bound
===========================  ==========  ==================  ===========

Three changes each raised the rate and none reached 16: deeper queues (8.8), read-ahead
(about 10) and ride-along (10.8). What still limits it: a line fill writes both
line-buffer macros and delays the streaming compare by a cycle (416 of 1,529 compare reads
in lane 0 on the workload), a sample that was neither opened nor riding waits a full read
latency, a rider in the other lane fetches its own lines, and a lane's queue stays full
behind a long running sample. The four-copy case is held to about 4 bytes per cycle
because the compare takes one candidate a cycle and all four candidates sit in one lane.

The trial layout t3 (c76a6d4) has 127,201 cells and meets setup by 3.7 ps in the flow's
report. With the sampler change, run c1 (a0443ca) has 127,093 cells and 29,474 registers,
the flow reads +14.1 ps, and a sign-off run of the slack and electrical checks read setup
+11.1 ps at the slow corner and hold +14.9 ps, with every slew and load within its limit.
The netlist stays above the revision's budget of about 115,000 cells (listed), because
each lane queue entry costs about 540 cells with the register names kept.

Mutants
-------

The revised RTL's draw first caught 22 of 30. New cases kill five survivors, and five
remain that change no function at the ports (listed, with reasons, in signoff/pending):

=========  =========================================  =========================================
Mutant     Change                                     Answer
=========  =========================================  =========================================
1          ingress idle test read one cycle early     killed by ``setup_behind_insert``
5          lane fetch burst drop at a ride            killed by ``rider_chain``
16         lane 1's record of job ends                killed by ``lane_one_job_ends``
98 (ctl)   lane 1's inside-rider result forced off    killed by ``inside_rider_wins``
106 (ctl)  sampler's one-lookup test of a beat        killed by ``tag_pressure_rounds``
4          hit order idle flag without the order      equivalent: only opens the table clock
           item                                       while a job keeps every clock on
7          merger bound 2 for a cycle after a job     equivalent: the record and the match
           end                                        always overlap and keep one winner
15         bank 24's macro clock inverted             equivalent in simulation: reads half a
                                                      cycle early with the same inputs
20         lane 1's clock-gate test pin at 1          idle power only
24         lane 0's start search counts invalid       equivalent: empty entries after reset
           entries                                    finish inside the 1,024-cycle window
=========  =========================================  =========================================

The mutant run on the merged tree took 6.4 minutes on 6 cores: 25 of 30 drawn and 20 of 20
control mutants caught.

Equivalence of the routed netlist
---------------------------------

The project's proof of the routed netlist no longer ends undecided. The RTL reference holds
x where the sampler reads out of range in states that reset never reaches, and with
``golden_x: free`` no register paired. The proof is now two decided steps that meet at the
synthesized netlist: RTL to synthesized netlist (30 s) and synthesized to routed netlist,
register by register (4 s), with the lockup latches first shown to feed scan inputs alone.
Three changed copies of the routed netlist each end NOT EQUIVALENT. The row
``eqcheck_final`` left signoff/pending.

CI trial
--------

A run of .ci/run in a clean clone at a0443ca took 32.5 minutes on this machine and ended
15 passed, 1 failed: the sign-off command's mutant check (22 of 30) before the new cases.
The routed proof (105 s) and its self-check (78 s) passed.

Release run f7
--------------

Commit 75cf28c, release 1.0. ``make signoff SIGNOFF_JOBS=10`` ran once in a clean clone of
that commit, with its build folder empty: synthesis, the layout flow to GDS (8.7 minutes),
the whole sign-off command with ``--record`` (75 minutes, most of it the constraint audit),
the project's own checks and ``make handoff``. It began at 09:55 and ended at 12:10 UTC (134 minutes), with 10 of 10 checks passed.

The flow's final report reads setup +14.1 ps and no slew violation. Global route ends with
no gcell edge short of tracks (the tightest spot, 121% near (245, 267) um in the lane band,
is absorbed), and detailed routing with no violation. Sign-off ends **SIGNOFF OPEN**::

  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      83.333 % (at least 85), 25 of 30 caught [open]
  OPEN  goals        bench_match_bytes_per_cycle: 10.785 (at least 16) [open]
  SIGNOFF OPEN ldm (not signed off): 25 passed; open: mutants, goals; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean clone, which holds no copy of the locked
limits' source; the limits file itself is the locked one (run w1, made in the project's own
checkout, passed lock).

=================================  =====================================================
Figure (sign-off, run f7)          Value
=================================  =====================================================
Setup, slow corner                 +11.1 ps (func), +2,952.5 ps (shift); +110 ps typical,
                                   +154 ps fast
Hold, worst corner                 +14.9 ps (fast corner, both modes); +36.1 ps slow
Synthesized cells, registers       127,052 and 29,474
Placed cells, cell area            165,335; 23,839 um2 (68.9% of the core with macros)
Router violations, DRC             0, 0 on the 256 windows that the deck sampled
Clock skew, port skew, clock slew  57.1 ps, 25.8 ps, 25.5 ps
Static IR drop, worst rail         1.40% (9.83 mV)
Coverage, lines and branches       99.5%, 99.2%
Mutants caught                     25 of 30 (83.3%), control 20 of 20
Outline                            125,858.7 um2 against at most 125,860
=================================  =====================================================

The DRC check runs the kit's deck on 256 of the die's 1,276 windows and sets aside 180,234
markers in 14 rules that the kit's stock blocks break too. The run's figures are in
runs/signoff.csv, written by ``--record``.

Project checks on f7
--------------------

=================================  ===================  ============================  =======
Check                              Limit                Run f7                        Result
=================================  ===================  ============================  =======
SLVT share (``make slvt-check``)   at most 25%          11.63% of 165,335 cells       pass
Idle over full-load power          at most 15%          6.65% (4.532 of 68.151 mW)    pass
IR drop at the sensor pins         at most 2%           0.92% (VDD 6.44 mV,           pass
                                                        VSS 6.09 mV)
Sensor interface timing            setup 120 ps, hold   every check met, worst hold   pass
                                   40 ps, outputs 150   slack 29.8 ps at the fast
                                   to 450 ps            corner
Floorplan check, routed            see the plan         12 of 12                      pass
Scan shift, 16 chains              every chain          16 of 16 chains flushed       pass
Lookup latency                     11 cycles            11 cycles                     pass
Four-state reset check             no unknown output    none in 1,706 cycles          pass
Hand-off views and their checks    every view, every    all views; Liberty worst      pass
                                   corner               differences 13.1, 9.0, 4.3
                                                        ps (slow, typical, fast),
                                                        all pessimistic
=================================  ===================  ============================  =======

The sensor IR figure comes from a sign-off run of the power and IR checks that the sensor
check makes for itself on the same layout.

What stays open
---------------

The verdict is OPEN, not PASS. The match throughput goal (10.785 bytes per cycle against
16) and the mutant score (25 of 30 against 26) stand in signoff/pending, with the review
cases edits_1024 (5.71) and four_copies (3.67) and the revision's cell budget (127,052
against about 115,000). The cell count did not stop the whole sign-off run, which took
75 minutes on 10 cores and stayed within the build machine's memory. The hit order's
``ord_hold`` limit is reached by no bench case, so its margin rests on a cycle count, not
on a test. The sampler's worst path after routing has about 22 ps of slack, and the gear
hash's prefix sums passed the trial layouts by 14 to 24 ps; both depend on placement.
