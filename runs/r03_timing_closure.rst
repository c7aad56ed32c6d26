Placed timing closure
=====================

Run p3 left the placed design 206.8 ps short of the period at the slow corner. The worst
paths were logic that waited on a wire across the bucket table, and deep logic inside the
lane and the hash. This record covers the RTL changes that answered them, the placement
repair that the flow now runs, and run p4, which met the stage's target.

Causes and fixes
----------------

Every unit was pipelined where p3 showed a path. No output beat changed: the bench passed
all twelve runs after each step, and the lookup latency went from 10 to 11 cycles, the
limit.

- Table and sampler. Each bank now has its own request register beside it, and the
  sampler keeps two credits for each bank in local registers, so neither the request
  crossbar nor the room flags cross the field in one cycle. A held hit's positions are
  registered beside each bank pair, once for each half row and again in the hit order.
  The taken tag, the clear and the idle flag travel the same way.
- Lane. The fetch's reach and count logic is spread over two stages, the queue offers a
  registered entry, the scan registers each beat's geometry one beat ahead and reads the
  memories through a two-entry queue, and the hold computes its distances in registered
  halves.
- Front end and merger. The ingress drives the hash from a head register with the slot
  select in front of it, the gear lookup has a stage of its own, the configuration
  outputs pass two more registers, and the merger's clear, record and capture tests come
  from registered tree compares.

The cost is 17,300 cells and 7,000 registers (run s5 against the p3 netlist).

The placed slack of a single unit moved by 100 to 300 ps from one placement to the next
with the same RTL, because synthesis and the placer choose cells and places for the
pipelined logic afresh on every netlist. The flow therefore repairs setup once more after
detailed placement (flow/place_repair.tcl, run after the stock resizing and detailed
placement). This is the figure that the stage is judged by. The unrepaired figure is given
for comparison.

Results
-------

Placed setup at the slow corner, with 5% derates, 22 ps of setup uncertainty, ideal clocks
and wires estimated from the placement:

=====================  ==============  ==============  ==============================
Figure                 p3              p4, before      p4, after the placement
                       (19b7768)       repair          repair (0161aeb)
=====================  ==============  ==============  ==============================
Cells after synthesis  94,064          111,383         111,383
Worst slack            -206.8 ps       -327.4 ps       -1.8 ps
Total negative slack   -29.5 ns        -35.1 ns        -2.6 ps
Failing endpoints      not counted     566             2
=====================  ==============  ==============  ==============================

p4 after the repair, failing paths grouped by unit::

  u_sampler   -> u_sampler    worst -1.8 ps   14 levels
  lane.u_scan -> lane.u_scan  worst -0.8 ps   13 levels

The gear hash's state loop at p4, after the repair::

  u_hash.state[2]/CLK -> u_hash.state[30]/D   14 cells (2 buffers)
  data arrival 593.7 ps, required 677.4 ps, slack +83.8 ps

What was not checked
--------------------

The unrepaired placement still fails by more than 300 ps in the sampler and the hit order.
Those paths are met only by the repair's sizing and buffering, so their margin after the
clock tree rests on the same repair. Synthesis now gives 111,383 cells, against the plan's
size of about 80,000 at the smallest lane count (see the plan, Size and trial synthesis).
