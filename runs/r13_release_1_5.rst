Release 1.5
===========

Six faults of release 1.4
-------------------------

Release 1.4 broke the sequence stream's rule (block interface document, *Where requests
meet* and *Reference reads*) on legal input in six ways. Each was traced to its cause in the
RTL and mended where the cause occurs (design review, rows Q1 to Q6):

- Q1, lane queue: the held sample could be opened in the cycle in which it moved into the
  queue, and the opening stayed with the held place. It is now opened only while waiting
  riders or a full queue keep it there (0f275ed).
- Q2, lane queue, lane history and hit order: a rider was recognised across jobs four
  apart that share a 2-bit job number, through the last sample's offset and job and the
  paused stream's job. The history now reports each match job's first beat and number, on
  which the queue forgets the last sample and the paused stream of that number; the hit
  order ends every lane's run at each job end and no longer compares jobs (91e3b24). The
  other compares of a 2-bit job number in the lanes, the hit order and the merger (the
  queue's frontier compares, the fetch's twin test, the merger's arrival join and bound)
  were read and hold only state of live jobs.
- Q3, lane queue: a fold or a retraction put dropped samples into the trail of an entry of
  an earlier job. Both now need equal jobs (8380b1d).
- Q4, lane fetch: a line-buffer slot's valid flag belonged to the slot, so a late burst of
  a paused stream marked a slot valid that a rider's newer burst had booked. Each slot now
  has an in-flight flag, and a burst is issued only into slots without it (e336dcf).
- Q5, lane scan: the reference end in target positions wrapped at 2^24, so copies in the
  last ``ref_len`` bytes of a job near the maximum length were lost (12fe138).
- Q6, read master: a lane's outstanding lines were counted from the grant inside the
  block, so a stray beat between the grant and the address handshake was taken as the
  read's first line. The count starts in the cycle after the handshake (339089c).

Tests
-----

Each fault has a test that fails on 5a6f45b and passes on release 1.5:

=======================  =========  ========================================================
Test                     Fault      Failure on 5a6f45b
=======================  =========  ========================================================
held_opening_moved       Q1         sequence 7: literals 250 where a 250-byte match is due
held_opening_stop        Q1         watchdog: 17 of 44 sequences, no progress for 4,352
                                    cycles
rider_job_reuse          Q2         match job 4 sends a match from position -93; merger
                                    assertion "sequence starts before the previous match end"
rider_list_job_reuse     Q2         lane assertion "a rider enters the rider list out of
                                    sample order"
trail_other_job          Q3         match job 3's record is lost
ride_bursts_in_flight    Q4         ``{lit 7, mlen 1017}`` where ``{lit 1, mlen 1023}`` is due
ride_error_lines         Q4         ``{lit 136, mlen 440}`` where ``{lit 64, mlen 512}`` is due
make unit-lane-scan      Q5         7 of 10 cases: no match, or the other candidate's
make unit-axi-read       Q6         5 of 8 cases: a stray beat delivered to the lane
make resumed-slow-noc    Q1         NoC 128: sequence 74 differs; NoC 1,024: watchdog
=======================  =========  ========================================================

The seven cases are written by the model and join runs 7 to 10 of the run list; the two
unit benches run in the simulator in seconds. Both Q4 cases run at NoC latency 128; on
5a6f45b they pass at 16 to 64. held_opening_moved's data was found among about 550 seeds, of which 3 fail on
5a6f45b, so that case would not find a fault of the same kind in other data. Case
``resumed_rounds`` passes at latencies 128 and 1,024 with the mend of Q1 alone;
``make resumed-slow-noc`` runs it there, outside the run list's 40-second budget. Every
case of tests/cases also passes alone at NoC latencies 32, 128, 600 and 1,024 on release
1.5, but ``read_ahead`` at 1,024 (no port moves for 8,192 cycles, listed since release 1.1).

The match figures are unchanged: workload 13.491, ``edits_1024`` 12.52 and
``four_copies`` 3.65 bytes per cycle (the workload's every cycle count is as before;
``edits_1024`` issues one burst more, 222 reads of 508 lines against 221 of 503).

Synthesis
---------

The netlist of s22 has 144,424 cells and 36,114 registers against 148,865 and 35,967 at
5a6f45b (area 78,091.6 against 78,337.1 um2 with the macros), and the estimate misses the
clock by 70 ps against 38. The registers added are mostly the fetch's in-flight flags
(unit synthesis of the fetch: 1,369 to 1,438 registers a lane). Why the cell count fell
was not examined.

Layout
------

On release 1.4's settings the new netlist (run h1) met timing in the flow (+5.8 ps after
routing, 0 router violations), but global routing ended 43 tracks over the router's
adjusted capacity (54 after the first route), all on the vertical layers at x 10 to 50 um,
y 110 to 120 um. That is the top edge of the sampler's pick region (y 68.3 to 118.3 um),
8 um up into the 40 um west strip beside bank 0 of the north row, which carries all of the
west's north-south wiring. The nets over the edges there are the pick loop's own registers
(bank credits, room and banks-in-use flags, the held beat, outstanding counts), which
placement had drawn to the region's top edge. Ending the region at the row channel's top,
below the north row, was judged at global route:

=====  ==========================================  ===============  ===========  =========  ==========
Run    Pick region                                 Overflow, first  Overflow,    Setup at   Setup,
                                                   route            end          global     final
                                                                                 route
=====  ==========================================  ===============  ===========  =========  ==========
h1     y 68.3 to 118.3 (release 1.4)               54               43           -3.6       +5.8
h2     y 80.2 to 110.2                             69               158          -24.2      not run
h3     y 70.2 to 110.2                             28               13           +2.2       +7.8
h4     y 60.2 to 110.2                             21               10           +2.1       +12.7
=====  ==========================================  ===============  ===========  =========  ==========

Setup is the worst slack in ps at the slow corner, after the global-route repair on
estimated wires and in the flow's final report. h3 and h4 routed with 0 router violations,
hold +16.6 and +11.0 ps in the flow's report. h4 keeps the region's 50 um and is committed
(c3fd962). Of its 10 remaining tracks, one is on the region's top edge (x 38.8 um), four
at the mouth of the first pair channel (x 63 to 68 um, y 109.4 um) and five inside it (y
137 to 140 um), each one track over on M3 or M5. A 30 um region
(h2) crowded the loop and missed. Each run used 6 threads on the netlist of s22.

Mutants
-------

The release 1.5 draw keeps release 1.4's main survivors with their numbers (6, 7, 15, 20,
27; 25 of 30). In control, mutant 95 (lane 0's pushes always through the held place) now
survives: on release 1.4's RTL case ``resumed_rounds`` caught it, and on release 1.5 it only
delays lane 0's readiness by a cycle. Case ``first_rider_lane`` (one 2,500-byte copy, one
sample per beat, NoC latency 128) sends the copy's first rider to lane 1 on the mutant,
which streams the copy again and reads 132 lines against the case's read-ahead limit of
111 (96 on the RTL). The mutant check at d7ed36d then caught 20 of 20 in control, with the
same main draw. The catch rests on the read-ahead limit and on the first sample landing in
lane 0.

Variants of that case found single copies reading more lines than the case generator's
read-ahead budget (a 4,000-byte copy at latency 128 read 124 lines against 120, a
3,000-byte copy at latency 160 146 against 119, six 600-byte copies 333 to 373 against 313
to 356). Riders that went to the other lane streamed the copy again there, and the budget
counts no lines for samples inside an earlier match. Whether the RTL or the budget's
derivation is wrong was not traced.

Release run f12
---------------

``make signoff SIGNOFF_JOBS=10 NUM_CORES=6`` ran once in a clean clone of 71f579d beside the
locked limits, from 01:39. It synthesized the netlist of s22 again (the same cell count),
and its layout is h4's (the flow's final report +12.7 ps, 10 tracks, 0 router
violations). The flow took 12 minutes and the sign-off command 196, most of it in the
constraint audit and the routing check, with CI trials and the mutant check of
first_rider_lane sharing the machine.

::

    SIGNOFF FAIL ldm (not signed off): 25 passed; failed: electrical; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    electrical, port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    OPEN  goals        2 of 3 items passed
            fail bench_match_bytes_per_cycle: 13.491 (at least 16)
    PASS  routing      6 of 6 items passed, 11647 s
    figures: setup_slack_ns=0.01469 hold_slack_ns=0.012387 ir_drop_pct=1.526 power_mw=256.67

``rst_n`` drives the SETN pins of the reset synchronizer's two flops directly, from the
floorplan on: the port buffering at global placement inserted 735 input buffers, none on
``rst_n``, and no repair buffered its short net. Release 1.4's layout passed the item; why
it had a buffer there was not traced. The item stands in signoff/pending; the mend (an
explicit input buffer on ``rst_n`` in the layout scripts, then a new layout and sign-off
run) is not in this release. CI does not run the electrical check.

The routing check split the west strip's two checking strips into finer grids before it
passed them (the router's checker found 90 and 21 markers on the first grid).

====================================  ==================  ==================
Figure                                f11 (release 1.4)   f12 (release 1.5)
====================================  ==================  ==================
Cells after synthesis                 148,865             144,424
Cell area after routing (um2)         29,226.2            28,968.5
Setup, slow corner, func              +6.9 ps             +14.7 ps
Hold, fast corner                     +13.5 ps            +12.4 ps
Mean clock arrival, port registers    412 ps              401 ps
Port-register skew, func, slow        21.6 ps             31.9 ps
Clock slew, typical                   33.8 ps             32.7 ps
Global route over the reserve         3                   10
Router violations                     0                   0
Wire length                           2,519,700 um        2,487,709 um
Static IR, worst rail                 1.56%               1.53%
Power, whole block                    256.3 mW            256.7 mW
SLVT share                            17.56%              17.20%
Coverage, lines and branches          99.6%, 99.5%        99.5%, 99.4%
Mutants caught, control               25 of 30, 20 of 20  25 of 30, 19 of 20
====================================  ==================  ==================

The project's own steps ran after the sign-off command and were stopped by the end of the
working session: scan shift (16 chains), SLVT (17.20%) and idle power (5.57%, 4.553 of
81.713 mW) passed, and the router
violation check failed on the routing log, whose second ECO reroute had no nets and
printed its count without a start line. eed6ec9 reads such a reroute; on f12's log it
gives 0 violations after the route and both reroutes. The other own steps did not run in
f12.

CI trial c9
-----------

``.ci/run`` with an empty HOME in a clean clone of 5dc499b (the release RTL and layout
settings, the case first_rider_lane and the mended router violation check) ran from 03:29
for 5,302 s beside f12 and ended ``26 passed, 0 failed`` with one listed miss (the history
guard probe). Its layout equals f12's (the same database hash at every stage from the
clock tree on), and on it ``signoff-routed`` read setup +14.7 ps and hold +12.4 ps, the
grid 7 of 7, in 1,854 s. Its other steps on that layout: routed netlist equal to the RTL,
scan shift 16 of 16, clock gates within their bounds on the RTL and both netlists, SLVT
17.20%, sensor timing (worst hold 21.8 ps at the fast corner), floorplan 14 of 14 (the
netlist at 66.9% of the core against 68%), the lookup benches (10 cycles), the unit benches
and ``resumed-slow-noc``. A first trial (c9 was its second) stopped in the router
violation check on the reroute log above and was ended. After c9, ``make power-check`` on
c9's layout gave the same idle power as f12.
