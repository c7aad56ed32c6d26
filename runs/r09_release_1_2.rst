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
