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
module ``ldm_top``. Its sizing parameter is ``LANES``, the number of match lanes. It was
planned at 4, the hand-off requirements allow 2 to 4, and trial synthesis set it to 2
(see *Size and trial synthesis*). Every figure below is for two lanes unless stated. The
ports, formats and reset behavior are given in the block interface document, and the
targets are those of the hand-off requirements, section *Targets*.


Data flow
---------

Data enters on the west edge and sequences leave on the east edge. Reference reads
leave and return on the north edge.

1. The ingress registers each 16-byte beat, decodes the job kind from TUSER, keeps
   the configuration and counts positions within the job. Behind a config beat it
   closes the port until the table is ready for the next job (see *Jobs and settings*).
2. The gear hash computes the hash of all 16 positions of the beat in one cycle of
   throughput and flags the sampled ones.
3. The sampler keeps the beats that carry a sample or start or end a job, and only
   counts the others. It has one request register for each of the 16 positions of a
   beat and issues a beat's requests in sample order, all in one cycle when their
   banks are idle. Lookups get an order tag.
4. Each of the 32 banks queues up to two requests, reads its bucket and compares the
   four checksums beside the macro. An insert writes the shifted bucket back. A
   lookup's result, hit or miss, stays in its bank until the hit order retires the
   lookup's tag, and the bank serves nothing else meanwhile.
5. The hit order steps through the tags in sample order. It drops a miss and every
   hit that the kept-hit rule does not keep (see *Function rules*), and it
   moves a kept hit from its bank's macro output into the dispatch register. A hit
   with one candidate on the offset and job of the sample that a lane took last goes
   to that lane while the lane is free. Every other hit goes to a free lane, one with
   room in its queue first and then the one with fewer pending samples. Every
   dispatched sample also sends an entry to the merger's order FIFO. The hit order
   holds the ingress while the oldest sample not yet taken by a lane is about to lose
   its backward window from the lanes' target history (``ord_hold``).
6. A lane queues up to 8 samples, keeps up to 48 riders in a rider list of its own and
   works on one queued sample at a time, in order. The sample under work streams its
   reference lines in one half of the lane's 64 line slots, and the lane opens the
   next waiting sample in the other half, so that the sample finds its lines when it
   starts. A rider (a single candidate on the offset of the sample before it) rides
   on the stream of that sample and needs no reads of its own. Every candidate is
   extended backward and forward against the lane's target history, and the lane
   reports each sample's winner, or that it had none, in its own order.
7. The merger decides the samples in order. An entry of its order FIFO stands for one
   sample and the count of the samples of the same lane and job that followed it, and
   the merger takes their results from that lane in order. It merges the accepted
   matches with the short-window records and sends one sequence per beat. It also
   sends the lanes a frontier, which is a job and a position in that job. A lane drops
   any of its samples and riders of that job whose position lies before the frontier,
   and never a sample of a later job. When the oldest sample has a sure end, the merger
   keeps that sample in a register of its own and retires the samples of the same job
   behind it whose positions lie below its sure end.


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

**Kept hits.** In a match job, a sample whose lookup finds at least one candidate is a
hit. A hit at position p is kept when fewer than 8 hits of the same job were kept at
positions q with ``p - min_match < q < p``, so any ``min_match`` consecutive positions
of a job hold at most 8 kept hits. A hit that is not kept is treated exactly as a
miss. It has no candidates, takes no part in LDM selection and is never dispatched.
The count starts afresh with every match job. A kept hit counts from its lookup on,
also when the frontier drops it later or LDM selection discards it, so the rule
depends on the lookups alone. Insert jobs are not affected. The bound and its reasons
are given in *Progress and deadlock*.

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


**Early drop.** A sample has a sure end when one of its candidates has matched forward
at least to that end and the end is at least ``p + min_match``. Such a candidate
qualifies (``f >= 31 + min_match``), so the sample's winner ends at or after the sure
end. If the oldest undecided sample of a job has a sure end and ``p >= last_end``, it
will be accepted with ``last_end`` at or after its sure end, since ``s' <= p``, and
every later sample of the job with a position below the sure end will be discarded.
The merger's frontier is that sure end while it keeps such a sample, and ``last_end``
otherwise, and it is sent with the job of the oldest undecided sample
(``frontier_job``). Positions restart at 0 in every job, and the lanes and the merger
can hold samples of up to four match jobs, so a bare position would drop the early
samples of the next job. A sample with ``p < last_end`` never sets the frontier,
because it is discarded and its candidates do not count. A lane drops every sample of
the frontier's job below the frontier and fetches nothing more for it, except the kept
sample under work in its own lane. The merger retires the dropped samples without
waiting for their lane results, and it stops at the job end entry of its order FIFO,
so a sample of a later job is never retired by an earlier job's sure end. Every
dropped sample would have been discarded, and the rule does not depend on read
latency, so the output does not change.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 48 14

   * - Unit
     - Module
     - Function
     - Cells
   * - Ingress
     - ``ldm_ingress``
     - Two-beat port register, job kinds, config registers, positions, clear and
       settings sequencing, ingress hold, at most four match jobs in flight
     - 1,536
   * - Gear hash
     - ``ldm_gear_hash``
     - 16 gear-table lookups per beat, shifted prefix sums, state loop, sample flags
     - 23,236
   * - Sampler
     - ``ldm_sampler``
     - Eight-place beat ring for beats with samples, bucket index and checksum,
       order tags, one request register per beat position, job ends and scan
       progress
     - 11,264
   * - Bucket table
     - ``ldm_bucket_table``
     - 16-input request select per bank, 32 two-entry bank queues, insert
       read-modify-write, clear, checksum compare beside each bank, hit order with
       lane choice and job-end queue, dispatch and ``ord_hold``
     - 38,299
   * - Match lane (x2)
     - ``ldm_lane``
     - Eight-entry sample queue, held place and rider list of 48, opening reads, line
       fetch with paced opening bursts, line buffer, step and word queues, target
       history, backward and forward extension, rides on the stream, sure end, lane
       hold
     - 2 x 21,727
   * - Read master
     - ``ldm_axi_read``
     - AXI4 read address arbitration, read data routing by ID, discard window
     - 2,534
   * - Merger
     - ``ldm_merger``
     - Order FIFO whose entries count the following samples of their lane, kept sure
       sample, LDM selection, merge with records, sequence formation, frontier
     - 7,284
   * - Sensor controller
     - ``ldm_sensor_ctrl``
     - Conversion sequencing on ``clk_sns``, code capture, alarm
     - 99
   * - Clocks and resets
     - ``ldm_clock_reset``
     - Reset synchronizer and distribution, unit clock gates, sensor clock divider,
       sensor reset
     - 72

The cells are those of unit synthesis of release 1.1 after its area recovery (3958320),
each unit synthesized as top. They add up to 123,837 cells at two lanes before scan,
against 125,110 for the whole netlist, because the flat synthesis optimizes across unit
borders, and against 78,500 in the first plan. The table's figure includes the hit
order. The units were not synthesized one by one for release 1.2, whose whole netlist has
143,154 cells at fc3ee54 (see *Size and trial synthesis*). The sampler and the bucket
table were synthesized again for the release 1.4 sampler (``make unit-synth``, with the
settings of the whole netlist), and their rows give those figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Release 1.3, cells (um2)
     - Release 1.4, cells (um2)
   * - Sampler
     - 12,061 (2,114.4)
     - 11,264 (2,045.8)
   * - Hit order
     - 5,599 (952.6)
     - 7,229 (1,289.1)
   * - Bucket table with banks and hit order
     - 33,814 (49,234.9)
     - 38,299 (49,921.6)

The sampler got smaller because the per-position request registers replace the 2:1
slot selects and the tag check. The hit order grew with its 64 entries and its 16
write places.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``ldm_sram_256x128``, ``ldm_sram_64x256``, ``ldm_clock_gate`` and ``ldm_sync``.


Pipeline
--------

The path from a sampled position's last byte at the port to its checksum result takes
10 cycles, against the limit of 11, for every request of a beat that finds the sampler
free and its banks idle. Each row below names the register that holds the beat, or its
requests, in that cycle.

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
     - Sampler's current beat, pick of all its requests
     - West strip
   * - 7
     - Request registers (16), select in front of each bank
     - West strip to row channel
   * - 8
     - Bank request register, SRAM read at the edge when the queue is empty
     - Row channel
   * - 9
     - Checksum compare of the four slots on the macro output
     - Pair channel
   * - 10
     - Checksum result held in the bank
     - Pair channel
   * - 11 to 13
     - Answer to the hit order's asked tag, through the pair, half-row and hit-order
       registers
     - Table
   * - 14
     - Hit moved from the macro output into the dispatch register
     - Table to lane band

A lane takes the dispatched sample in the cycle after it is loaded. The hit order asks
each tag in two cycles running, so it retires at most one lookup every two cycles, twice
the 0.25 samples per cycle of the throughput target. When the oldest tag's answer cannot
be used in the cycle it arrives, the tag is asked again and its next answer comes 4
cycles later.

**State loop.** With p the last position of one beat, the next beat's last hash is
``h(p+16) = (h(p) << 16) + S``, where
``S = sum over j = 1..16 of G[byte(p+j)] << (16-j)`` depends on the beat alone and
is ready from the prefix sums of cycle 3. The loop is therefore one 32-bit add, the
only single-cycle loop in the hash. The position hashes ``h(p+j) = (h(p) << j) + S_j``
use the prefix sums ``S_j`` of the same beat.

**Sixteen requests per cycle.** The latency is bounded by a beat with all 16 positions
sampled in 16 different banks. With k requests per cycle its last request is in the
request registers in cycle ``6 + ceil(16/k)``, and its checksum result is held in its
bank three cycles later, in cycle ``9 + ceil(16/k)``. The sampler issues 16 per cycle,
which gives 10. Release 1.3 issued 8 per cycle from slots that positions j and j + 8
shared, so a beat with both sampled or with more than 8 samples took two sampler cycles,
and a beat behind two such beats held its results at 12 (design review, W1).

No input data makes a beat with 16 samples. While a hash is below 2^26, the next one is
at least twice it plus the smallest gear entry (0x7D1A6B), and 15 x 0x7D1A6B is above
2^26, so at ``rate_log`` 6 at most 4 consecutive positions are sampled. The lookup
testbench therefore builds the beat at the hash output. It sends an insert job and then
a match job of the same 48 bytes, and in both it replaces the hashes and sample flags of
the third beat as it leaves the hash, with all 16 positions sampled in 16 different
banks. It checks that every lookup of the match beat is a hit whose result is held in
its bank within 11 cycles of the beat's acceptance at the port, that the first 8 hits
reach the dispatch, and that the other 8, which the kept-hit rule does not keep, are
retired as misses. The hash has no data-dependent timing, so the beat keeps the latency
of a real one. All 16 results are held 10 cycles after acceptance. The back-to-back
case, whose beats took two sampler cycles in release 1.3 and held results at 12, also
measures 10 in both of its jobs.

Request k carries position k. The insert flag, the block, the match beat and the job are
the same for every request of a beat, so they cross the table once. The banks and the
hit order form each window start from the shared block b, which is the beat's block
(position / 16) minus 2: ``t = 16 b + k + 1`` for k below 15 and ``t = 16 (b + 1)`` for
k = 15.

A stored beat needs more than one sampler cycle only when one of its samples is blocked,
either by an earlier pending sample of the beat in the same bank or because its bank has
no free queue entry. The pick then issues, in position order, the pending samples ahead
of the first blocked one. Such a beat holds an excluded lookup, and a beat behind it waits
behind that lookup (see the rules below). The spare cycle could hold a register stage on
the request bus if placed timing needed one, but a beat behind a two-cycle beat would then
land at 12, so none was added.

**What the limit covers.** The limit of 11 cycles applies to every lookup except those
excluded by the rules below. A lookup arrives in the cycle in which its beat would
reach the pick if nothing delayed it (cycle 6).

1. A bank conflict is a request that finds its bank not idle when it arrives, because
   a request to it is queued or on its way, a read is under way, or it holds a result
   that the hit order has not taken. A bank that holds an earlier lookup of the same
   job stays in conflict until that result is taken, since the bank issues nothing
   while it holds a result, and so does an earlier lookup of the same job to that bank
   that is still in the sampler. A later sample of a beat in the same bank as an
   earlier one is a conflict.
2. A lookup whose issue waits behind an excluded one, in its own beat or in an
   earlier beat still in the sampler, is excluded as well. It waits behind one of its
   own beat only when that one was held in the pick, that is presented later than the
   cycle after the beat's arrival. An excluded sample whose bank has a free queue
   entry goes at once, and the samples behind it go with it.
3. The limit is that of the lookup path. A beat that the ingress keeps in its port
   register after accepting it (the sampler has no room, four match jobs are in
   flight, or a lane or the history guard holds the port) enters the hash late, and
   its lookups are excluded. The sampler's room falls only while its beats wait
   behind excluded lookups, since a beat whose samples find idle banks takes one
   sampler cycle.

No other lookup is excluded. Every lookup bench computes these rules from a model of the
bank state, in which a bank is busy from the cycle a request to it is on the request
registers until its result is taken or its insert is written, and from the cycles in
which each beat is accepted and leaves the ingress. It reports the cause of each
exclusion.

A match job's end leaves the sampler with the last requests of its beat, carrying the
tag count after them, so it takes no sampler cycle and short jobs in a row do not slip.

**Requests and bank room.** Each bank has its own request register with a 16-input
select in front of it, so the wire from the sampler across the field ends
in a register beside the bank. An empty bank starts its macro read from that register,
which hides the stage in the latency. The sampler keeps two credits for each bank in
local registers, and a bank returns a credit (``tbl_room``, one pulse for each freed
queue entry) through two registers, so no decision of the sampler waits on a wire from
the field.

**Sampler flow control.** The hash stages cannot stall, so the ingress issues a beat
only while the sampler has a place for it and for every beat still in the hash
(``smp_room``). A beat without a sample that neither starts nor ends a job takes no
place and no sampler cycle. It is counted into the stored beat ahead of it, up to 15
beats per stored beat, and is stored itself when that count is full. Every other beat
takes one of the ring's 8 places and at least one sampler cycle. The beat at the hash
output is already known when the ingress asks, so it counts against the room only when
it is stored. A stored beat takes more cycles when two of its samples fall in one bank
or when a sample's bank has both queue entries in use. An insert keeps its entry for 7 cycles from its request to the
returned credit. A lookup keeps it until the hit order has retired its tag and the
credit has come back, at least 15 cycles. A lookup never waits for a tag (see *Queue and
buffer sizes*).

The 3 beats in the first hash stages and the one being issued leave 4 places for stored
beats, or 3 when the beat at the hash output is stored as well. The ingress is therefore
held only when three or four beats with samples arrive while the current one waits. At
1/64 sampling a beat carries a sample with probability 1 - (63/64)^16, about 22%, and a
beat needs an extra cycle only for two samples in one bank or a full bank queue. Data with repeats is harder, because a 32-byte window that repeats a few beats
later hashes to the same bucket, and a third lookup to one bank within 15 cycles waits
for a credit. The workload's match job has waits of up to 10 cycles of that kind, which
the 8 places absorb. The sampler, its tags and the bank queues must therefore never hold
the workload's insert and match jobs. The insert job shows this in
``insert_bytes_per_cycle``. In the match job every hold comes from hits that wait for a
lane or the merger. On denser data the bound is the sampler's own rate. Over any run of
beats the ingress loses one cycle for every sampler cycle that the stored beats need
beyond the number of beats plus 3. A beat whose samples lie in distinct idle banks needs
one cycle however many samples it has. A bank takes at most 2 inserts in 7 cycles and 2
lookups in 15.

**Bank read.** The read cycle spends 218 ps in the macro. The checksum compare sits
on the macro's output, so the 128-bit bucket never crosses the macro field. The
bank registers the hit mask and the tag. A held hit reads its row again every cycle.
Its four 21-bit positions are registered beside each pair of banks, then once for each
half row, and then in the hit order, so no path from a macro crosses the field in one
cycle (see the design review, case 11). The taken tag, the clear and the idle flag
travel through a register for each half row and one beside the bank in the same way.

**Port registers.** Outputs leave from registers and inputs enter registers, with no
logic between. A ready input drives the load enable of its own output registers (a
two-entry skid buffer), so ``seq_`` and ``m_axi_ar`` can move a beat every cycle.

**Bank occupancy.** Every request occupies its bank for two cycles. A lookup reads
and then compares, and an insert reads and then writes the shifted bucket on the
next edge. A second request to the bank waits and reads the written bucket, without
a bypass. A lookup then keeps the bank until the hit order retires its tag, which
keeps every bank's requests in sample order across jobs.


Jobs and settings
-----------------

A config beat stops new data at the port. ``in_tready`` falls in the cycle after the
config beat is accepted and stays low until the table is ready for the next job, so
no data beat is accepted that cannot start at once. The settings are written in two
parts, and each part waits only for the work that reads it:

* The table part (``rate_log`` and the clear) waits until the previous job's last
  table access has passed. Every earlier beat has then left the hash and the
  sampler, every insert is written, and every lookup has been retired by the hit
  order and has left its bank. The hits carry their reference positions onward, so
  the lanes and the merger no longer need the table. ``rate_log`` is then written,
  and with ``clear`` set the 256-cycle clear starts. The clear overlaps the
  previous job's lane and merger work.
* The lane part (``ref_base``, ``ref_len`` and ``min_match``) is held in the ingress
  until every earlier match job has sent its last sequence and the lanes, the read
  master and the merger are idle. Only then is it written. A match job's first beat
  waits in the port register until the lane part is written and has reached the
  lanes. An insert job does not wait for it, because only the hash and the table
  serve an insert.

This is the simplest way to let work in flight keep its own settings. The lanes and
the merger read their settings directly, so writing them while an earlier match job
is still in the lanes would change that job's reads and its matches, and a copy of
the settings for each job in flight would cost more registers than the wait costs
time. A second config beat waits at the head of the port register while the lane
part of the first is still held.

**Idle test.** The table part is written when the hash, the sampler and the banks
have been seen idle in two cycles in a row. Their flags are registered once in the
ingress. The banks' flag describes an earlier cycle than the others, so it also covers
the requests on their way to the banks in between, and no request or result in transit
is missed:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Flag
     - Seen by the ingress
     - Low while
   * - Hash
     - 1 cycle late
     - A beat is in any hash stage.
   * - Sampler
     - 1 cycle late
     - A beat is in the ring, the current beat included, a request or job end
       is on ``req_`` or ``smp_end_``, or an order tag is outstanding. A lookup's
       tag is outstanding from its request until the cycle after the hit order
       retires it.
   * - Banks
     - 4 cycles late
     - A bank holds a queued request, a read in progress or a result, or a bank
       request register holds a request. The flag passes a register beside each
       bank pair, one for each half row and one in the table before the ingress
       register. It is also low when ``req_`` carried a request in the cycle it
       describes or in the 2 cycles after, which with the sampler's flag covers
       every request on its way from the sampler to a bank.

A lookup leaves its bank 4 cycles after the hit order retires it, and a hit that no lane
can take stays in its bank. The banks' flag is low in both cases. When the test passes,
every bank is therefore empty, and the first clear write reaches a bank 6 cycles after the
table part is written. The ingress issues no beat while the config beat waits at the
head, so nothing enters the hash during the test. Each bank asserts in simulation that
a clear finds it empty.

**Setup latency.** The setup latency of a job is counted from the cycle in which the
config beat is accepted (cycle 0) to the cycle in which the job's first data beat is
accepted. With nothing in flight, as in the workload, it is 260 cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0
     - Config beat accepted, ``in_tready`` low from cycle 1
   * - 1 to 5
     - Config beat at the head. The idle test is read in cycles 4 and 5, and the
       table part is written in cycle 5.
   * - 6 to 8
     - Clear started and passed to the half-row registers
   * - 9 to 264
     - Clear writes rows 0 to 255 at the half-row registers, and in each bank two
       cycles later (cycles 11 to 266)
   * - 260
     - ``in_tready`` high, first data beat accepted. Its requests reach the bank
       request registers in cycle 268, after every bank's last clear write.

Without ``clear`` the port opens in cycle 7, two cycles after the table part is
written. Behind a busy job the table part waits for the previous job's last table
access. If R is the first cycle from which the hash, the sampler and the banks hold
nothing of the previous job, the ingress sees them idle from cycle R + 4, and the table
part is written in cycle R + 5 or in cycle 5, whichever is later, so the setup latency
is 260 + max(0, R). Behind a match job whose hits the lanes take at once, the last
lookup of its last beat (accepted in cycle -1) has its result in the bank in cycle 9.
The hit order retires it in cycle 13, and the taken tag passes four registers to the
bank, which lets the lookup go in cycle 17. R is then 18, and other places of the
lookup in the beat give R from 17 to 21. R is at least a cycle later for every tag
still ahead of it in the hit order. Where the lanes are full, a hit waits in its bank
until a lane has room, and R grows by that wait. Behind an insert job R follows the
job's last insert, because the sampler puts no job end on ``smp_end_`` for an insert
job. An insert in the last beat holds its bank in cycles 7 and 8, so R is 9, and R is a
cycle smaller for each beat that the last insert lies earlier, down to 3, which is also
R for a job without a sample. The block interface document, section *Configuration*,
gives the resulting latencies. A match job that follows the config also waits in the
port register for the lane part, which takes 5 cycles after the previous match job has
sent its last sequence and the lanes, the read master and the merger are idle, and 2
cycles more to reach the lanes.

The clear and the setup latency are not part of a job's rate. A rate of 16 bytes per
cycle is one beat accepted in every cycle from the job's first data beat to its
last, and the clear costs 0.2% of a 2 MB reference. The testbench reports the setup
latency and the rate from the config beat beside the job's own rate.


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
     - Last 8 KB (512 beats) of target, even and odd beats
   * - Line buffer
     - ``fakeram7_64x256``
     - 2 per lane
     - 33.25 x 46.8
     - 64 lines of 64 bytes, low and high 32 bytes

At two lanes that is 32 + 4 = 36 ``fakeram_256x128`` and 4 ``fakeram7_64x256``, or
40 macros. Their area is 36 x 1,404.5 + 4 x 1,556.1 = 56,786 um2, and with the
18 x 24 um sensor 57,218 um2.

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
the whole burst, so ``m_axi_rready`` is held high and a fill never waits. The read port
carries at most one line per cycle for both lanes.

**Line buffer.** Each lane has 64 line slots in its two ``fakeram7_64x256`` macros, the
low 32 bytes of a line in one macro and the high 32 bytes in the other, at the same
address. A fill writes a whole line, so it takes both macros in its cycle. The slots form
two halves of 32, and a lane's context bit names the half of the sample under work:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Sample under work
     - Slots
     - Use
   * - One candidate
     - 32
     - The stream, in the half of the lane's context
   * - Two candidates
     - 16 each
     - Both candidates in the half of the lane's context
   * - One or two candidates, opening
     - 32
     - The opening of the next waiting sample with one or two candidates, in the
       other half (16 slots per candidate for two)
   * - Three or four candidates
     - 16 each
     - The whole buffer, the k-th live candidate in slots 16k to 16k + 15, no
       opening

Each candidate's slots are a ring in line order. When an opened sample starts, it takes
over the other half with its lines and outstanding reads, the context bit flips, and the
half that the finished stream leaves serves the next opening. A sample with three or four
candidates drops any opening when it starts, because it takes the whole buffer, and it is
never opened itself.

The plan shared the slots out by reservation time instead, 37 to the stream and 27 to
the opening (design review, fourth round, U1). That split is not built in this release,
and the halves are those of release 1.1. A trial that gave the stream a ring of all 64
slots and opened nothing reached 10.675 bytes per cycle on the workload.

**Reservation.** A line holds its slot from its read's issue until the compare's front
has passed it. A slot also keeps a flag from a burst's issue until that burst has filled
it, or a cycle after the burst is dropped, and no burst is issued into a flagged slot, so
a late fill never marks a slot that a rider's newer line has booked. At a NoC latency of L cycles that is about L + 5 cycles: 2 from the fetch
to the port, 2 from the port to the line's valid flag and 1 for the macro read, 133
cycles on the workload. A stream at 16 bytes per cycle uses a line every 4 cycles, so
133 / 4 = 33.25 lines are in flight. Where a burst is issued only when all four of its
lines have a slot, the first line of every burst waits for three more slots to free, and
a stream with N slots runs at ``64 (N - 3) / (L + 5)`` bytes per cycle, at most 16:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slots of the stream
     - L = 128
     - L = 600
     - L = 1,024
   * - 32 (a half, as built)
     - 13.9
     - 3.1
     - 1.8
   * - 37 (the planned split)
     - 16.0
     - 3.6
     - 2.1

37 slots would hold 16 bytes per cycle up to L = 131. As built, a burst is cut short at
the end of the ring's free slots instead of waiting for all four, and it also ends at a
256-byte boundary. The fetch serves its 8 candidate places (4 in each half) in turn, one
per cycle, so a candidate can issue one burst in 8 cycles. A stream in 32 slots therefore
runs between the 13.9 of whole bursts and ``64 x 32 / 133`` = 15.4 bytes per cycle at
128-cycle reads, less the wait for its turn. That rate was not measured on its own. It
is the main limit of the lane as built (see *Expected rates*).

**Compare reads.** The compare takes one 16-byte target beat per cycle from the
history and aligns 16 reference bytes to it. A compare step (one candidate and one
target beat) enters a step queue of 4 steps with the line-buffer words that it needs
and that the step before it has not already named. Each 32-byte word of a line is read
once, into a word queue that holds 2 words for each macro, 4 in all. A beat is aligned
from the two words that hold its bytes, one from each macro. The reader takes the next
step's words only in a cycle whose next cycle has no fill, so a compare read never meets
a fill at a macro. A macro read gives its word in the next cycle, and up to two words
(one per macro) enter in a cycle. A step issues to the compare once its words are in the
word queue and its history macro is not being written. Every word serves two beats, so a
stream at 16 bytes per cycle reads one word every 2 cycles, from the two macros in turn.

The plan had a 3-word queue and kept the upper half of the older word of a straddling
beat in a 128-bit register. The queue as built keeps that older word whole and 3 words
besides, because any 4 consecutive words lie 2 in each macro. A queue of 1 word per
macro was built first and deadlocked the bench.

**Access budget.** A lane has 8 word accesses in every 4 cycles, one per macro and
cycle. With one candidate streaming at 16 bytes per cycle they are shared as follows:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Use in 4 cycles
     - Low macro
     - High macro
     - Lines
   * - Compare reads of the stream (64 bytes, 2 words)
     - 1
     - 1
     -
   * - Fill of the stream (one line every 4 cycles)
     - 1
     - 1
     - 1
   * - Opening fills, what is left
     - 2
     - 2
     - 2
   * - Total
     - 4
     - 4
     - 3

A burst lands at up to one line per cycle and takes both macros for 4 cycles. The first
read after it gives its word a cycle later, so the stream compares 5 beats from the
words that the queue holds when the burst lands, and 5 beats need 3 words at every byte
alignment of the stream. The alignment (a, 0 to 31) is that of the stream's first
reference byte in its 32-byte word. It decides only how the first word is used and
which beats straddle two words. The waits below are per burst, from a cycle model of
the planned queue (a head word and the 128-bit register) over all 32 alignments, both
macros for the first word and every landing cycle of the burst:

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - a
     - First word
     - Beats across two words
     - Words read in 4 cycles (low, high)
     - Wait, 2-word queue
     - Wait, 3-word queue
   * - 0
     - Head of the first 2 beats
     - None
     - 1, 1
     - 2
     - 0
   * - 1 to 15
     - Head of the first beat
     - Every second
     - 1, 1
     - 2
     - 0
   * - 16
     - Head of the first beat
     - None
     - 1, 1
     - 2
     - 0
   * - 17 to 31
     - Register only. The first beat needs two words, one from each macro.
     - Every second
     - 1, 1
     - 2
     - 0

A 2-word queue waits 1 cycle where the burst lands on the first beat of a word and 2
where it lands on the second, and the first wait moves the stream to the second case.
It runs at 14.0 bytes per cycle with the stream's own bursts alone and at 10.8 with the
openings' bursts at their paced maximum. The planned queue therefore had 3 words
(design review, fourth round, U4), and the 4 words as built hold as much. After a burst
the queue refills at up to 2 words per cycle while the compare uses one every 2 cycles.

**Pacing.** Because ``m_axi_rready`` stays high, a lane paces its fills where it issues
its reads. While a sample is under work, an opening burst is issued no sooner than 2
cycles per line of the burst issued before it, the stream's or an opening's, so a
4-line fill is followed by 4 cycles without an opening fill. The stream's bursts are not
paced and take no priority over the openings. Both wait only for their turn at the fetch
and for free slots.

The plan spaced every burst of the lane at least 6 cycles apart and issued an opening
burst only where the stream's next one could not be ready within 6 cycles (design
review, fourth round, W8). Pacing every burst was built and made the compare's waits
longer, so only the opening bursts are paced, and the stream's priority is not built.
The read port or the NoC can also bring two bursts closer together than they were
issued.

The lane asserts in simulation that a compare step whose words are already in the word
queue never waits for a fill. That holds by construction, because the compare reads
only the word queue and only the reads into the queue give way to a fill. The plan's
stronger rule, that no compare waits for a fill while the stream's next word has landed
in the line buffer, does not hold as built. Checked in simulation, the compare waits up
to 7 cycles on the workload and more than 31 on ``finding1_long_match``, so that
assertion is not in the RTL. The lane table of the lost-rate accounting counts, for each
lane, the cycles in which a step waits for its lines (cold before the sample's first
compare, dry after it), those with a fill and a line read together, and those with a
history read on a macro being written.

**Openings.** While a sample with one or two candidates streams, the lane opens the
first waiting queue entry that has one or two candidates and is not a rider. When no
queue entry qualifies, it opens the sample in the held place (see *Riders*), which is
the next new offset behind the riders and keeps its opening when it moves into the
queue. An opening reads the sample's backward window and forward lines into the other
half, up to all 32 of its slots (16 per candidate for two) from the first burst on, with
its bursts paced as above. When the opened sample starts, it takes over the half with
its lines and outstanding reads and becomes the stream. Its 32 lines last 128 cycles of
compare, against about 133 cycles for the reads that it issues at its start. A sample
that starts before the opened one streams in the stream's half and leaves the opening
alone.

A stream that starts without an opening reads ahead 24 lines at first, enough for the
backward window and most short matches, and its read-ahead grows by one line for each
line that it consumes, up to its 32 slots. A rider takes over a stream whose read-ahead
has already grown.

An opening is cancelled when its sample is dropped, and the beats of its outstanding
reads are discarded. The cancel marks every outstanding burst of the opening as dropped
in the cycle it reaches the fetch, which issues no burst in that cycle. A dropped burst
neither writes the line buffer nor marks a line valid, and its slots are free a cycle
after the drop.

**Riders.** A sample is a rider of its lane when it has a single candidate and its
offset ``r - t`` and its job equal those of the sample that the lane took before it. A
run is the sample that starts an offset and the riders that follow it in the lane. Job
numbers have 2 bits, so the lane forgets its last sample and its paused stream when the
first beat of a match job with the same number reaches its history. Each
lane places its samples in three ways:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Place
     - Size
     - Use
   * - Sample queue
     - 8 entries
     - Every sample that the lane works on, in order, riders included. A sample goes
       straight in when the queue has a free place and no rider or held sample waits.
   * - Held place
     - 1 sample
     - Every other sample waits here for a cycle first, so that its rider test ends in
       a register. A full sample, or a rider more than 1,023 bytes after the sample
       before it, stays until the rider list is empty and the queue has a free place.
       The lane takes no other sample meanwhile, so the hit order sees it as full.
   * - Rider list
     - 48 riders
     - A rider within 1,023 bytes of the sample before it moves on from the held
       place and keeps only that distance (10 bits) and its slot (2 bits). The lead
       rider's t and reference position are kept whole, and each next one follows by
       adding its distance. Riders leave the list head for the queue in order as
       places free.

A run's riders ride on its stream one after another. When the sample under work ends
and the next queue entry is a rider of its run, that rider starts at once and takes
over the stream's candidate, lines and bursts. The stream's stop is the position where
its last candidate failed on the offset, taken from registers:

* A rider whose t lies at or before the stop compares nothing. Its forward part is
  ``f = stop - t``, and its backward part is ``b = min(255, t - t0 + b0)``, where t0 and
  b0 are the window start and backward part of the sample before it, since every byte
  from ``t0 - b0`` to the stop matched on the offset. It is done two cycles after its
  start, and a run of such riders passes at one every three cycles.
* A rider whose t lies past the stop compares from the byte after the stop, which also
  bounds its backward part, and the stream goes on from there on the lines already read.

A rider that is dropped by the frontier as it starts inside the stream's match hands
the stream on to the next rider as a finished one does. When the sample under work ends
with no rider of its run ready in the queue, and its run is still the newest in the
queue, the stream pauses, since the run's next rider may still wait in the held place or
the rider list. The stream keeps its lines and its bursts, and that rider rides on it
when it starts from the queue, instead of reading its lines a whole read latency later. A rider whose stream has ended otherwise starts a stream of its
own on the run's offset. No earlier sample has work pending in the lane then (see
*Progress and deadlock*).

A rider at the list head that lies below the frontier is dropped there and counted in
the trail of the queue's newest entry, which returns one dropped result for it after its
own. A dropped entry at the queue's tail is taken back into the trail of the entry before
it in the same way. A trail counts up to 255 riders, and each rider gets its own result,
exactly as the function rules give it.

The plan had one rider list of 48 in sample order for both lanes, with each rider
resolved from a queue of the stream's mismatch reports. As built, each lane has its own
list of 48, and a rider is resolved by riding on the stream. Rider lists of 64 were also
tried and raised ``edits_1024`` to 15.02 bytes per cycle but lowered the workload to
11.83, so the lists stay at 48.

**Lane choice.** The hit order sends a single-candidate sample on the offset of the
sample that a lane took last, in the same job, to that lane, while the lane is free. Every
run ends at a job end, so the hit order compares no job number. It compares the
low 12 bits of the offsets to keep the subtract short, and the lane judges riders on the
whole offset, so a sample 4,096 bytes off the run reads its own lines there. Every other
sample, and a rider whose lane cannot take a sample in that cycle, goes to a free lane,
where it is a full sample: first one with room (no rider and no held sample waiting, and a
free queue place), then the one with fewer pending samples, and the lane of the last
dispatch on a tie. A lane's pending samples are its unresolved queue entries, its
riders and its held sample, counted up to 15. Each lane gives the hit order its count
through a register, and the hit order adds the samples that the count does not show yet.
Preferring the lane of the last dispatch for a run was tried and gave 14.16 on
``edits_1024`` but 13.05 on the workload, so it is not kept.

**Several candidates.** All candidates of a sample go to one lane. The compare engine
takes the candidates of one target beat in turn, one per cycle, so a lane with k live
candidates advances one beat every k cycles. While the four candidates of a sample run,
the lane compares at 4 bytes per cycle, and that bounds the bench case ``four_copies``
for as long as its copies agree. Splitting the candidates over both lanes, with two
compared in one cycle, is described in *The release 1.2 lane*.

**Held lines.** Every sample of a densely sampled run looks up one bucket, so it has the
same three or four candidates as the sample before it. Such a sample keeps the lines,
the bursts in flight and the candidate state of the previous sample in its lane when
both have the same candidates, job and backward reach (``min(t, 255)``), and no
candidate has read past its first line plus 16. It holds its ring at that line until its
compare is within 4 lines of the ring's end, so the next such sample finds every line
from the first one on. The comparison with the held candidates is registered, and the
lines are kept or cleared in the cycle after the start. The held tag is cleared at each
job's first beat and when a sample with one or two candidates starts.

**No catch-up path.** A stream cannot compare faster than 16 bytes per cycle to make
up lag. A 32-byte compare would need 66 lines in flight at 128-cycle reads, more than
the lane's 64, and all 8 accesses of every 4 cycles. The history gives 16 bytes per
cycle while the ingress writes it, and lines that land after a hold were issued at the
old rate, so the stream could not go faster for a read latency anyway. A lost frontier
cycle is recovered only over a literal gap longer than the lag, so the lane must not
lose it.

**Expected rates.** The plan derived the rates of the planned lane at 128-cycle reads.
The lane as built was measured with the bench and the lost-rate accounting at commit
fc3ee54, where a cause's loss is 16 bytes per cycle times its share of the match job's
cycles with the ingress held:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Case
     - Derived
     - Measured
     - What limits the lane as built
   * - ``workload``
     - 15.9 to 16
     - 13.491
     - Rider list 1.95, lane queue 0.34 and sampler 0.22 bytes per cycle lost. In
       the long copy the stream runs below 16 bytes per cycle. It waits for lines
       in its 32 slots, for fills and on the history macro, so the lag grows until
       the rider list fills and the next new offset is held back behind the riders.
   * - ``edits_1024``
     - 16
     - 12.52
     - Rider list 3.22 and sampler 0.24 bytes per cycle lost. The run of 265 riders
       rides on one stream, which runs below 16 bytes per cycle for the same reasons.
   * - ``four_copies``
     - about 3.7
     - 3.65
     - Lane queue 12.24 bytes per cycle lost. Four candidates compare one a cycle in
       one lane, 4 bytes per cycle while the copies agree, and each of the four
       matches starts one read latency after the one before it ends, because a
       sample with several candidates is never opened. The split of *The release 1.2
       lane* would raise the bound to 12.8 while the copies agree, and it is not
       built in this release.
   * - Insert, ``workload``
     - 16
     - 16.000
     - Nothing. The sampler, its tags and the bank queues never hold the insert job.

The derived figures assume the planned lane. Each of the workload's eight copies starts
about 177 cycles (44 samples) behind the ingress in an idle lane, or about 25 cycles
more from an opening, and a stream in 37 slots holds that lag. The three copies that
follow each other without literals (500, 300 and 192 bytes) put up to about 240 cycles,
60 samples, into the lag window against the 74 places of *Queue and buffer sizes*. In
``edits_1024`` one stream runs through all 16 edits and the lag stays at that of the
first sample, inside the rider list. A window that holds more than 74 samples (a chance
of 1.6e-5 per window) holds the ingress. Above 131-cycle reads the 37 slots would set the
rate, ``2,176 / (L + 5)`` bytes per cycle. As built, the stream has 32 slots and no
priority at the fetch, so it does not hold the lag, and the shortfall shows as the rider
list's cause.


Queue and buffer sizes
----------------------

The sizes follow from the throughput target of 16 bytes per cycle at one sample per
64 positions, which is 0.25 samples per cycle, and from the 128-cycle read latency of
the sustained workload. In one read latency 128 x 0.25 = 32 samples arrive.

**Lag window.** A sample is held from its lookup until the frontier passes it or the
merger takes its result. For a sample that starts a stream on an idle lane, the time
from its last byte at the port to its sure end at the merger is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``min_match`` 64
     - ``min_match`` 255
   * - Lookup and dispatch
     - 13
     - 13
   * - Reservation, from read issue to the compare front passing the line
     - 133
     - 133
   * - Compare pipeline
     - 4
     - 4
   * - Backward window (17 beats)
     - 17
     - 17
   * - Forward to ``p + min_match`` (95 or 286 bytes)
     - 6
     - 18
   * - Frontier back to the lanes' drop
     - 4
     - 4
   * - Lag in cycles
     - 177
     - 189
   * - Samples in the lag at 0.25 per cycle
     - 44.3
     - 47.3

A stream at 16 bytes per cycle keeps that lag for as long as it streams, so every
sample that arrives within it must have a place. The lane sizes below are per lane.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Item
     - Size
     - Derivation
   * - Sampler requests
     - 16 per cycle
     - One per beat position, see *Pipeline*.
   * - Sampler beat ring
     - 8 beats with samples
     - The ingress reads ``smp_room`` in the cycle it issues a beat, so the room
       is high only while the stored beats, the 3 beats in the first hash stages,
       the beat at the hash output if it is stored and the one being issued fit in
       8 places. That leaves 3 or 4 places for the beat under work and the beats
       waiting behind it, enough for the workload's longest bank wait of 10 cycles.
       Beats without samples take no place.
   * - Bank queue
     - 2 per bank
     - A request takes two cycles in its bank, and the room signal is granted one
       cycle ahead, counting the request presented in that cycle. Two entries keep
       a bank under a run of requests busy. An insert's entry returns to the
       sampler 7 cycles after its request, so a bank takes 2 inserts in 7 cycles.
       The average load is 0.25 / 32 requests per cycle, under 1% of a bank.
   * - Lookup tags
     - 64 (6 bits)
     - One per bank queue entry, 32 x 2. A lookup takes a queue entry of its bank
       (a credit in the sampler) at its request and holds it until the bank lets its
       result go. The hit order retires the tag in cycle R, and the tag is free in
       the sampler's count in R + 2 (the release register, then the outstanding
       count). The bank takes the result in R + 4 (the take register, the half-row
       and pair registers, the bank's compare), and the entry's credit is back in
       the sampler in R + 8 (the bank's free register, the table register, the
       sampler's return register, the credit count). The tags out therefore never
       exceed the entries in use, at most 64, and a lookup never waits for a tag.
       The sampler has no tag check and keeps no free tags in reserve.
   * - Hit reorder
     - 64 entries
     - One per tag. A result waits in its bank, and the entry holds what the hit
       order needs to retire it in order. The lookups of one cycle carry
       consecutive tags, at most 16, so they are written through 16 places by
       ``tag[3:0]`` and no two share a place. The entry is the place plus 16 x
       ``tag[5:4]``. A place keeps its request's window start, whose block is
       shared and whose low 4 bits follow from the position.
   * - Job-end queue
     - 4 places
     - A job end takes no tag. It waits in the hit order with the 7-bit tag count
       (tag and wrap bit) after its job's last lookup, and it steps when the head
       reaches that count, ahead of the lookup with the same tag, which belongs to
       a later job. The ingress keeps at most four match jobs in flight, and a
       job's end leaves the queue before the job can retire.
   * - Rider list
     - 48 riders per lane
     - The lag window at ``min_match`` 255 holds 47.3 samples, and inside a copy nearly
       all are riders of one lane. With the held place, the queue, the dispatch
       register and up to 64 waiting lookups a run can hold at most 122 samples.
       A waiting lookup also holds an entry of its bank's queue, and a third
       lookup to one bank stops the issue. On random banks 24 waiting lookups put
       three in one bank with a chance of about 78%. The plan had one list of 48
       in sample order for both lanes, and each lane has its own as built. Lists
       of 64 were tried and lowered the workload (see *Riders*).
   * - Rider entry
     - 12 bits
     - The distance of t from the t of the sample before it in the lane (10, 1 to
       1,023) and the slot of the candidate (2). The lead rider's t, reference
       position and job are kept whole in registers.
   * - Held place
     - 1 sample per lane
     - A sample waits here a cycle before the rider list, and a full sample waits
       here behind the lane's riders (see *Riders*).
   * - Lane sample queue
     - 8 samples
     - A sample is held from its dispatch until the frontier passes it or the
       merger takes its result. The kept-hit rule allows 8 kept hits in any
       ``min_match`` positions and needs each lane to hold them all (see
       *Progress and deadlock*), so a lane keeps 8 places. Riders take queue places
       as they leave the rider list, so that each gets its own result.
   * - Lane queue entry
     - 131 bits
     - t (24), job (2), four reference positions (84), candidate mask (4), rider
       flag (1), run number (4), trail of dropped riders behind it (8, up to 255)
       and state (valid, resolved, result kind, 4). The beats of t and of its
       backward window are formed from t and the job's first beat, which the lane
       keeps once per job, and the result (start, end, reference start) overwrites
       the positions in place. The plan's 124 bits held a rider count instead of the
       run number and the trail.
   * - Kept-hit list
     - 8 positions
     - The positions of the last 8 kept hits of the current match job, in the hit
       order. A hit is kept when fewer than 8 are listed or the oldest lies
       ``min_match`` or more positions before it. Eight is the places of one lane
       (see *Progress and deadlock*).
   * - Merger order FIFO
     - 20 entries of 58 bits
     - One entry per run of samples of one lane taken and not yet decided, 2 x 8,
       and 4 for the arrival register, the grant delay and job ends. An entry is the
       job end flag (1), job (2), lane (1), the count of the samples that follow
       its first (6, up to 63), the t of its last sample (24) and the t of its first
       sample or the job length (24). The planned 22 entries of 34 bits carried a
       count of riders alone (design review, fourth round, U2).
   * - Line slots
     - 32 and 32
     - See *Reference reads*. One half for the sample under work and one for the
       opening. Two candidates take 16 each in a half, and three or four take 16
       each over the whole buffer.
   * - Step queue
     - 4 steps
     - The compare steps whose words are being read into the word queue or wait
       there, ahead of the compare.
   * - Word queue
     - 2 words of 32 bytes per macro
     - The older word of a straddling beat and the 3 words of the 5 beats that a
       stream compares while a burst lands, see *Reference reads*.
   * - Lane read bursts
     - 16 outstanding
     - A stream keeps its 32 slots in flight in 8 bursts of 4 lines and an opening
       its 32 in 8 more. A burst keeps its entry until its last beat returns, also
       when its sample is dropped, and no burst is issued while all 16 are taken,
       so the list cannot overflow. Shorter bursts at a ring's end or a window
       start leave fewer lines in flight while the list is full.
   * - Line buffer
     - 64 lines
     - Two halves of 32 slots. 4 KB in all, which is two 64 x 256 macros.
   * - Target history
     - 8 KB (512 beats)
     - A sample's compare reaches the history about 61 cycles plus the read
       latency after its last byte entered (the lag above at ``min_match`` 255
       without the read), and its backward window reaches 286 bytes before p. At
       128-cycle reads a lane needs 189 x 16 + 286 = about 3.3 KB behind the
       ingress. 8 KB is 512 beats, and (8,192 - 286) / 16 - 61 = 433, so reads of
       up to about 430 cycles never hold the ingress by themselves.
   * - History guard
     - 8 beats (lane), 6 (hit order)
     - A lane raises ``lane_hold`` when the newest match beat written to its
       history is 504 beats past the oldest beat it still has to read. Its sources
       are the front of the sample under work, which a rider's stream carries on,
       the backward window start of its oldest waiting sample (the oldest queue
       entry not under work, else the lead rider of the list, else the held
       sample), whether that sample is opened or not, and the sample offered to it
       in the dispatch register. A beat
       issued in cycle k is counted in cycle k + 2, its distance is registered in
       k + 3, ``lane_hold`` in k + 4 and the ingress hold in k + 5, so 4 more beats
       can enter after the counted one. Every source is measured in every cycle,
       and a sample passes from the offer to the waiting entry and on to the work
       with a cycle in which both measure it, so the distance first reaches the
       limit at exactly 504 and the newest beat written is at most 508 past the
       oldest needed one. A limit of 507 is the highest that is safe. The hit order
       raises ``ord_hold`` at 506 for the backward window of the oldest sample not
       yet taken by a lane. It counts the next beat to be issued one cycle before
       its hold register loads, and the ingress hold follows a cycle later, so at
       most 2 more beats enter and the newest is at most 508 past the window. Both
       margins therefore keep 3 beats in hand, one for each register that a later
       change adds between the ingress and the hold. The testbench checks every
       history read against the newest beat written, and it fails with a lane
       limit of 508.

**Order entry counts.** The hit order sends an order entry for every sample that it
dispatches. The merger's arrival register holds an entry while the order FIFO has others
ahead of it, and an arriving entry of the same lane and job, where neither is a job end,
is counted into the held one instead of taking a place. The count (6 bits) holds the
samples that follow the entry's first, riders or not, up to 63, and the entry keeps the
t of its last sample. The merger takes the first sample's position from the entry. It
takes the position of each counted sample from that sample's result in the lane, or from
the lane's sure end while the sample is under work there, so it takes such a sample only
once its result or its sure end is in. The entry leaves the FIFO with its last sample,
and a kept sure sample retires a whole entry at once when the entry's last t lies below
its sure end. The merger asserts in simulation that each job end comes after exactly the
samples that its order entries counted, and that a kept sample takes its own result.

The plan had each full sample's entry carry the count of riders written behind it, with
the riders' results taken from a shared rider list (design review, fourth round, U2). An
entry for every sample took 68 entries at the lag of ``edits_1024``. Counting in the
arrival register took the FIFO from 68 to 20 entries, and the workload rose from 13.438
to 13.491 bytes per cycle and ``edits_1024`` from 12.32 to 12.52.

At the slowest allowed NoC (1,024 cycles) the history, the line slots and the places
hold the ingress, so throughput falls, but the output does not change.


The release 1.2 lane
--------------------

Release 1.0's lane matches at 10.785 bytes per cycle on the workload, 5.71 on
``edits_1024`` and 3.67 on ``four_copies``, against 16. Its samples all took full
queue places, its stream compared 4 beats in 5 cycles because a fill took both macros,
its openings stopped at 24 lines per candidate, and one lane could take every new offset.
Release 1.1 built each planned change on its own and measured it with the bench at
128-cycle reads and with the lost-rate accounting. It kept none of them:

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 11 11 26

   * - Trial
     - ``workload``
     - ``edits_1024``
     - ``four_copies``
     - Cells
     - Outcome
   * - Release 1.0
     - 10.785
     - 5.71
     - 3.67
     - 127,093
     -
   * - Lane choice by pending samples
     - 10.739
     - 5.78
     - 3.58
     - 127,756
     - Helps short copies at distinct offsets (``opening_slots`` 6.33 to 8.87) but
       lowers the workload.
   * - Full-rate stream, 4-word read queue
     - 11.237
     - 5.71
     - 3.67
     - 132,426
     - Fill waits fall from 439 to 148 cycles, but the lane queue still fills.
   * - Compact riders, list of 32 and order FIFO of 52, on the lane choice
     - 11.011
     - 7.167
     - 3.663
     - 135,470
     - The lane-queue loss falls from 5.18 to 2.99 on the workload, but the history
       guard then holds (1.45) and on ``edits_1024`` the order FIFO (6.82).
   * - Split candidates, on the lane choice
     - 10.739
     - not read
     - 3.99
     - 129,101
     - A dense run's split samples lose the held lines, and three dense cases
       exceed the testbench's progress limit at NoC latency 1,024.
   * - Release 1.1 (kept-hit rule, held lines)
     - 10.785
     - 5.73
     - 3.67
     - 127,654
     -

Rates are in bytes per cycle, and cells are those of the synthesis report. On release
1.0 nearly the whole loss was the lane queue (5.01 of 5.22 lost bytes per cycle on the
workload, 10.17 of 10.29 on ``edits_1024`` and 12.27 of 12.33 on ``four_copies``). The
trials show why no change reaches 16 alone. A stream starts about one read latency, some
33 samples, behind the ingress and never recovers it, because a lost frontier cycle is
only made up over a literal gap. Riders without a full-rate stream move the loss to the
history guard, since a stream at 12.8 bytes per cycle falls about 270 cycles further
behind over the workload's 17,000-byte copy. A full-rate stream without riders leaves
the lane queue full. Only the changes together hold the lag, so release 1.2 builds them
in one lane, as described in *Reference reads* and *Queue and buffer sizes*.

They were planned in this order, each step measured with the bench and the lost-rate
accounting before the next:

1. Compact riders with their own window starts, every mismatch on the stream's offset
   reported, one rider list for both lanes and rider counts in the merger's order
   entries (design review, third round, T1, and fourth round, U2).
2. The full-rate stream, with each word read once into a 3-word read-word queue and
   the fills paced at read issue (T3, U4), and the line slots shared out as 37 and 27
   (U1).
3. Openings whose read-ahead keeps growing, and new offsets to the lane with fewer
   pending samples (T5).

The kept-hit rule keeps its 8 places per lane, and the held lines of dense runs stay
(fault D2), so the dense cases pass at NoC latency 128 and 1,024 at every step. The
release keeps the build with the highest workload match rate whose layout closes and
whose whole sign-off run completes, and a rise short of 16 is kept when it costs no
other target.

**As built.** The three steps were built in one lane, from 10.785 to 13.491 bytes per
cycle on the workload and from 5.73 to 12.52 on ``edits_1024`` at fc3ee54, with 143,154
cells after synthesis. Each commit's figures are in the run record of release 1.2,
section *Lane built whole*. The lane differs from the plan as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 24 26 34

   * - Item
     - Planned
     - Built
     - Reason and cost
   * - Rider list
     - One of 48 in sample order for both lanes
     - One of 48 per lane, behind a held place
     - 1,152 stored bits against 528. Lists of 64 raised ``edits_1024`` to 15.02
       but lowered the workload to 11.83.
   * - Rider results
     - The stream reports every mismatch into a queue of 2, and each rider is
       resolved from the reports
     - Riders move into the sample queue and ride on the stream one after another,
       from its stop
     - No mismatch queue. Each rider still gets its own result.
   * - Order entries
     - 22, each with the count of the riders behind a full sample
     - 20, each counting the following samples of its lane in the merger's arrival
       register
     - The FIFO went from 68 entries to 20, and the workload from 13.438 to 13.491.
   * - Line slots
     - 37 to the stream and 27 to the opening (U1)
     - Two halves of 32
     - Not built. A stream in 32 slots runs below 16 bytes per cycle, which shows
       as the rider list's loss (1.95 on the workload, 3.22 on ``edits_1024``).
   * - Word queue
     - 3 words and a 128-bit register (U4)
     - 2 words per macro, 4 in all, and a step queue of 4
     - A queue of 1 word per macro deadlocked the bench.
   * - Pacing
     - Every burst at least 6 cycles apart, the stream's first (W8)
     - Opening bursts only, 2 cycles per line of the burst before
     - Pacing every burst made the compare's waits longer. The stream's priority is
       not built.
   * - Paused stream
     - Not planned
     - A stream whose run may still gain riders keeps its lines and bursts
     - The workload rose from 12.190 to 12.905 and ``edits_1024`` from 7.88 to
       12.33.
   * - Hand-over
     - Not planned
     - A rider dropped as it starts inside the stream's match hands the stream on
     - With inside riders done in 2 cycles, the workload rose from 11.686 to 12.190
       and ``edits_1024`` from 7.25 to 7.88.
   * - Held place first
     - Not planned
     - A sample that cannot enter the queue waits a cycle in the held place, where
       the lane tests it for the rider list
     - The rider test ends in a register. With the stop compares registered, the
       workload rose from 12.905 to 13.438.

**Candidates over both lanes.** A fourth step comes only after steps 1 to 3 are kept.
The candidates of a sample with three or four live slots are split, the two lowest to
the lane with fewer pending samples and the rest to the other. The sample takes a full
place in both lanes and one order entry, and the merger keeps the winner of the two
results by the function rules, so each result carries its slot. A lane then compares
its two candidates in one cycle against one target read, with an aligner, a compare and
a 128-bit register for each and one shared read-word queue. Each candidate has 32 slots,
so the lines alone would allow ``64 x 29 / 133`` = 13.9 bytes per cycle. The shared
3-word queue of the plan sets the lower bound. In 16 cycles the lane takes 2 bursts and 16 word
reads, so each macro is busy in every cycle, and while a burst lands the two compares
use about 5 words against the 3 queued, about 2 stall cycles per burst. That gives
``16 x 16 / 20`` = 12.8 bytes per cycle while the copies agree, and ``four_copies`` runs
lower, because each of its four matches still starts one read latency after the one
before it ends. A queue of 5 words would cover a landing burst for two candidates.

The step is not built in this release, and the target for ``four_copies`` is the bound
of the lane as built, about 3.7 bytes per cycle (see *Expected rates*). The step would
cost about 1,350 cells for the split and the merger's choice (the release 1.1 trial,
129,101 against 127,756 cells), about 1,130 cells for a second 128-bit register in each
lane, and a second aligner and compare in each lane, not yet costed, with a full place in
both lanes for every split sample. It must also keep the held lines for a split sample,
which its trial lost. It is costed against the area ceiling of *Release 1.2 budget*
before it is built, together with the sampler's 16 requests (*Pipeline*), since both
cannot fit the headroom.


Progress and deadlock
---------------------

The block can always move forward because the oldest undecided sample can always
progress.

* Requests leave the sampler in sample order and every bank serves its queue in
  sample order, so the oldest sample is never behind a later one in a bank.
* Results are retired by tag and dispatched in sample order, and each lane moves its
  samples through the held place, the rider list and the queue in order. The oldest
  undecided sample is therefore the oldest unresolved entry of its lane's queue, or
  the lead rider, or the held sample, and everything ahead of it in the lane is
  resolved. It never waits for an opening, because a sample that starts before the
  opened one streams in the stream's half, and a sample with three or four candidates
  drops the opening.
* The hit order offers a sample only to a lane that has room and no offer pending.
  A sample offered to a lane as it takes another could wait on that lane once it is
  full, while the lane's oldest sample waits for target bytes that the ingress can
  no longer bring.
* Its reads return within 1,024 cycles (an integration requirement on the NoC).
* The bytes of its backward window and of its running forward comparison are behind
  the ingress. A lane holds the ingress only for the oldest target byte that it
  still has to read, so that hold always releases.
* A stream goes on only for the riders of its run, which start from the queue one
  after another as the lane's oldest work, so no earlier sample has work pending in
  the lane, and the stream's bytes are those the riders would read themselves. A
  paused stream reads nothing more until its next rider starts, and a rider whose
  stream has ended or was dropped starts a stream of its own when it is the lane's
  oldest work, so a rider is never left without a stream. A stream that ran ahead of
  older pending work could reach the hold that the older work's backward window sets,
  while that work waits for the stream to end.
* ``ord_hold`` waits for a lane to take the oldest undispatched sample. Every sample
  ahead of it in the lanes is older, so each of them either needs only bytes already
  issued or lies below the frontier of a kept sample and is dropped, and a lane
  frees a place.
* Once the oldest sample has a sure end, the merger keeps it and retires every later
  sample below that end at once, one per cycle, while the lanes drop those samples
  and throw no work at them. That frees the order path, the tags and the sampler
  queue, and the ingress moves again.

The limit is the window before a sure end is known. The oldest undecided sample can
need every target byte up to ``p + min_match - 1`` before it has one. That byte's beat
only has to be issued, because the lane histories are written as a beat is issued. To
issue it the sampler needs room, so every earlier beat must issue its lookups, their
tags must retire, and a hit retires only into a lane place. The beats in the hash and
the sampler are the last ones before that byte, so every hit that must find a place
lies in the ``min_match`` positions from p on, and the pipeline lag lies inside that
window rather than after it. Misses need no place and retire in their turn, unless a
hit ahead of them waits for one.

Without a bound on those hits, periodic data exceeds the places. All windows of a run
of a short pattern are equal, so all of its samples look up one bucket, whose four
slots hold the last windows of the same run in the reference. A run of 00 07 (hex) is
sampled at every second position at ``rate_log`` 6 and 7, and a run of "bh" and two
spaces at every fourth at ``rate_log`` 6 to 8. When the reference and the target share
such a run, every one of those samples is a hit with four candidates. If the oldest
sample then waits for its sure end, the run's hits fill both lane queues, the next hit
waits in the dispatch register, the lookups behind it hold the tags and the bank
queue, the sampler fills and the ingress stops about 150 to 170 bytes after the first
hit of the run. At ``min_match`` 255 that is short of the byte the oldest sample waits
for, and the block stops (design review, fault D1).

The kept-hit rule of *Function rules* bounds the hits of the window. Its window is
``min_match`` positions, as derived above. Its limit of 8 is the full places of one
lane. Each lane holds 8 samples in its queue, the sample under work included, one in
its held place and 48 riders in its list. The hit order offers a sample to a lane with
room and no offer pending, so the two lane queues hold 16 samples. A sample whose candidates are
split over both lanes takes a full place in each, so the limit that holds whether or
not candidates are split is one lane's 8, which leaves room for splitting the four
candidates of a periodic run's hits later. The dispatch register is not counted, because a hit that waits there
holds the hit order. With at most 8 kept hits in the window, every kept hit of the
oldest sample's window has a place, the hit order never waits for a lane ahead of that
sample's bytes, and every miss and every hit that is not kept retires without a place.
Dense data then slows the ingress to the sampler's own rate (a run in one bank gets
two lookups in 15 cycles, so a beat of 00 07 takes about 60 cycles) but cannot stop it
before the oldest sample has its bytes, and once that sample is sure the merger
retires every sample behind its sure end as above. A kept hit with three or four
candidates keeps the lines, bursts and candidate state of the sample before it in its
lane when both have the same candidates, job and backward reach, so a shared run costs
one read round trip rather than one a sample (design review, fault D2). The argument uses
neither the sampling rate nor the value of ``min_match``, so the bound holds for every
setting, ``rate_log`` 6 to 8 and ``min_match`` 32 to 255, with the window following
``min_match``.

A window of ``min_match`` plus the 176 bytes of pipeline lag (431 positions at 255) is
not needed, and with 8 kept hits it drops 14% of the hits of a copied 1 MB reference
at ``rate_log`` 6 in the reference model. A fixed spacing between kept hits was
rejected, because on that copy at ``rate_log`` 6 a spacing of 32 positions (255 / 8)
drops 31% of the hits and one of 54 positions (431 / 8) drops 44%.

On ordinary data the rule drops little. Where every sample is a hit, as in a target
that copies the reference, and samples fall independently at one position in 64, 128
or 256, a hit is dropped when at least 8 others fall in the ``min_match - 1``
positions before it. The binomial chance of that is:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``min_match``
     - ``rate_log`` 6
     - ``rate_log`` 7
     - ``rate_log`` 8
   * - 32
     - 2.0e-8
     - 9.3e-11
     - 4.0e-13
   * - 64
     - 6.4e-6
     - 3.7e-8
     - 1.7e-10
   * - 128
     - 9.2e-4
     - 8.2e-6
     - 4.8e-8
   * - 255
     - 4.8e-2
     - 9.8e-4
     - 8.9e-6

A dropped hit changes the output only where it would have started a match, since
inside an accepted match it is discarded anyway. The reference model drops fewer than
the binomial figure. Over a 1 MB reference copied whole it drops none of 15,789 hits
at ``rate_log`` 6 and ``min_match`` 64, 11 at 128 and 371 (2.3%) at 255, and with one
byte changed in every 1,024 bytes no sequence differs from the output without the rule
at any ``rate_log`` from 6 to 8 with ``min_match`` 64, 128 or 255. The workload
(``min_match`` 64) keeps all of its 374 hits, and no case of release 1.0 changes its
output. Only the dense cases ``dense_pairs_255`` and ``dense_quads_255`` do.

Progress also relies on the neighbors. ``seq_tready`` must rise in time, and the
short-window matcher must send each match job's record packet without waiting for the
block.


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

The unit clock gates (hash and sampler, bucket table, each lane, merger) close when
no job is in flight and the unit has drained. The port registers, the configuration,
the read master, the gate enables, the divider and the sensor controller stay
clocked. A gate's enable is registered and is the OR of the reset, the jobs in flight
and the unit's own activity, and its test enable is ``test_mode``.

Synthesis also infers clock gates, one for each group of 16 or more flops that share
a load enable, behind the unit gates or on the root. It ties their test enable low,
so the layout flow connects the test enable of every inferred gate to ``test_mode``
in the scan swap step. Otherwise scan shift could not clock the flops behind them.

**Gate closing.** In functional mode (``test_mode`` low) the test enable of every clock
gate is low, so a unit clock runs only while its enable is high. Each unit gate stops its
clock within a fixed number of cycles of the idle event at the ports. Idle starts in the
first cycle in which all of the following hold, and the count restarts when ``rst_n``
falls:

* ``in_tready`` is high and ``in_tvalid`` is low.
* ``sw_tvalid`` is low, and every record packet taken on ``sw_`` belongs to a match job
  that has sent its last sequence.
* No ``seq_`` beat is pending (``seq_tvalid`` high and ``seq_tready`` low), and every
  match job taken on ``in_`` has sent its last sequence, the beat with ``seq_tlast``.
* No read is outstanding. Reads are counted from the address handshake on ``m_axi_ar``
  to the beat with ``m_axi_rlast``, so a cycle with an address handshake or with the last
  beat of a burst is not idle.

The job count is part of the event because the ports alone would show idle too early.
With ``seq_tready`` high no beat waits at ``seq_``, yet the merger still sends a job's last
sequences after its last record is taken. In the workload that is 5 cycles, and counted
from there the gates would stop 9 cycles after the event instead of 4. The clear after the
reset and after a clearing configuration beat is not idle, since ``in_tready`` is low
through it.

The bound is the most ``clk`` edges from the edge that starts the idle event's cycle to
the gate's last rising edge. A gate that passes an edge later than that has failed.

.. list-table::
   :header-rows: 1
   :widths: 20 44 20 16

   * - Gate
     - Instance
     - Enable register
     - Most cycles
   * - Hash and sampler
     - ``u_clock_reset.u_gate_hash.u_icg``
     - ``enable_hash``
     - 4
   * - Bucket table
     - ``u_clock_reset.u_gate_table.u_icg``
     - ``enable_table``
     - 4
   * - Lane 0
     - ``u_clock_reset.g_lane[0].u_gate.u_icg``
     - ``enable_lane[0]``
     - 4
   * - Lane 1
     - ``u_clock_reset.g_lane[1].u_gate.u_icg``
     - ``enable_lane[1]``
     - 4
   * - Merger
     - ``u_clock_reset.u_gate_merge.u_icg``
     - ``enable_merge``
     - 4

Each bound is the depth of the activity pipeline behind the gate's enable. Take the last
sequence of a match job handed over in cycle t, so that the idle event can start in cycle
t + 1. The merger registers the handshake as the job's end in cycle t + 1, and the ingress
registers it again in cycle t + 2 and retires the job from its count, so
``ingress_active`` falls in cycle t + 3. ``ldm_clock_reset`` keeps it one cycle more in
``active_before``, and every unit enable is registered from that, so the enables are low
from cycle t + 5. The gate's latch takes the enable while ``clk`` is low and holds cycle
t + 4's through the next rising edge, so the last gated edge starts cycle t + 5, which is
4 edges after the idle event. The merger's own activity flag has fallen by cycle t + 3,
so its enable follows ``active_before`` as well. After the reset's initialization the idle
event is the first cycle with ``in_tready`` high, and every gate stops 1 cycle later,
because ``ingress_active`` fell a cycle before ``in_tready`` rose.

Some work is not seen at the ports, and a gate stays open behind idle ports until that
work has ended. This is an insert job's last samples in the hash, the sampler and the
table, the lane settings of a configuration packet, which are applied once the lanes are
idle, and the results of samples that the merger retired without them. A lane still hands
those results over after the job's last sequence, one every 2 cycles, and the merger drops
them (54 results in 102 cycles at the end of the bench case ``clear_table``). The bounds
are checked over the bench's idle case and the workload, whose idle events follow the
reset and a match job that leaves no such results.

**Reset.** ``rst_n`` is asynchronous at the pin. It passes the two-flop synchronizer
and a registered distribution of 3 stages, and every register then has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. Since the distributed
reset is ORed into every unit gate enable, every register in the ``clk`` domain sees
clock edges during reset. The reset reaches every register within 8 cycles (2
synchronizer stages, 3 distribution stages, the gate-enable register and the first
gated edge). The minimum length of 16 ``clk`` cycles leaves every register at least 8
edges in reset, which clears the hash pipeline, the queues and the port handshakes.

The sensor clock gate is the exception. Its enable is forced low during reset, so
``clk_sns`` and ``pm_clk`` stop low instead of running at the ``clk`` rate. After
``rst_n`` rises the divider runs, and the sensor controller is held in reset for 6
``clk_sns`` rising edges after the distributed reset falls, so a conversion that was
running at the reset (up to 4 edges) ends while the controller is still in reset, and
``start`` stays low. After the release the table is cleared in 256 cycles (as after a
config beat with ``clear``, see *Jobs and settings*), and for
1,024 cycles every read beat is discarded, because reads issued before the reset can
still return. Each port behaves as follows in and after the reset:

* ``m_axi_rready`` is low while the logic is in reset. It is high from the first cycle
  after the distributed reset falls, and every beat accepted in the 1,024 cycles after
  that is discarded. A read issued before the reset therefore never reaches a line slot,
  because the NoC must answer it within 1,024 cycles.
* ``m_axi_arvalid`` falls in reset without a handshake, since the address register has a
  synchronous reset. The NoC port must therefore be reset together with the block, an
  integration requirement.
* ``in_tready`` and ``sw_tready`` stay low from the reset until the clear and the discard
  window are done. The block does not drop the rest of a ``sw_`` packet that was partly
  received at the reset, so the short-window matcher must be reset together with the
  block, and its first packet after the reset belongs to the first match job.
* ``seq_tvalid`` falls in reset without a handshake, so the entropy coder's input is
  reset with the block.

The interface document gives the same rules with their cycle counts. The bench cases
``reset_midtraffic`` and ``reset_prefetch`` reset the block with reads outstanding at a
NoC latency of 1,000 cycles and then run whole jobs whose first read follows the window.

**Modes.** The modes are ``func`` and ``shift`` (scan shift at 100 MHz, with
``scan_en`` and ``test_mode`` high). In shift mode every clock gate is open, the
inferred gates and the sensor gate included, so the sensor controller shifts on
``clk`` and ``pm_clk`` follows ``clk``. The shift constraints therefore define ``pm_clk``
as ``clk`` divided by 1 and no divided sensor clock, because the edges 1, 2 and 33 hold
in functional mode only.


Scan
----

Full scan is inserted after synthesis in 16 chains of balanced length (within one
flop), with ``scan_in`` and ``scan_out`` at the west end of the south edge. Every
flop is swapped for its scan twin after the floorplan, and the chains are stitched by
location after a first global placement, so that each chain takes flops that lie
near each other and its wires stay short. A chain finishes one unit clock before it
moves to the next, and a lockup latch is inserted wherever it passes from one unit
clock to another (the ungated root, hash and sampler, table, each lane, merger and
the sensor controller), because their clock insertion delays differ and shift hold
would otherwise depend on them. The inferred gates hang off one unit clock each and
are balanced with it by the clock tree, so they need no latch. The two flops of the
reset synchronizer keep their asynchronous reset and join no chain. Chain length is
the flop count divided by 16, measured after synthesis.


RTL freeze
----------

The RTL is frozen at commit 3e71547, the last commit that changes rtl/. Its netlist has
111,383 cells and 26,289 registers, and the synthesized cells take 16,211 um2 before
the scan swap.
The outline was derived again from that area by the rule under *Floorplan*, and measured
at that commit it is:

=============  =====================  ============
Outline        Width x height (um)    Area (um2)
=============  =====================  ============
Die            434.430 x 289.710      125,859
Core           421.470 x 281.070      118,463
=============  =====================  ============

After the freeze, an RTL change needs a reason from a report, a review or a failing test,
and its commit message gives that reason.

Changes after the freeze:

- 34bfb2f, ingress port registers. The whole sign-off run of the frozen layout missed setup
  by 5.0 ps at the slow corner from ``in_tdata`` into the ingress head register, because
  the head's slot select and the byte count sat between the pins and that register. The
  two beat slots now load straight from the pins, the head is picked after them by copies
  of the read pointer, and the byte count is taken from the held keep. Flow control, the
  bench figures and the lookup latency are unchanged. The netlist has 111,791 cells and
  26,312 registers, and the outline stays as above.
- 8ff71ed, read-data port registers. The record of run f6 listed the read unit's edge
  registers, which decoded ``m_axi_rvalid``, ``m_axi_rready`` and ``m_axi_rid`` through two
  gates, against the port-register rule, with 1.9 ps of setup margin at the slow corner on
  ``m_axi_rid[0]``. Every ``m_axi_r*`` input that the design reads now loads a register
  straight from its pin, and the lane is decoded after it. No latency changed.
- e67a0f4, baadd79, df40877 and 821bc99, ingress revision. The goals report gave 13.57
  bytes per cycle for insert jobs, because the clear lay inside the insert job's window
  (design review, second round, R3 and R4) and 8 more cycles were lost in the sampler on
  beats that took a second cycle. The clear and the settings now follow *Jobs and settings*, the
  sampler follows *Sampler flow control*, and the hash's output registers keep only bits
  23:0 of each position hash. The workload's insert job runs at 16.00 bytes per cycle with
  a setup latency of 260 cycles, and the lookup latency stays at 11 cycles. Synthesized
  with the same tools, the netlist goes from 111,832 to 112,774 cells and from 26,312 to
  26,804 registers.
- df7652e, clear assertion. Each bank now asserts in simulation that a clear finds it
  empty, the property behind the idle test in *Jobs and settings*, which a review case
  had questioned. It is a simulation check of the same form as the bank's queue
  assertion, and synthesis was not run again for it.
- 01ced6c and 1537d1c, sampler beat registers. A trial layout after the ingress revision missed setup
  by 19.1 ps at the slow corner into the enable of the clock gates that synthesis had
  inferred for the sampler's current-beat register. The gates sit near the clock root, so
  the pick's result was due a tree latency and the gate's setup early. The current beat's
  banks and flags now sit in two registers. The one that is not current loads the next
  beat by an enable from registers and the ring count, and a beat becomes current by a
  select flip. A lookup's tag is the next free tag plus its rank among the pending
  samples, and the ring count and the block and match-beat counts load in every cycle.
  Each bank's room, with and without a request to it in the current cycle, is registered
  a cycle ahead. Flow control, the bench figures and the lookup latency are unchanged.
  The netlist has 113,121 cells, and the routed layout of it meets setup at the slow
  corner with 3.6 ps to spare, with the worst sampler path at +22.3 ps.
- c72978d to 05d766b and e1251d7, lane revision. The goals report gave 7.72 bytes per cycle
  for match jobs, and the second review's cases gave 3.76 (edits_1024) and 2.21
  (four_copies). A lane now reads the opening lines of its next waiting sample into the half
  of the line buffer that a sample with one or two candidates leaves free, keeps eight
  compact samples in its queue, and lets a single candidate on the offset of the sample
  before it in the lane ride on that sample's stream. The merger's order FIFO has 20
  entries, and the hit order prefers the lane of the last dispatch. Registers that served
  no function (the lane's second copy of the settings, duplicate beat fields) were removed.
  The workload's match job runs at 10.8 bytes per cycle, edits_1024 at 5.71 and four_copies
  at 3.67, so the goal is still missed (see *Reference reads*). The netlist has 127,093
  cells, above the revision's budget of about 115,000.
- 61a2886, f72e7bd and e448c6a, lane assertions. The review of the revised plan questioned
  the history guard, riders across jobs and dropped streams, and the outstanding-burst list.
  None of the cases occurs as built, and each lane now asserts the property in simulation.
- 31009a4 to fc3ee54, the release 1.2 lane built whole. The goals report gave 10.785
  bytes per cycle on the workload and 5.73 on ``edits_1024``. The lane now keeps riders in
  a list of its own, streams with a word queue, opens the next new offset behind its
  riders and pauses a stream whose run may still gain riders, and the merger counts the
  following samples of a lane into one order entry (see *The release 1.2 lane*). The
  workload runs at 13.491 bytes per cycle and ``edits_1024`` at 12.52, so the goal is
  still missed. The netlist has 143,154 cells.
- 754ff97, release 1.3. The hand-off Liberty check found the timing models optimistic on
  ``in_tvalid``'s falling setup, whose worst path ran through the ingress's slot count, an
  adder whose carry-to-sum arc the model writer leaves out. The count of at most two held
  slots now steps by table, with no arithmetic on the port's paths. Function, flow control
  and every bench figure are unchanged. The netlist has 141,687 cells, since the mapper
  takes other choices across the netlist once its input changes.
- The release 1.4 sampler. The back-to-back lookup case measured 12 cycles against the
  specification's 11, because beats that needed two sampler cycles delayed the beats
  behind them (design review, W1). The sampler now has one request register per beat
  position and a 16-input select in front of each bank's request register, so a beat
  whose samples find idle banks issues in one cycle. Tags are 6 bits, sized from the
  bank queue entries, the hit order has 64 entries written through 16 places, and job
  ends wait in a queue of their own. Both lookup cases measure 10 cycles, and every
  bench figure of the testbench is unchanged. The netlist goes from 141,687 to 149,031
  cells and from 77,337.7 to 78,406.7 um2 with the macros, and the synthesis estimate
  from -76 ps to -50 ps (49131fc). Job ends now leave with the last requests of their
  beat (148e9d9), and the banks in use are registered by bank for the pick (18e35fe).
- The release 1.4 area recovery, after the sampler: synthesis at high effort, 142
  constant or duplicate registers of the gear hash and 30 constant configuration bits
  dropped (bf1f08d, 5c7bf6b, ef7a841). The netlist has 148,865 cells and 78,337.1 um2
  with the macros, 67.13% of the fixed core counted with its inferred clock gates.


Floorplan
---------

**Core size.** The core is a 3:2 rectangle at 62% starting utilization, counting
standard cells and macros. The macros and the sensor take 57,218 um2, and the cells
take the netlist's cell area. The layout settings derive the outline from both:

* Core area = (57,218 + cell area) / 0.62.
* Height = sqrt(core area / 1.5), width = 1.5 x height, snapped to whole sites
  (0.054 um) and rows (0.27 um).

The core origin sits on the 2.16 um grid where rows and M4 tracks meet, inside a die
that is also 3:2. With the frozen netlist the core is 421.47 x 281.07 um. The exact
outline is derived in the layout settings and is fixed at RTL freeze.

**Utilization.** The 62% is the starting utilization from which the outline was derived
at RTL freeze. The cell area there is the LEF area of the synthesized cells of the
frozen netlist before the scan swap, 16,211 um2 at 3e71547. The current netlist's
utilization of the fixed 118,463 um2 core is a separate figure. Its ceiling was 67% up to
release 1.3. The release 1.4 netlist takes 67.13% (22,302 um2 of cells, the 1,487 inferred
clock gates included, and 57,218 um2 of macros), after the area recovery of that release,
so the ceiling is 68% (80,555 um2), derived from the placed and globally routed trial of
that netlist (run g9). There the table field's channels held the request buses with 0
tracks over the router's adjusted capacity after the first global route and 3 after the
repairs (all on M3 at the mouth of the second pair channel, with free tracks left), 8.4% of
the die asked for more than detailed routing can fill against 4.7% in release 1.3, and the
worst setup path after the repair missed by 19.2 ps at a clock gate's enable, on estimated
wires, with the routed repair still to come. A point more of cells would crowd the same
mouths and the west strip, which already hold the request buses and the sampler's pick
loop, so 68% is the most that the trial supports. Global routing must end without
overflow. The floorplan check holds the frozen netlist to 62% within 2 points, the die
and core of the layout settings to the derivation above, and the current synthesized
netlist to the ceiling.

**Regions.** The bucket table spans the south of the core between the west and east
strips, as two rows of 16 banks with the row channel between them. The lane band
lies along the north edge above the table, with its macros flush with that edge, and
the lane gap separates it from the table. The row channel takes 70% of the height that
the three macro rows leave (21.84 um), and the lane gap the rest (6.72 um). At half each,
the sixteen request buses overflowed the row channel's west end at global route.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Region
     - Size (um)
     - Contents
   * - West strip
     - what the table leaves, at least 30 wide
     - Ingress, gear hash and sampler, ``in_``, ``clk`` and ``rst_n`` pins.
   * - Bucket table
     - 367.2 wide, two rows of 84
     - Banks 0 to 15 in the north row and 16 to 31 in the south row, west to
       east. Each row is four pin-facing pairs, the center channel, and four more
       pairs.
   * - Row channel
     - at least 10.8 high
     - The bank request registers, each pair column's in a region at the mouth of its
       pair channel, the request buses, and bank logic that spills from the pair
       channels.
   * - East strip
     - 12.96 wide
     - Merger and ``seq_`` pins, with the ``sw_`` pins at its south end.
   * - Lane band
     - table width, 84 high
     - Two lane slices of half the table width, lane 0 in the west, lane 1 mirrored
       so that both lanes' line-buffer pairs stand side by side at the band's centre.
   * - Lane gap
     - at least 6.48 high
     - Hit dispatch, the history write stream and the lanes' logic that spills
       from the slices.

The table width is 16 banks of 16.74 um (16.72 rounded up to whole sites), 8 pair
channels of 8.64 um and the 30.24 um center channel, 367.2 um in all. A lane slice
holds its history pair and its line-buffer pair. Each pair faces a channel of its own,
a third channel between the pairs holds the lane logic, and the three channels share
what the four macros leave of the slice equally. Lane 1's slice is mirrored, so that no
84 um history macro stands against lane 0's line buffers. Such a wall between the two
lanes' channels carried about 1,350 wires, most of them the 512-bit read data, over M6
alone and left release 1.3's global route 18 tracks over the router's reserve at the
north edge. The rows under the two shorter line-buffer pairs now form a 37 um passage
between the lanes. Every figure that depends on the core size (the strip widths, the row
channel, the lane gap and the lane channels) is derived in the layout settings.

**Placement regions.** Each bank's request register selects one of the 16 request buses,
so its inputs outnumber its outputs ten to one, and placement drew it towards the
sampler, 124 um from its bank on average against 35 um with 8 buses. A region for each
of the 8 pair columns holds the request registers of its four banks in the row channel,
32 um wide at the mouth of its pair channel (16.6 um from the bank on average). The
sampler's pick loop (its registers other than the beat ring, the request registers and
its outputs to the table) is held in a 50 um stretch of the west strip that ends at the
row channel's top, where it had spent about 200 ps in wire buffers when spread along the
strip. The stretch stays below the north bank row, because beside bank 0 the strip
carries all north-south wiring of the west (run h4).
Placement swells cells in crowded bins until the routing estimate falls to 80% of the
capacity, which took the west pair channels' mouths from 24 tracks over the router's
reserve to none after the first global route (runs g6 and g9).

**Channel widths.** Every macro has its signal pins on M4 along one side, about 266 for
a ``fakeram_256x128``, and blocks M1 to M4 over its area. In a pair channel the pins of
two banks face each other. The 8.64 um channel is two 2 um macro halos and 4.64 um of
rows, 390 um2 along the 84 um edge. The two banks' logic (about 2 x 610 cells) and the
hold buffers on their inputs need about 270 um2, and the rest spills into the row
channel. The 534 pins leave on their own M4 tracks, and the channel's 240 M3 and 180 M5
tracks carry the about 280 wires that run along it. The request bus, 16 requests of 31
wires and 63 wires that they share (559 in all, against 8 x 80 in release 1.3), runs
along the row channel on M2 and M4 and above the banks on M6. The 30.24 um center
channel holds the sensor (18 um) with its 4 um halo on each side and the 2 um halos of
the macros beside it. The east strip holds the merger (about 1,360 registers, 800 um2)
at under 30% density.

**Sensor.** ``pvt_sensor`` sits in the center channel with its center on the table's
center, rounded to the placement grid, which meets the 25 um limit with almost no
distance at all. It therefore spans the row channel. Its 4 um halo is kept free of
cells and routing below M4 is blocked over it. No clock-tree cell may be placed within
10 um of it, and since no blockage keeps clock buffers out while it admits other
cells, the whole 10 um ring is a hard placement blockage. The row channel's buses
cross the ring on M4 and M6 with no repeater inside it. The nearest pair channel is
about 23 um from the sensor's edge.

**Macros** are placed by a script that finds them by master and by the bank or lane
number in their hierarchy, in R0 or MY only, with the west macro of each pair
mirrored so that both face their channel. Every macro edge lies on the 2.16 um grid,
flush with the rows for tap access.

**Pins.** The pins are placed by interface, at least one track pitch apart, on M4 on
the west and east edges and on M5 on the south and north edges.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Edge
     - Position
   * - ``in_``, ``clk``, ``rst_n``
     - West
     - Centered on the edge, ``clk`` and ``rst_n`` in the middle of the ``in_``
       pins
   * - ``m_axi_``
     - North
     - Spread over the table's width, above the two lane slices
   * - ``seq_``
     - East
     - Centered on the edge
   * - ``sw_``
     - South
     - Spread over the east strip
   * - ``pm_``
     - South
     - Centered below the sensor
   * - ``scan_``, ``test_mode``
     - South
     - Centered below the west strip

The AXI pins lie above the lane slices, so the 512-bit read data reaches the
line-buffer channels without crossing the bucket table.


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
     - 0.018, 0.54
     - Followpins on every row
   * - M5
     - Vertical
     - 0.12, 2.7
     - Straps over the core and the macros, tied to the macros' and the sensor's
       M4 supply pins
   * - M6
     - Horizontal
     - 0.288, 5.4
     - Straps
   * - M7
     - Vertical
     - 0.544, 10.8
     - Straps, which are the block's supply pins

Each pitch is that of one net, and VDD and VSS straps alternate. M6 stays at 5.4 um
because it is the most crowded horizontal routing layer. M8 and M9 are left to the
top. The plan takes the top's M8 straps at a pitch of 43.2 um, four M7 pitches, and
the top must place its M8 straps at that pitch or a finer one, an integration
requirement.

The pitch follows from the drop budget. The macros draw 1.1 mW per 256x128 and
0.7 mW per 64x256, 42.4 mW in all, and the sensor 0.4 mW. The standard cells are taken
at 30 mW until the workload gives a figure, and at 2.5 uA/um2 at 0.63 V in the
densest region, the west strip. A strap fed at both ends with a uniform load i per um
drops ``i r L^2 / 8`` at its middle. With the layer resistances of the kit:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Segment
     - Resistance
     - Span
     - Drop
   * - M1 and M2 followpins
     - 27.9 ohm/um
     - 2.7 um
     - 0.03 mV
   * - M5 strap
     - 3.86 ohm/um
     - 5.4 um
     - 0.09 mV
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
     - about 5.5 mV (0.9%)

The block's share is kept under 1% of 0.63 V because the top's own drop adds to it
within the 3% limit. M7 takes most of it, and 43.2 um is the largest multiple of the
M7 pitch that stays within that share. The limit of 2% at the sensor pins is shared in
the same way. The block's share is 1% of the supply at the sensor pins, and the top's
drop at the M8 feed points above the sensor must stay within the other 1%, an
integration requirement. The sensor lies in the table field, where the density is about
half that of the west strip, so the estimate at its pins is about 3 mV, and the block's
own check measured 0.92% in release 1.1 (run f8). The project's sensor check holds the
sign-off run's voltages at the sensor pins to the block's 1%. These figures rest on the macros' abstract power pins
and on an estimated cell power. The sign-off IR run replaces them. It is fed only at the
points where the top's M8 straps would cross the M7 straps, 43.2 um apart on each rail
(266 points on VDD and 228 on VSS, listed in the sign-off configuration and written by
``make sensor-ir-sources``), so the M7 term is part of its figure.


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
   * - Match rate of 16 bytes per cycle on ``edits_1024``, and on ``four_copies``
       the bound of the lane as built, about 3.7 (*Reference reads*, expected
       rates)
     - The testbench's figure for each case's match job, with reads answered after
       128 cycles
   * - Lost rate by cause
     - Lost-cycle accounting of the workload's match job in an RTL simulation: the
       cycles with the ingress held, by cause (history guard, lane queue, rider
       list, tags, order, sampler), in the run records before and after each lane
       change
   * - SLVT at most 25% of cells
     - Own script on the final netlist
   * - Idle standard-cell power at most 15% of full load
     - Own script, with idle and workload activity on the final netlist
   * - IR drop at most 3% per rail, 2% at the sensor pins
     - The sign-off run, and own script on its voltage file for the sensor pins
   * - Lookup latency at most 11 cycles for every lookup that *Pipeline* (what
       the limit covers) does not exclude
     - Unit testbenches of the hash, sampler and table path: ``make lookup-test``
       (a beat of 16 samples in 16 banks built at the hash output),
       ``make lookup-back-to-back`` (the back-to-back beats that needed two sampler
       cycles in release 1.3, and the cases ``behind_three`` and
       ``thirteen_beats``) and ``make lookup-random`` (a long run on random data at
       ``rate_log`` 6 that reports every lookup's latency, excludes lookups by the
       three rules with the cause of each, and fails on any counted lookup above 11).
       The self-test ``make lookup-random-selftest`` shows the rules excluding a
       conflicted lookup and counting a clean one, and the run failing on release
       1.3's sampler.
   * - Hash state loop of one cycle
     - Timing report of the state register
   * - Unit clock gates stop within their bounds of the idle event, and no test enable
       is high in functional mode (*Clocks, resets and modes*)
     - Own check, a monitor bound into the testbench beside the design, on the RTL and
       the synthesized and routed netlists, over the idle case and the workload
       (``make clock-gate-check``)
   * - No two rising edges of ``pm_clk`` closer than 16 ``clk`` cycles, in
       functional mode (``test_mode`` low)
     - Testbench assertion in every run of the top-level testbench, which holds
       ``test_mode`` low, reset runs included. The scan shift simulation does not
       make it, since ``pm_clk`` follows ``clk`` in shift mode.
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
   * - Two-entry bank queues, results held in the bank
     - 2
     - 92,349
     - 18,390
     - met
   * - Pipelined for placed timing (RTL freeze)
     - 2
     - 111,383
     - 26,289
     - missed by 3 ps
   * - Lane and ingress revision (after the freeze)
     - 2
     - 127,093
     - 29,474
     - met
   * - Release 1.1 after its area recovery (3958320)
     - 2
     - 125,110
     - 29,685
     - missed by 2 ps
   * - Release 1.2 lane built whole (fc3ee54)
     - 2
     - 143,154
     - not read
     - missed by 10 ps
   * - Release 1.3 slot count by table (754ff97)
     - 2
     - 141,687
     - 34,948
     - missed by 76 ps
   * - Release 1.4 sampler of 16 requests (49131fc)
     - 2
     - 149,031
     - 36,169
     - missed by 50 ps
   * - Release 1.4 after its area recovery (ef7a841)
     - 2
     - 148,865
     - 35,967
     - missed by 38 ps

At four lanes the block is far above both the plan and the roughly 110,000 cells that one
sign-off run fits on the build machine, so ``LANES`` is 2. The bucket table went from
36,504 to 23,565 cells in unit synthesis when its bank queues were cut to two entries and
its results were left in the banks. Pipelining the table, the sampler, the lane and the
front end for placed timing then added 17,300 cells and 7,000 registers (run record
*Placed timing closure*), which puts the frozen netlist at the edge of what one sign-off
run fits. The netlist before that had 781 clock gates, of which six are
the instantiated unit gates and the rest are inferred. It is still above the planned 80,000
cells, mostly in the lane and the table. No function was removed and nothing was added to
reach a size. The outline is derived from the netlist's cell area in the layout settings and
is fixed at RTL freeze.

At two lanes the bench workload, with the NoC answering after 128 cycles, gives 13.6 bytes
per cycle for insert jobs and 7.7 for match jobs, against the target of 16 (bench figures
at RTL freeze). The match rate is set by the number of reads that each lane keeps in flight
for its sample under work (see *Reference reads*). After the lane and ingress revision the
insert rate is 16.000 and the match rate 10.8, which is still an open item, and the netlist
is above the revision's budget of about 115,000 cells, mostly in the eight-entry lane queues
(about 540 cells an entry with the register names kept).

Release 1.0 has 127,052 cells after synthesis in its release run, and release 1.1 has
127,654 in the synthesis report and 127,613 in the sign-off count. Its 540 cells for a
123-bit queue entry give the cost of about 4.4 cells per stored bit from which every item
of release 1.2 is costed before its RTL. The synthesized count of each step is added to
the table above.

**Release 1.2 budget.** The budget is an area, because the outline is fixed. The
utilization ceiling of *Floorplan* allows 67% of the 118,463 um2 core, 79,370 um2, for
cells and macros. The macros and the sensor take 57,218 um2, which leaves 22,152 um2 for
the cells of the synthesized netlist before the scan swap, as the floorplan check measures
it on each step's netlist. At the frozen netlist's average cell (16,211 um2 for 111,383
cells, 0.1455 um2) that is about 152,000 cells. Release 1.2 plans about 145,000 cells in
the sign-off count, about 21,100 um2 or 66.1% of the core, which leaves about 1,050 um2
(some 7,000 average cells). Most of the added storage is flops, which are larger than
the average cell (1,798 of the 2,722 new stored bits are in step 2), so the true headroom
is smaller, and each step's netlist is held to the area and not to a cell count.
Release 1.1's sign-off run of 127,613
cells completed in 120 minutes on the build machine, and its slowest check, the
constraint audit, took 4,425 seconds of its 10,800. The release run records its own time.
The costed additions, from 127,613 cells:

.. list-table::
   :header-rows: 1
   :widths: 6 50 14 12 18

   * - Step
     - Item (both lanes)
     - Stored bits
     - Cells
     - Total after the step
   * - 1
     - Rider list, 48 entries of 11 bits for both lanes
     - +528
     - +2,323
     -
   * - 1
     - Mismatch queue, 2 reports of 25 bits per lane
     - +100
     - +440
     -
   * - 1
     - Lane queue entry from 123 to 124 bits (a rider count in place of the rider flag
       and run number), 8 per lane
     - +16
     - +70
     -
   * - 1
     - Merger order FIFO from 20 entries of 28 bits to 22 of 34, with a 6-bit rider
       count in each (about 580 cells)
     - +188
     - +827
     -
   * - 1
     - A rider's t in the merger's result register of each lane
     - +48
     - +211
     - 131,484
   * - 2
     - Read-word queue of 3 words and a 128-bit register per lane, burst spacing
       counter
     - +1,798
     - +7,911
     - 139,395
   * - 3
     - Pending counts to the hit order, the opening's growing read-ahead and region
       rings, a 17th burst entry per lane
     - +44
     - +300
     - 139,695

That leaves about 5,300 cells for the logic that the cost per stored bit does not cover
(the word aligner and compare, the rider list's search by lane, the lane choice). The
area is recovered first, in the storage that exists, and each item is measured by unit
synthesis before the new storage is added:

* The data fields of queue entries and lists are written by a clock-gated group per
  entry and hold no reset. Only the valid and control bits are reset, and the four-state
  check covers the control outputs. That removes the reset gate of every data bit and
  the hold multiplexer where synthesis still builds one.
* One rider list in sample order was to serve both lanes, instead of one of 48 per lane,
  saving about 1,900 cells against the first costing. It was not built, and each lane
  has its own list.
* Registers that serve no function in the lane (copies, and fields that a later stage can
  recompute from a narrower value) are removed. The lane has about 13,400 cells against
  the first plan's 7,000.

The read-word queue was to stay at three words and not be counted among the savings,
because two words stall the stream at every alignment when a burst lands (design review,
fourth round, U4). As built it has 2 words per macro.

The lane built whole has 143,154 cells after synthesis at fc3ee54, against the plan's
145,000, and the clock estimate misses by 10 ps. The estimate moves by about 30 ps
between syntheses with no change to the RTL on the named path. The netlist's area and
its utilization of the core were not read for this release, and no layout of it is
recorded.
