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
