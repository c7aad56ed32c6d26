============================
Buchu-LDM architecture plan
============================

Buchu-LDM is the long-distance match finder of one pipe of the Zstandard patch-from
compression engine. It hashes a reference into a bucket table, then hashes the
target, looks each sampled target position up in that table, fetches the candidate
reference lines over AXI and extends the matches against its own copy of the recent
target. The matches are merged with the records of the neighbor short-window matcher
into one sequence stream for the entropy coder. The block also runs the analog team's
PVT sensor and reports its codes to the power manager.

The block is signed off flat in ASAP7 at 1.35 GHz, as the level ``ldm`` with the top
module ``ldm_top``. Its sizing parameter is ``LANES``, the number of match lanes
(planned 4, allowed 2 to 4). Every figure below is for 4 lanes unless stated. The
ports, formats and reset behavior are given in the block interface document, and the
targets are those of the hand-off requirements, section *Targets*.


Data flow
---------

Data enters on the west edge and sequences leave on the east edge. Reference reads
leave and return on the north edge.

1. The ingress registers each 16-byte beat, decodes the job kind from TUSER, keeps
   the configuration and counts positions within the job.
2. The gear hash computes the hash of all 16 positions of the beat in one cycle of
   throughput and flags the sampled ones.
3. The sampler issues up to eight bucket requests per cycle, in sample order, to
   distinct banks. Lookups get an order tag.
4. Each of the 32 banks queues its requests, reads its bucket, compares the four
   checksums beside the macro and, for an insert, writes the shifted bucket back.
   Only hits leave the bank.
5. The hit order stage puts the results back in tag order and dispatches the
   samples with candidates to the lanes in sample order. The choice of lane is free.
6. A lane takes the samples of its queue one at a time and in order. Every candidate
   of the sample under work fetches its own reference lines into the lane's line
   buffer and is extended backward and forward against the lane's target history.
   The lane reports the sample's winner, or that it had none.
7. The merger decides the samples in order, merges the accepted matches with the
   short-window records and sends one sequence per beat. It also sends the lanes a
   frontier, and a lane drops any of its samples whose position lies before it, the
   one under work included.


Function rules
--------------

These rules make the sequence stream a function of the input data alone, independent
of read latency, backpressure and lane choice. The reference model implements them and
is the authority on the exact output beats.

**Gear table.** ``G[i]`` for i = 0 to 255 is a 32-bit constant, computed by the same
function in the RTL package and in the model (arithmetic modulo 2^32)::

    x = i * 0x9E3779B1 + 0x7F4A7C15
    x = x ^ (x >> 15)
    x = x * 0x2C1B3C6D
    x = x ^ (x >> 12)
    x = x * 0x297A2D39
    x = x ^ (x >> 15)
    G[i] = (x & 0xBFFFFFFF) | 1

Bit 30 is cleared and bit 0 is set so that a run of one repeated byte is never
sampled. A window of 32 equal bytes b hashes to ``-G[b]`` modulo 2^32, whose bit 30
is then set, so its top bits are non-zero for every ``rate_log`` of 2 or more.

**Hash.** ``h(-1) = 0`` at each job start, and
``h(i) = ((h(i-1) << 1) + G[byte(i)]) mod 2^32``. A byte shifts out after 32 steps,
so ``h(p)`` depends only on the 32-byte window ending at p.

**Sampling.** Position p is sampled when ``p >= 31`` and
``h(p) >> (32 - rate_log) == 0``. For insert jobs p must also be at most 2,097,151.
Insertion and lookup use this one rule. The bucket is given by ``bank = h[15:11]``
and ``row = h[23:16]``, and the checksum is ``check = h[10:0]``. The window start is
``t = p - 31``.

**Bucket format.** A bucket is one 128-bit word of four slots, slot k at bits
[32k+31:32k]. A slot holds ``{check[10:0], pos[20:0]}``, with pos in bits [20:0]. Slot 0
is the newest. A slot with ``pos == 21'h1FFFFF`` is empty, and a clear writes all ones.
Since an insert stores t, which is at most 2,097,120, the empty code never occurs as
a position.

**Insert.** The bucket is replaced by ``{word[95:0], check, t[20:0]}``, which drops
slot 3.

**Lookup.** The candidates are the slots that are not empty and whose check equals
the sample's check.

**Extension.** For a candidate with reference position ``r`` (the slot's pos) and the
sample's window start ``t``, T is the job's target and R the reference. A reference
byte exists only at positions 0 to ``ref_len - 1``, and a comparison with a byte in an
error line fails.

* Forward, f is the largest f >= 0 with ``T[t+k] == R[r+k]`` for every k < f, where
  ``t+k < job_len`` and ``r+k < ref_len``.
* Backward, b is the largest b from 0 to 255 with ``T[t-k] == R[r-k]`` for
  1 <= k <= b, where ``t-k >= 0`` and ``r-k >= 0``.
* The match covers target ``[t-b, t+f)`` with reference start ``r-b`` and length
  ``b+f``. It qualifies when ``b+f >= min_match``.

**Winner.** Among the qualifying candidates of a sample, the largest ``t+f`` wins,
then the largest b, then the lowest slot number.

**LDM selection.** The samples of a match job are taken in position order, with
``last_end = 0`` at the job start. A sample with ``p < last_end`` is discarded.
Otherwise, if it has a winner ``[s, e)`` with reference start q, let
``s' = max(s, last_end)``. If ``e - s' >= min_match`` the match ``[s', e)`` with
reference start ``q + (s' - s)`` is accepted and ``last_end`` becomes e. If not, the
sample is discarded.

**Merge.** The accepted matches and the short-window records (sorted by start and
not overlapping each other) are taken in order of start, a record first on an equal
start. One item is pending. For each next item x:

* if ``x.start >= pending.end``, the pending item is emitted and x becomes pending;
* otherwise x replaces the pending item when ``x.len > pending.len``, or when the
  lengths are equal and x is a record, and x is dropped in every other case.

At the job end the pending item is emitted.

**Sequences.** Each emitted item becomes a sequence with
``literal_length = start - previous end`` (the previous end is 0 at the job start)
and ``match_length = len``. The offset of a long-distance match is
``start + ref_len - ref_start``, the Zstandard distance with the reference as a
prefix of the target. A record keeps its own offset. After the last match one more
sequence carries ``literal_length = job_len - previous end``, match length 0,
offset 0 and TLAST. A job with no matches gives that one sequence only.

**Early drop.** The merger's frontier is ``last_end``, or the sure end of the oldest
undecided sample when a lane has reported one. A sure end means that a candidate of
that sample has matched forward at least to it, and that it is at least
``p + min_match``. A lane drops every sample with a position before the frontier and
fetches nothing more for it. This never changes the output. Such a candidate qualifies
(``f >= 31 + min_match``), the sample's winner then ends at or after the sure end,
and since ``s' <= p`` the sample is accepted with ``last_end`` at or after the sure
end, so every dropped sample would have been discarded. The rule does not depend on
read latency.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 48 14

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - Ingress
     - ``ldm_ingress``
     - Port registers, job kinds, config registers, positions, drain and clear
       sequencing, ingress hold
     - 3,000
   * - Gear hash
     - ``ldm_gear_hash``
     - 16 gear-table lookups per beat, shifted prefix sums, state loop, sample flags
     - 24,000
   * - Sampler
     - ``ldm_sampler``
     - Beat FIFO, bucket index and checksum, order tags, up to eight requests per
       cycle
     - 4,000
   * - Bucket table
     - ``ldm_bucket_table``
     - 32 bank queues, arbitration, insert read-modify-write, clear, checksum
       compare beside each bank, hit reorder and dispatch
     - 12,000
   * - Match lane (x4)
     - ``ldm_lane``
     - Candidate queue, line fetch, line buffer, target history, backward and
       forward extension, sure end
     - 4 x 7,000
   * - Read master
     - ``ldm_axi_read``
     - AXI4 read address arbitration, read data routing by ID, discard window
     - 2,500
   * - Merger
     - ``ldm_merger``
     - Order FIFO, LDM selection, merge with records, sequence formation, frontier
     - 5,000
   * - Sensor controller
     - ``ldm_sensor_ctrl``
     - Conversion sequencing on ``clk_sns``, code capture, alarm
     - 500
   * - Clocks and resets
     - ``ldm_clock_reset``
     - Reset synchronizer and distribution, unit clock gates, sensor clock divider
     - 500

The total is about 80,000 cells before scan. SRAMs, clock gates and synchronizers
are instantiated only through the wrappers ``ldm_sram_256x128``,
``ldm_sram_64x256``, ``ldm_clock_gate`` and ``ldm_sync``.


Pipeline
--------

The path from a sampled position's last byte at the port to its checksum result is
budgeted at 9 cycles against the limit of 11.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Stage
     - Place
   * - 0
     - Beat valid and accepted at the ``in_`` pins
     - West edge
   * - 1
     - Port register
     - West strip
   * - 2
     - Gear-table lookups (16 ROMs of 256 x 32)
     - West strip
   * - 3
     - Shifted prefix sums, carry-save with one carry-propagate add
     - West strip
   * - 4
     - Position hashes and the state loop
     - West strip
   * - 5
     - Sample flags, bucket index and checksum of all 16 positions
     - West strip
   * - 6
     - Up to eight requests registered at the table's west edge
     - Table west edge
   * - 7
     - Bank queue loads its request
     - Pair channel
   * - 8
     - Bank arbitration, SRAM read at the edge
     - Pair channel
   * - 9
     - Checksum compare of the four slots, hits registered
     - Pair channel
   * - 10
     - Hits registered under the lane band
     - Lane channel
   * - 11
     - Hit dispatched to a lane's candidate queue
     - North band

**State loop.** With p the last position of one beat, the next beat's last hash is
``h(p+16) = (h(p) << 16) + S``, where
``S = sum over j = 1..16 of G[byte(p+j)] << (16-j)`` depends on the beat alone and
is ready from the prefix sums of cycle 3. The loop is therefore one 32-bit add, the
only single-cycle loop in the hash. The position hashes ``h(p+j) = (h(p) << j) + S_j``
use the prefix sums ``S_j`` of the same beat.

**Eight requests per cycle.** The worst beat without a bank conflict has 16 sampled
positions in 16 banks. With k requests per cycle its last request is registered in
cycle ``5 + ceil(16/k)`` and its result comes in cycle ``8 + ceil(16/k)``. Four per
cycle gives 12, which misses the limit. Eight gives 10, one cycle inside it. Sixteen
would give 9 but doubles the request crossbar, which is already the table's largest
logic.

**Bank read.** The read cycle spends 218 ps in the macro. The checksum compare sits
on the macro's output, so the 128-bit bucket never crosses the macro field, and only
the hits (four 21-bit positions and a mask) travel north, registered once in the pair
channel and once under the lane band.

**Port registers.** Outputs leave from registers and inputs enter registers, with no
logic between. A ready input drives the load enable of its own output registers (a
two-entry skid buffer), so ``seq_`` and ``m_axi_ar`` can move a beat every cycle.

**Insert.** An insert occupies its bank for two cycles (read, then write on the next
edge). A second request to that bank waits one cycle and reads the written bucket,
without a bypass.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 18 32

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Bucket table
     - ``fakeram_256x128``
     - 32
     - 16.72 x 84
     - One bank per macro, one bucket per word
   * - Target history
     - ``fakeram_256x128``
     - 2 per lane
     - 16.72 x 84
     - Last 8 KB of target, even and odd beats
   * - Line buffer
     - ``fakeram7_64x256``
     - 2 per lane
     - 33.25 x 46.8
     - 64 lines of 64 bytes, low and high 32 bytes

At 4 lanes that is 32 + 8 = 40 ``fakeram_256x128`` and 8 ``fakeram7_64x256``, or 48
macros. Their area is 40 x 1,404.5 + 8 x 1,556.1 = 68,628 um2, and with the
18 x 24 um sensor 69,060 um2.

All macros are single-port and give read data in the cycle after the read. Each
lane's history writes every target beat into one of its two macros (even beats to
one, odd beats to the other), so the other macro is free to read 16 bytes per cycle.
The forward extension therefore compares at most 16 bytes per cycle, and every
candidate of a sample is compared from one history read.


Reference reads
---------------

A candidate at reference position r first needs the lines from ``r - 255`` for the
backward part, then lines forward as the comparison reaches them. Reads are
64-byte-aligned INCR bursts of up to four lines that never cross a 256-byte boundary
or the reference's ends. A lane issues a read only when its line buffer has room for
the whole burst, so ``m_axi_rready`` is held high. The read port carries at most one
line per cycle. Inside a long match the oldest sample's winning candidate streams at
16 bytes per cycle, one line every four cycles, and the later samples in the other
lanes are dropped as its sure end passes them. Four lanes streaming at that rate
fill the port. Whether the port holds with an edit every 1,024 bytes, or with four
long candidates per sample, is measured by workload runs (see the design review).


Queue and buffer sizes
----------------------

The sizes follow from the throughput target of 16 bytes per cycle at one sample per
64 positions, which is 0.25 samples per cycle, and from the 128-cycle read latency of
the sustained workload. In one read latency 128 x 0.25 = 32 samples arrive.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Item
     - Size
     - Derivation
   * - Sampler requests
     - 8 per cycle
     - Latency limit, see *Pipeline*.
   * - Sampler beat FIFO
     - 8 beats room
     - ``smp_room`` falls when fewer than 8 beats fit. Up to 6 beats (the
       ``in_tready`` register, the port register and 4 hash stages) are already
       on their way when the ingress sees it.
   * - Bank queue
     - 4 per bank
     - Covers the two-cycle insert occupancy plus the two cycles between the room
       signal and a request's arrival, so a bank under a run of requests is busy
       every cycle. The average load is 0.25 / 32, under 1% of a bank.
   * - Lookup tags
     - 32
     - 8 requests per cycle times the 4 cycles from request register to result
       (cycles 6 to 9), so a dense burst never waits for a tag.
   * - Hit reorder
     - 32 entries
     - One per tag. Results of later tags wait there while an earlier one sits in
       a busy bank.
   * - Lane candidate queue
     - 8 samples
     - At a match start the 32 samples of one read latency all hit before the
       oldest sample's lines return. Spread over 4 lanes that is 8 per lane.
   * - Merger order FIFO
     - 64 entries
     - Holds every dispatched sample until it is decided: 4 lanes x (8 queued +
       1 under work + 1 result) = 40, and the rest for job ends.
   * - Line buffer
     - 64 lines
     - A candidate streaming at 16 bytes per cycle uses 0.25 lines per cycle, so
       32 lines are in flight over 128 cycles. Another 32 hold the lines under
       comparison and those landing, 4 KB in all, which is two 64 x 256 macros.
   * - Target history
     - 8 KB
     - A sample is decided about 150 cycles after its last byte entered (the
       pipeline, the dispatch and one read), and its backward window reaches 286
       bytes before p. The extension runs at the ingress rate and cannot catch up,
       so a lane needs 150 x 16 + 286 = about 2.7 KB behind the ingress. 8 KB keeps
       reads of up to about 460 cycles from holding the ingress.
   * - History guard
     - 8 beats
     - A lane raises its hold when the write pointer comes within 8 beats (128
       bytes) of the oldest byte it still needs. The hold register, the
       ``in_tready`` register and the up to 4 stages from the port to the history
       write let at most 6 more beats in.

At the slowest allowed NoC (1,024 cycles) the history and the candidate queues hold
the ingress, so throughput falls, but the output does not change.


Progress and deadlock
---------------------

The block can always move forward because the oldest undecided sample can always
progress.

* Requests leave the sampler in sample order and every bank serves its queue in
  sample order, so the oldest sample is never behind a later one in a bank.
* Hits are reordered by tag and dispatched in sample order, and each lane serves its
  queue in order. The oldest undecided sample is therefore at the head of its lane,
  and the sample under work owns the whole line buffer.
* Its reads return within 1,024 cycles (an integration requirement on the NoC).
* The bytes of its backward window and of its running forward comparison are behind
  the ingress. A lane holds the ingress only for the oldest target byte that it
  still has to read, so that hold always releases.
* Once it has a sure end, every later sample before that end is dropped early,
  which frees the lane queues, the tags and the sampler FIFO, and the ingress moves
  again.

The limit is the window before a sure end is known. The oldest sample needs target
bytes up to ``p + min_match``, and every sample that hits between p and that point,
plus the pipeline lag of 11 cycles (176 bytes), must fit between the ingress and the
lanes. That space is 32 queued and 3 more samples under work in the lanes, 32 tags,
and 8 beats (128 bytes) of sampler FIFO. At ``min_match`` 255 the window is 431
bytes, so about 67 hit samples within about 300 bytes, one every 4.5 positions or 14
times the densest sampling rate, would hold the ingress while the oldest sample still
waits for bytes behind the hold, and the block would stop. Ordinary data stays far
below that density, but data built to sample and hit densely can reach it. This is a
listed weakness of the design.

Progress also relies on the neighbors. ``seq_tready`` must rise in time, and the
short-window matcher must send each match job's record packet.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 42 20 26

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - Port ``clk``
     - 740.7 ps (func), 10 ns (shift)
     - Everything but the sensor controller
   * - ``clk_sns``
     - Output of the divider's clock gate, enabled one cycle in 16 by a 4-bit
       counter
     - 16 x ``clk`` = 11.852 ns
     - Sensor controller and ``pvt_sensor``

``clk_sns`` is a generated clock on the gate output with edges 1, 2 and 33 of
``clk``. It is high for half a ``clk`` cycle once every 16 cycles. It belongs to
``clk``, so the paths between the two domains are timed and not synchronized. It is
forwarded on ``pm_clk``, a generated clock on that port, and the other ``pm_``
outputs are constrained against it, so the power manager and the hand-off views see
the sensor clock at the boundary.

The unit clock gates (hash and sampler, bucket table, each lane, merger) sit near the
clock root and close when no job is active and the unit has drained. The port
registers, the configuration, the gate enables, the divider and the sensor
controller stay clocked. A gate's enable is registered and equals
``unit_active | rst``, and its test enable is ``test_mode``.

**Reset.** ``rst_n`` is asynchronous at the pin. It passes the two-flop synchronizer
and a registered distribution of at most 5 stages, and every register then has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Since the
distributed reset is ORed into every unit gate enable, every register in the ``clk``
domain sees clock edges during reset. The reset reaches every register within 8
cycles (2 synchronizer stages, at most 5 distribution stages and the gate-enable
register). The minimum length of 16 ``clk`` cycles leaves every register at least 8
edges in reset, which clears the hash pipeline, the queues and the port handshakes.

The sensor clock gate is the exception. Its enable is forced low during reset, so
``clk_sns`` and ``pm_clk`` stop low instead of running at the ``clk`` rate. After
``rst_n`` rises the divider runs, and the sensor controller is held in reset for 6
``clk_sns`` rising edges after the distributed reset falls, so a conversion that was
running at the reset (up to 4 edges) ends while the controller is still in reset, and
``start`` stays low. After the release the table is cleared in 256 cycles, and for
1,024 cycles every read beat is discarded, because reads issued before the reset can
still return. No port accepts a transfer until both are done.

**Modes.** The modes are ``func`` and ``shift`` (scan shift at 100 MHz, with
``scan_en`` and ``test_mode`` high). In shift mode every clock gate is open, the
sensor gate included, so the sensor controller shifts on ``clk``.


Scan
----

Full scan is inserted after synthesis in 16 chains of balanced length (within one
flop), with ``scan_in`` and ``scan_out`` at the west end of the south edge. The
chains are stitched by location after placement, so that each chain takes flops that
lie near each other and its wires stay short. A lockup latch is inserted wherever a chain passes
from one clock-gate group to another (the ungated root, hash and sampler, table, each
lane, merger and the sensor controller), because the groups' clock insertion delays
differ and shift hold would otherwise depend on them. Chain length is the flop count
divided by 16, measured after synthesis.


Floorplan
---------

**Core size.** The core is a 3:2 rectangle at 62% starting utilization, counting
standard cells and macros. The macros and sensor take 69,060 um2. About 80,000 cells
at about 0.15 um2 each (a 0.27 um row and an average width of 10 placement sites of
0.054 um) take about 12,000 um2.

* Core area = (69,060 + 12,000) / 0.62 = 130,740 um2.
* Height = sqrt(130,740 / 1.5) = 295 um, width = 1.5 x 295 = 443 um.

The outline is replaced by the one from the measured cell area at RTL freeze.

**Regions.** From south to north the heights are 2 um of margin, bucket row A
(84 um), the row channel (12 um), bucket row B (84 um), the lane channel (12 um), the
lane band (93.6 um) and the north strip (7.6 um), which sum to 295.2 um.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Region
     - Size (um)
     - Contents
   * - West strip
     - 38 x 194
     - Ingress, gear hash and sampler, ``in_`` pins. 31,000 cells, about
       4,650 um2 or 63% of the strip.
   * - Bucket table
     - 389.5 x 180
     - Two rows of 16 banks. Each row is four pin-facing pairs, the 30 um center
       channel, and four more pairs.
   * - East strip
     - 15.4 x 194
     - Merger and ``seq_`` pins, with the ``sw_`` pins at the south-east corner.
   * - Lane band
     - 443 x 93.6
     - Four lane slices of 110.7 um, lane 0 in the west.
   * - North strip
     - 443 x 7.6
     - AXI pins and the registers of the 512-bit read data and the read address.
   * - Lane channel
     - 443 x 12
     - Hit registers, the history write stream, clock gates and root buffers near
       the vertical center line.

The table width is 16 x 16.72 (macros) + 8 x 10 (pair channels) + 6 x 2 (gaps
between the backs of neighboring pairs) + 30 (center channel) = 389.5 um, which
leaves 53.4 um for the west and east strips. A lane slice is a history pair
(16.72 + 10 + 16.72), a 2 um gap, the stacked line buffers (33.25 wide,
2 x 46.8 = 93.6 tall) and a 32 um lane channel facing their pins, 110.7 um in all.

**Channel widths.** Every macro has its signal pins on M4 along one side, about 266
for a ``fakeram_256x128``, and blocks M1 to M4 over its area. In a pair channel the
pins of two banks face each other. A 10 um channel gives 277 M3 and 208 M5 tracks.
It carries about 330 vertical nets (the requests of its two banks and their hits)
plus the short links from each pin to the bank's registers, and the queues, compare
and write data of two banks fill about 15% of it. The hits of row A continue north
on M7 over the row B macros. The eight request buses (8 x 77 = 616 bits) need more
than the 437 M4 and M6 tracks of the 12 um row channel, so they run east on M6 over
the macros as well, and the row channel holds their repeaters. The 30 um center
channel holds the sensor (18 um) with its 4 um halo and 2 um for straps and taps on
each side. The 32 um lane channel holds a lane's 7,000 cells (about 1,050 um2) at 35%
density and takes the read data down to the line buffer pins. The 512-bit read data
runs along the band on M6 over the lane macros, since the 7.6 um north strip has
room for its registers but not for its tracks.

**Sensor.** ``pvt_sensor`` sits in the center channel with its center on the table's
center (232.8, 92), which meets the 25 um limit with no distance at all. Its 4 um
halo is kept free of cells, routing below M4 is blocked over it, and no clock-tree
cell is placed within 10 um of it. The nearest pair channel is 22.7 um from the
sensor's edge, and the clock root in the lane channel is 78 um away. The row channel
crosses the sensor on M4 and M6, with no repeater inside the halo.

**Macros** are placed by a script that finds them by name, in R0 or MY only with the
pins facing a channel, on the placement grid and flush with the rows for tap access.

**Pins.** ``in_``, ``clk`` and ``rst_n`` are on the west edge, ``m_axi_`` on the
north edge above the lane slices, ``seq_`` on the east edge, ``sw_`` at the east end
of the south edge, ``pm_`` at its center below the sensor, and the scan pins at its
west end.


Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Layer
     - Direction
     - Width, pitch (um)
     - Role
   * - M1, M2
     - Horizontal
     - 0.018, rows
     - Followpins on every row
   * - M5
     - Vertical
     - 0.12, 5.4
     - Straps over core and macros, tied to the macros' M4 pins
   * - M6
     - Horizontal
     - 0.288, 5.4
     - Straps
   * - M7
     - Vertical
     - 0.544, 10.8
     - Straps, which are the block's supply pins

M8 and M9 are left to the top. The static IR analysis feeds each rail only where the
top's M8 straps would land on the M7 straps. The analysis takes those M8 straps at a
pitch of 43.2 um, which gives 41 x 7 = 287 feed points per rail. The top must place
its M8 straps at that pitch or a finer one, an integration requirement.

The pitch follows from the drop budget. The macros draw 1.1 mW per 256x128 and
0.7 mW per 64x256, 49.6 mW in all, and the sensor 0.4 mW. The standard cells are taken
at 30 mW until the workload gives a figure. The densest region is the west strip,
with about 11.6 mW on 7,400 um2, or 2.5 uA/um2 at 0.63 V. A strap fed at both ends
with a uniform load i per um drops ``i r L^2 / 8`` at its middle. With the layer
resistances of the kit:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Segment
     - Resistance
     - Span
     - Drop
   * - M1 and M2 followpins
     - 27.9 ohm/um
     - 5.4 um
     - 0.14 mV
   * - M5 strap
     - 3.86 ohm/um
     - 5.4 um
     - 0.19 mV
   * - M6 strap
     - 1.32 ohm/um
     - 10.8 um
     - 0.26 mV
   * - M7 strap
     - 0.74 ohm/um
     - 43.2 um
     - 4.6 mV
   * - Via stacks
     -
     -
     - about 0.5 mV
   * - Total
     -
     -
     - about 5.7 mV (0.9%)

The block's share is kept under 1% of 0.63 V because the top's own drop adds to it
within the 3% limit. M7 takes most of it, and 43.2 um is the largest multiple of the
M7 pitch that stays within that share. The sensor lies in the table field, where the
density is about half that of the west strip, so the drop at its pins is about 3 mV
against the 2% limit (12.6 mV). These figures rest on the macros' abstract power pins
and on an estimated cell power, and the sign-off IR run replaces them.


Sensor macro
------------

``pvt_sensor`` is an 18 x 24 um black box with the pins ``clk``, ``start``,
``mode[1:0]``, ``code[11:0]``, ``done``, ``VDD`` and ``VSS``. Its signal and supply
pins are on M4 at its west edge, and its LEF obstructs M1 to M3 over its whole area.
Its Liberty view has a setup of 120 ps and a hold of 40 ps at ``clk`` for ``start``
and ``mode``, and ``code`` and ``done`` 150 ps (fast) to 450 ps (slow) after ``clk``.
It draws 0.4 mW. The behavioral model pulses ``done`` 4 ``clk_sns`` cycles after
``start``, with the codes taken from package variables that default to 1800
(temperature) and 2100 (voltage).


Targets and measurement
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Measured by
   * - Setup at SS, hold at SS and FF, with OCV, both modes
     - The sign-off run
   * - 16 bytes per cycle for insert and match at 1/64 sampling
     - The testbench's sustained workload, which prints the figures
       ``insert_bytes_per_cycle`` and ``match_bytes_per_cycle``
   * - SLVT at most 25% of cells
     - Own script on the final netlist
   * - Idle standard-cell power at most 15% of full load
     - Own script, with idle and workload activity on the final netlist
   * - IR drop at most 3% per rail, 2% at the sensor pins
     - The sign-off run, and own script on its voltage file for the sensor pins
   * - Lookup latency at most 11 cycles
     - Unit testbench of the hash, sampler and table path, with a beat of 16
       samples in 16 banks
   * - Hash state loop of one cycle
     - Timing report of the state register
   * - No two rising edges of ``pm_clk`` closer than 16 ``clk`` cycles
     - Testbench assertion in every run, reset runs included
   * - Sensor placement and keep-outs, pin sides, orientation, chains, layers,
       utilization
     - Own floorplan script in CI

A throughput figure is the data bytes accepted, divided by the cycles from the job's
first accepted beat through its last, inclusive, with the NoC model answering reads
after 128 cycles. The workload's target contains matches longer than 16 KB.


Size and trial synthesis
------------------------

``LANES`` was planned at 4. The first syntheses counted the cells, and ``LANES`` was then
set to the value in 2 to 4 whose count is nearest 80,000. Every count below is the
synthesis report's own, at 740.7 ps at the slow corner, with registers kept by name. The runs
are recorded in the run records (trial synthesis).

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Netlist
     - ``LANES``
     - Cells
     - Registers
     - Estimate
   * - First complete RTL
     - 4
     - 186,246
     - 33,963
     - missed by 983 ps
   * - Lane reduced to about 12,400 cells
     - 4
     - 147,840
     - 30,165
     - missed by 162 ps
   * - Same RTL
     - 2
     - 121,011
     - 24,650
     - missed by 135 ps
   * - Inferred clock gates in groups of 16 or more
     - 2
     - 106,300
     - 24,818
     - met

At four lanes the block is far above both the plan and the roughly 110,000 cells that one
sign-off run fits on the build machine, so ``LANES`` is 2. Even at two lanes the block is
above the planned 80,000 cells. The units that exceed their estimates are the bucket table
(its queues and result registers) and the lane, and both are being reduced. No function was
removed and nothing was added to reach a size. The outline is derived from the netlist's
cell area in the layout settings and is fixed at RTL freeze.
