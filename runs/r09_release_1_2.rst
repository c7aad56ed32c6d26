Release 1.2
===========

Area recovery
-------------

Release 1.2 recovers area in the existing storage before any new storage is added. Each
unit was synthesized as top with ``make unit-synth UNIT=name`` (tools/), which uses the
libraries, dont-use list, register settings and 16-bit clock gating of the whole netlist,
sets the mission clock on the unit's ``clk`` and times its other ports as register ends.
The lane queue takes ``DEPTH=8`` as in the block. Unit figures are synthesis estimates
and do not add up to the whole netlist, because the flat synthesis optimizes across unit
borders.

Entry data already had clock gates on main. Synthesis of ea42c86 infers 1,244 clock
gates over 17,810 register bits, and none of these bits keeps a hold multiplexer. Only
1,752 bits in groups of fewer than 16 take no gate.

Queue and list data were also written without reset on main, inside the else branch of
the reset. Moving each entry's fields under one enable in a block without reset therefore
changed the structure more than the count. In the lane queue the register bits without a
gate went from 153 to 113, and the cells from 4,827 to 4,828. The fetch's line
numbers got the same structure. Every valid and control bit kept its reset. Unit synthesis
lists 331 reset bits in the lane, 295 in the sampler and 4 in the gear hash, on
main and on 3958320 alike.

The recovery comes from registers that copy another register or hold bits that a
narrower value fixes:

* The lane history announced its written beat from a 12-bit copy of the input beat. The
  last-beat register holds the same beat one cycle earlier, so the copy is gone.
* The lane scan kept the job end's offset twice for the issue register, and the rider's
  first beat in a 20-bit register equal to the upper bits of its window start.
* The lane fetch kept an opening sample's whole position only to form its 8-bit backward
  reach, which it now registers.
* The sampler registered the block of the request positions in each of its 8 slots,
  while only slot 7 can carry position 15, which lies one block lower. Slots 0 to 6 now
  share one register. Most of the gain is outside the sampler, because the table and the
  hit order then select among equal wires.
* The gear hash registered bit 30 and bit 0 of every gear lookup, which every table entry
  fixes at 0 and 1.

Each change was checked before its commit with ``make bench BENCH_JOBS=4`` (all 12
run-list entries), ``make lookup-test``, ``make xcheck`` and ``make model-test``. Every bench log equals that of
main line for line, apart from the simulator's own time lines, so every cycle count,
result and FIGURE line is unchanged. The lookup latency stays at 11 cycles, the four-state
check reports ``1706 cycles checked, 0 unknown outputs or failures``, and the model passes
its 19 cases.

Results
-------

Unit synthesis at 4 threads, on ea42c86 (main) and on 3958320:

====================  ==============  ==============  ==================  ==================
Unit                  Cells before    Cells after     Registers before    Registers after
====================  ==============  ==============  ==================  ==================
ldm_lane (whole)      22,210          21,727          5,248               5,196
ldm_lane_queue        4,827           4,828           1,190               1,190
ldm_lane_fetch        5,131           5,104           1,380               1,364
ldm_lane_scan         10,752          10,582          2,175               2,151
ldm_lane_history      858             847             313                 301
ldm_sampler           12,093          12,061          4,307               4,187
ldm_gear_hash         23,373          23,236          2,791               2,759
ldm_bucket_table      33,561          33,561          8,633               8,633
ldm_hit_order         5,307           5,307           1,789               1,789
ldm_merger            7,284           7,284           2,057               2,057
ldm_ingress           1,536           1,536           689                 689
ldm_axi_read          2,534           2,534           1,143               1,143
ldm_bank              501             501             106                 106
ldm_sample_pick       912             912             0                   0
ldm_clock_reset       72              72              21                  21
ldm_sensor_ctrl       99              99              31                  31
====================  ==============  ==============  ==================  ==================

The lane contains its queue, fetch, scan and history. Its unit count is 22,210 cells on
main, well above the figure of about 13,400 that the plan gives for the lane. The plan's
figure was not measured this way, and the flat netlist does not split by unit.

Whole netlist (``make synth SYNTH_THREADS=4``):

============  =============  =============  ============  =========================
Commit        Cells          Registers      Area (um2)    Clock estimate
============  =============  =============  ============  =========================
ea42c86       127,654        29,941         74,953.0      missed by 36 ps
db8ef59       125,705        29,717         74,647.5      missed by 4 ps
3958320       125,110        29,685         74,587.9      missed by 2 ps
============  =============  =============  ============  =========================

The release recovers 2,544 cells (2.0%) and 256 registers. The clock estimate is the
synthesis estimate of the layout, before any repair. The latest path of 3958320 runs from
the lane queue's head to ``act_inside``. Layout was not run.

Cost per stored bit
-------------------

The lane queue holds 8 entries of 123 bits (984 stored bits) in 4,828 cells, which is
4.9 cells per stored bit on main and on 3958320 alike. A plain FIFO of 20 entries of 28
bits, the merger's FIFO at the size of its order FIFO, takes 1,831 cells for 560 bits, or
3.3 cells per bit. Cost new queue storage with 4.9 cells per bit when each entry is
searched or read at a run-time index as in the lane queue, and with 3.3 cells per bit for
storage read only at its head. The whole netlist has 4.2 cells per register.

About one cell in six of the whole netlist is a small inverter (22,378 INVx1 cells on
3958320), about one for every register. The synthesis settings keep every register
with its name and polarity, and every flip-flop of the allowed set has an inverted output.
A trial synthesis of fe73510 with registers free to merge and to hold their complement
gave 121,761 cells and 28,664 registers. The names-kept build of that commit was not run,
and the nearest one (db8ef59) has 125,705 cells. The equivalence and sign-off checks pair
registers by name, so the setting was not changed.

Not done
--------

* The shared rider list of both lanes is new storage and was not part of this recovery.
* Bit 0 of every hash key is always 1, because every gear entry is odd and the state
  enters the sum shifted left, so the checksum carries 10 bits of information instead of
  11. Leaving that bit out of the hash's key register and out of the sampler's ring
  removes 32 and 128 constant registers. The first was built once (124,294 cells, clock
  estimate missed by 50 ps on the sampler's select loop) and not kept for its timing.
  The second fails the lookup test, which feeds the sampler constructed keys with bit 0
  clear, so it was not kept either.
* The gear hash still holds about 90 constant register bits in its prefix stage, which
  the compressor's shape fixes. Removing them needs a mask derived from the gear table.
* Synthesis also finds equal registers that are left as they are on purpose. These are
  the table's per-pair and per-group copies of the look and take tags and the clear row
  (about 500 bits), the fetch's copy of the line beside the read port, and the merger's
  copy of each result end. Each copy places a register near its loads.

Lane built whole
----------------

The lane changes of the plan (compact riders, the full-rate stream and growing openings
with the lane choice) were built together in one lane, starting from main at 3bd34c6, and
merged at 67beb42. Every RTL commit was checked with ``make bench`` (all 12 run-list
entries passed), ``make account``, ``make synth``, ``make lookup-test`` (11 cycles) and
``make xcheck``. Rates are those of the match job in bytes per cycle at NoC latency 128,
and the clock estimate is the synthesis estimate of the layout with its latest path.

.. list-table::
   :header-rows: 1
   :widths: 9 33 9 9 9 9 22

   * - Commit
     - Change
     - workload
     - edits_1024
     - four_copies
     - Cells
     - Clock estimate
   * - 31009a4
     - Rider list of 32 per lane, lane choice by pending samples
     - 11.011
     - 7.17
     - 3.66
     - 137,552
     - missed by 66 ps, sampler (RTL unchanged)
   * - a44421c
     - Word queue of 2 words per macro, step queue of 4, opening bursts paced at issue
     - 11.337
     - 7.15
     - 3.64
     - 144,530
     - missed by 2 ps, ``seq_tvalid`` output
   * - 8dd1724
     - Held sample opened, openings read ahead over their whole half, 48 riders per lane
     - 11.686
     - 7.25
     - 3.64
     - 145,614
     - missed by 90 ps, sampler
   * - d454b03
     - Merge of main (new bench cases)
     - 11.686
     - 7.25
     - 3.64
     - not read
     - not read
   * - 2d8ba82
     - A dropped inside rider hands the stream on, inside riders done in 2 cycles
     - 12.190
     - 7.88
     - 3.64
     - 146,926
     - missed by 51 ps, scan (RTL unchanged)
   * - 25d2497
     - Rider list assertions (full, overflow, sample order)
     - 12.190
     - 7.88
     - 3.64
     - not read
     - not read
   * - d8cd604
     - Accounting cause "rider list"
     - 12.190
     - 7.88
     - 3.64
     - not read
     - not read
   * - 10d0342
     - A paused stream keeps its lines and bursts for its next rider
     - 12.905
     - 12.33
     - 3.64
     - 146,633
     - missed by 110 ps, hit order rider test
   * - 676ade4
     - Rider test in the lane behind the held place, frontier and stop compares registered
     - 13.438
     - 12.32
     - 3.64
     - 146,703
     - missed by 67 ps, ingress to hash (RTL unchanged)
   * - 48d10b9
     - Order entries count the following samples of their lane, order FIFO from 68 to 20 entries
     - 13.491
     - 12.52
     - 3.65
     - 144,578
     - missed by 68 ps, merger sequence former (RTL unchanged)
   * - 26b186c
     - Opening read off the engine's start, stop compare from registers
     - 13.491
     - 12.52
     - 3.65
     - 144,727
     - missed by 65 ps, lane queue wait
   * - 9f111e7
     - Merge of main's area recovery
     - 13.491
     - 12.52
     - 3.65
     - 142,039
     - missed by 72 ps, scan stop position
   * - fc3ee54
     - Stop position from one short add
     - 13.491
     - 12.52
     - 3.65
     - 143,154
     - missed by 10 ps, lane rider test into the held place

Main before the lane had 10.785, 5.73 and 3.67 bytes per cycle and 125,110 cells. The
estimate moves by about 30 ps between syntheses even where the RTL on the named path is
unchanged, so the figures show no trend, and no layout of these netlists is recorded.
The insert job stays at 16.000 bytes per cycle throughout.

Lost rate
~~~~~~~~~

The accounting claims every held cycle in every run. From d8cd604 on, the cycles in which
a lane holds a full sample back behind its waiting riders, which used to count to the
lane queue, count to the rider list. Bytes per cycle lost:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Commit
     - workload
     - edits_1024
   * - 31009a4
     - lane queue 2.99, history guard 1.45, sampler 0.33, order 0.23
     - order 6.82, lane queue 1.91
   * - a44421c
     - lane queue 2.78, history guard 1.39, sampler 0.35, order 0.16
     - order 7.00, lane queue 1.76
   * - 8dd1724
     - lane queue 3.22, history guard 0.66, sampler 0.35, order 0.08
     - order 7.73, lane queue 0.86
   * - 2d8ba82
     - lane queue 3.36, sampler 0.37, order 0.08
     - order 7.37, lane queue 0.58
   * - 10d0342
     - rider list 2.62, sampler 0.39, order 0.09
     - order 2.89, rider list 0.60, sampler 0.18
   * - 676ade4
     - rider list 1.65, lane queue 0.39, order 0.27, sampler 0.25
     - order 2.49, rider list 0.97
   * - 48d10b9 to fc3ee54
     - rider list 1.95, lane queue 0.34, sampler 0.22
     - rider list 3.22, sampler 0.24

``four_copies`` loses 12.24 bytes per cycle to the lane queue throughout, because its
four candidates compare one a cycle in one lane.

The accounting was run again on main at 9e14a22, which differs from fc3ee54 only by
leftovers of the merge removed from rtl/, with ``make account BENCH_JOBS=2``. It gives the
same rates and causes, and it also shows 0.024 bytes per cycle of history guard on
``edits_1024`` and 0.104 of sampler on ``four_copies``. Lines from its report:

::

  match job 0: 3036 cycles from its first beat to its last, 2560 beats accepted (40960 bytes, 13.491 bytes per cycle), 476 held, 0 without a beat offered
  rider list            369    12.15%        1.945
  detail hit order head waits for a lane held behind its riders      248     8.17%
  lanes lane   running  compares      fill   history      cold       dry caught-up     live2   started    opened    riders
  lanes 0         2057      1246        67       112       387       174         0         0        25         3         6
  lanes 1         2269       732       109        56       953       145         0         0        86         7        32

What is left is the stream itself running below 16 bytes per cycle. In the workload's
long match it waits for lines that have not landed (the dry column), for fills and for
the history macro, so its lag grows until the rider list fills and the lane holds the
next new offset back behind the riders. The stream has 32 slots of the line buffer, not
the 37 that the plan derives for 16 bytes per cycle at 128-cycle reads.

Assertions
~~~~~~~~~~

* The plan's rule that no compare waits for a fill while the stream's next word has
  landed in the line buffer fails in simulation, with waits of up to 7 cycles on the
  workload and more than 31 on ``finding1_long_match``. The lane asserts the weaker
  form, that a step whose words are already in the word queue never waits for a fill.
* Each lane asserts that a rider never enters a full rider list, that the list never
  holds more riders than its entries, and that riders enter it in sample order within
  one job.
* The merger asserts that each job end comes after exactly the samples that its order
  entries counted, and that a kept sample takes its own result.
* Synthesis warns of an index past entry 47 of the 48-entry rider list. Simulation
  never reaches it, and the warning stays.

Trials not kept
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Trial
     - workload
     - edits_1024
     - Outcome
   * - Rider lists of 64
     - 11.83
     - 15.02
     - The workload falls, so the lists stay at 48
   * - The lane of the last dispatch preferred for a run
     - 13.05
     - 14.16
     - The workload falls
   * - A stream ring of all 64 slots, no openings
     - 10.675
     - not read
     - The workload falls
   * - Word queue of 1 word per macro
     - none
     - none
     - The bench deadlocked
   * - Every burst paced, the stream's and the openings'
     - not read
     - not read
     - The compare's waits grew longer

Not built
~~~~~~~~~

* The goals are still missed: the workload runs at 13.491 bytes per cycle and
  ``edits_1024`` at 12.52, against 16.
* The split of the line buffer by reservation time, 37 slots to the stream and 27 to
  the opening, is not built. The halves stay at 32.
* The stream's bursts have no priority over the openings' at the fetch, and only the
  opening bursts are paced.
* One rider list for both lanes and the queue of mismatch reports are not built.
* Candidates split over both lanes (step 4) are not built, so ``four_copies`` stays at
  3.65.
* The area of the netlist, its utilization of the core and its layout were not read or
  run for this release's lane.

Layout
------

The layouts below keep release 1.1's outline, macros and their placement, and build the
clock tree from the named buffer list (runs/r09_clock_tree.rst).

The first placement of the lane (p5, 26b186c, 8 cores) ended the placement repair at
-182.5 ps with 23.4 ns of negative slack. Its worst endpoints were the hit order's
dispatch into the lane queue (``u_table.u_order.dsp_t_q`` to
``g_lane[0].u_lane.u_queue.dsp_ready``), the scan's compare counters (``u_scan.c_low``,
73 of the 400 worst endpoints) and first mismatch (``u_scan.first_m``), and the queue's lead
rider (``u_queue.lead_ref``, ``lead_t``). The gear hash and sampler endpoints among them
had met in release 1.1 and moved only because the placement changed. Main without the lane
(3bd34c6) also ended its placement repair at -86.6 ps, and both layouts then met after the
clock tree and the routed repairs, so the placement figure alone did not decide.

Run c4 took main with the area recovery and release 1.1's lane (3bd34c6) to GDS on 8
cores, and run c5 the lane built whole (fc3ee54) on 6 cores. Both passed sign-off's slack
and electrical checks:

=====================  ==================  ==================
Sign-off, both modes   c4 (3bd34c6)        c5 (fc3ee54)
=====================  ==================  ==================
Cells after synthesis  125,110             143,154
Placement repair end   -86.6 ps            -167.8 ps
Flow's final setup     +15.0 ps            +14.9 ps
Setup, slow corner     +7.2 ps             +18.8 ps
Hold, worst corner     +14.4 ps            +16.0 ps
Electrical             pass                pass
=====================  ==================  ==================

Synthesis gives the same netlist at 6 and at 8 threads (the same file hash), and the
layout repeats at a fixed core count, so the release is built with ``NUM_CORES=6``, the
count at which c5 closed.

Release run f9
--------------

Release 1.2 is a351c51. ``make signoff SIGNOFF_JOBS=10 NUM_CORES=6`` ran once in a clean
checkout of it beside the locked limits, in 1 h 58 min (``/usr/bin/time``). The layout came
out identical to c5's (the same final DEF hash), and the flow's final report read setup
+14.9 ps. The sign-off command took 4,379 s, most of it in the constraint audit (4,325 s),
and ended::

  SIGNOFF OPEN ldm (not signed off): 26 passed; open: mutants, goals; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

========================================  ======================  ======================
Figure                                    f8 (release 1.1)        f9 (release 1.2)
========================================  ======================  ======================
Match, workload (bytes per cycle)         10.785                  13.491
Cells in sign-off's count                 127,613                 142,550
Cell area (um2)                           24,437.8                27,525.2
Setup, slow corner, func                  +19.5 ps                +18.8 ps
Hold, fast corner                         +3.4 ps                 +16.0 ps
Mean clock arrival at port registers, SS  518 ps                  373 ps
Clock slew, worst                         33.3 ps                 26.5 ps
IR drop, worst rail                       1.35%                   1.32% (VSS)
Power, workload at TT                     246.9 mW                253.3 mW
Coverage, lines and branches              99.6%, 99.4%            99.6%, 99.5%
Mutants, all and control                  25 of 30, 20 of 20      25 of 30, 18 of 20
========================================  ======================  ======================

Global routing ended with no overflow (its final congestion report shows 0 on every layer;
the tightest gcell area lies at (289.6, 281.6) um by the north edge). The worst setup
margins at the slow corner by unit, read from the sign-off command's endpoint slacks
(timing/func/SS/sta.tsv):

==================================================  ==========
Endpoints                                           Setup
==================================================  ==========
Table bank macro address (``g_bank[27]``)           +18.8 ps
Lane fetch read-ahead ring (``reach_ring``)         +19.1 ps
AXI read data port registers (``edge_data``)        +19.1 ps
Hit order dispatch and lane choice (``u_order``)    +21.0 ps
Gear hash state (``hash_4``)                        +21.6 ps
Lane queue and rider list (``u_queue``)             +22.1 ps
Word compare of the stream (``u_scan.c_low``)       +23.6 ps
Sampler (``u_sampler.job``)                         +25.4 ps
==================================================  ==========

The project's own steps after the sign-off command: scan shift 16 of 16 chains, SLVT
11.64%, idle power 5.85%, IR at the sensor pins 0.91% against the block's 1% share, sensor
timing (worst hold slack 33.2 ps at the fast corner), floorplan (netlist 66.1% of the fixed
core, ceiling 67%) and the one-beat lookup latency (11) passed, and the four-state reset
check passed. The back-to-back lookup bench failed as listed (12 cycles). ``make handoff``
failed at the slow corner's Liberty check::

  FAIL  in_tvalid: setup_fall -42.41 ps in the model, -31.93 ps in the block (-10.48 ps, optimistic)

The typical and fast checks and the self-tests were then run by hand in the same build:
the same arc is 6.74 and 5.13 ps optimistic there, every other arc is within tolerance,
and the LEF check and the self-tests pass. The block's worst path on that edge runs from
``in_tvalid`` into ``u_ingress.held[1]`` (arrival 281 ps). Why the model writer's figure
differs on that one path was not found; the item is listed in signoff/pending and the
integration notes give the margin. The run ended with 9 steps passed and 1 failed.

Not checked: ``read_ahead`` at NoC latency 1,024 still fails the testbench's progress
limit (run by hand on the release RTL, not in the run list); the mutant case that catches
control survivor 96 came after the release commit, so f9's control figure is 18 of 20.
