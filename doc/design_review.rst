=======================
Buchu-LDM design review
=======================

The architecture plan was reviewed against the hand-off requirements before design
work began, by working concrete cases through it. Each fault below was shown with a
failing case. The fix is the one the design has now, and the last column names the
test or run that must cover it. Where a later change replaced a fix, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Target equal to the reference for 16 KB or more. The ingress hold that kept
       the oldest sample's backward window stopped the ingress at p - 255 + 8,192,
       and the extension then waited for bytes that could not arrive.
     - Serious
     - A lane holds the ingress only for the oldest target byte it still has to
       read (a pending backward window or the compare point of a running forward
       extension), which is always behind the ingress.
     - Bench run ``test=workload`` (case ``workload``, matches longer than 16 KB)
       and case ``finding1_long_match`` (a 20 KB match, NoC latency 1,000 cycles).
   * - 2
     - s0 at 1,000 qualifies 11 bytes past s1 at 1,010 but ends at 43 bytes,
       under a 64-byte minimum. Dropping s1 loses its 3,000-byte match at another
       offset, and waiting for s0 instead holds every lane in a long match.
     - Serious
     - The winner is the candidate with the furthest forward end. A later sample
       is dropped only when the oldest undecided sample has a sure end past it.
       Both rules are function rules, so the model follows them.
     - Case ``finding2_two_offsets``, checked beat by beat against the model.
   * - 3
     - 1/64 sampling on a copied reference with 128-cycle reads. Each later sample
       fetched about six lines before the frontier reached it, 1.75 lines per
       cycle against one, and the ingress fell to about 9 bytes per cycle.
     - Serious
     - Later samples are dropped as the sure end of the oldest undecided sample
       passes them, and the read port is budgeted at one line per cycle. The
       same-offset wait first adopted was withdrawn (second review, case 2).
     - Bench run ``test=workload`` at 128-cycle latency, which prints
       ``match_bytes_per_cycle`` and ``read_lines_per_cycle``. Open: at two lanes
       the match rate is below the target, because a lane works on one sample at
       a time and keeps too few reads in flight for it (the README has the
       figures).
   * - 4
     - Zeros below the reference base and a target starting with zeros before a
       copy. Backward extension matched 215 bytes below the base, and the fetch
       address wrapped for a base below 256.
     - Serious
     - Backward extension stops at reference position 0, and reads never start
       before line 0 or go past the line that holds the last reference byte.
     - Cases ``finding4_below_base`` (bases 0x40 and 0) and ``finding4_base_256``.
   * - 5
     - ``min_match`` 64, accepted match [1,000, 1,400), next sample at 1,400 with
       the match [1,210, 1,402). Trimming left a 2-byte match.
     - Serious
     - A trimmed winner with fewer than ``min_match`` bytes left is discarded.
     - Case ``finding5_trim``. In every run the testbench asserts that each
       long-distance match is at least ``min_match`` bytes.
   * - 6
     - 256 line beats outstanding at reset. They drained after the first new read
       and reached the lane as its new lines.
     - Serious
     - For 1,024 cycles after reset ``m_axi_rready`` is high and every read beat
       is discarded. The NoC must answer within 1,024 cycles, and no port accepts
       a transfer before then.
     - Bench run ``test=reset_midtraffic``: a reset once 128 read beats are
       outstanding at NoC latency 1,000, then the whole case from the first cycle
       allowed. 128 beats are the most that two lanes can have outstanding, since
       a lane reserves room in its 64-line buffer for every burst.
   * - 7
     - The divider was frozen in reset, so the sensor controller left reset in its
       power-up state, and a merger that started up looking drained kept its gate
       closed through reset.
     - Serious
     - The reset is ORed into every unit clock-gate enable. The sensor gate stays
       closed during reset and the sensor controller is held in reset for 6
       ``clk_sns`` edges after the internal reset ends (second review, case 3). The
       minimum reset is 16 ``clk`` cycles.
     - The four-state reset check (``make xcheck``, ``tests/xcheck``). Bench run
       ``test=reset_min_random``, with a minimum-length reset in each sensor clock
       phase.
   * - 8
     - A beat with 9 to 16 samples in distinct banks, taken four per cycle, gave
       results at 12 and 13 cycles without a bank conflict.
     - Serious
     - Up to eight requests per cycle into per-bank queues, and the checksum
       compare beside each bank. Such a beat finishes in 11 cycles, the limit, since
       the results are registered beside the banks on their way to the hit order.
     - Lookup testbench in ``tests/lookup`` with a beat of 16 samples in 16
       banks.
   * - 9
     - ``pm_`` timed against the internal ``clk_sns`` passes inside the block, but
       the Liberty view can relate the outputs only to ``clk``.
     - Serious
     - ``clk_sns`` is forwarded on ``pm_clk``, a generated clock on that port, and
       the ``pm_`` outputs are constrained against it.
     - Sign-off timing of ``pm_`` against ``pm_clk`` at both corners, and the
       Liberty view.
   * - 10
     - An output register that may not see the same-cycle ready moves one beat
       every two cycles on ``seq_`` and ``m_axi_ar``.
     - Serious
     - A ready input drives the load enable of its own output registers (two-entry
       skid buffer).
     - Bench run ``test=dense`` (case ``dense_records``, one record in every
       target beat), which fails below 90% of one sequence per cycle.
   * - 11
     - 550 um from the far bank to lane 0, plus a 32:1 select and the compare,
       is about 730 ps before OCV against 740.7 ps.
     - Minor
     - Compare beside each bank, with the hit mask registered there, so the
       bucket never crosses the field. A held hit's positions are registered beside
       each bank pair, for each half row and in the hit order, and the requests in a
       register beside each bank, so no path crosses the field in one cycle.
     - Placed timing at SS (runs/README.rst): after the placement repair no path
       from a macro or the request crossbar is among the failing ones.
   * - 12
     - Position 2,097,151 (all ones) is the last byte of a 2 MB reference, and
       inserting it wrote an empty slot.
     - Minor
     - Entries store the window start (position - 31, at most 2,097,120).
     - Case ``finding12_last_byte`` (the last window of a 4,000- and a 4,096-byte
       reference), and the reference model's self-test with a 2 MB reference whose
       last byte is sampled.

A second review covered the changes made for the first. Its six cases and their
outcome in this design are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - An edit every 1,024 bytes at one offset. Each edit starts a new match whose
       first sample costs a read latency.
     - Serious
     - The design has no same-offset wait rule. Every candidate of a sample
       fetches its own lines, so each edit costs a read latency. Measured: the
       match job of the case runs at 3.76 bytes per cycle against 16. Open, and
       listed among the open items.
     - Case ``edits_1024`` in the bench run with ``four_copies``.
   * - 2
     - Dropping a candidate with the offset of a running extension depends on
       whether that extension is still running, which depends on read latency.
     - Serious
     - The rule is not used. Candidates are dropped only by the frontier of the
       oldest undecided sample, which does not depend on latency. Fixed.
     - Case ``workload`` at NoC latency 128 (run ``test=workload``) and 600, each
       checked against the model.
   * - 3
     - With the reset ORed into the sensor clock gate, ``clk_sns`` and ``pm_clk``
       run at the ``clk`` rate during reset.
     - Serious
     - The gate is closed during reset, and the sensor controller gets 6
       ``clk_sns`` edges of reset after the internal reset ends, which also lets a
       conversion that was running at the reset finish unseen. Fixed.
     - Testbench assertion that ``pm_clk`` never has two rising edges closer than
       16 ``clk`` cycles.
   * - 4
     - An offset of target position minus reference position is not a Zstandard
       distance once the reference is the prefix of the target.
     - Serious
     - The offset is ``start + ref_len - ref_start``. Fixed.
     - The model, and case ``offset_prefix``.
   * - 5
     - A later sample ahead of an earlier one in a lane's queue keeps that lane
       busy while the merger waits for the earlier one, and with the queues full
       the ingress is held for good.
     - Serious
     - Hits are reordered by tag and dispatched in sample order, and each lane
       serves its queue in order. Fixed.
     - The argument in the architecture plan, section *Progress and deadlock*,
       case ``finding1_long_match`` at NoC latency 1,000 and case ``workload`` at
       600.
   * - 6
     - A sample with four long candidates needs more than one line-buffer access
       per cycle.
     - Minor
     - Measured: the match job of the case runs at 2.21 bytes per cycle against
       16, since one lane compares all four candidates through one line buffer.
       Open, and listed among the open items.
     - Case ``four_copies`` (four copies of a 4 KB region).

Two more faults of the design were found after the reviews, and the table below keeps
them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A match longer than a few hundred bytes at 1/64 sampling. Every later
       sample still needed its order entry and its lane result in sample order,
       so the merger's order FIFO filled behind the oldest sample, the tags ran
       out and the ingress stopped while that sample waited for target bytes.
     - Serious
     - The merger keeps a sure oldest sample in a register of its own, retires
       the samples behind it below its sure end at once and discards their lane
       results when they arrive. A lane keeps a sure sample under work only while
       the frontier is its own sure end, so a later sample inside the long match
       is dropped and frees its lane.
     - Bench runs ``test=workload`` (also at NoC latency 600),
       ``finding1_long_match``, ``finding2_two_offsets``, ``four_copies`` and
       ``reset_midtraffic``, each checked against the model.
   * - 2
     - A sample waits in the table for a lane while the ingress runs on. The
       lanes hold the ingress only for samples they hold or are offered, so the
       waiting sample's backward window could leave the 512-beat target history
       before a lane takes it.
     - Serious
     - The hit order holds the ingress (``ord_hold``) while the backward window
       of the oldest sample not yet taken by a lane lies 506 or more beats behind
       the newest match beat.
     - Case ``ord_hold_limit`` (added in release 1.1): under long ``seq_tready``
       stalls the merger and both lanes fill with finished results, and the oldest
       sample left in the tags holds the ingress through ``ord_hold`` at 506 beats.
       A probe of the simulator run requires the hold to be reached at its limit.

Review of the lane and ingress revision
---------------------------------------

The revision after the first full pass (read-ahead in the lanes, deeper queues, ride-along on
one offset, the overlapped table clear and held settings) was reviewed twice against the
requirements and the revised plan: once as an outline (R1 to R5), and once as the plan was
first written, before its RTL (F1 to F10). Rows whose fault cannot occur in the lane as built
say why, and name the assertion that would catch it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four reference copies at 128-cycle reads with two candidates a lane. A stream
       holds its lines about 132 cycles (33 lines at 16 bytes per cycle), so two
       streams need 66 of a lane's 64 lines.
     - Serious
     - A sample with one or two candidates takes half the line buffer, and the next
       sample's opening lines are read into the other half. Candidates are not spread
       over the lanes, and the compare takes one candidate a cycle, so four
       candidates in one lane compare at about 4 bytes per cycle. Open, and listed.
     - Case ``four_copies`` (3.67 bytes per cycle in its match job) and
       ``split_candidates``.
   * - R2
     - A stream running on past a mismatch for a later sample while an earlier
       sample's backward window is pending in the lane reaches the ingress hold that
       the earlier window set, and the block stops.
     - Serious
     - A rider takes over the lines of the sample before it in its own lane only once
       that sample has its result at the stream's stop, and compares on from there
       itself. No stream runs ahead of older pending work.
     - Case ``ride_along_pending`` at NoC latency 128 and 1,024, and the lane's
       assertion that no sample rides on a stream whose sample was dropped.
   * - R3
     - The 256-cycle clear falls inside the insert job's measured window, so the
       insert rate cannot reach 16 bytes per cycle.
     - Serious
     - The clear starts once the previous job's last table access has passed, and
       ``in_tready`` stays low from the config beat until the table is ready. The
       setup latency is stated on its own.
     - Workload figures: insert 16.000 bytes per cycle, ``job_setup_cycles`` 260,
       ``insert_job_bytes_per_cycle`` 13.684; case ``config_behind_match``.
   * - R4
     - A config right behind a busy match job would apply its settings to that job's
       tail.
     - Moderate
     - ``rate_log`` is written once the table is idle, and the lane settings once
       earlier match jobs have sent their last sequence. A match job's first beat
       waits in the port register until then.
     - Cases ``config_behind_match`` (NoC latency 600) and ``config_midstream``,
       checked against the model.
   * - R5
     - The first pass has 111,791 cells, near what one sign-off run fits, and deeper
       queues add registers.
     - Serious
     - Registers that served no function were removed (the lane's second copy of the
       settings and duplicate beat fields, the hash's unused top byte, the sampler's
       sample copies). The revised netlist is still above the budget of about
       115,000 cells, because every lane queue entry costs about 540 cells with the
       register names kept. Open, and listed.
     - Synthesis cell count in the run records, and the whole sign-off run
       completing on the build machine.
   * - F1
     - A line fill writes both line-buffer macros, so a streaming compare loses a
       cycle for each fill and runs near 12.8 bytes per cycle.
     - Serious
     - Not fixed. Lines alternating between the macros with a word buffer for fills
       would remove it, at about 1,000 cells a lane. It is one of the causes of the
       listed match rate.
     - Measured on the workload: 416 of 1,529 compare reads in lane 0 and 180 of
       483 in lane 1 were delayed a cycle by a fill.
   * - F2
     - Back-to-back match jobs on one offset: a job-2 sample would ride a job-1
       stream, and job 1's frontier would drop job-2 samples.
     - Serious
     - Cannot occur as built. A sample rides only when its job matches that of the
       sample before it, and a lane drops a sample only for a frontier of that
       sample's own job.
     - Case ``lane_job_boundary`` (two match jobs back to back on one offset); lane
       assertion that no sample rides on a stream of another job; case
       ``crowded_job_ends``, which fails when the job compare is removed from the
       drop.
   * - F3
     - The history guard lets the newest beat reach 512 beats past the oldest needed
       one, which overwrites it.
     - Serious
     - Cannot occur as built. The lane counts a beat 2 cycles after issue and the
       ingress stops 3 cycles after the hold, so at most 4 more beats enter, and the
       newest beat stays within 508 of the oldest needed one. Both thresholds keep
       3 beats to spare.
     - Lane assertion that no history read finds its slot overwritten. Case
       ``ord_hold_limit`` reaches the hit order's ``ord_hold`` limit, and with that
       hold switched off it fails on a history overwrite.
   * - F4
     - A rider on a stream whose sample is dropped holds neither an opening nor a
       stream, and waits for ever.
     - Serious
     - Cannot occur as built. A stream never runs past its stop while its own sample
       is undecided, and a rider of a dropped sample starts with its own reads.
     - Lane assertion that no sample rides on a stream whose sample was dropped; the
       bench's progress watchdog.
   * - F5
     - The idle test before the table part could miss a lookup on its way to a bank.
     - Moderate
     - Cannot occur as built: the table's idle flag also falls for requests presented
       in the last three cycles, and the sampler's flag stays low until the last tag
       is retired. The plan now tabulates each flag's delay.
     - Bank assertion that a clear starts with no request queued, arriving or in
       progress and no held result.
   * - F6
     - A sample with two candidates streams both in one lane.
     - Moderate
     - Not fixed. The workload has no cycle with two live candidates in a lane.
     - Case ``four_copies`` (both lanes busy with two or more candidates in over 95%
       of their busy cycles).
   * - F7
     - No cell count for the revision.
     - Moderate
     - Counted after synthesis, see R5.
     - Run records.
   * - F8
     - A dropped opening's bursts still outstanding when its lines are reused.
     - Minor
     - Cannot occur as built. A burst keeps its place among the lane's 16 until its
       last beat returns, nothing issues while they are all taken, and a dropped
       burst writes no line.
     - Lane assertion on the outstanding-burst list.
   * - F9
     - ``seq_tvalid`` and ``m_axi_arvalid`` fall in reset without a handshake.
     - Minor
     - The interface requires the entropy coder's input and the NoC port to be reset
       with the block.
     - The interface document, section *Reset and initialization*.
   * - F10
     - The lookup-latency text disagreed with the pipeline table, and no input data
       gives a beat with 16 sampled positions.
     - Minor
     - The text and table were corrected from the RTL. The lookup bench forces the
       sample flags of its worst beat at the hash output.
     - Lookup-latency unit bench (11 cycles).

Review of release 1.1
---------------------

Release 1.1 bounds the samples that the block stores and raises the lane's match rate.
Its plan was reviewed against the budgets, the limits and the mode changes before any
RTL, with the requirements, the whole plan and the block's specification in hand.

The release plan
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``min_match`` 64, target equal to the reference but single-byte edits at 1,000
       and 1,300, and single-candidate samples on offset 0 at window starts 900,
       1,100, 1,150 and 1,400. The function rules accept [645, 1,000) and
       [1,001, 1,300), discard the third and accept [1,301, ...). A run that keeps
       only its first and newest window starts has neither the second start nor the
       first mismatch, so it loses the 299-byte match. Each member still needs its
       own decision in the merger.
     - Serious
     - Every rider keeps its own window start in the lane's rider list, as a 10-bit
       distance from the start before it. The stream reports every position where it
       fails on its offset, and each rider is resolved from the reports on either side
       of it. The rider list (48), the lane queue (8), the merger order FIFO (22) and
       the tags (32) are sized together from the lag window of 177 to 189 cycles.
       Built as a trial with a list of 32 and not kept in release 1.1. Release 1.2
       builds a rider list of 48 in each lane. A rider keeps its own window start as
       a 10-bit distance, moves into the lane queue in its turn and rides on the
       stream from the stream's stop, so it gets its own result without a queue of
       mismatch reports.
     - Cases ``ride_along_edits``, ``rider_chain`` and ``edits_1024`` against the
       model, and case ``riders_mismatches`` (riders on both sides of 22 edits inside
       one lag window), at NoC latency 128 and 1,024.
   * - T2
     - A stream at 16 bytes per cycle keeps about 33 lines in flight. A catch-up
       compare at 32 bytes per cycle needs 66, more than a lane's 64, and the lines
       that land after a hold were issued at the old rate, so it gains nothing for a
       read latency.
     - Serious
     - No catch-up path. Lost frontier cycles must be prevented, and the lane changes
       are ordered by the measured share of each cause of lost rate.
     - The architecture plan, section *Reference reads*. The lost-cycle accounting of the
       workload in the run records.
   * - T3
     - A lane has 8 word accesses in 4 cycles and a 16-byte stream uses 4. An opening
       of 24 lines on consecutive addresses returns on consecutive cycles while the
       other lane is quiet, 48 word writes, and a read-word queue of one burst leaves
       the stream stalled for about 20 cycles of each opening.
     - Serious
     - ``m_axi_rready`` stays high, and a lane paces its fills at read issue. While a
       sample is under work, any two of the lane's bursts are issued at least 6 cycles
       apart, so every 4-cycle fill is followed by 2 free cycles. The read-word queue
       holds 3 words, the 5 beats of one burst and the macro's read cycle.
       The read-word queue was built as a trial without the pacing, which lowered the
       rate, and not kept in release 1.1. Release 1.2 builds a word queue of 2 words
       per macro, read only in cycles without a fill, and paces only the opening
       bursts, at 2 cycles per line of the burst before, because pacing every burst
       made the compare's waits longer.
     - The access budget in the architecture plan, section *Reference reads*, and case
       ``opening_while_stream`` (new offsets part-way through two streaming copies).
       The lane asserts that a compare step whose words are in the word queue never
       waits for a fill. The rule that no compare waits while the stream's next word
       has landed does not hold as built (see U4).
   * - T4
     - 127,052 cells leave 2,948 under the budget of about 130,000. At release 1.0's
       4.4 cells per stored bit, the stream's registers alone take more than that.
     - Serious
     - No catch-up path. Every item is costed from the cost per stored bit before its
       RTL, and the architecture plan names what pays for it. Candidate state for two
       candidates per lane instead of four pays for the split. Full queue places cannot
       be turned into rider entries, because the kept-hit rule needs 8 in each lane.
       The estimate is 140,025 cells, about 10,000 over the budget. The release keeps
       only the kept-hit rule and the held lines of dense runs, 127,613 cells.
     - Synthesized count of each step in the run records, against the cost table of
       the architecture plan, section *Size and trial synthesis*.
   * - T5
     - The free half of the line buffer held about 5 backward and 26 forward lines,
       104 cycles of stream, while the reads issued at the sample's start return
       about 132 cycles later, a stall of 28 cycles for each opened sample. The lane of
       the last dispatch also took every new offset while the other lane idled.
     - Moderate
     - An opened sample's read-ahead goes on growing until it fills the half (31 or 32
       lines, 124 to 128 cycles of compare), so it waits at most about 8 cycles for
       its first new line. A full sample goes to the lane with fewer pending samples.
       Both were built as trials and not kept in release 1.1, since each lowered the
       workload's rate alone. Release 1.2 builds both with the riders: an opening
       reads ahead over its whole half from its first burst, the sample held back
       behind a lane's riders can be opened, and a new offset goes to a free lane with
       room first and then to the one with fewer pending samples.
     - Cases ``opening_slots`` and ``opening_while_stream``, and the workload's
       lost-rate accounting (13.491 bytes per cycle at fc3ee54).
   * - T6
     - Four copies split two per lane. A compare that takes one candidate a cycle
       moves each lane one beat every 2 cycles, half of the line buffer's bound.
     - Moderate
     - A lane compares its two candidates in one cycle against one target read. The
       bound is 15.5 bytes per cycle from the lines. With the shared 3-word queue the
       pair compares at 12.8, so the case stays below its bound.
       The split was built as a trial (3.99 bytes per cycle on ``four_copies``) and not
       kept, and the compare of two candidates in one cycle was not built.
     - Cases ``four_copies`` against the bound and ``split_candidates``.
   * - T7
     - With a sample's candidates split over both lanes the sample takes a place in
       each, and a fixed spacing between kept hits that fits 8 places per lane needs
       about 54 bytes between hits. That drops nearly half of the ordinary hits at
       ``rate_log`` 6.
     - Moderate
     - Kept hits are counted over a sliding window of positions. A hit is kept only
       while fewer than 8 hits were kept in the job's previous ``min_match``
       positions, 8 being the full places of one lane (fault D1 below). The plan
       gives the chance that ordinary data reaches the limit for every setting.
     - The dense cases of faults D1 and D2 at NoC latency 128 and 1,024. The
       workload's output is unchanged by the rule.

The release plan, reviewed afresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revised plan was then reviewed afresh, against the requirements alone, for faults
against the budgets, the limits and the mode changes (V1 to V10). Release 1.1 builds the
kept-hit rule and the held lines of dense runs, and keeps release 1.0's lane otherwise
(see the architecture plan, section *The release 1.2 lane*). Rows about parts that
were tried and not kept say so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The lane queue and order sizes rested on a kept-hit rule that the function
       rules did not yet state. Strings built with the gear table sample 205 of 256
       positions at ``rate_log`` 6. A reference holding such a string twice and a
       target equal to it fill the places about 61 bytes past the oldest sample,
       and the ingress stops short of its ``p + min_match``.
     - Serious
     - The kept-hit rule is a function rule (fault D1). Its bound does not use the
       sampling rate, so it holds for any density.
     - The dense cases of faults D1 and D2 at NoC latency 128 and 1,024, the model's
       self-test of the window, and the hit order's assertion that no ``min_match``
       positions hold more kept hits than a lane's places.
   * - V2
     - A sample classed as a rider after its run's stream has ended has no stream to
       resolve it (DMA gaps let the stream catch up with the ingress).
     - Serious
     - Not built in this form. The compact rider list was tried and not kept. In the
       lane as built a rider is a waiting sample with a full place, and it takes over
       the stream only when it is the next waiting sample as the stream stops;
       otherwise it reads its own lines.
     - Cases ``ride_along_edits``, ``ride_along_pending``, ``rider_chain`` and
       ``edits_1024`` against the model, and the lane's hand-over assertions.
   * - V3
     - The cost table of the full plan reaches about 143,000 cells against about
       130,000, and step 4 counts one aligner and compare pair where each lane needs
       one.
     - Serious
     - The release keeps only what fits. The rider list, the full-rate stream and
       the split were each built, measured and not kept (architecture plan, section
       *The release 1.2 lane*). The release has 127,654 cells.
     - Synthesized count in the run record against the budget.
   * - V4
     - A lane result can arrive for a sample that the merger already retired below
       the frontier, and pair with the lane's next entry.
     - Moderate
     - Cannot occur as built. A lane returns one result for every sample it took, a
       dropped one included, and the merger discards one result of a lane for every
       sample of that lane that it retired without its result.
     - The merger's assertion on its discard counts, and cases
       ``crowded_job_ends`` and ``lane_queue_depth`` against the model.
   * - V5
     - Back-to-back match jobs: the second job's samples at low positions lie below
       the first job's sure end.
     - Moderate
     - Cannot occur as built. The frontier carries its job, and a lane compares a
       sample with it only within that job.
     - Cases ``lane_job_boundary``, ``lane_one_job_ends`` and ``config_midstream``.
   * - V6
     - A stream that ends at a mismatch leaves about 9 bursts in flight, which hold
       burst entries that the next opening needs.
     - Moderate
     - As built, a finished sample's bursts are marked dropped and write nothing,
       but keep their entries until their beats return, so the next opening can
       wait. This costs rate only and is listed among the limits of the match rate.
     - The lost-rate accounting (cold-start cycles) in the run record.
   * - V7
     - A rider behind a sample with two candidates in its lane, or behind a split
       sample, has no defined stream.
     - Moderate
     - Cannot occur as built. A stream goes on past its stop only for a sample with
       a single candidate, and samples are not split in this release.
     - Cases ``split_candidates`` and ``four_copies`` against the model.
   * - V8
     - A rider promoted after its stream was dropped extends backward outside the
       history guard at NoC latency 1,024.
     - Moderate
     - Cannot occur as built. A rider waits with a full place, and the backward
       window start of the lane's oldest waiting sample is a source of the history
       guard.
     - The testbench's check of every history read against the newest beat written,
       at NoC latency 1,024 (run 12).
   * - V9
     - A rider list of 48 sized to the mean lag overflows in about 42% of windows.
     - Minor
     - Not built. The trial list of 32 was sized by measurement, and spilled riders
       cost a cold start each.
     - The lost-rate accounting in the run record.
   * - V10
     - The reset text forbids the read port the discards it needs, and a window
       counted from the release might close before a late beat.
     - Minor
     - Cannot occur as built. ``m_axi_rready`` is low in reset and high from the
       first cycle after it, and no read is issued in reset, so the 1,024-cycle
       window from the release covers every read issued before it.
     - Cases ``reset_midtraffic`` and ``reset_prefetch``.

Faults of release 1.0 found for release 1.1
-------------------------------------------

The plan of release 1.0 listed densely sampled data as a weakness. Cases written by the
reference model show that periodic data, which a storage controller meets in fill
patterns, padding and wide-character text, stops the block. The rows below give the
failing cases as they ran on the release 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Reference and target share a 384-byte run of 00 07 (hex), sampled at every
       second position at ``rate_log`` 6, or of "bh" and two spaces, sampled at
       every fourth. Every sample of the run is a hit with four candidates in one
       bank. The target copies the reference from 400 bytes before the run, and its
       one sample before the run matches the whole copy but has its sure end only
       255 bytes on (``min_match`` 255). The run's hits fill both lane queues, the
       lookups behind the dispatch register hold the tags, and the ingress stops at
       about target byte 900 with no read outstanding. No beat moved for 55,296
       cycles at NoC latency 128 with the watchdog widened.
     - Serious
     - A match job keeps a lookup hit only while fewer than 8 hits were kept in the
       ``min_match`` positions before it, and takes it as a miss otherwise (function
       rule). Every kept hit of the oldest sample's window then has a place in one
       lane, so no miss waits behind a hit without one. The workload and every
       release 1.0 case keep their output.
     - Cases ``dense_pairs_copy`` and ``dense_quads_copy`` at NoC latency 128 and
       1,024, the run-only cases below, all checked against the model, and the
       model's self-test of the kept-hit window.
   * - D2
     - The same runs shared without the copy, at ``min_match`` 255 and 32. They do
       not stop, since each sample ends within 38 bytes, but every sample costs a read
       latency in a lane, so the match job runs at 0.01 to 0.44 bytes per cycle, and
       at NoC latency 1,024 no beat moves for more than the bench's 8,192 cycles.
     - Moderate
     - A sample with three or four candidates keeps the lines, bursts and candidate
       state of the sample before it in its lane when both have the same candidates,
       job and backward reach, and holds its ring at its first line until its compare
       nears the ring's end. A dense run then costs one read round trip, not one a
       sample. At NoC latency 1,024 the three cases that failed finish in 8,130,
       6,906 and 6,844 cycles, with at most 3,334 cycles without a beat.
     - Cases ``dense_pairs_255``, ``dense_quads_255``, ``dense_pairs_32`` and
       ``dense_quads_32`` at NoC latency 128 and 1,024.

Review of release 1.2
---------------------

Release 1.2 builds the lane changes of release 1.1 together: compact riders (T1), the
full-rate stream (T3) and growing openings with the lane choice (T5). Its plan was
reviewed against the budgets before any RTL, with the requirements, the whole plan, the
block's specification and release 1.1's run record in hand. The figures in the rows are
derived in the architecture plan, and the cases and runs that cover them run on the
release 1.2 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - ``edits_1024`` at 128-cycle reads, one run of 265 riders on one offset. A line
       holds its slot from its read's issue until its word enters the read-word queue,
       at least 133 cycles, and a 4-line burst is issued only when all four lines have
       a slot, so a stream at 16 bytes per cycle needs 33 + 4 = 37 slots. In a fixed
       half of 32 it settles near 13.9 bytes per cycle, the lag grows by about 150
       cycles (38 samples) over the case to about 82 samples, and the places that can
       hold a run (rider list 48, the stream's sample, the dispatch register, 24
       waiting lookups) run out.
     - Serious
     - Planned: the line slots shared out by reservation time, 37 to the stream and
       27 to the opening. Not built in release 1.2, which keeps two halves of 32. A
       stream in 32 slots runs below 16 bytes per cycle, its lag grows until the
       rider list fills, and that shows as the rider list's loss.
     - The derivation in the architecture plan, section *Reference reads*. Cases
       ``edits_1024`` (12.52) and ``workload`` (13.491) at NoC latency 128 at
       fc3ee54, and the lost-rate accounting by cause (rider list 3.22 and 1.95
       bytes per cycle) in the run record.
   * - U2
     - ``edits_1024`` at 128-cycle reads. The trial's order FIFO of 52 entries (16 full
       places, 32 riders and 4) still lost 6.82 bytes per cycle, and the costing kept
       22 entries. A lag of 50 to 53 samples needs about 68 entries, some 7,100 cells
       more at 4.4 cells per stored bit, with nothing named to pay for them.
     - Serious
     - Planned: each full sample's order entry carries a 6-bit count of the riders
       behind it. Built in release 1.2 as a count of the following samples of one
       lane and job, riders or not, made in the merger's arrival register, with the
       merger taking those samples' positions from their lane results. The order FIFO
       went from 68 entries to 20, and the order cause loses nothing on the
       workload and ``edits_1024``.
     - Case ``edits_1024`` against the model, case ``riders_fill_list`` (riders
       outrunning the rider list while the order FIFO has room) and case
       ``order_fills_first`` (the order FIFO filled with few riders). The merger
       asserts that each job end comes after exactly the samples its order entries
       counted.
   * - U3
     - The floorplan check holds the current synthesized netlist to 62% of the core
       within 2 points, a ceiling of 75,816 um2 of 118,463. About 135,000 cells reach
       it and 145,000 read about 65%, so every landing of the release would fail CI.
     - Serious
     - The 62% is the starting utilization from which the outline was derived at RTL
       freeze. The check holds the freeze netlist's area to it and the outline to that
       derivation, and it holds the current netlist to the release's ceiling of about
       67% of the fixed core as a separate figure.
     - The floorplan check, seen to fail once on a netlist above the ceiling and once
       on an outline that differs from the derivation. The area of the release 1.2
       netlist (143,154 cells at fc3ee54) was not read against the ceiling.
   * - U4
     - A stream at byte alignment 8 with a 4-line burst landing in cycles 0 to 3. A
       read-word queue of 2 words holds too few for the 5 beats that the stream
       compares before its next word arrives, and the beat that needs the third word
       waits 2 cycles. The plan's cycle model of the queue gives the same wait at
       every alignment, and 14.0 bytes per cycle with the stream's own bursts or 10.8
       with the openings' bursts at their paced maximum.
     - Minor
     - Planned: a 3-word queue and every burst at least 6 cycles apart. Built in
       release 1.2 as a word queue of 4 words, 2 per macro, because a queue of 1 word
       per macro deadlocked the bench, with only the opening bursts paced. The rule
       that no compare waits for a fill while the stream's next word is valid fails
       in this form, with waits of up to 7 cycles on the workload and more than 31 on
       ``finding1_long_match``. Only the weaker form is asserted: a step whose words
       are already in the word queue never waits for a fill.
     - The access budget per four cycles at every byte alignment in the architecture
       plan, section *Reference reads*, cases ``stream_alignments`` (copies at every
       residue modulo 32) and ``opening_while_stream``, and the lane's assertion of
       the weaker form.

Review of the release 1.2 specification
----------------------------------------

The revised plan of release 1.2 was reviewed again with only the requirements and the
plan in hand. Each finding was checked against the RTL before its fix. W2, W7 and W10
are gaps of the plan's text, since the RTL already behaves as the fix asks, and W9 needs
no fix. W3, W4, W5, W6 and W8 are fixed in the plan. The release 1.2 lane keeps
W3's rule in another form and does not build W8's. W1 is shown by a new test and stays open
as a listed miss, because its fix does not fit the release's area.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - ``rate_log`` 6, a 64-byte job whose beats 2 and 3 each have positions j and
       j + 8 sampled (35 and 43, 51 and 59) in four idle banks. Beat 3 is accepted a
       cycle after beat 2 but starts a sampler cycle late, and position 59 holds its
       result 12 cycles after its beat's acceptance. Beats with 9 and 10 samples in
       distinct banks give the same.
     - Serious
     - Open. The plan states the miss and its fix, a sampler that issues all 16
       requests of a beat in one cycle, costed at about 9,000 cells (1,300 um2),
       more than the release's headroom, so it is not built in this release. Release
       1.4 builds that sampler and closes the row (row L1).
     - ``make lookup-back-to-back`` (both jobs, positions and banks from the
       reference model), 12 cycles at ce4c5cc, listed in signoff/pending and run
       in CI.
   * - W2
     - Match job A of 4,096 bytes followed by job B without a config beat. A's
       frontier of about 4,000 would drop B's samples from position 31 on if the
       frontier were a bare position.
     - Moderate
     - Plan text only. The merger already sends ``frontier_job`` with the frontier,
       a lane drops only samples of that job, and the merger's retirement behind
       a kept sample stops at the job end entry. The plan now defines the frontier
       as a job and a position.
     - Cases ``lane_job_boundary`` (B's early sample on the offset of A's last
       one, below A's frontier) and ``crowded_job_ends``.
   * - W3
     - ``edits_1024``, one run of 265 riders behind one full sample. A 6-bit count
       read as a running total wraps to 9, and the rider list and the order FIFO
       then disagree.
     - Moderate
     - Fixed in the plan. A rider count is the riders written and not yet taken,
       at most 48. The hit order adds and the merger subtracts, both in one cycle
       if need be, the count moves with its entry into the kept register, and an
       entry is left only at zero with a later entry written. Not built in this
       form. An order entry counts the following samples of its lane, up to 63 in 6
       bits, a further sample starts a new entry, and the count only rises while the
       entry waits in the arrival register, so it never wraps.
     - Cases ``edits_1024``, ``riders_fill_list`` and ``order_fills_first`` against
       the model, with the merger's assertion that each job end comes after exactly
       the samples its order entries counted.
   * - W4
     - ``four_copies`` with the candidates split two per lane. Each macro is busy in
       every cycle, the shared 3-word queue stalls about 2 cycles per burst, so the
       bound is 12.8 and not the target's 13.9, and the split was not costed.
     - Moderate
     - Fixed in the plan. The target is the bound of the lane as built, about 3.7,
       the split's bound of 12.8 is derived, and its cost (about 1,350 cells for the
       split, 1,130 for the second register, the aligner and compare not yet
       costed) is set against the area ceiling. The split is not built in this
       release.
     - Case ``four_copies``, still listed at 3.67 in signoff/pending.
   * - W5
     - 160,000 cells at the frozen netlist's average cell of 0.1455 um2 take about
       23,290 um2, which with the macros is 68.0% of the fixed core, over the 67%
       ceiling. The freeze section called 16,211 um2 the area after the scan swap.
     - Moderate
     - Fixed in the plan. The budget is 22,152 um2 of synthesized cells before the
       scan swap (about 152,000 average cells), and 145,000 cells leave about
       1,050 um2. The 160,000 figure is gone, the freeze wording says before the
       swap, and the units table gives release 1.1's unit synthesis counts.
     - The floorplan check's netlist utilization on each step's synthesized
       netlist.
   * - W6
     - The top uses its 2% share at the feed points above the sensor, and the
       sensor pins see 12.6 + 3 mV, 2.5% of the supply, while a check against
       12.6 mV passes.
     - Moderate
     - Fixed in the plan and the integration notes. The block's share at the
       sensor pins is 1% (0.92% measured in release 1.1), and the top's drop at the
       feed points above the sensor must stay within the other 1%. The sensor check
       now holds the block to 1%.
     - ``make sensor-ir``, not yet run at the new limit.
   * - W7
     - A reset with a lane's burst outstanding. Read literally, ``m_axi_rready``
       stays low through the discard window and the stale beats land in the first
       new burst. The plan gave no rule for a withdrawn ``m_axi_arvalid`` or a
       partly received ``sw_`` packet.
     - Moderate
     - Plan text only. The RTL holds ``m_axi_rready`` low in reset and high from the
       first cycle after it, and discards every beat of the 1,024-cycle window. The
       plan now states each port's behaviour, with the NoC port and the short-window
       matcher reset together with the block.
     - Cases ``reset_midtraffic`` and ``reset_prefetch`` (reads outstanding at the
       reset at NoC latency 1,000, then whole jobs).
   * - W8
     - NoC latency 128. The stream's 37 slots leave it 3 cycles of slack per burst,
       and two opening bursts issued 6 and 12 cycles after a stream burst push the
       next one 2 to 5 cycles late.
     - Minor
     - Fixed in the plan. An opening burst is issued only when the stream's next
       burst cannot be ready within 6 cycles, the openings get one burst in 16
       cycles, and the accounting counts pacing waits apart from NoC waits. Not
       built. The release 1.2 lane paces only the opening bursts, at 2 cycles per
       line of the burst before, and takes the stream's and the openings' bursts in
       turn, because pacing every burst made the compare's waits longer.
     - Open. Cases ``opening_while_stream`` and ``workload`` with the lost-rate
       accounting, whose lane table counts the fill waits of each lane without
       telling pacing from NoC waits.
   * - W9
     - A config beat right behind an insert job whose last beat has no sample.
     - Minor
     - None needed. R follows the job's last insert: 263 cycles without a sample,
       267 with the last sample two beats before the last beat (architecture plan,
       section *Jobs and settings*).
     - Case ``setup_behind_insert_end`` (267 cycles, checked by the testbench).
   * - W10
     - In scan shift every clock gate is open and ``pm_clk`` follows ``clk``, so a
       16-cycle spacing assertion would fail in the scan shift simulation.
     - Minor
     - Plan text only. The assertion is in the top-level testbench, which holds
       ``test_mode`` low, and the scan shift bench has none. The plan now limits the
       rule to functional mode, and the shift constraints already define ``pm_clk``
       as ``clk`` divided by 1.
     - The top-level testbench in every run.

Review of release 1.3
---------------------

Release 1.3 changes no function. It mends the hand-off timing model that the Liberty
check of release 1.2 found optimistic, checks the unit clock gates that the specification
now bounds, and tries a bench case on every mutant survivor. The release plan was reviewed
with the requirements, the whole plan and the clock gating, ingress, merger and testbench
sources in hand, which gave X1 to X6. Rows H1, H2 and S4 to S94 are the faults of release
1.2 that the release answers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.2's slow timing model gives ``in_tvalid`` a falling setup of -42.41 ps,
       and the block's flat timing -31.93 ps (10.48 ps optimistic, 6.74 typical, 5.13
       fast, against 2 ps). The flat path runs through the slot count's full adder,
       from carry-in to the carry output and through the cell's carry-to-sum arc to the
       sum. The model writer leaves that arc out, and takes the next path, which ends at
       ``write_first`` (-42.64 ps flat).
     - Serious
     - The slot count steps by table, so no full adder is left on the port's paths.
       The writer's fault is shown on a one-adder case (``make handoff-writer-case``,
       33 to 36 ps optimistic on each falling setup) and listed as a weakness.
     - The Liberty check at every corner on the release layout, and every bench case.
   * - H2
     - Nothing checked that a unit clock gate closes. A gate held open by its test pin
       or by a stuck idle flag spends the idle power that the requirements budget, and
       survivors 20 and 4 are such faults.
     - Serious
     - The specification bounds each unit gate's closing from an idle event at the
       ports (*Clocks, resets and modes*, gate closing), and the project's clock gate
       check holds the RTL and both netlists to it.
     - ``make clock-gate-check`` in CI and in ``make signoff``, and its self-test,
       which fails on survivors 20 and 4 and on every bound one cycle short.
   * - S4
     - Survivor 4, ``ord_valid_q`` stuck at 1 in the hit order's idle flag. It only
       keeps the table's clock open, which no port shows.
     - Minor
     - None in the design. The row keeps its 'tool:' reason, and the clock gate check
       stands in.
     - The clock gate check's self-test on an RTL copy (all five gates fail).
   * - S6
     - Survivor 6, the merger's lower bound of 2 instead of 0 for the cycle after a job
       end. A record at byte 1 or 2 can pass a match from byte 0 or 1, which is at
       least ``min_match`` long and overlaps it, and the merger keeps the longer of the
       two, the record on a tie, in either order.
     - Minor
     - None. The row keeps the case tried and the reason from the RTL.
     - Case ``record_behind_job_end``, which reaches the mutant's window in two jobs
       (record longer, match longer) and passes on it.
   * - S15
     - Survivor 15, bank 24's macro clock inverted. Every register that takes the
       bank's read data takes it after a read of the same row as the read before, and
       nothing takes the data of the one read that follows a read of another row.
     - Minor
     - None. The row keeps the case tried and the reason from the RTL.
     - Case ``bank24_hit_then_miss``, eight pairs of lookups on bank 24 in consecutive
       cycles, which passes on the mutant.
   * - S20
     - Survivor 20, the test enable of lane 1's gate stuck at 1. The command's
       set-aside proof of this kind ends undecided under its fixed CPU limit.
     - Minor
     - None in the design. The row keeps its 'tool:' reason, and the clock gate check
       stands in.
     - The clock gate check's self-test on an RTL copy and on both netlists (lane 1
       fails alone).
   * - S27
     - Survivor 27, a lane's start search through invalid entries after reset.
     - Minor
     - None. The row keeps the reason of X3.
     - The row in signoff/pending.
   * - S94
     - Control survivor 94, a sample into the lane queue always through the held
       place. It moves timing only.
     - Minor
     - None. The row keeps its timing-only reason.
     - The row in signoff/pending.
   * - X1
     - A clock gate check inside the bench would reach into the design, and the bench's
       twelve runs are used. Lane 1's gate has a hierarchical name in the RTL and a flat
       escaped one in the netlists, where the inferred gates and the sensor gate are the
       same cell, and a gated clock sampled at the falling edge is always low.
     - Serious
     - The check is one of the project's own scripts, bound beside the bench as the
       lost-rate accounting is. It finds the gates by a query on each view, fails
       unless it finds exactly the five unit gates and the sensor gate, judges the unit
       gates only, and counts rising edges of each gated clock.
     - The clock gate check and its self-test.
   * - X2
     - An idle run has no job after reset, yet every gate runs through the table clear
       (about 1,030 cycles with ``in_tready`` low), and a clearing configuration beat
       does the same for about 260 cycles. Idle ports also show up to 5 cycles before a
       match job's last sequence leaves, while the merger still sends it.
     - Serious
     - Idle starts at an event at the ports, with ``in_tready`` high, no beat offered,
       no read outstanding, and every match job's last sequence sent, and the count
       restarts when ``rst_n`` falls. Each bound counts from that event (4 cycles for
       every unit gate).
     - The clock gate check on the idle case and the workload, which reach every bound
       exactly, and the self-test with bounds one cycle short.
   * - X3
     - Survivor 27's planned case cannot fail. The stale entries resolve by cycle 648
       without a read, ``in_tready`` cannot rise before the 1,024-cycle window ends,
       and the bench already offers the first beat in the first cycle after every reset.
     - Serious
     - No case is spent on it. The row keeps this reason.
     - The row in signoff/pending.
   * - X4
     - Two reads of bank 24 in a row do not show survivor 15 by themselves. An insert
       never reads a bank in two consecutive cycles, and two samples of one copy find
       the same candidate.
     - Serious
     - A match job built in the model with the mutant's effect applied, in which sample
       A hits a copy that ends before sample B's window and sample B misses.
     - Case ``bank24_hit_then_miss``. It does not catch survivor 15 (row S15).
   * - X5
     - The planned case for survivor 6 misses the mutant's one-cycle window, since
       positions restart at each job.
     - Serious
     - Match job n's end is taken while job n + 1's first record waits in the record
       FIFO, with no match queued, and then a match from byte 0 overlaps that record.
     - Case ``record_behind_job_end``. It does not catch survivor 6 (row S6).
   * - X6
     - ``in_tvalid`` also reaches ``write_slot``, ``write_first``, ``closed`` and
       ``in_tready``, so mending ``held`` alone may move the worst input path, and the
       beat after a configuration beat must still be refused in the same cycle.
     - Minor
     - Every endpoint of the port was compared in the flat timing before and after the
       change, the refusal path is unchanged, and the mutant draw in the ingress was
       read again.
     - The Liberty check at every corner, and the configuration cases.

Review of release 1.4
---------------------

Release 1.4 closes the back-to-back lookup latency miss that releases 1.2 and 1.3
listed. The sampler issues every request of a stored beat in one cycle, the tags are
sized from the bank queue entries, and the specification states once which lookups the
limit of 11 cycles covers. The sampler plan was reviewed against the requirements and
the specification as built, which gave five findings, Y1 to Y5. Row L1 is the miss that
the release answers, and rows P1 to P3 were found by a probe, by the random run and while building a
mutant's case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Back-to-back beats that each need two sampler cycles, because positions j
       and j + 8 share a request slot or a beat has more than 8 samples in distinct
       idle banks. The later beat's second-cycle lookups hold their results 12
       cycles after its acceptance, against 11 (row W1).
     - Serious
     - The sampler has one request register per beat position and a 16-input
       select in front of each bank's request register, so such a beat issues in
       one cycle.
     - ``make lookup-back-to-back``, 10 cycles in both jobs.
   * - Y1
     - A match job on a repeated 16-byte pattern with position j sampled sends
       every beat's sample to one bank. Beat 3 has a credit but waits while the
       bank holds beat 2's result, and it holds its own result 19 cycles after
       acceptance. A rule of "same bank within one beat, or no credit" counts it,
       and about 7% of lookups on random data at 1/64 are such.
     - Serious
     - A bank conflict is a request that finds its bank not idle (a request
       queued, a read under way or a result held). Every lookup bench takes this
       one rule from its model of the bank state.
     - ``make lookup-random``, and its self-test, which excludes a conflicted
       lookup and counts a clean one.
   * - Y2
     - Lookups queued behind an excluded conflict were still counted. Beat A waits
       up to 10 cycles for a bank credit, and beat B, accepted a cycle later with
       one sample in an idle bank, waits in the in-order sampler and holds its
       result near cycle 20.
     - Serious
     - The specification excludes exactly the lookups whose issue waits behind an
       excluded one, in their own beat or in an earlier beat still in the sampler.
       No register stage was added on the request bus.
     - ``make lookup-random``, which reports the cause of each exclusion.
   * - Y3
     - The tags were derived from a wrong retire rate and case. The hit order
       retires one lookup every two cycles, and thirteen consecutive match beats of
       two samples each in 26 distinct banks issue about 24 tags while about 3
       retire. With 32 tags and a reserve for a 10-sample beat, beat 13's second
       lookup takes 12 cycles with no conflict.
     - Moderate
     - 64 tags sized from the bank queue entries, with the reason from the RTL that
       a lookup never waits for a tag. Job ends take no tag, and the reserve of 8
       free tags is gone.
     - Case ``thirteen_beats`` in ``make lookup-back-to-back``, and
       ``make lookup-random``. On the release 1.3 sampler, with the lanes always
       ready, the case measured 10, so it does not show the reserve's slip.
   * - Y4
     - The cost left out the hit order's write side, which placed each lookup by
       ``tag[2:0]``. With 16 lookups in a cycle, tags t and t + 8 share a place.
     - Moderate
     - The write side has 16 places by ``tag[3:0]``. The fields that a beat's
       requests share cross once, so the hit order's request bus does not double.
       Unit synthesis gives the hit order 1,630 more cells and 336.5 um2 more.
     - The lookup benches with 16-sample beats (``make lookup-test``). The
       congestion map and global-route overflow of the placed trials g1 to g10
       (runs table), which moved the bank request registers, the sampler's pick
       loop and the row channel, and of the release run f11.
   * - Y5
     - The planned new case passes on release 1.3. A single-cycle beat directly
       behind a two-cycle beat issues at 11 there, and the miss needs two
       two-cycle beats in a row, which the back-to-back case builds.
     - Moderate
     - The back-to-back case is the failing case. Case ``behind_three`` puts a
       sampled beat behind three two-cycle beats, and the random run reports the
       cause of every failing lookup and fails on the release 1.3 sampler.
     - ``make lookup-back-to-back`` and ``make lookup-random-selftest``. On the
       release 1.3 sampler ``shared_slots`` measures 12 and ``behind_three`` 13,
       and the random run names 197 counted lookups over 11 cycles.
   * - P1
     - Found by a probe of the new sampler. A match job's end took a sampler cycle
       of its own after the last beat's lookups, so back-to-back 32-byte match
       jobs, each sampled once in a bank of its own, held their results 11, 11, 12
       and 13 cycles after acceptance.
     - Serious
     - The job end leaves with the last requests of its beat, its tag count raised
       by the lookups issued with it.
     - The probe's jobs give 11, 10, 10 and 10. ``make lookup-random``, whose
       jobs follow one another.
   * - P2
     - Found by the random run. A beat that the ingress keeps in its port register
       after accepting it, because the sampler is full behind excluded lookups,
       four match jobs are in flight, or a lane or the history guard holds the
       port, enters the hash late, and one lookup counted at 11.
     - Moderate
     - The specification excludes such a beat's lookups (rule 3 of *What the limit
       covers*), since the limit is that of the lookup path and the port's flow
       control lies outside it. The requirements name only bank conflicts, so the
       rule is an interpretation and is listed.
     - ``make lookup-random``, which counts 53 such lookups in 20,849.
   * - P3
     - Found while building the case for control survivor 109. Case
       ``resumed_rounds`` (64 copies, each broken by a block from elsewhere and
       resumed at its offset) passes at NoC latency 32, but at 128 one resumed
       copy's rider returns no match (sequence 74 gives literals for a 519-byte
       match), and at 1,024 the case stops for 8,192 cycles at 17,484 of 28,495
       beats. Release 1.3's RTL fails both in the same places.
     - Moderate
     - Release 1.5, row Q1.
     - Case ``resumed_rounds`` at latency 32 in run 10, and ``make
       resumed-slow-noc`` at 128 and 1,024.

Faults of release 1.4 mended in release 1.5
-------------------------------------------

Release 1.5 mends six ways in which release 1.4 broke the sequence stream's rule that
read latency, the NoC's order, backpressure and the choice of lane never change it and
that every wait ends. Each was found on legal input and traced to its cause in the RTL.
Each row's case fails on release 1.4 and passes on release 1.5. Row P3 of release 1.4
is the fault of row Q1: case ``resumed_rounds`` passes at NoC latencies 128 and 1,024
with the mend of Q1 alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A lane streams one offset while its waiting queue entries are riders, so the
       opening goes to the held sample. In the cycle in which it is opened, that
       sample moves into the queue. The opening stays marked as the held place's, and
       the next full sample through the held place starts on the other offset's
       lines: a lost match (ten copies back to back, the last 250-byte match sent as
       literals), late or short matches, or a stop for good.
     - Serious
     - The held sample is opened only while waiting riders or a full queue keep it
       in the held place, so it never moves into the queue in the cycle of its
       opening; a later move re-points the opening to its queue entry.
     - Cases ``held_opening_moved`` and ``held_opening_stop``, and ``make
       resumed-slow-noc``.
   * - Q2
     - Jobs four apart share a 2-bit job number. A sample of job J + 4 on the offset
       of job J's last run was taken as a rider of that run and rode on job J's
       paused stream (a match from position -93 past the job's end, the merger's
       order assertion), and the hit order chose a lane by job J's run.
     - Serious
     - The lane history reports each match job's first beat and number; the lane
       queue then forgets the last sample and the paused stream of that number, and
       the hit order ends every lane's run at each job end. Every other compare of
       a 2-bit job number in the lanes, the hit order and the merger was read and
       holds only state of live jobs.
     - Cases ``rider_job_reuse`` and ``rider_list_job_reuse``.
   * - Q3
     - Dropped samples were folded into, or retracted into, the trail of the queue's
       last entry when that entry belonged to an earlier job. The merger's record
       bound then followed the earlier job's window start and passed a record before
       an earlier, longer match, which replaced it: the record was lost.
     - Serious
     - A fold or a retraction needs the entry's job to equal the dropped sample's.
       Otherwise the rider moves into the queue and is dropped there.
     - Case ``trail_other_job``.
   * - Q4
     - A rider that takes over a stream with bursts in flight books its lines into
       ring slots that the stream's late bursts still fill. The late fill marks the
       slot valid again and the compare reads the older line's bytes: no match or a
       short one (an edit every 1,024 bytes at NoC latency 128, and a stream broken
       by error lines).
     - Serious
     - Each slot has a flag for a burst still due to fill it, set at the burst's
       issue and cleared by its fill or a cycle after its drop. A burst is issued
       only into slots without the flag. Two assertions hold it.
     - Cases ``ride_bursts_in_flight`` and ``ride_error_lines``.
   * - Q5
     - In a match job longer than 2^24 - ``ref_len`` bytes, the reference end counted
       in target positions passed 2^24 and wrapped below the beat, so no reference
       byte was usable: every such copy was lost.
     - Serious
     - A reference end at or above 2^24 is taken as past every beat of the job.
     - ``make unit-lane-scan``, at window starts near 2^23 and 2^24 and a copy to
       the job's last byte.
   * - Q6
     - A lane's outstanding lines were counted from the read's grant inside the
       block, before the address handshake, so a stray beat with that ID in between
       was taken as the read's first line.
     - Minor
     - The count starts in the cycle after the address handshake, from the port's
       own registers, so a beat in or before the handshake cycle is discarded.
     - ``make unit-axi-read``, with stray beats of both IDs at the grant, between
       grant and handshake and in the handshake cycle.
