=============================
Buchu-LDM integration notes
=============================

``ldm_top`` is one hardened block of the compression pipe, placed between the DMA
engine (west), the NoC port (north), the entropy coder (east), and the short-window
matcher and the power manager (south). It is signed off flat in ASAP7 at 1.35 GHz and
holds the analog team's ``pvt_sensor`` macro. These notes give what you need to place
it in the chip. The port behavior is specified in the block interface document, and
the floorplan, clocking and power grid are derived in the architecture plan.


Hand-off views
--------------

The layout flow writes its results to ``build/flow/results/asap7/ldm/base/``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Produced by
   * - GDS
     - ``6_final.gds``
     - ``make final``
   * - Netlist
     - ``6_final.v``, with scan chains and clock tree
     - ``make final``
   * - Parasitics
     - ``6_final.spef``
     - ``make final``
   * - Constraints
     - ``flow/ldm_func.sdc`` (functional), ``flow/ldm_shift.sdc`` (scan shift)
     - In the repository
   * - LEF abstract
     - ``ldm_top.lef``
     - A make target for the views, not yet in the Makefile
   * - Liberty, one per corner
     - ``ldm_top_slow.lib`` (SS, 0.63 V, 100 C), ``ldm_top_fast.lib`` (FF)
     - The same target, from the final database and an SDC without the driving
       cells of the slow library
   * - Pin order
     - One file for each neighbor
     - The same target, from the placed pins
   * - Scan chains
     - ``scan_chains.txt``, the flops of every chain in shift order
     - ``make place``

Until the views target exists, only the first four rows can be delivered. The SRAM
views of the kit are typical only, so every figure that rests on them is an estimate.


Clocks at the boundary
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Clock
     - Port
     - Definition
   * - ``clk``
     - in
     - 740.7 ps in functional mode, 10 ns in scan shift. Driven by a
       ``BUFx4_ASAP7_75t_R``.
   * - ``pm_clk``
     - out
     - Generated clock on the port, divide by 1 from the block's sensor clock
       ``clk_sns``. ``clk_sns`` is itself generated from ``clk`` with edges 1, 2
       and 33, so ``pm_clk`` is high for half a ``clk`` cycle once every 16 cycles.
       In scan shift the sensor clock gate is open and ``pm_clk`` follows ``clk``.

``pm_clk`` stops low while the block is in reset, and its rising edges are never
closer than 16 ``clk`` cycles. You should time the power manager's capture of the
``pm_`` outputs against ``pm_clk``, not ``clk``. There is no other clock and no
asynchronous crossing at the boundary except ``rst_n``.


Port budgets
------------

Each budget is the external delay at the port, measured from the mean clock arrival
at the block's registers. Every minimum delay is 0 ps. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 28 28

   * - Edge
     - Ports
     - Pins
     - Input delay
     - Output delay
   * - West
     - ``in_``, ``clk``, ``rst_n``
     - 151
     - 330 ps
     - 330 ps (``in_tready``)
   * - North
     - ``m_axi_``
     - 580
     - 400 ps
     - 400 ps
   * - East
     - ``seq_``
     - 131
     - 260 ps (``seq_tready``)
     - 260 ps
   * - South, east end
     - ``sw_``
     - 67
     - 260 ps
     - 260 ps (``sw_tready``)
   * - South, center
     - ``pm_``
     - 27
     -
     - 400 ps against ``pm_clk``
   * - South, west end
     - ``scan_``, ``test_mode``
     - 34
     - 3 ns in scan shift
     - 3 ns in scan shift

``rst_n`` has no budget. It is bounded to one ``clk`` period into the reset
synchronizer and is not checked for hold.


Requirements on the neighbors
-----------------------------

The block relies on these rules, and it can stop for good if one of them is broken.

* The NoC must return every beat of a read within 1,024 ``clk`` cycles of its address
  handshake. It may answer bursts of different IDs in any order and interleave their
  beats, but the beats of one ID must return in issue order. ``m_axi_rready`` is high
  whenever the block is out of reset.
* The short-window matcher must send exactly one record packet per match job, in job
  order, and it must send a job's records without waiting for ``in_tready`` or for any
  ``seq_`` output, because the block waits for the current job's records before it
  passes later matches. It must be reset together with the block.
* The entropy coder must raise ``seq_tready`` in time. While it is low the block
  fills its queues and then lowers ``in_tready``.


Reset and initialization
------------------------

``rst_n`` is asserted asynchronously and released inside the block through a two-flop
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Minimum ``rst_n`` low time, with ``clk`` running
     - 16 ``clk`` cycles
   * - Ports closed after ``rst_n`` falls
     - within 8 ``clk`` cycles
   * - ``in_tready`` and ``sw_tready`` high after ``rst_n`` rises
     - about 1,030 ``clk`` cycles (table clear and read-beat discard window)
   * - ``pm_valid`` and ``pm_alarm`` cleared after ``rst_n`` rises
     - within 24 ``clk`` cycles
   * - ``pm_valid`` high after ``rst_n`` rises
     - within 1,024 ``clk`` cycles

Every read beat that arrives in the first 1,024 cycles after reset is discarded, so
reads issued before a reset must return within that window.


Power
-----

The supply pins are the block's M7 straps, VDD and VSS alternating, 0.544 um wide at a
pitch of 10.8 um for each net, running north to south over the whole core. M8 and M9
are yours. Your M8 straps must cross the M7 straps at a pitch of 43.2 um or finer for
each net, because the block's share of the 3% static drop limit was derived with
feeds at that pitch (architecture plan, section *Power grid and IR drop*). For IR
analysis the macros draw 1.1 mW per ``fakeram_256x128`` (36 of them), 0.7 mW per
``fakeram7_64x256`` (4) and 0.4 mW for the sensor at full rate.


Sensor macro
------------

``pvt_sensor`` is placed inside the block, at the center of the bucket table. You
receive its views from the block's repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``views/pvt_sensor.lef``
     - 18 x 24 um, signal and supply pins on M4 at the west edge, M1 to M3
       obstructed over the whole area
   * - ``views/pvt_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Setup 120 ps and hold 40 ps at ``clk`` for ``start`` and ``mode``. ``code``
       and ``done`` 150 ps (fast) to 450 ps (slow) after ``clk``. 0.4 mW.
   * - ``views/pvt_sensor.v``, ``views/pvt_sensor_env.sv``
     - Behavioral model for simulation, with settable codes

The block's GDS holds the sensor as a black box. The analog team's layout of the
cell ``pvt_sensor`` must be merged in at the chip level.


Scan
----

The block has full scan in 16 chains of balanced length, stitched by location, with
lockup latches where a chain passes from one unit clock to another.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``test_mode``
     - in
     - 1
     - Opens every clock gate, inferred ones and the sensor clock gate included

Hold ``scan_en`` and ``test_mode`` low in functional mode and both high in scan shift
at 100 MHz. Only shift is constrained in this block. The two flops of the reset
synchronizer are not on a chain.
