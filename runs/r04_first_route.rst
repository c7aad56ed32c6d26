First routed layouts
====================

The flow was taken past placement for the first time: clock tree, global and detailed
routing, fill and the GDS merge. Four final layouts were made, on three netlists, while the
flow settings were worked out. Each run takes about six minutes on six to eight cores from
the netlist to the GDS.

Clock tree and routing settings
-------------------------------

- The five unit clock gates are locked side by side in the lane gap on the table's centre
  line, and the divider and the sensor's gate stay on the ungated tree. No clock cell is
  placed within 10 um of the sensor.
- The SRAM clock pins are taken off their nets before the tree is built, and each gets a
  leaf buffer of its own on the register tree afterwards, so the macros are clocked with
  the registers they exchange data with.
- Clock wires are estimated on M5, timing is repaired against the built tree with the
  constraints read again, and scan_en and test_mode are released for the repairs so that
  their buffer trees get slew repair.
- Global route overflowed at the foot of the centre channel (860 tracks at p3), where
  the placer packed the logic that collects the south row's answers. A placement blockage
  over the lowest 21.6 um of the channel took it to 199 at placement and 2 after the
  repairs. The last tracks lay in the north die margin above the lane macros, where the
  AXI pins had to be wired sideways to reach a channel. The AXI pins now sit over the six
  lane channels and M6 keeps no routing reserve over the lane band, which took f2's 11
  tracks to 0 (f3).
- Back-to-back macros stood 14 to 20 nm apart after their widths were rounded to whole
  sites, which gave 16 spacing markers. They now stand two sites apart.

Results
-------

==========================  ============  ============  ============  ============
Figure                      f1            f2            f3            f4
==========================  ============  ============  ============  ============
Netlist                     f2cc5d9       79e6a94       79e6a94       79e6a94
Setup after the tree        +2.0 ps       -35.1 ps      not read      -30.0 ps
Overflow at global route    2             11            0             0
Router violations           0             0             0             0
Final setup (flow report)   -18.3 ps      -20.7 ps      -7.3 ps       -3.8 ps
Final hold (flow report)    +2.6 ps       -4.2 ps       -5.4 ps       +5.6 ps
==========================  ============  ============  ============  ============

The flow's final report reads one parasitics file for both corners and is 10 to 25 ps
more pessimistic than the sign-off command. Sign-off timing of f1 (checks placement,
macros, grid, routing, clocks, electrical and slack) passed with +5.4 ps of setup at the
slow corner and +3.7 ps of hold at the fast corner, port registers within 22.6 ps of the
mean clock arrival, and 26.9 ps of clock-pin slew at the typical corner.

The whole sign-off of f2 failed setup by 7.6 ps at the slow corner (4 endpoints, from the
ingress head register into the hash's gear stage) and hold by up to 20.4 ps at the slow
corner (68 endpoints, mostly input ports into their first register, such as in_tdata[122]
into the ingress spare register). Its structure, crossings, coverage, LVS, bench, macros,
corners, power, IR and gate-level checks passed. Two changes followed for f4: the outline
was derived again from the frozen netlist, whose cells had grown from 13,062 to
16,211 um2 (the placed utilization was 64.8% against the plan's 62%), and the hold margin
of the repairs was raised from 10 to 20 ps. At 30 ps the hold repair ran out of buffers
(29,723 inserted, 26,504 endpoints below the margin).

What failed or went unchecked
-----------------------------

The equivalence proof of the routed netlist against the RTL ends undecided after its
1,500 s budget: it pairs no registers once the timing repairs have rebuilt about 1,400
logic cones. A run with pin swapping left out of the repairs had no answer after 800 s and was
stopped, and it lost 100 ps of placed slack, so the repairs keep their pin swapping. Hold at f4 needed
18,197 buffers at the tree stage, against about 7,600 at a 10 ps margin.
