First placement of the two-lane design
======================================

The two-lane netlist was placed on an outline re-derived from its own area, and the placed
setup timing was read at the slow corner (5% derates, 22 ps of setup uncertainty, ideal
clocks, wires estimated from the placement). Three placements were made: p1 on the netlist of
92,349 cells, p2 on the netlist of 94,064 cells that synthesis wrote after the table's result
path was pipelined and the merger took its own copies of the configuration, and p3 on the same
netlist with the scan constraint below.

Outline
-------

The 36 macros of 256x128, the four of 64x256 and the sensor cover 57,218 um2, and the cells
13,062 um2 (LEF area of the p1 netlist). At 62% and 3:2 the core is 412.344 x 274.860 um.
With the pair channels of the four-lane plan (10.8 um) the bucket table alone is 384.5 um wide,
which left 28 um for both side strips, and two bank rows under a lane band of stacked line
buffers did not fit the height. The floorplan was therefore re-fitted:

=========================  ===============  ===============
Item                       Four-lane trial  Two lanes
=========================  ===============  ===============
Core (um)                  480.4 x 320.2    412.3 x 274.9
Pair channel (um)          10.8             8.64
East strip (um)            21.6             12.96
West strip (um)            at least 30      32.18
Row channel (um)           17.28            13.20
Gap under the lane band    10 or more       8.88 under the history pairs
Lane slice                 history pair and stacked line buffers   history pair and line-buffer pair, side by side
=========================  ===============  ===============

Each lane slice now holds two facing pairs, so the band is only as tall as a history macro
and the area under the line buffers (about 45 um) is free for the lane logic. The inferred
clock gates (781 in the netlist, 775 of them with SE tied low) get test_mode on SE in the scan
swap, and the tie cells left without a load are removed.

Causes and fixes
----------------

In p1 the chains were cut into clock groups at every inferred gate, which made 1,365 lockup
latches. The stitching step placed each latch on its launching flop, and detailed placement
then moved the cells around it. The chains are now grouped by the unit clock above the
inferred gates, which the tree builder balances as one tree, so only 52 latches remain.

The worst paths of p1 were in the table and between units, and most of them crossed the
table more than once. In p1 the bank logic sat in the row channel and the centre channel
rather than beside its macro: the south pair channels held 107 um2 of cells out of
5,820 um2. Their wires made the global-route overflow, which lay in the centre channel under
the sensor (x 200 to 260 um, y 0 to 120 um). These p1 paths were logic causes, and the RTL
changes that came into p2 removed them: the hit order's 32-way result select, the ingress
configuration into the merger's offset, and the order valid into the merger.

In p2 the worst endpoints were the scan outputs, which the functional constraints gave a
330 ps budget although no data leaves on them while scan_en is 0. The functional mode now
leaves their setup to the shift mode and keeps their hold, which gave p3. The worst paths of
p3 run from the bank macros' read data into the half rows' result registers, which the placer
put in the centre channel rather than in the row channel under their half row (bank 0 at
x 47 um to its register at x 210 um), and from the banks' room flags through 14 levels into
the sampler.

p2, 400 worst endpoints grouped by unit::

  u_merger      -> port (scan_out)     2  worst -335.9  levels  1  wire 555 um
  table.u_order -> port (scan_out)     2  worst -308.0  levels  1
  port scan_in  -> lane.u_scan         2  worst -223.2  levels  0
  table.bank    -> table.group_ref_q  74  worst -207.5  levels 3-4  wire 300-600 um
  table.bank    -> u_sampler          39  worst -190.5  levels 12.8  wire 300 um
  lane.u_fetch  -> lane.u_fetch       37  worst -144.4  levels 17.0  wire 174 um
  u_sampler     -> table.bank         54  worst -120.9  levels  3.7  wire 362 um
  u_hash        -> u_hash              4  worst -113.5  levels  5.8
  u_ingress     -> u_hash             82  worst  -74.2  levels 10.1  wire 133 um
  lane.u_queue  -> lane.u_fetch       51  worst  -64.4  levels 15.1

The gear hash's state loop (u_hash.state to itself) meets timing: u_hash.state[3] to
u_hash.state[30] arrives at 564.0 ps through 14 cells, three of them buffers, with 109.9 ps to
spare.

Results
-------

======================  ==========  ==========  ==========
Figure                  p1          p2          p3
======================  ==========  ==========  ==========
Netlist cells           92,349      94,064      94,064
Scan flops              18,388      19,226      19,226
Lockup latches          1,365       52          52
WNS (ps)                -483.3      -335.9      -206.8
TNS (ns)                -107.2      -32.5       -29.5
Overflow (tracks)       1,713       896         860
Cell and macro area     73,939      74,154      74,153
Detailed placement      65.4%       65.6%       65.6%
======================  ==========  ==========  ==========

The placements are legal, with every instance placed, no supply pin left open and both grids
connected (checked on p1). The floorplan check passed 11 of 11 checks on each. The overflow comes from a
global route of the placed database without a clock tree, and the hold figures with ideal
clocks were not read. The target for this stage (WNS no worse than -37 ps) is not met.

Not checked
-----------

The early sign-off run on p1 passed lock and placement, and its functional-mode timing session
ended in about a minute, but the three shift-mode sessions did not finish in 47 minutes and
were stopped, so that check fails. It was not run on p2 or p3. A session of its own on the same database also stops in
the shift constraints at their first request for the mean clock arrival, whether scan_en or
test_mode is held at 0 or 1 and with the lockup latches disabled, while the functional
constraints time in 13 s. The cause is not found yet.

The equivalence check of the placed p2 netlist reported NOT-EQUIVALENT with scan_en held at 0
alone, because the inferred clock gates now open when test_mode is 1. With test_mode held at 0
as well, the same netlist was proved equivalent to the RTL. Routing, the clock tree and IR drop
were not run on any placement.
