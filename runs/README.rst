Runs
====

Each run that decided something has a record beside this table. Figures are the tools' own
reports: synthesis runs give the synthesis estimate, layout runs the placed or routed timing
at the slow corner with 5% derates and 22 ps of setup uncertainty.

=====  =======  ============  ========  =========  ========  ========  ========  ============  ===================
Run    Commit   Stage         WNS (ps)  TNS (ns)   Hold      Overflow  DRC       Area (um2)    Record
=====  =======  ============  ========  =========  ========  ========  ========  ============  ===================
s1     f8fcbac  synthesis     -983      n/a        n/a       n/a       n/a       93,586        r01_trial_synthesis
s2     9c72311  synthesis     -162      n/a        n/a       n/a       n/a       88,989        r01_trial_synthesis
s3     85287ee  synthesis     -135      n/a        n/a       n/a       n/a       73,340        r01_trial_synthesis
s4     492ffdd  synthesis     +1        n/a        n/a       n/a       n/a       71,920        r01_trial_synthesis
p1     58d63f8  placement     -483      -107.2     not read  1,713     n/a       73,939        r02_first_placement
p2     e2d6c5f  placement     -336      -32.5      not read  896       n/a       74,154        r02_first_placement
p3     19b7768  placement     -207      -29.5      not read  860       n/a       74,153        r02_first_placement
s5     3e71547  synthesis     -3        n/a        n/a       n/a       n/a       72,525        r03_timing_closure
p4     0161aeb  placement     -1.8      -0.003     not read  n/a       n/a       not read      r03_timing_closure
f1     f2cc5d9  final         +5.4      0          +3.7      2         0         75,709        r04_first_route
f2     0161aeb  final         -7.6      -0.010     -20.4     11        0         79,048        r04_first_route
f3     79e4763  final         -7.3      -0.009     -5.4      0         0         not read      r04_first_route
f4     76af327  final         see rec.  see rec.   see rec.  0         0         79,513        r05_signoff
f5     dadd1ce  final         -8.4      -0.237     +13.9     0         0         79,397        r06_port_registers
f6     1a8aac1  final         +1.9      0          +13.7     0         0         79,397        r06_port_registers
b1     24d7b58  final         +13.7     0          not read  not read  0         not read      r07_revision
t1     fc953b8  final         -19.1     -0.112     not read  not read  0         not read      r07_revision
w1     f442251  final         -19.2     -1.67      +14.2     not read  0         79,076        r07_revision
t2     f442251  final         -19.1     -0.112     +14.7     0         0         not read      r07_revision
t3     c76a6d4  final         +3.7      0          not read  0         0         not read      r07_revision
c1     a0443ca  final         +11.1     0          +14.9     0         0         not read      r07_revision
f7     75cf28c  final         +11.1     0          +14.9     0         0         81,056        r07_revision
x1     17eb3ee  final         see rec.  see rec.   see rec.  see rec.  see rec.  see rec.      r08_release_1_1
c2     3747154  final         +19.5     0          +3.4      not read  not read  not read      r08_release_1_1
c3     bdebe17  final         +19.5     0          +3.4      not read  not read  not read      r08_release_1_1
f8     bdebe17  final         +19.5     0          +3.4      0         0         81,656        r08_release_1_1
k1     75cf28c  clock tree    -74.7     -6.12      +1.7      n/a       n/a       not read      r09_clock_tree
k2     ea42c86  clock tree    +2.1      0          +4.3      n/a       n/a       not read      r09_clock_tree
k3     4c0343a  clock tree    +7.2      0          +20.0     n/a       n/a       not read      r09_clock_tree
k4     aa6e8ba  final         +20.6     0          +17.4     not read  not read  not read      r09_clock_tree
s6     ea42c86  synthesis     -36       n/a        n/a       n/a       n/a       74,953        r09_release_1_2
s7     3958320  synthesis     -2        n/a        n/a       n/a       n/a       74,588        r09_release_1_2
s8     31009a4  synthesis     -66       n/a        n/a       n/a       n/a       not read      r09_release_1_2
s9     a44421c  synthesis     -2        n/a        n/a       n/a       n/a       not read      r09_release_1_2
s10    8dd1724  synthesis     -90       n/a        n/a       n/a       n/a       not read      r09_release_1_2
s11    2d8ba82  synthesis     -51       n/a        n/a       n/a       n/a       not read      r09_release_1_2
s12    10d0342  synthesis     -110      n/a        n/a       n/a       n/a       not read      r09_release_1_2
s13    676ade4  synthesis     -67       n/a        n/a       n/a       n/a       not read      r09_release_1_2
s14    48d10b9  synthesis     -68       n/a        n/a       n/a       n/a       not read      r09_release_1_2
s15    26b186c  synthesis     -65       n/a        n/a       n/a       n/a       not read      r09_release_1_2
s16    9f111e7  synthesis     -72       n/a        n/a       n/a       n/a       not read      r09_release_1_2
s17    fc3ee54  synthesis     -10       n/a        n/a       n/a       n/a       not read      r09_release_1_2
p5     26b186c  placement     -182.5    -23.36     not read  not read  n/a       not read      r09_release_1_2
c4     3bd34c6  final         +7.2      0          +14.4     not read  not read  not read      r09_release_1_2
p6     fc3ee54  placement     -167.8    -28.56     not read  not read  n/a       not read      r09_release_1_2
c5     fc3ee54  final         +18.8     0          +16.0     not read  not read  not read      r09_release_1_2
f9     a351c51  final         +18.8     0          +16.0     0         0         84,743        r09_release_1_2
s18    754ff97  synthesis     -76       n/a        n/a       n/a       n/a       77,338        r10_release_1_3
c6     21327cc  final         +14.4     0          +14.3     18        0         not read      r10_release_1_3
x2     bee9f2d  final         see rec.  see rec.   see rec.  not read  not read  not read      r10_release_1_3
f10    0779560  final         +14.4     0          +14.3     18        0         84,488        r10_release_1_3
s19    49131fc  synthesis     -50       n/a        n/a       n/a       n/a       78,407        r11_release_1_4
g1     49131fc  global route  +8.9      0          not read  55        n/a       not read      r11_release_1_4
g2     148e9d9  placement     -208.1    -39.69     not read  not read  n/a       not read      r11_release_1_4
s20    18e35fe  synthesis     -31       n/a        n/a       n/a       n/a       78,371        r11_release_1_4
g3     18e35fe  global route  see rec.  see rec.   not read  9,040     n/a       not read      r11_release_1_4
g4     18e35fe  global route  -81.5     -12.95     not read  50        n/a       not read      r11_release_1_4
g5     18e35fe  global route  -118.0    -33.65     not read  162       n/a       not read      r11_release_1_4
g6     18e35fe  global route  -4.2      -0.004     not read  24        n/a       not read      r11_release_1_4
g6b    18e35fe  global route  +2.1      0          not read  22        n/a       not read      r11_release_1_4
g7     18e35fe  global route  -3.6      -0.004     not read  71        n/a       not read      r11_release_1_4
g7b    18e35fe  global route  not read  not read   not read  563       n/a       not read      r11_release_1_4
g7c    18e35fe  global route  +2.1      0          not read  22        n/a       not read      r11_release_1_4
g8     18e35fe  global route  -5.8      -0.019     not read  17        n/a       not read      r11_release_1_4
g8b    18e35fe  global route  -47.9     -8.57      not read  8         n/a       not read      r11_release_1_4
s21    9b3e774  synthesis     -38       n/a        n/a       n/a       n/a       78,337        r11_release_1_4
g9     9b3e774  global route  -19.2     -0.249     not read  3         n/a       not read      r11_release_1_4
g9b    9b3e774  global route  -54.2     -31.60     not read  6         n/a       not read      r11_release_1_4
g10    9b3e774  global route  -4.2      -0.004     not read  23        n/a       not read      r11_release_1_4
c7     5616fae  final         +6.9      0          +13.5     3         0         not read      r11_release_1_4
f11    ec57a4b  final         +6.9      0          +13.5     3         0         86,444        r11_release_1_4
c8     4e166d1  final         +6.9      0          +13.5     not read  0         not read      r12_ci_routed_checks
s22    b575af9  synthesis     -70       n/a        n/a       n/a       n/a       78,092        r13_release_1_5
h1     b575af9  final         +5.8      0          +12.0     43        0         not read      r13_release_1_5
h2     b575af9  global route  -24.2     not read   not read  158       n/a       not read      r13_release_1_5
h3     b575af9  final         +7.8      0          +16.6     13        0         not read      r13_release_1_5
h4     c3fd962  final         +12.7     0          +11.0     10        0         not read      r13_release_1_5
f12    71f579d  final         +14.7     0          +12.4     10        0         86,186        r13_release_1_5
c9     5dc499b  final         +14.7     0          +12.4     10        0         not read      r13_release_1_5
h5     489454b  final         +13.4     0          +7.2      11        0         not read      r14_release_1_6
x3     489454b  final         not read  not read   not read  11        0         not read      r14_release_1_6
f13    66aa2e8  final         +13.4     0          +7.2      11        0         86,263        r14_release_1_6
c10    66aa2e8  final         +13.4     0          +7.2      11        0         not read      r14_release_1_6
=====  =======  ============  ========  =========  ========  ========  ========  ============  ===================

Synthesis areas count cells and macros together, and so do placement and final areas.
Placement figures from p4 on are taken after the placement repair. Final figures of f1, f2,
f5, f6, w1, f7, f8 and f9 are those of a whole sign-off run, and c1's to c6's and k4's of a sign-off run of the slack
and electrical checks (slow corner for setup, worst corner for hold), c8's, c9's and c10's of one of the
corners, parasitics, slack and grid checks, and h5's of one of the corners, parasitics, slack and
electrical checks; those of f3, b1, t1,
t2, t3, h1, h3 and h4 are the flow's own final report (h2's the worst slack after the
global-route repair), and those of k1 to k3 the flow's own after the
repair that follows the clock tree. Overflow is that of global route. "n/a" marks a
figure that the stage does not produce, and "not read" one that it produces but that was not
read. Placement overflow comes from a global route of the placed design before the clock
tree. Layouts k1 to k4, p5 and c4 ran on 8 cores, p6, c5, f9, c6, f10, g1 to g10, c7, f11, c8, h1 to h4, f12, c9, h5, x3, f13 and c10 on 6. The overflow of c6, f10, g1 to g10, c7, f11 and h1 to c10 counts tracks over the global router's adjusted capacity, at the end of the stage, on edges that still had free tracks. Runs g1 to g10 ran the flow to the end of global routing with the settings that runs/r11_release_1_4.rst gives on top of the named commit, and their setup figure is the worst slack after the global-route repair on estimated wires; c7's figures are the sign-off command's timing of the functional mode alone, stopped before the shift mode. Runs b1 to f7 ran on a new build machine, and x1 on another build machine, where it failed. Run x2 stopped when the build machine's disk filled, and x3 was stopped early in its sign-off command. The layout picture in doc/layout.png is of
run f13, and runs/signoff.csv holds the figures of the whole sign-off run of f13, written by the
sign-off command's ``--record``.
