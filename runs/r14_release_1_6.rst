Release 1.6
===========

Release 1.6 keeps release 1.5's RTL and mends its layout, whose ``rst_n`` port had no
input buffer.

Port buffer of rst_n
--------------------

The release run f12 of release 1.5 ended SIGNOFF FAIL on one item of the electrical check::

    electrical, port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The flow's databases of f12 show where the buffer went. ``rst_n`` drives only the SETN pins
of the reset synchronizer's two flops:

=======================  ==============================================================
Stage                    Load of ``rst_n``
=======================  ==============================================================
3_2_place_iop            the two SETN pins
3_3_place_gp             ``input2629`` (BUFx2), from the port buffering
3_4_place_resized        ``load_slew35644`` (BUFx4f), the design repair's replacement
3_5_place_dp             the two SETN pins again
4_1_cts to 6_1_fill      the two SETN pins
=======================  ==============================================================

The setup repair after detailed placement (flow/place_repair.tcl) took the buffer out as
one of its moves on the port's path, which the constraints bound to one period into the
synchronizer. No later repair buffers a net that already meets its limits. The same
query on f12's placed database found two more ports that met a cell directly at that
point, ``scan_in[0]`` (the scan stitching joins it to a flop after the port buffering)
and ``test_mode`` (a clock gate's SE pin); the clock tree's hold repair happened to
buffer both later. Why release 1.4's layout kept its ``rst_n`` buffer was not examined.

The fix is a hook, flow/port_buffers.tcl, that finds by query every input port other than
a clock source whose net meets a cell that is neither a buffer nor an inverter, and every
output port driven by such a cell other than a tie cell, puts a ``BUFx2_ASAP7_75t_R`` there
and marks it with ``set_dont_touch``, so that no later repair removes it. It runs after
the setup repair at placement, after the repair behind the clock tree and before the
routed ECO's placement (23417d5, 489454b). On f12's databases it found ``rst_n``,
``scan_in[0]`` and ``test_mode`` after placement and ``rst_n`` after routing, and nothing
on a second call.

Layout h5
---------

The flow on 489454b (the netlist of s22, 6 threads) buffered the three ports at placement
and none later::

    port_buffers (place): rst_n meets 2 pins directly, buffered by port_in_place_145238
    port_buffers (place): scan_in[0] meets 1 pins directly, buffered by port_in_place_245239
    port_buffers (place): test_mode meets 1 pins directly, buffered by port_in_place_345240
    port_buffers (clock): 0 ports buffered
    port_buffers (route): 0 ports buffered

Global routing ended 11 tracks over the adjusted capacity on edges with free tracks (19
after the first route; f12 10 and 21), and the route and both ECO reroutes ended with 0
router violations. The flow's final figures are setup +14.3 ps and hold +2.2 ps. Its
hold figure comes from one write-data pin of lane 1's first line macro
(``wd_in[216]``), which the hold repair had left at +15.0 ps on global-route estimates
before the ECO routed its net again.

The sign-off command's corners, parasitics, slack and electrical checks on h5's routed
design (6 threads, 25 minutes) passed every electrical item but one, which asks for the
pending row's removal::

    fail pending/port_buffers: nothing fails under the pending row ldm:electrical:port_buffers: remove the row
    figures: period_ns=0.7407 setup_slack_ns=0.013426 hold_slack_ns=0.007157

The row was removed (66aa2e8). ``make handoff`` on h5, with the parasitics of that
sign-off run, passed its LEF check and the Liberty check at every corner. Sign-off's worst hold is the same ``wd_in[216]`` path, at
+7.2 ps at the fast corner in both modes.

A release run (x3) had started from a clean clone of 489454b beside h5. It was stopped 16
minutes into its sign-off command, since the electrical check would fail on the row.

Release run f13
---------------

``make signoff SIGNOFF_JOBS=10 NUM_CORES=6`` ran once in a clean clone of 66aa2e8 beside the
locked limits, from 08:33. It synthesized the netlist of s22 again (144,424 cells), and its
layout is h5's (the same final DEF, by its hash). The flow took 11 minutes and the sign-off
command 151 (9,046 s), with CI trial c10 beside it for the first 80 minutes::

    PASS  electrical   13 of 13 items passed, 2242 s
    OPEN  mutants      1 of 2 items passed, 1965 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_match_bytes_per_cycle: 13.491 (at least 16)
    PASS  routing      6 of 6 items passed, 9046 s
    figures: ... power_mw=256.71 period_ns=0.7407 setup_slack_ns=0.013426 hold_slack_ns=0.007157
    SIGNOFF OPEN ldm (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw keeps the survivors 6, 7, 15, 20 and 27, and the control draw was caught 20
of 20 (95 by case ``first_rider_lane``). Survivor 20's set-aside proof ran again under the
command's fixed CPU limit (``prlimit --cpu=78``) and its log was empty when the limit ended
it, as in f12, so its row keeps its "tool:" reason.

The project's own steps followed and the run ended ``17 passed, 0 failed`` at 12:50, 257
minutes after its start: router violations 0 after the route and both ECO reroutes, scan
shift 16 of 16 chains, SLVT 17.18% of 200,684 cells, idle power 5.60% (4.582 of 81.757 mW),
IR drop at the sensor pins 0.98% (VDD 6.60 mV, VSS 6.83 mV), sensor timing (worst hold
87.2 ps slow, 23.6 ps fast), floorplan (the netlist at 66.9% of the core, the sensor 0.84
um from the table's centre), lookup latency 10 cycles on one beat, on back-to-back beats
and on the random run (17,708 of 20,849 lookups counted), the four-state reset check, both
unit benches, ``resumed_rounds`` at NoC latencies 128 and 1,024, the clock gate check, and
``make handoff``. Its LEF check passed, and the Liberty check passed at every corner, most
optimistic 0.32 ps (slow, hold of ``scan_in[15]``), 0.20 ps (typical) and 0.16 ps (fast).
The models and the block timing of the check are those of h5's views to the byte.
``make handoff-selftest`` was run afterwards on f13's views, and both checks failed on
their bad copies (an M8 obstruction, one arc 30 ps optimistic).

====================================  ==================  ==================
Figure                                f12 (release 1.5)   f13 (release 1.6)
====================================  ==================  ==================
Cells after synthesis                 144,424             144,424
Cell area after routing (um2)         28,968.5            29,045.2
Setup, slow corner, func              +14.7 ps            +13.4 ps
Hold, fast corner                     +12.4 ps            +7.2 ps
Mean clock arrival, port registers    401 ps              403 ps
Port-register skew, func, slow        31.9 ps             30.7 ps
Clock slew, typical                   32.7 ps             39.8 ps
Global route over the reserve         10                  11
Router violations                     0                   0
Wire length                           2,487,709 um        2,488,816 um
Static IR, worst rail                 1.53%               1.54%
Power, whole block                    256.7 mW            256.7 mW
SLVT share                            17.20%              17.18%
Idle power                            5.57%               5.60%
Coverage, lines and branches          99.5%, 99.4%        99.5%, 99.4%
Mutants caught, control               25 of 30, 19 of 20  25 of 30, 20 of 20
Port buffers (electrical check)       failed (rst_n)      passed
====================================  ==================  ==================

The hold margin fell by 5.2 ps. Its worst path is the same write-data pin as in h5
(``wd_in[216]`` of lane 1's first line macro, from the read master's ``lr_data[216]``
through one inverter). The clock slew rose by 7.1 ps at a flop of lane 1's fetch
(``pf_first[3][15]``), against the limit of 60 ps. Neither was traced further.

CI trial c10
------------

``.ci/run`` with an empty HOME in a clean clone of 66aa2e8 ran from 08:33 for 4,837 s
beside f13 and ended ``26 passed, 0 failed`` with one listed miss (the history guard
probe). Its layout is h5's (the same final DEF, by its hash), and on it ``signoff-routed``
read setup +13.4 ps and hold +7.2 ps in 1,663 s. The router violation check read 0 after
the route and after both ECO reroutes. Its other steps on that layout: routed netlist equal
to the RTL, scan shift 16 of 16, clock gates within their bounds on the RTL and both
netlists, SLVT 17.2% (34,471 of 200,684 cells), sensor timing (worst hold 23.6 ps at the
fast corner), floorplan 14 of 14 (the netlist at 66.9% of the core against 68%), the
lookup benches (10 cycles), the unit benches and ``resumed-slow-noc``.
