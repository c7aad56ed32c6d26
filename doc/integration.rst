=============================
Buchu-LDM integration notes
=============================

``ldm_top`` is one hardened block of the compression pipe. It sits between the DMA
engine (west), the NoC port (north, across a channel), the entropy coder (east,
abutting), the short-window matcher (south, abutting at the east end) and the far power
manager (south). It is implemented flat in ASAP7 at 1.35 GHz and holds the analog team's
``pvt_sensor`` macro. These notes give what you need to place, power, time and test it in
the chip. The port behavior is specified in the block interface document, and the
floorplan, clocking and power grid are derived in the architecture plan.

These notes describe release 1.6 of the block, commit 66aa2e8. Its RTL is release 1.5's,
which mends faults inside the lanes and the read master (design review, rows Q1 to Q6)
and changes no port, pin or rule at the ports beyond what the block interface document
states. Its ports, function rules and bench figures are otherwise those of releases 1.2 to
1.4, including the limit of 8 kept lookup hits in any ``min_match`` consecutive positions
(block interface document, section *Sequences*) and the lookup latency of 10 cycles
against the limit of 11 (architecture plan, section *Pipeline*). Every input port but
``clk`` enters the block through a buffer or an inverter, and every output port that is
not a constant leaves it through one.

The block is not signed off. The match throughput stays below its goals, at 13.491 bytes
per cycle on the workload and 12.52 on ``edits_1024`` against 16, and at 3.65 on
``four_copies`` against the bound of about 3.7 that the architecture plan derives for the
lane as built. The sign-off command's mutant score of 83.3% (25 of 30 mutants caught)
stays below its limit of 85%. Both misses stand open in sign-off.

The figures from the layout are those of the release run f13, in which ``make signoff``
was run once from a clean checkout of commit 66aa2e8. It rebuilt the layout and ran the
whole sign-off command, the project's own checks and the hand-off views with their
checks. *f13* marks these figures in the tables below, and the outline and strap figures,
which the floorplan fixes, are unchanged. Only the gate delays behind the timing models'
hold pessimism were not measured again, so they keep their source, the layout of commit
fb23835.


Hand-off views
--------------

``make handoff`` gathers the views of one routed layout in ``build/handoff`` and checks
them. ``HANDOFF_RESULTS`` names the layout's results folder and ``HANDOFF_SIGNOFF`` the
output folder of the whole sign-off run of that layout. The file ``sources.txt`` in the
hand-off folder records where each view came from.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Source
   * - GDS
     - ``ldm_top.gds``
     - The routed layout's ``6_final.gds``, the file that the sign-off configuration
       names and that sign-off checked. It holds the standard cells with their filler
       and decap cells. The 40 SRAM macros and the sensor are empty cells, placed
       and named as in the layout, because the kit has no layout for the SRAMs and
       the sensor's layout is the analog team's. The layout has no metal density
       fill.
   * - LEF abstract
     - ``ldm_top.lef``
     - Written from the routed database (see *Outline, pins and layers*).
   * - Liberty, one per corner
     - ``ldm_top_slow.lib`` (SS, 0.63 V, 100 C), ``ldm_top_typical.lib`` (TT,
       0.70 V, 25 C), ``ldm_top_fast.lib`` (FF, 0.77 V, 0 C)
     - Written from the routed database and the corner's parasitics, each in a
       session of its own, from the functional constraints without their driving
       cells (see *Using the timing models*).
   * - Netlist
     - ``ldm_top.v``
     - The sign-off run's final netlist, or the layout's ``6_final.v`` where there is
       no sign-off run of this layout. Both hold the scan chains and the clock tree.
   * - Parasitics, one per corner
     - ``ldm_top_slow.spef``, ``ldm_top_typical.spef``, ``ldm_top_fast.spef``
     - The sign-off run's extraction for SS, TT and FF, or the layout's
       ``6_final.spef`` for every corner where there is no sign-off run of this
       layout. The kit has one set of extraction rules, so the three files hold the
       same parasitics.
   * - Constraints, one per mode
     - ``ldm_top_func.sdc``, ``ldm_top_shift.sdc``
     - The constraints that sign-off reads. They source the sign-off command's SDC
       procedures, which count the port budgets from the mean clock arrival at the
       registers, so you read them where the sign-off command is installed.
   * - Resolved constraints
     - ``ldm_top_MODE_CORNER_resolved.sdc``
     - The same constraints as the sign-off run resolved them at each mode and corner,
       with the reference register of every port budget named. Present only with a
       sign-off run of this layout.
   * - Sensor views
     - ``pvt_sensor.lef``, ``pvt_sensor_ss.lib``, ``pvt_sensor_tt.lib``,
       ``pvt_sensor_ff.lib``, ``pvt_sensor.v``, ``pvt_sensor_env.sv``
     - The views that the block was built and signed off with (see *Sensor macro*).
   * - Pin order
     - ``ldm_top_pins_*.txt``
     - One file a neighbour, from the routed layout's pins.
   * - Scan chains
     - ``ldm_top_scan_chains.txt``
     - Every flop and lockup latch of each chain in shift order, as the layout
       stitched them.

The hand-off checks run with the views. The LEF check compares the abstract with the
routed layout. The Liberty check times each corner's model on a wrapper of one instance
and compares every port with the block's own flat timing at that corner (see *Using the
timing models*). ``make handoff-selftest`` shows both checks failing on a bad copy, an
abstract with an M8 obstruction and a slow model with one arc 30 ps optimistic.


Outline, pins and layers
------------------------

The die is 434.430 x 289.710 um and the core 421.470 x 281.070 um, with its origin at
(6.48, 4.32) um. The outline was fixed at RTL freeze. The block routes its signals and
supplies on M1 to M7 and leaves M8 and M9 to you. The abstract obstructs M1 to M7 over
the whole die and nothing above, so you route over the block on M8 and M9 only and reach
its signal pins at the edges. It also covers the threshold-voltage implant layers, which
carry no wires.

Every signal pin is 0.024 um wide along its edge and 0.240 um deep. Positions are pin
centres in um from the die's south-west corner, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 12 28 8 8 28 16

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span along the edge
     - Pitch
   * - West
     - ``in_``, with ``clk`` and ``rst_n`` in the middle
     - M4
     - 151
     - 101.676 to 188.076
     - 0.576
   * - North
     - ``m_axi_``, in six groups over the lane channels
     - M5
     - 580
     - 66.156 to 395.676
     - 0.240
   * - East
     - ``seq_``
     - M4
     - 131
     - 107.436 to 182.316
     - 0.576
   * - South, east end
     - ``sw_``
     - M5
     - 67
     - 415.116 to 427.788
     - 0.192
   * - South, centre
     - ``pm_``
     - M5
     - 27
     - 224.700 to 237.180
     - 0.480
   * - South, west end
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M5
     - 34
     - 18.780 to 34.620
     - 0.480

The six north groups start at 66.156, 110.988, 172.092, 266.700, 328.044 and
372.636 um, each over one channel of a lane slice, so that the 512-bit read data drops
straight into the lane band. Lane 1's slice is mirrored in release 1.4, so the last three
groups moved east against release 1.3 (250.188, 295.020 and 356.124 um), and the north
pin-order file changed with them.

The pin-order files list each pin's order, name, direction, layer, offset along the edge,
width and depth, in the order along the edge.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Neighbour
   * - ``ldm_top_pins_south_sw.txt``
     - The abutting match engine. Its pin of opposite direction must sit at the same
       offset, west to east.
   * - ``ldm_top_pins_east_seq.txt``
     - The abutting entropy coder. Its pin of opposite direction must sit at the same
       offset, south to north.
   * - ``ldm_top_pins_west.txt``
     - The DMA engine, with ``clk`` and ``rst_n``.
   * - ``ldm_top_pins_north.txt``
     - The NoC port across the channel.
   * - ``ldm_top_pins_south_pm.txt``
     - The far power manager.
   * - ``ldm_top_pins_south_scan.txt``
     - The test access.


Power
-----

The supply pins are the block's M7 straps. They run north to south over the whole core
(4.311 to 285.399 um), 0.544 um wide, in VDD and VSS pairs 0.096 um apart, at a pitch of
10.8 um for each net. The 39 VDD straps are centred at x = 9.12 + 10.8 k um and the 39 VSS
straps at x = 8.48 + 10.8 k um, for k = 0 to 38.

You must supply the block with horizontal M8 straps that cross its M7 straps at a pitch of
43.2 um or finer for each net, because the block's drop was measured with its feed only at
those crossings. The measured run placed the VDD straps at y = 15.12 + 43.2 k um (k = 0
to 6) and the VSS straps at y = 36.72 + 43.2 k um (k = 0 to 5), which lands them on every
M7 strap of their net at 273 VDD and 234 VSS points. You can move the rows as long as
the pitch holds. The block places no demand on M9 beyond feeding your M8 straps. Your
M8, M9 and bump drop adds to the block's own.

.. list-table::
   :header-rows: 1
   :widths: 44 20 22 14

   * - Static IR drop, feed at the M8 landing points
     - Block's own
     - Left to the top
     - Source
   * - Worst rail, limit 3% of the supply
     - 1.54% (VSS, 10.79 mV)
     - 1.46%
     - f13
   * - Sensor pins, block's share 1% of the supply (limit 2% with the top)
     - 0.98% (VDD 6.60 mV, VSS 6.83 mV)
     - 1.02%
     - f13

The 2% at the sensor pins is shared out between the block and the top like the rail
limit. The block's share is 1% of the supply, and the block's own sensor check holds the
sign-off run's voltages at the sensor pins to it. Your drop at the M8 feed points above the
sensor, from your M8, M9 and bumps, must stay within the other 1%, or within the 1.02%
that the measured block leaves. Without that share the sensor can see more than 2%
while the block's own check passes.

The IR analysis takes 1.1 mW for each ``fakeram_256x128`` (36 of them), 0.7 mW for each
``fakeram7_64x256`` (4) and 0.4 mW for the sensor, with the standard cells at the
workload's activity, and the percentages are of the 0.7 V supply of that analysis.
Sign-off's power figure for the whole block is 256.7 mW (f13).

The block's idle power rests on its five unit clock gates (hash and sampler, bucket table,
each lane and the merger). The port registers, the configuration, the read master, the
sensor divider and the sensor controller stay clocked, so ``pm_clk`` keeps running. With
``test_mode`` low, each unit gate stops its clock at most 4 ``clk`` cycles after the ports
fall idle, which is the first cycle in which ``in_tready`` is high, ``in_tvalid`` and
``sw_tvalid`` are low, no ``seq_`` beat waits for ``seq_tready``, every match job taken
has sent its last sequence and no read is outstanding on ``m_axi_``. The block therefore
reaches its idle power only while you keep its ports in that state. After an insert job or
a configuration packet, and while a lane still hands over results that the merger has
already retired, the gates stay open until that internal work has ended, which the ports
do not show (up to 102 cycles after a match job in the bench's cases). The architecture plan, section *Clocks, resets and
modes*, defines the idle event and derives the bounds, and the project's clock gate check
holds the RTL and both netlists to them. In run f13 that check passed, and the idle
standard-cell power was 5.60% (4.582 of 81.757 mW) of the full-load figure, against the
limit of 15%.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Clock
     - Port
     - Definition
   * - ``clk``
     - in
     - 740.7 ps in functional mode, 10 ns in scan shift.
   * - ``clk_sns``
     - none
     - Generated inside the block on the sensor divider's clock gate, with edges 1, 2
       and 33 of ``clk``. It is high for half a ``clk`` cycle once every 16 cycles
       (11.852 ns). It clocks the sensor controller and the sensor.
   * - ``pm_clk``
     - out
     - ``clk_sns`` forwarded, a generated clock on the port that divides ``clk_sns``
       by 1. In scan shift the sensor clock gate is open and ``pm_clk`` follows
       ``clk``.

There is no other clock and no asynchronous crossing at the boundary except ``rst_n``.
``pm_clk`` stops low while the block is in reset, and two rising edges of ``pm_clk`` are
never closer than 16 ``clk`` cycles.

The clock tree puts the block's registers well after its ``clk`` pin, so you must
balance your tree to the insertion delay below, which the timing models carry as their
clock tree paths. The figures are at a 0 ps slew on ``clk`` and without derates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - From the ``clk`` pin (f13)
     - Slow
     - Typical
     - Fast
   * - Earliest register clock
     - 349 ps
     - 266 ps
     - 220 ps
   * - Latest register clock
     - 465 ps
     - 352 ps
     - 291 ps
   * - Smallest period of the model
     - 720.4 ps
     - 541.0 ps
     - 463.3 ps

You must time the power manager's capture of ``pm_temp``, ``pm_volt``, ``pm_alarm`` and
``pm_valid`` against ``pm_clk``, not ``clk``. Every ``pm_`` output comes from a register
on ``clk_sns`` and changes only after a rising edge of ``pm_clk``. At the block's pins,
with 4 fF on each output and the 5% derates, the data changes in the window below after
the ``pm_clk`` rising edge that launched it. The window runs from the earliest data
change minus the latest ``pm_clk`` edge to the latest data change minus the earliest
``pm_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At the block's pins (f13)
     - Slow
     - Typical
     - Fast
   * - ``pm_clk`` rising edge after ``clk``
     - 404 to 470 ps
     - 306 to 353 ps
     - 251 to 288 ps
   * - ``pm_`` data after ``clk``
     - 513 to 651 ps
     - 379 to 467 ps
     - 303 to 365 ps
   * - ``pm_`` data after ``pm_clk``
     - 43 to 247 ps
     - 26 to 161 ps
     - 15 to 114 ps

The data therefore holds for at least 15 ps after ``pm_clk`` at the block's pins and
settles more than 11 ns before the next ``pm_clk`` edge. Route ``pm_clk`` with the
``pm_`` data to the power manager, so that both see the same wire delay and the output
budget of 400 ps against ``pm_clk`` holds at its pins.


Using the timing models
-----------------------

Each model has one cell, ``ldm_top``, with every signal pin of the LEF and ``VDD`` and
``VSS``. Inputs have setup and hold arcs to the rising edge of ``clk``, outputs have
clock-to-output arcs from it, and ``pm_clk`` has a combinational arc from ``clk``. The
``pm_`` outputs are related to ``clk`` in the model, and the division by 16 lives only in
the constraints. Define ``pm_clk`` at the top as the block's constraints do, as a
generated clock on the instance's ``pm_clk`` pin with edges 1, 2 and 33 of ``clk``, and
time the power manager against it as above.

The models were written from the functional constraints without their
``set_driving_cell`` lines, because the writer counts the driving cell of the clock port
into every arc and that made hold look better at the top than flat. Each corner was
written in a session of its own, since a session with several corners loaded gives the
fast model the slow clock-to-output times.

The setup and hold arcs already contain the block's 5% on-chip-variation derates, and the
clock-to-output arcs do not. Apply your usual 5% early and late derates to cell and net
delays, the block's instance included, and do not derate its timing checks. The Liberty
check times the models exactly this way, with the block's 4 fF loads, a 0 ps input slew
and no clock uncertainty.

The models keep no path exception that ends at a port or bounds a delay. The block's
constraints cut setup to ``scan_out`` in functional mode, so the models show
clock-to-output arcs on ``scan_out`` that you do not need to meet in that mode. ``rst_n``
has a plain setup arc into the reset synchronizer in the models, and you should keep it
asynchronous at the top as the block does, with a bound of one ``clk`` period and no hold
check.

The tables give the worst figure of each interface at the block's pins, against the
``clk`` edge at its ``clk`` pin, from the block's own flat timing. A setup figure of
-115 ps means that data may arrive up to 115 ps after the next ``clk`` edge at the pin,
and a positive one that it must arrive that long before the edge. A hold figure of 290 ps
means that data must not change until 290 ps after the ``clk`` edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Interface (f13)
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Output, slow latest
     - Output, fast earliest
   * - ``in_``
     - -77 ps
     - 345 ps
     - 218 ps
     - 634 ps
     - 333 ps
   * - ``m_axi_``
     - -127 ps
     - 303 ps
     - 209 ps
     - 605 ps
     - 301 ps
   * - ``seq_``
     - -36 ps
     - 290 ps
     - 197 ps
     - 638 ps
     - 295 ps
   * - ``sw_``
     - 9 ps
     - 339 ps
     - 215 ps
     - 600 ps
     - 297 ps
   * - ``scan_in``, ``scan_out``
     - no check
     - 272 ps
     - 199 ps
     - 1,280 ps
     - 320 ps

The Liberty check compares every port and edge of each model with the block's own timing
at the same corner (the routed netlist, that corner's parasitics, the same constraints,
flat, in OpenSTA). A model figure may be at most 2 ps optimistic (a shorter setup or hold
time, a later earliest or an earlier latest output), a quarter of the 8 ps hold
uncertainty, and at most 25 ps pessimistic, which still catches a view of the wrong
corner (75 ps or more away). A port that has a figure on one side only, or on neither
side without a reason in the sign-off configuration, fails the check.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Model minus block, worst (f13)
     - Setup
     - Hold
     - Output, latest
     - Output, earliest
   * - Slow
     - +12.81 ps
     - +12.89 ps
     - +1.19 ps
     - -0.56 ps
   * - Typical
     - +9.52 ps
     - +5.92 ps
     - +1.09 ps
     - -0.36 ps
   * - Fast
     - +7.77 ps
     - +2.57 ps
     - +0.91 ps
     - -0.32 ps

The models of f13 pass the check at every corner, and every worst figure in the table is
pessimistic. The largest optimistic error of any compared figure is 0.32 ps at the slow
corner (the hold time of ``scan_in[15]``), 0.20 ps at the typical corner (the hold time of
``scan_in[9]``) and 0.16 ps at the fast corner (the hold time of ``scan_in[15]``). The
largest differences are the setup time of ``sw_tdata[24]`` and the hold time of
``seq_tready``, where the model asks you for up to 13 ps more than the block needs. On
the layout of fb23835 such a hold difference was traced to an AND-OR gate whose early
delay the model's timer reads shorter than OpenSTA does (33.8 against 49.0 ps on an AO32x1
ahead of the merger's record queue). The setup difference was not traced.

The model writer leaves out the arc from a full adder's carry output to its sum output,
and a port whose worst path took that arc would get too optimistic a figure in the model.
Because the check compares every port and edge, it would catch such a port. The LEF check
passes as well. The release run does not run the self-tests of the two checks, so
``make handoff-selftest`` was run afterwards on the views of f13, and both checks fail on
their bad copies.

911 ports are compared at each corner. The other 78 have no timing on either side: the
constant outputs and unread inputs that the sign-off configuration lists, and ``scan_en``
and ``test_mode``, which are held by case analysis.


Port budgets
------------

Each budget is the external delay at the port in functional mode, counted from the mean
clock arrival at the block's registers. Every minimum delay is 0 ps. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` (``clk`` by a ``BUFx4_ASAP7_75t_R``) and every output
drives 4 fF. Sign-off checks every budget at every corner. In run f13 the worst setup
slack is 13.4 ps at the slow corner in functional mode, on the budget of ``m_axi_rdata``
into the read master, and the worst hold slack 7.2 ps at the fast corner in both modes,
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Interface
     - Ports
     - Inputs
     - Outputs
   * - West
     - ``in_``
     - 330 ps
     - 330 ps (``in_tready``)
   * - North
     - ``m_axi_``
     - 400 ps
     - 400 ps
   * - East
     - ``seq_``
     - 260 ps (``seq_tready``)
     - 260 ps
   * - South, east end
     - ``sw_``
     - 260 ps
     - 260 ps (``sw_tready``)
   * - South, centre
     - ``pm_``
     - none
     - 400 ps against ``pm_clk``
   * - South, west end
     - ``scan_``, ``test_mode``
     - 3 ns in scan shift
     - 3 ns in scan shift

``rst_n`` has no budget. It is bounded to one ``clk`` period into the reset synchronizer
and is not checked for hold. In scan shift every data port has the 3 ns tester budget.


Requirements on the neighbours
------------------------------

The block relies on these rules. It can stop for good if one of the first four is
broken, and the power manager reads false codes if the last is.

* The NoC must answer every read within the 1,024-cycle bound and in the order that the
  block interface document sets in section *Reference reads*.
* The short-window matcher must send exactly one record packet per match job, in job
  order, and it must send a job's records without waiting for ``in_tready`` or for any
  ``seq_`` output, because the block waits for the current job's records before it
  passes later matches. It must be reset together with the block.
* The entropy coder must raise ``seq_tready`` in time. While it is low the block fills
  its queues and then lowers ``in_tready``.
* The entropy coder's input and the NoC port must be reset together with the block, as
  AXI requires of the two ends of a channel, because ``seq_tvalid`` and ``m_axi_arvalid``
  can fall in reset without a handshake.
* The power manager must discard its first capture of the ``pm_`` outputs after every
  reset, as the block interface document explains in section *Reset and
  initialization*.


Reset and initialization
------------------------

``rst_n`` is asserted asynchronously and released inside the block through a two-flop
synchronizer and a registered distribution of three stages. It must stay low for at least
16 ``clk`` cycles with ``clk`` running, which gives every register at least 8 clock edges
in reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Minimum ``rst_n`` low time, with ``clk`` running
     - 16 ``clk`` cycles
   * - ``in_tready``, ``sw_tready``, ``m_axi_rready``, ``seq_tvalid`` and
       ``m_axi_arvalid`` low after ``rst_n`` falls
     - within 8 ``clk`` cycles
   * - Bucket table clear after ``rst_n`` rises
     - 256 ``clk`` cycles
   * - Read-beat discard window after ``rst_n`` rises, with ``m_axi_rready`` high
     - 1,024 ``clk`` cycles
   * - ``pm_valid`` and ``pm_alarm`` cleared after ``rst_n`` rises
     - within 24 ``clk`` cycles
   * - Sensor controller held in reset after the internal reset ends
     - 6 rising edges of ``clk_sns``

Every read beat that arrives in the discard window is accepted and dropped, so reads
issued before a reset must return within it. This is the same 1,024-cycle bound that the
NoC must meet in normal operation. ``in_tready`` and ``sw_tready`` rise once both the
clear and the window have ended (block interface document, section *Reset and
initialization*). A beat offered in the first cycle that ``in_tready`` is high is accepted
and starts a job. A transfer that completes in the first 8 cycles after ``rst_n`` falls is
lost with the reset.


Scan
----

The block has full scan in 16 chains of balanced length, stitched by location, with
``scan_in`` and ``scan_out`` at the west end of the south edge. A chain finishes one unit
clock before it moves to the next, and a lockup latch sits wherever it passes from one
unit clock to another. The two flops of the reset synchronizer join no chain.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains (f13)
     - Value
     - Note
   * - Flops on each chain
     - 2,257
     - 36,112 in all
   * - Lockup latches
     - 46 in all
     - 1 to 5 on each chain
   * - Shift clock
     - 100 MHz
     - 10 ns period

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clock
   * - Functional
     - 0
     - 0
     - ``clk`` at 1.35 GHz
   * - Scan shift
     - 1
     - 1
     - ``clk`` at 100 MHz. Every clock gate is open, the inferred ones and the sensor
       clock gate included, and the 16 chains shift from ``scan_in`` to ``scan_out``.

``scan_out`` is tied to 0 in the RTL. In the layout it carries the last flop of each chain
in every mode, so it toggles in functional mode too. Only the functional and shift modes
are constrained.


Sensor macro
------------

``pvt_sensor`` is an 18 x 24 um black box inside the block. Its signal and supply pins are
on M4 at its west edge, and its LEF obstructs M1 to M3 over its whole area, so no routing
below M4 crosses it.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Item
     - Value
     - Source
   * - Placement
     - Origin (221.94, 86.40) um, orientation R0, centre (230.94, 98.40) um
     - f13
   * - Distance to the bucket table's centre (230.89, 99.24) um, limit 25 um
     - 0.84 um
     - f13
   * - Placement halo, free of cells
     - 4 um on every side
     - f13
   * - Clock-tree keep-out
     - 10 um ring around the macro, a hard placement blockage
     - f13
   * - Supply
     - ``VDD`` and ``VSS`` on M4, tied to the M5 straps above, 0.4 mW
     - Plan
   * - IR drop at its pins, block's share 1% of the supply (limit 2% with the top)
     - 0.98% (VDD 6.60 mV, VSS 6.83 mV)
     - f13
   * - Interface timing against its views (setup 120 ps and hold 40 ps at its ``clk``,
       outputs 150 to 450 ps after it)
     - Every check met. Worst setup slack 11,155 ps (slow), worst hold slack 87.2 ps
       (slow) and 23.6 ps (fast)
     - f13

You receive its views with the block. The GDS holds the sensor as an empty cell, and you
must merge the analog team's layout of ``pvt_sensor`` at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``pvt_sensor.lef``
     - 18 x 24 um, signal and supply pins on M4 at the west edge, M1 to M3 obstructed
       over the whole area
   * - ``pvt_sensor_ss.lib``, ``pvt_sensor_tt.lib``, ``pvt_sensor_ff.lib``
     - Setup 120 ps and hold 40 ps at ``clk`` for ``start`` and ``mode``, ``code`` and
       ``done`` 150 ps (fast) to 450 ps (slow) after ``clk``, 0.4 mW
   * - ``pvt_sensor.v``, ``pvt_sensor_env.sv``
     - Behavioral model for simulation, with settable codes


What the block does not check
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Reason
   * - The SRAM and sensor layouts in the GDS
     - The kit has no SRAM layout and the sensor's layout is the analog team's. Both
       are empty cells, so LVS and DRC inside them fall to the chip.
   * - Metal density
     - The layout flow inserts filler and decap cells but no metal fill.
   * - DRC over the whole die
     - The sign-off DRC runs the kit's deck on a sample of 256 of the die's 1,276
       windows.
   * - Timing in scan capture
     - Only the functional and shift modes are constrained.
   * - The NoC's 1,024-cycle answer bound and the neighbours' rules
     - They are requirements on the neighbours, and the block has no means to see a
       late beat or a missing record packet.
   * - ``rst_n`` as a synchronous input
     - It is asynchronous at the pin and only bounded to one ``clk`` period into the
       synchronizer.
   * - SRAM timing at other corners
     - The kit gives the SRAMs a typical view only, so every corner times them with
       that view and a 10% derate, and figures that rest on them are estimates.
   * - The drop of the top's M8, M9 and bumps
     - The block's IR run is fed at the M8 landing points, so it covers the block's
       own grid only.
   * - Antennas
     - The kit has no antenna rules.
