Runs
====

Each run that decided something has a record beside this table. Figures are the tools' own
reports: synthesis runs give the synthesis estimate, layout runs the placed or routed timing
at the slow corner with 5% derates and 22 ps of setup uncertainty.

=====  =======  ============  ========  =========  ========  ========  ===  ============  ===================
Run    Commit   Stage         WNS (ps)  TNS (ns)   Hold      Overflow  DRC  Area (um2)    Record
=====  =======  ============  ========  =========  ========  ========  ===  ============  ===================
s1     f8fcbac  synthesis     -983      n/a        n/a       n/a       n/a  93,586        r01_trial_synthesis
s2     9c72311  synthesis     -162      n/a        n/a       n/a       n/a  88,989        r01_trial_synthesis
s3     85287ee  synthesis     -135      n/a        n/a       n/a       n/a  73,340        r01_trial_synthesis
s4     492ffdd  synthesis     +1        n/a        n/a       n/a       n/a  71,920        r01_trial_synthesis
=====  =======  ============  ========  =========  ========  ========  ===  ============  ===================

Synthesis areas count cells and macros together. "n/a" marks a figure that the stage does not
produce.
