Whole sign-off of the frozen design
===================================

Run f4 is the frozen RTL (3e71547) taken through the committed flow at 76af327: the outline
derived again from the frozen netlist, the placement repair, the clock tree with a 20 ps
hold margin, global route without overflow, clean detailed routing, fill and the merged
GDS. The whole sign-off command ran on it with four workers, followed by the project's own
checks on the same layout.

Sign-off command
----------------

The command was started as ``signoff run signoff/ldm.toml -j 4`` at 76af327.

By the end of the session 26 checks had reported, in this order of finishing::

  PASS  lock, size, structure, design, placement, grid, bench, crossings, lvs,
        coverage, electrical, parasitics, corners, power, ir, macros, equiv, rtl,
        routing, exceptions, constrained, clocks, gatesim
  N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
  OPEN  sdc    period/func: pm_clk 11.8512 ns against 0.7407 (limits fault, listed)
  FAIL  slack  setup/func/SS: -5.0 ps, in_tdata[41] to u_ingress.head[65],
               11 of 59,470 endpoints

The checks mutants, drc, levels, goals, faults and record were still running after about
75 minutes (drc had finished 86 of its 256 windows) and were stopped with the session, so
they have no result from this run. The mutant figure comes from its own run at 6896c3d
(26 of 30 caught), and the bench figures from the bench check of this run.

Setup misses by 5.0 ps at the slow corner on 11 endpoints, all from in_tdata into the
ingress head register. The ingress puts the head's slot select between the port and that
register, which breaks the plan's rule that inputs enter a register with no logic between.
The fix is in the RTL (a plain input register ahead of the select), and it waits for a
report-driven change after the freeze. Hold is met in both modes at every corner with the
20 ps margin, where run f2 had missed it by up to 20.4 ps at the input ports.

Project checks
--------------

=================================  ===================  ============================  =======
Check                              Limit                Run f4                        Result
=================================  ===================  ============================  =======
SLVT share (``make slvt-check``)   at most 25%          8.87% of 151,554 cells        pass
Idle over full-load power          at most 15%          8.31% (5.105 of 61.405 mW)    pass
IR drop at the sensor pins         at most 2%           0.91% (VDD 6.36 mV,           pass
                                                        VSS 6.05 mV)
Sensor interface timing            setup 120 ps, hold   every check met, worst hold   pass
                                   40 ps, outputs 150   slack 20.8 ps at the fast
                                   to 450 ps            corner
Floorplan check, routed            see the plan         12 of 12                      pass
Scan shift, 16 chains              every chain          16 of 16 chains flushed       pass
=================================  ===================  ============================  =======

The IR figure at the sensor comes from the sign-off command's voltage files of this run,
fed at the 273 VDD and 234 VSS points where the top's M8 straps would cross the M7 straps.
The block's worst drop is 9.40 mV on VSS (1.34%).

What failed or went unchecked
-----------------------------

The run had no verdict, since six checks were stopped, and it read the open-items list of
76af327. A row was added after it for the setup miss above, and the mutant rows were
removed once the bench caught 26 of the 30 drawn mutants (6896c3d). DRC, the goals and the
run record are therefore unchecked on this layout, and no whole run with an OPEN verdict is
on record yet. The equivalence proof of the routed netlist by the
project's own check ends undecided (see the record of the first routed layouts).
