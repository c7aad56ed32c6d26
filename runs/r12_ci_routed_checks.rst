CI on the routed design
=======================

Cause
-----

Until 5a6f45b, CI built the layout with ``NUM_CORES=12``, while the release layout closed
and repeats only at 6, so CI placed and routed another layout than the release. No CI step
read the routed design's slack, the router's violation count after the final route and the
post-route ECO, or the supply connections. The ECO stage only printed its worst slack, and
only the whole sign-off run judged the grid.

Fix
---

``.ci/run`` now fixes ``NUM_CORES=6``, and the flow's default is 6 too. After ``final``, CI
runs ``route-drc-check``, which reads the routing stage's log (the final violation count of
every detailed route in it) and the router's last report, and ``signoff-routed``, the
sign-off command's corners, parasitics, slack and grid checks on the routed DEF. A partial
run of the command exits 0, so the step also fails unless the run's report.json marks each
of the four checks pass or open. Both readers have self-tests in CI.

Run c8
------

Run c8 built the layout of 4e166d1 with ``make final NUM_CORES=6``. The RTL, flow and
views are those of release 1.4 (ec57a4b), and the layout is f11's: the sign-off command read
the same slacks to the femtosecond. The machine was shared with other builds throughout,
so the times are upper bounds. The flow's stages took 995 s after synthesis, 389 s of them
in routing with its ECO.

From the routing log, the final detailed route and the two ECO reroutes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    ...
    After the repair:
    worst slack min 14.42
    worst slack max 4.88

From ``make signoff-routed NUM_CORES=6``::

    PASS  grid         7 of 7 items passed, 298 s
    PASS  parasitics   3 of 3 items passed, 1877 s
    PASS  slack        42 of 42 items passed, 1888 s
    PASS  corners      11 of 11 items passed, 1891 s
    figures: period_ns=0.7407 setup_slack_ns=0.006908 hold_slack_ns=0.013547
    PASS  sign-off verdict: PARTIAL, and corners, parasitics, slack, grid passed or open

The peak memory is the sum of the resident sizes of the command and its sessions, sampled
every 2 s.

===========================  ========  =========  ====================================
Step                         Time (s)  Peak (GB)  Result
===========================  ========  =========  ====================================
route-drc-check              2         under 0.1  0 after the route and both reroutes
route-drc-check-selftest     3         under 0.1  6 of 6 broken inputs fail
signoff-routed               1,965     18.1       setup +6.9 ps, hold +13.5 ps, grid
                                                  7 of 7
signoff-routed-selftest      3         under 0.1  4 of 4 broken inputs fail
routing check (not in CI)    1,580     14.4       6 of 6 items passed
===========================  ========  =========  ====================================

The time of ``signoff-routed`` includes about a minute in which the flow finds the layout
up to date and merges the GDS again. The six timing sessions (two modes at three corners)
each run on one thread and took about 13 minutes, so on 6 cores beside the grid check they
ran in two rounds.

What was not checked
--------------------

No whole run of ``.ci/run`` was made with these steps. Before them, a trial took 32
minutes with the layout on 12 cores. The CI time is therefore an estimate of about 70
minutes, that is, the trial, the 33 minutes of ``signoff-routed`` and a slower flow on 6 cores.
The sign-off command's routing check is left out of CI for its 26 minutes, and stands in
signoff/pending as a miss. The failure of ``signoff-routed`` on a real negative slack was
not provoked. Its verdict reader was seen to fail on broken copies of the report.
