Clock tree
==========

Clock tree insertion delay
--------------------------

Sign-off's clock arrival at the slow corner rose from 374 ps in run f7 (75cf28c, release
1.0) to 518 ps in run f8 (bdebe17, release 1.1). The clock plan did not change, and
between the two commits the flow changed only in the routed-design repair, which runs
after the tree. Three runs on 8 cores went to the clock tree stage for this record:

- k1 rebuilt 75cf28c from synthesis (127,093 cells, as in f7).
- k2 ran ea42c86, whose RTL and flow equal bdebe17's. Its netlist and its placed and
  clock tree DEF files are byte for byte those of f8.
- k3 ran the fix (4c0343a) on the same placement.

The figures below are the tree builder's own at the slow corner, the flow's report of
the clock tree stage, and an OpenROAD session on each stage's DEF (``report_clock_latency``,
``report_clock_skew`` and the arrival at every clock pin, with clock wires estimated on
M5). The builder's summary lines of each run are kept with the tools' log excerpts in
tools/logs/clock_tree_r09.txt.

The two trees have the same structure. The six unit clock gates sit in the same row on
the centre line, and each unit gate drives as many registers directly to within 2%. Synthesis
added 1,218 and 1,244 clock gates of 10 to 17 registers each (median 14). The register
clusters, the 41 macro clock pins, the wire estimate and the root buffer's place (7 to 16
um from the ``clk`` pin) are alike. Only the cells differ:

==========================================  ===================  ===================
Tree at the clock tree stage                Release 1.0 (k1)     Release 1.1 (k2)
==========================================  ===================  ===================
Registers and clock gates clocked           29,523 and 1,224     29,990 and 1,250
Tree cells from the builder, levels         3,284, 11 to 15      3,060, 12 to 16
Tree cells SLVT, LVT, RVT                   1,356, 1,528, 440    0, 0, 3,100
Root buffer                                 BUFx12f, SLVT        BUFx12f, RVT
Builder's latency, earliest to latest       394.4 to 433.4 ps    547.3 to 596.8 ps
Builder's skew, largest register slew       39.0 ps, 33.6 ps     49.5 ps, 45.4 ps
Tree wire                                   80,121 um            84,055 um
Mean register arrival (OpenROAD)            473.9 ps             654.2 ps
Hash and table gate clock pins (OpenROAD)   143.7 ps             202.5 ps
Latest SRAM clock pin (OpenROAD)            546.9 ps             772.8 ps
Sign-off clock arrival, slow corner         374 ps (f7)          518 ps (f8)
SLVT cells of the placed design             14,282 (8.9%)        20,985 (12.8%)
==========================================  ===================  ===================

Cause
~~~~~

The flow gave the tree builder no list of cells, so it chose the buffers itself. On
release 1.1's placement it took RVT buffers alone, each stage is slower at the slow
corner, and the tree came out about 150 ps longer. The tree was then built alone on each
placement, with the flow's own clock tree set-up and other buffer lists, in a session
outside the repository:

=======================================================  ===================  ===================  =======
Placement and buffers offered                            SLVT, LVT, RVT       Latency (ps)         Skew
=======================================================  ===================  ===================  =======
Release 1.0, the builder's own choice                    1,352, 1,501, 431    394.4 to 433.4       39.0
Release 1.0, RVT buffers only                            0, 0, 3,480          567.6 to 616.5       48.9
Release 1.1, the builder's own choice                    0, 0, 3,060          547.3 to 596.8       49.5
Release 1.1, the buffers of all three voltages           1,276, 1,514, 624    391.1 to 429.5       38.4
Release 1.1, SLVT buffers only                           3,221, 0, 0          397.8 to 428.9       31.1
Release 1.1 with 18,885 SLVT cells left, own choice      1,527, 1,703, 429    399.0 to 435.5       36.5
Release 1.1 with 19,285 SLVT cells left, own choice      0, 0, 3,060          546.2 to 597.9       51.7
Release 1.1 with 4,800 LVT cells made RVT, own choice    0, 0, 3,060          546.3 to 596.6       50.3
=======================================================  ===================  ===================  =======

The builder's choice follows the placed design's SLVT cells. Between 18,885 and 19,285
of the 164,010 placed instances (11.5% to 11.8%, taps included) it changes from a mix of
all three voltages to RVT alone, and no message of the builder says so. Fewer LVT cells
change nothing, and neither does its slew aim at the registers, which moved from 33.1 to
37.5 ps with the choice. Synthesis gave both releases nearly the same SLVT count (8,818
and 8,626 cells). Release 1.1's netlist missed the clock by 36 ps at synthesis against 2
ps, and the placement repairs turned more cells into SLVT to meet it, which put the design
past that point. The cause is the flow's: the tree's cells were left to a choice that
depends on the netlist.

Fix
~~~

flow/clock_tree.tcl now finds every ``BUFx*`` buffer of the three voltages in the loaded
libraries (36 cells) and hands them to the builder with ``set_cts_config -buf_list``,
which then picks the voltage of each buffer by its load whatever the design's SLVT
share. On the unchanged release 1.1 placement (k2 before, k3 after):

==============================================  ======================  ======================
Clock tree stage, slow corner                   Before (k2, ea42c86)    After (k3, 4c0343a)
==============================================  ======================  ======================
Tree cells from the builder, levels             3,060, 12 to 16         3,414, 11 to 14
Tree cells SLVT, LVT, RVT                       0, 0, 3,100             1,284, 1,523, 647
Builder's latency, earliest to latest           547.3 to 596.8 ps       393.8 to 429.7 ps
Builder's skew, largest register slew           49.5 ps, 45.4 ps        35.9 ps, 38.1 ps
Mean register arrival (OpenROAD)                654.2 ps                473.1 ps
Latest SRAM clock pin (OpenROAD)                772.8 ps                598.7 ps
Flow's stage report: WNS, TNS, worst hold       -492.5 ps, -60.35 ns,   -328.2 ps, -31.88 ns,
                                                -31.9 ps                -17.3 ps
Setup, hold, TNS after the repair               +2.1 ps, +4.3 ps, 0     +7.2 ps, +20.0 ps, 0
Hold buffers of that repair                     19,081                  17,366
OpenROAD on the stage's DEF: setup, hold        -15.05 ps, +6.93 ps     +9.41 ps, +27.49 ps
==============================================  ======================  ======================

The flow's stage report is written before the repair that follows the tree. The repair
now ends with hold at its 20 ps margin, which it missed before. The OpenROAD session
prices every clock wire on M5, while the router prices the trunks by the layers that they
will take, so its slacks differ from the flow's by some picoseconds. The tree's skew
against the unit gates' enables, which start from ungated registers, fell from 450.2 to
327.5 ps in the flow's ``report_clock_skew``::

  Before (k2)                                       After (k3)
   604.59 source latency                             428.49 source latency
          u_clock_reset.enable_hash$_DFF_P_/CLK ^           u_clock_reset.enable_table$_DFF_P_/CLK ^
  -147.94 target latency                            -107.64 target latency
          u_clock_reset.u_gate_hash.u_icg/CLK ^             u_clock_reset.u_gate_table.u_icg/CLK ^
    22.00 clock uncertainty                           22.00 clock uncertainty
   -28.48 CRPR                                       -15.38 CRPR
   450.17 setup skew                                 327.46 setup skew

Routed
~~~~~~

Run k4 took the release 1.1 RTL with the area recovery and the buffer list (f974334's
parent aa6e8ba) through routing to GDS on 8 cores (217 s for the layout stages). The
flow's final report read setup +14.7 ps at the slow corner. A sign-off run of the slack
and electrical checks on that layout passed both (42 and 13 items)::

  figures: period_ns=0.7407 setup_slack_ns=0.020593 hold_slack_ns=0.017357

==========================  ==================  ==================
Sign-off, both modes        f8 (bdebe17)        k4 (aa6e8ba)
==========================  ==================  ==================
Setup, slow corner          +19.5 ps            +20.6 ps
Hold, worst corner          +3.4 ps             +17.4 ps
Electrical                  pass                pass
==========================  ==================  ==================

Hold keeps 14 ps more, because the shorter tree narrows the window between the early and
late clock arrivals that the 5% derates open on every path.

Not checked
~~~~~~~~~~~

- The sign-off clock arrival figure of k4 was not read (the slack and electrical checks
  do not give it). The integration notes and the timing models still give run f8's
  insertion delays.
- The SLVT share, idle power and leakage were not measured again. The tree adds about
  1,280 SLVT and 1,520 LVT cells, which would bring f8's SLVT share of 13.03% to about
  13.7% (an estimate).
- The flow's stage report before the repair counts 65 slew and 1 load violation on data
  pins (60 and 0 before the fix), most of them on synthesis clock-gate enables. They were
  not followed past this stage.
- The point at which the builder changes its choice was found on release 1.1's placement
  alone. Whether it goes by a share or a count of SLVT cells is not known.
- k1's repair after the tree ended at -74.7 ps of setup. Run f7's own figures of that
  stage are gone, so the rebuild is compared with f7 only by its cell count and tree.
