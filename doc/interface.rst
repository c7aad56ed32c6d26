=========================
Buchu-LDM block interface
=========================

``ldm_top`` takes reference and target data as jobs on one ingress stream, reads
candidate reference lines from memory over an AXI4 read master, and sends one
Zstandard sequence per beat to the entropy coder. It merges its own long-distance
matches with the records of the neighbor short-window matcher, and it runs the PVT
sensor for the power manager. This document gives what you can observe at the
ports. The exact matching function that decides the content of each sequence is
given in the architecture plan, section *Function rules*.

Given the jobs, the short-window records, the reference memory image and the set of
lines that return an error, the sequence stream is fixed. Read latency, the order in
which the NoC answers, backpressure on any port and the choice of lane never change
it.


Ports
-----

Every signal is active high unless its name ends in ``_n``. Every port is timed
against ``clk`` except the ``pm_`` outputs, which are timed against ``pm_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 740.7 ps (1.35 GHz). 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Reset, asynchronous, active low. See *Reset and initialization*.
   * - ``in_tvalid``
     - in
     - 1
     - Ingress AXI4-Stream valid.
   * - ``in_tready``
     - out
     - 1
     - Ingress ready.
   * - ``in_tdata``
     - in
     - 128
     - Byte k at bits [8k+7:8k]. Byte 0 has the lowest position.
   * - ``in_tkeep``
     - in
     - 16
     - Valid bytes. All ones on every beat but the last of a packet. On the last
       beat, contiguous from bit 0 with at least one bit set.
   * - ``in_tlast``
     - in
     - 1
     - Last beat of a packet (one packet is one job).
   * - ``in_tuser``
     - in
     - 2
     - Job kind, see *Jobs*.
   * - ``m_axi_arvalid``
     - out
     - 1
     - Read address valid.
   * - ``m_axi_arready``
     - in
     - 1
     - Read address ready.
   * - ``m_axi_araddr``
     - out
     - 40
     - Byte address, 64-byte aligned.
   * - ``m_axi_arlen``
     - out
     - 8
     - 0 to 3 (1 to 4 lines of 64 bytes).
   * - ``m_axi_arsize``
     - out
     - 3
     - Always 3'd6 (64 bytes per beat).
   * - ``m_axi_arburst``
     - out
     - 2
     - Always 2'b01 (INCR).
   * - ``m_axi_arid``
     - out
     - 4
     - Bits [1:0] carry the lane number (0 or 1, since the block has two lanes),
       bits [3:2] are zero.
   * - ``m_axi_rvalid``
     - in
     - 1
     - Read data valid.
   * - ``m_axi_rready``
     - out
     - 1
     - Read data ready. High whenever the block is out of reset, because a lane
       reserves buffer room before it issues a read.
   * - ``m_axi_rdata``
     - in
     - 512
     - Byte k at bits [8k+7:8k] is memory byte ``araddr + 64*beat + k``.
   * - ``m_axi_rresp``
     - in
     - 2
     - OKAY 0, SLVERR 2, DECERR 3. EXOKAY (1) is taken as OKAY.
   * - ``m_axi_rlast``
     - in
     - 1
     - Last beat of a burst.
   * - ``m_axi_rid``
     - in
     - 4
     - ID of the burst that the beat belongs to.
   * - ``seq_tvalid``
     - out
     - 1
     - Sequence stream valid.
   * - ``seq_tready``
     - in
     - 1
     - Sequence stream ready.
   * - ``seq_tdata``
     - out
     - 128
     - One sequence, see *Sequences*.
   * - ``seq_tlast``
     - out
     - 1
     - Last sequence of a match job.
   * - ``sw_tvalid``
     - in
     - 1
     - Short-window record valid.
   * - ``sw_tready``
     - out
     - 1
     - Short-window record ready.
   * - ``sw_tdata``
     - in
     - 64
     - One record, see *Short-window records*.
   * - ``sw_tlast``
     - in
     - 1
     - Last beat of a match job's record packet.
   * - ``pm_clk``
     - out
     - 1
     - Sensor clock ``clk_sns`` (``clk`` divided by 16), forwarded.
   * - ``pm_temp``
     - out
     - 12
     - Last temperature code.
   * - ``pm_volt``
     - out
     - 12
     - Last voltage code.
   * - ``pm_alarm``
     - out
     - 1
     - Over-temperature alarm.
   * - ``pm_valid``
     - out
     - 1
     - Codes valid, a full round completed since reset.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs. Used only after scan insertion.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Tied to 0 in the RTL.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Unused in the RTL.
   * - ``test_mode``
     - in
     - 1
     - Test enable of every clock gate.

Every stream and the read master follow the AXI4 and AXI4-Stream handshake rules. A
beat moves when valid and ready are both high at a rising edge of ``clk``. With
``seq_tready`` held high the block can send one sequence every cycle, and with
``m_axi_arready`` held high one read every cycle.

The ports are placed on the edges below. The budgets are the external delays at the
port, and every minimum delay is 0 ps. Every input is driven by a
``BUFx2_ASAP7_75t_R`` (``clk`` by a ``BUFx4_ASAP7_75t_R``) and every output drives
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Edge
     - Budget in functional mode
   * - ``in_``, ``clk``, ``rst_n``
     - West
     - 330 ps in, and out for ``in_tready``
   * - ``m_axi_``
     - North
     - 400 ps in and out
   * - ``seq_``
     - East
     - 260 ps out, and in for ``seq_tready``
   * - ``sw_``
     - South, east end
     - 260 ps in, and out for ``sw_tready``
   * - ``pm_``
     - South, center
     - 400 ps out, against ``pm_clk``
   * - ``scan_``, ``test_mode``
     - South, west end
     - 3 ns in and out, scan shift at 100 MHz


Jobs
----

A job is one ingress packet. Its kind is the value of ``in_tuser`` on the first beat,
and the sender must keep it constant over the packet. Byte positions count from 0 at
the first byte of each job.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - TUSER
     - Kind
     - What the block does
   * - 0
     - Config
     - Loads the configuration from the first beat. Further beats are accepted and
       dropped.
   * - 1
     - Insert
     - Hashes the reference bytes and inserts the sampled positions into the bucket
       table. Only positions up to 2,097,151 are inserted. No output.
   * - 2
     - Match
     - Hashes the target bytes, looks the sampled positions up, and sends the job's
       sequences on ``seq_``. Consumes exactly one ``sw_`` packet. At most
       16,777,215 bytes.
   * - 3
     - Reserved
     - Accepted and dropped. No output.

Match jobs take their ``sw_`` packets in order, so the n-th ``sw_`` packet after
reset belongs to the n-th match job. Insert and config jobs take none. A lookup sees
every insert of every earlier job, so a match job can follow an insert job back to
back.

A match job is in flight from the handshake of its first beat on ``in_`` to the
handshake of its last sequence, the beat with ``seq_tlast``, and it has sent its last
sequence at that handshake. A match job that must wait before it starts holds its first
beat in the port register. The register has room for two beats, so it also takes the
next beat, and ``in_tready`` then stays low until the first beat starts.


Configuration
-------------

Only the first beat of a config packet is read, and it must keep bytes 0 to 10
(``in_tkeep[10:0]`` all ones), since those bytes are read whatever ``in_tkeep`` says.
Bits outside the fields below are reserved and ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Bits
     - Field
     - Range and rule
     - Value after reset
   * - [39:0]
     - ``ref_base``
     - Byte address of reference position 0. Bits [5:0] are ignored and taken as 0.
     - 0
   * - [63:40]
     - ``ref_len``
     - Reference length in bytes, 0 to 2,097,152. Larger values are taken as
       2,097,152. ``ref_base + ref_len`` must not exceed 2^40.
     - 0
   * - [67:64]
     - ``rate_log``
     - Sampling rate, one position in 2^rate_log. 6 to 8. Values below 6 are
       taken as 6, values above 8 as 8.
     - 6
   * - [79:72]
     - ``min_match``
     - Minimum match length, 32 to 255. Values below 32 are taken as 32.
     - 64
   * - [80]
     - ``clear``
     - 1 clears the bucket table before the next job.
     - not stored

The new values apply to every job after the config packet, and every earlier job
finishes with the values it started with. ``in_tready`` is low from the cycle after
the config beat is accepted until the block can start the next job, so no further
beat is accepted in between, the rest of the config packet included.

The block first waits until the last table access of every earlier job has passed:
every earlier beat has been hashed and sampled, every insert written, and every
lookup result taken from its bank. It then writes ``rate_log``. With ``clear`` set,
the table is cleared in 256 cycles, and ``in_tready`` rises 255 cycles after
``rate_log`` is written, in time for the first beat's requests to reach the table
after the clear. Without ``clear`` it rises 2 cycles after ``rate_log`` is written.
After a clear a lookup sees only the inserts of later jobs.

``ref_base``, ``ref_len`` and ``min_match`` are written once every earlier match job
has sent its last sequence and the lanes, the read master and the merger are idle. A
match job that follows the config packet waits in the port register until then, and
its first beat is accepted but not processed. An insert job does not wait for them.
A second config packet waits in the port register while these values of the first
are not yet written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Setup latency, from the config beat to the first data beat accepted
   * - Nothing in flight, ``clear`` set (the workload)
     - 260 cycles
   * - Nothing in flight, ``clear`` not set
     - 7 cycles
   * - Behind a busy job, ``clear`` set
     - 260 + R cycles, where R is the first cycle, counted from the config beat,
       from which the hash, the sampler and the banks hold nothing of the previous
       job. Behind an insert job whose last beat is accepted in the cycle before
       the config beat, R follows the job's last insert. The latency is then 269
       cycles when the last beat holds the job's last sample (case
       ``setup_behind_insert``), a cycle less for each beat that the last sample
       lies earlier (267 in case ``setup_behind_insert_end``), and never less than
       263, the figure for a job without a sample. Behind a match job whose last
       beat, accepted in the cycle before the config beat, has one lookup that a
       lane takes at once, it is 277 to 281 cycles. Every lookup still ahead of
       that one adds at least a cycle.

The latencies hold with ``in_tvalid`` high from the cycle ``in_tready`` rises.


Sequences
---------

Each ``seq_`` beat carries one sequence.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``literal_length``
     - Start of this match minus the end of the previous one. The end is taken as
       0 at the job start.
   * - [63:32]
     - ``match_length``
     - Match length in bytes. 0 on the last sequence of a job.
   * - [95:64]
     - ``offset``
     - Zstandard distance with the reference as prefix. For a long-distance match
       at target position ``start`` with reference start ``ref_start`` it is
       ``start + ref_len - ref_start``. For a short-window record it is the record's
       own offset. 0 on the last sequence.
   * - [96]
     - ``ldm``
     - 1 for a long-distance match, 0 for a record and for the last sequence.
   * - [127:97]
     - (zero)
     -

After the last match of a match job, one more sequence carries the trailing
literals (``job_len`` minus the end of the last match), ``match_length`` 0,
``offset`` 0 and ``seq_tlast``. A job with no matches sends that one sequence only.
Every long-distance match is at least ``min_match`` bytes long. Config, insert and
reserved jobs send nothing.

In a match job the block uses at most 8 lookup hits in any ``min_match`` consecutive
positions. A sampled position whose lookup finds a candidate is used only while fewer
than 8 such positions were used in the ``min_match`` positions before it, and is
otherwise treated as if it had found none (architecture plan, *Function rules*, kept
hits). The count starts again with every match job. Data that repeats a short pattern,
such as a fill pattern, padding or wide-character text, can be sampled at every second
or fourth position. Its long-distance matches then come from the used positions only,
so they can differ from those that every hit would give, but such data never stops the
block. On other data the limit is rarely reached, with the
chances given in the architecture plan, section *Progress and deadlock*.


Short-window records
--------------------

The neighbor matcher sends one packet per match job, in job order.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - ``start``
     - Target position of the first matched byte, counted from the job start.
   * - [39:24]
     - ``length``
     - Match length, 1 to 65,535. 0 marks a terminator.
   * - [63:40]
     - ``offset``
     - Zstandard offset, passed unchanged to the sequence.

The records of a packet must be sorted by ``start``, must not overlap each other,
and must lie inside the job (``start + length <= job_len``). The last beat of a
packet has ``sw_tlast``. A beat with length 0 is a terminator, carries no record and
must have ``sw_tlast``. A job without records sends one terminator beat.
``sw_tready`` can stay low for as long as the block still works on target positions
before a record's start.

The neighbor must send a match job's records without waiting for ``in_tready`` or
for any ``seq_`` output. The merger waits for the current job's records before it
passes later long-distance matches, so a neighbor that waits for the block can
deadlock with it.


Reference reads
---------------

Line L of the reference is the 64 bytes of memory from ``ref_base + 64*L``. Each
read is one INCR burst of 1 to 4 lines that follows these rules:

* The address is 64-byte aligned and the burst never crosses a 256-byte address
  boundary, so ``(araddr[7:6] + arlen) <= 3``.
* The burst never starts before line 0 and never goes past the line that holds
  reference byte ``ref_len - 1``. With ``ref_len`` 0 no read is issued.
* ``arid[1:0]`` is the lane that issued the read. A lane can have several reads
  outstanding.
* A lane reads the opening lines of a waiting sample before it knows whether the
  sample will be dropped, so the set of lines read depends on timing. The output
  does not.

The NoC can return bursts of different IDs in any order and can interleave their
beats. Bursts of one ID must return in issue order, as AXI requires. The NoC must
return every beat of a read at most 1,024 cycles after its address handshake, so a
beat exactly 1,024 cycles after it is in time.

A lane can still issue reads for the dropped samples of a match job after the job has
sent its last sequence, also after a later config beat has been accepted. Such a read
stays inside that job's reference. A lane asks for it only while it still holds one of
that job's dropped samples, and its address handshake waits for ``m_axi_arready``, so no
bound in cycles is given.

Each beat is one line and has its own response. A beat with SLVERR or DECERR makes
its line an error line. The bytes of an error line never match, so an extension in
either direction stops at it. The other lines of the burst are used as usual. No
port reports the error. A read is outstanding from the cycle after its address
handshake to its last beat, and a beat whose ID has no read outstanding is accepted and
discarded.


Sensor outputs
--------------

The sensor controller runs on ``clk_sns``. One round is a temperature conversion
(sensor mode 2'b00) followed by a voltage conversion (mode 2'b01). For each
conversion the controller holds ``start`` high for one ``clk_sns`` cycle, waits for
the one-cycle ``done`` pulse and captures the code.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Output
     - Behavior
   * - ``pm_temp``
     - Updated after each temperature conversion. 0 until the first one.
   * - ``pm_volt``
     - Updated after each voltage conversion. 0 until the first one.
   * - ``pm_alarm``
     - 1 while ``pm_temp >= 12'd3072``.
   * - ``pm_valid``
     - Rises after the first complete round and stays high until the next reset.
   * - ``pm_clk``
     - ``clk_sns`` forwarded. High for half a ``clk`` cycle once every 16 cycles.

With the sensor model's conversion of 4 ``clk_sns`` cycles, ``pm_temp`` is first
updated at the 12th rising edge of ``pm_clk`` after ``rst_n`` rises, and ``pm_volt``
and ``pm_valid`` at the 18th.

Every ``pm_`` output except ``pm_clk`` comes from a register on ``clk_sns``, so it
changes only after a rising edge of ``pm_clk``. In functional mode two rising edges of
``pm_clk`` are never closer than 16 ``clk`` cycles, in reset or out of it. In scan shift
the sensor clock gate is open and ``pm_clk`` follows ``clk``.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. "Order free" means that the block may serve them in any order and that the
outputs do not depend on the order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two samples to one bank
     - Served one at a time in sample order. The later sample waits in the bank's
       queue (2 deep, the request being served included). Results are retired in
       sample order, a hit when it is dispatched and a miss when its turn comes,
       and a lookup keeps its bank until its own result is retired. Issue of all
       later samples stops while a queue is full. Latency changes, the output does
       not.
   * - An insert and a lookup to one bucket
     - Served in sample order, across jobs too. A lookup sees an insert exactly
       when the insert belongs to an earlier job.
   * - A request after an insert to one bank
     - An insert occupies its bank for two cycles (read, then write on the next
       edge). The next request to that bank waits one cycle and reads the written
       bucket. There is no bypass.
   * - Two inserts to one bucket
     - In sample order. The second shifts the bucket written by the first, so it
       ends in slot 0 and the first in slot 1.
   * - Hits of several samples
     - Dispatched to the lanes in sample order. The choice of lane is free. Each
       lane serves its own queue in order.
   * - Several lanes requesting reads
     - Order free.
   * - Opening reads of a waiting sample and the reads of the sample under work in
       one lane
     - Order free. The opening only uses the half of the line buffer that the
       sample under work leaves free, and a sample with three or four candidates
       drops the opening when it starts. An opened sample takes over its half with
       its lines and outstanding reads when it starts.
   * - Two candidates of one sample
     - The winner rule decides (furthest forward end, then longest backward part,
       then lowest slot).
   * - A waiting single candidate and the stream of the same offset at the
       stream's stop
     - The candidate rides on the stream when it is a rider of the stream's run in
       that lane, whether it is the next queue entry or still waits in the held
       place or the rider list, since the stream then pauses with its lines until
       the rider starts. A rider at or before the stop compares nothing, and one past
       it compares on from the byte after the stop. Otherwise the stream ends and the
       candidate reads its own lines. The candidate's extension is the same either
       way.
   * - A line fill and a compare read in one lane's line buffer
     - The fill is written first. The word queue reads the macros only in a cycle
       whose next cycle has no fill, and the compare takes its words from the word
       queue, so a compare whose words are already queued never waits for a fill.
       A compare whose words are not yet queued waits until they are.
   * - An opened sample dropped while its reads are outstanding
     - The opening is cancelled at once. The beats of those reads are accepted and
       discarded.
   * - An opening line answered with SLVERR or DECERR
     - It is an error line, as if it had been read when its sample started, and
       never matches.
   * - Overlapping long-distance matches of different samples
     - Decided in sample order. A sample that starts before the end of the last
       accepted match is discarded. A later winner that reaches back before that
       end is trimmed to start there, and is discarded when fewer than
       ``min_match`` bytes remain.
   * - A long-distance match and a record that overlap
     - The longer is kept. On equal length the record is kept. On equal start the
       record comes first.
   * - A config packet while jobs are in flight
     - Applied to later jobs only. ``in_tready`` is low from the cycle after the
       config beat until the table part is written and any clear has ended, so no
       further beat enters the port register meanwhile.
   * - A clear and the previous job's inserts
     - The clear starts after the last insert is written, so every bucket is
       empty afterwards.
   * - A clear and the previous job's lookups and held results
     - The clear starts after every lookup of earlier jobs has been retired and
       its result has left its bank. Each result is therefore taken from the
       bucket as it was before the clear.
   * - A clear and the previous job's lane, read and merger work
     - Order free. That work no longer reads the table, and it runs on while the
       table is cleared.
   * - A config beat and the previous job's beats
     - ``rate_log`` is written after the previous job's last beat has left the
       sampler, so every earlier beat is sampled with its own job's rate.
   * - A config beat and the previous match job's lane work
     - ``ref_base``, ``ref_len`` and ``min_match`` are written after that job has
       sent its last sequence and the lanes, the read master and the merger are
       idle. A later match job waits in the port register until then.
   * - An insert job right after a config, while the previous match job's lanes
       are busy
     - Order free. The insert starts after the clear and changes only the table,
       which the earlier job no longer reads.
   * - A request that reaches a bank during a clear
     - Waits in the bank's queue until the clear has ended and then reads the
       cleared bucket. The port opens late enough that no job's first request
       arrives before the last clear write.
   * - A read beat with SLVERR or DECERR
     - Its line is an error line and never matches.
   * - A read beat with no read outstanding for its ID
     - Accepted and discarded.
   * - Read beats after a reset
     - Every beat in the first 1,024 cycles after reset is accepted and discarded.
   * - Opened lines and outstanding opening reads at a reset
     - The reset empties every line slot and queue. The beats of reads issued
       before it fall into the discard window, so no line of an earlier job is
       used.
   * - ``seq_tready`` low
     - The sequence is held unchanged. Once the block's queues are full,
       ``in_tready`` falls.
   * - A lane short of target history
     - ``in_tready`` falls until the lane has read the oldest target byte it still
       needs. The output does not change.
   * - A sample waiting for a lane while its backward window nears the oldest
       beat of the lanes' 512-beat target history
     - ``in_tready`` falls until a lane has taken the sample. The output does not
       change.
   * - A fifth match job while four are in flight
     - Its first beat waits in the port register until the oldest match job has
       sent its last sequence. The output does not change.
   * - A record arriving before the block reaches its start
     - ``sw_tready`` may stay low. Order free.


Reset and initialization
------------------------

There is one reset, ``rst_n``. It is asserted asynchronously and must stay low for
at least 16 ``clk`` cycles with ``clk`` running. The sensor domain has no reset
input of its own and is reset from ``rst_n`` as described below, so a reset always
resets the whole block.

Within 8 cycles after ``rst_n`` falls, ``in_tready``, ``sw_tready``,
``m_axi_rready``, ``seq_tvalid`` and ``m_axi_arvalid`` are low, and they stay low
for the rest of the reset. A transfer that completes in those first cycles is lost
with the reset. Because ``seq_tvalid`` and ``m_axi_arvalid`` can fall there without a
handshake, the entropy coder's input and the NoC port must be reset together with the
block, as AXI requires of the two ends of a channel. During the reset the sensor clock gate is closed, so ``pm_clk``
stops low and never runs at the ``clk`` rate, and the ``pm_`` outputs keep their
values.

After ``rst_n`` rises, two operations run together:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Operation
     - Length
     - Observable effect
   * - Bucket table clear
     - 256 cycles
     - Every bucket is empty afterwards.
   * - Read-beat discard window
     - 1,024 cycles
     - ``m_axi_rready`` is high and every read beat is discarded.

``m_axi_rready`` rises 6 cycles after ``rst_n`` rises. ``in_tready`` stays low until
both operations have ended and rises 1,031 cycles after ``rst_n`` rises, and
``sw_tready`` rises no earlier. A beat offered in the first cycle that ``in_tready`` is
high is accepted and starts a job. Every reset sets the configuration to the values in
the column *Value after reset* of the *Configuration* table, and ``seq_tvalid`` and
``m_axi_arvalid`` stay low until a match job gives them work.

A reset in mid-traffic abandons every job in flight. No further sequence is sent
for them, and the first beat accepted after the reset starts a new job at position
0. The next ``sw_`` packet accepted belongs to the first match job after the reset,
so the neighbor matcher must be reset with the block. The block does not drop the rest
of a packet that was partly received when the reset came, and would take it as the
start of the next packet. Reads issued before the reset
must return within the discard window, where they are dropped.

The sensor divider starts after ``rst_n`` rises, and the sensor controller stays in
reset for 6 rising edges of ``clk_sns`` after the internal reset ends. The sensor
macro has no reset, and a conversion that was running at the reset takes up to 4
edges to finish, so its ``done`` pulse arrives while the controller is still in reset
and is ignored. The first ``clk_sns`` edge resets the ``pm_`` registers, so
``pm_valid`` and ``pm_alarm`` are 0 within 24 ``clk`` cycles after ``rst_n`` rises.
Until that edge the ``pm_`` outputs hold their values from before the reset, which
are unknown after power-up. The power manager captures on that same ``pm_clk`` edge, so
its first capture after a reset takes those old values, and ``pm_valid`` and
``pm_alarm`` can both read 1 before any conversion. The power manager must therefore
discard its first capture after every reset. ``pm_valid`` rises after the first round
of codes.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Mode
     - Pins
     - Clock
   * - Functional
     - ``scan_en`` 0, ``test_mode`` 0
     - ``clk`` at 1.35 GHz
   * - Scan shift
     - ``scan_en`` 1, ``test_mode`` 1
     - ``clk`` at 100 MHz. Every clock gate is open, and the 16 chains shift from
       ``scan_in`` to ``scan_out``.
