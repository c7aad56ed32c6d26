// Sample picker and request issue
module ldm_sampler
  import ldm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // hash stream
  input  logic                     ing_valid,
  input  logic                     hsh_valid,
  input  logic [16*32-1:0]         hsh_hash,
  input  logic [15:0]              hsh_sample,
  input  logic [1:0]               hsh_kind,
  input  logic                     hsh_first,
  input  logic                     hsh_last,
  input  logic [POS_W-1:0]         hsh_pos,
  input  logic [4:0]               hsh_count,
  input  logic [BEAT_W-1:0]        hsh_beat,
  output logic                     smp_room,

  // bucket requests, one per beat position
  output logic [REQUESTS-1:0]           req_valid,
  output logic                          req_insert,
  output logic [REQUESTS*5-1:0]         req_bank,
  output logic [REQUESTS*8-1:0]         req_row,
  output logic [REQUESTS*CHECK_W-1:0]   req_check,
  output logic [REQUESTS*TAG_W-1:0]     req_tag,
  output logic [BLOCK_W-1:0]            req_block,
  output logic [BLOCK_W-1:0]            req_last_block,
  output logic [BEAT_W-1:0]             req_beat,
  output logic [1:0]                    req_job,
  input  logic [BANKS-1:0]              tbl_room,

  // job ends, tags and progress
  output logic                     smp_end_valid,
  output logic [TAG_W:0]           smp_end_tag,
  output logic [POS_W-1:0]         smp_end_len,
  output logic [1:0]               smp_end_job,
  input  logic                     ord_release,
  output logic                     smp_scan_valid,
  output logic [POS_W-1:0]         smp_scan_pos,
  output logic [1:0]               smp_scan_job,

  output logic                     smp_idle
);

  localparam int BYTES = 16;
  localparam int RING = 8;
  localparam int RING_W = $clog2(RING);
  localparam int TAGS = 1 << TAG_W;
  localparam int HASH_STAGES = 4;
  localparam int DEPTH = 2;
  localparam int AFTER_W = 4;

  typedef logic [23:0] key_t;

  typedef struct packed {
    logic                    insert;
    logic                    first;
    logic                    last;
    logic [4:0]              count;
    logic [BYTES-1:0]        sample;
    key_t [BYTES-1:0]        key;
  } beat_t;

  // Count the samples below each position a nibble at a time, which keeps the count to a few
  // small adders instead of a chain of sixteen.
  function automatic logic [BYTES-1:0][3:0] ranks_of(input logic [15:0] bits);
    logic [2:0][2:0] nibble;
    logic [3:0][3:0] below;
    for (int n = 0; n < 3; n++)
      nibble[n] = 3'(bits[4*n]) + 3'(bits[4*n+1]) + 3'(bits[4*n+2]) + 3'(bits[4*n+3]);
    below[0] = '0;
    below[1] = 4'(nibble[0]);
    below[2] = 4'(nibble[0]) + 4'(nibble[1]);
    below[3] = 4'(nibble[0]) + 4'(nibble[1]) + 4'(nibble[2]);
    for (int n = 0; n < 4; n++) begin
      ranks_of[4*n] = below[n];
      ranks_of[4*n+1] = below[n] + 4'(bits[4*n]);
      ranks_of[4*n+2] = below[n] + 4'(bits[4*n]) + 4'(bits[4*n+1]);
      ranks_of[4*n+3] = below[n] + 4'(bits[4*n]) + 4'(bits[4*n+1]) + 4'(bits[4*n+2]);
    end
  endfunction

  // Take the incoming beat
  beat_t incoming;

  always_comb begin
    incoming.insert = hsh_kind == 2'd1;
    incoming.first = hsh_first;
    incoming.last = hsh_last;
    incoming.count = hsh_count;
    incoming.sample = hsh_sample;
    for (int j = 0; j < BYTES; j++)
      incoming.key[j] = hsh_hash[32*j+:24];
  end

  // Beat storage
  // A beat with samples, or one that starts or ends a job, is written once into a ring of
  // eight beats and stays there until it is finished. The pick reads the current beat's banks
  // and flags from one of two registers of their own, and the request fields from the ring.
  // The pick never waits on hsh_*.
  beat_t [RING-1:0]               ring;
  logic  [RING-1:0][AFTER_W-1:0]  after;
  logic  [RING_W-1:0]             write_ptr;
  logic  [RING_W-1:0]             read_ptr;
  logic  [RING_W-1:0]             read_next;
  logic  [RING_W-1:0]             newest;
  logic  [RING_W:0]               fill;
  logic  [BYTES-1:0][7:0]         stored_row;
  logic  [BYTES-1:0][CHECK_W-1:0] stored_check;
  logic  [BYTES-1:0][3:0]         pending_rank;
  logic  [4:0]                    pending_count;

  logic  [BYTES-1:0][4:0]         current_bank;
  logic                           current_insert;
  logic                           current_first;
  logic                           current_last;
  logic  [4:0]                    current_count;
  logic                           current_valid;
  logic  [15:0]                   current_pending;

  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      stored_row[j] = ring[read_ptr].key[j][23:16];
      stored_check[j] = ring[read_ptr].key[j][CHECK_W-1:0];
    end
  end
  assign pending_rank = ranks_of(current_pending);
  assign pending_count = 5'(pending_rank[BYTES-1]) + 5'(current_pending[BYTES-1]);
  assign read_next = read_ptr == RING_W'(RING - 1) ? '0 : read_ptr + 1'b1;
  assign newest = write_ptr == '0 ? RING_W'(RING - 1) : write_ptr - 1'b1;

  // Count beats without samples instead of storing them
  // A beat with no sample that neither starts nor ends a job is counted into the newest stored
  // beat, which passes it on to the position counts when it is finished. With nothing stored
  // it goes to those counts at once. It is stored after all when the newest beat's count is
  // full. Such beats need no sampler cycle, so the ring catches up after a slow beat.
  logic plain;
  logic direct;
  logic attach;
  logic store;
  logic attach_current;

  assign plain = hsh_valid && hsh_sample == '0 && !hsh_first && !hsh_last;
  assign direct = plain && fill == '0;
  assign attach = plain && fill != '0 && after[newest] != '1;
  assign store = hsh_valid && !direct && !attach;
  assign attach_current = attach && fill == (RING_W + 1)'(1);

  // Count the beats still inside the hash
  // The ingress uses smp_room in the cycle it issues, so the room covers every beat in the
  // first three hash stages and the one issued now. The beat at the hash output is already
  // known, and it counts only when it is stored.
  logic [HASH_STAGES-2:0] in_flight;
  logic [2:0]             in_flight_count;

  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= '0;
    else
      in_flight <= {in_flight[HASH_STAGES-3:0], ing_valid};
  end

  always_comb begin
    in_flight_count = 3'(store);
    for (int s = 0; s < HASH_STAGES - 1; s++)
      in_flight_count = in_flight_count + 3'(in_flight[s]);
  end

  assign smp_room = 4'(fill) + 4'(in_flight_count) < 4'(RING);

  // Number the lookups
  // A lookup holds a queue entry of its bank from its issue until its result is taken, and
  // the hit order frees its tag before the bank returns that entry, so the tags out never
  // exceed the 64 queue entries and a lookup never waits for a tag. Job ends take no tag. The
  // count keeps one bit above the tag, which the hit order needs to place a job end. Tags on
  // req_* in this cycle are not yet in outstanding.
  logic [TAG_W:0]              outstanding;
  logic [4:0]                  presented;
  logic [TAG_W:0]              cursor;
  logic [TAG_W:0]              next_tag;

  always_comb begin
    presented = '0;
    for (int k = 0; k < REQUESTS; k++)
      presented = presented + 5'(req_valid[k] && !req_insert);
  end

  assign next_tag = cursor + (TAG_W + 1)'(presented);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      cursor <= '0;
    end
    else begin
      outstanding <= outstanding + (TAG_W + 1)'(presented) - (TAG_W + 1)'(ord_release);
      cursor <= next_tag;
    end
  end

  // Count the free entries of each bank queue
  // Each request takes one of its bank's two queue entries, and the bank returns the entry on
  // tbl_room when it lets the request go. The returns are registered on arrival and counted a
  // cycle later. The credits leave out the requests of the last two cycles: those of the cycle
  // before are in used_q, and those on req_* now in used, which is registered by bank beside the
  // pick, so the room of a sample is a select among flops.
  logic [BANKS-1:0]      freed_q;
  logic [BANKS-1:0]      used;
  logic [BANKS-1:0]      used_q;
  logic [BANKS-1:0][1:0] credit_q;
  logic [BANKS-1:0][1:0] credit_next;
  logic [BANKS-1:0]      room_free_q;
  logic [BANKS-1:0]      room_taken_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      credit_next[bank] = credit_q[bank] + 2'(freed_q[bank]) - 2'(used_q[bank]);
  end

  // Decide each bank's room a cycle ahead
  // The room with and without a request to the bank on req_* follows from the credits and
  // the requests of the cycle before alone, so both are registered and the pick only selects
  // one by its compare with req_*.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= {BANKS{2'(DEPTH)}};
      freed_q <= '0;
      used_q <= '0;
      room_free_q <= '1;
      room_taken_q <= '1;
    end
    else begin
      credit_q <= credit_next;
      freed_q <= tbl_room;
      used_q <= used;
      for (int bank = 0; bank < BANKS; bank++) begin
        room_free_q[bank] <= credit_next[bank] == 2'd2 || (credit_next[bank] == 2'd1 && !used[bank]);
        room_taken_q[bank] <= credit_next[bank] == 2'd2 && !used[bank];
      end
    end
  end

  // Pick from the current beat
  logic [15:0]      issue;
  logic [15:0]      remaining;
  logic             all_issued;
  logic [15:0]      room;
  logic [BANKS-1:0] room_now;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      room_now[bank] = used[bank] ? room_taken_q[bank] : room_free_q[bank];
    for (int j = 0; j < BYTES; j++)
      room[j] = room_now[current_bank[j]];
  end

  ldm_sample_pick u_pick (
    .bank       (current_bank),
    .pending    (current_pending),
    .room       (room),
    .issue      (issue),
    .remaining  (remaining),
    .all_issued (all_issued)
  );

  // Finish the current beat
  // A match job's last beat ends with the job-end entry, which carries the tag count after the
  // job's last lookup. It goes with the beat's last requests, so a job end costs no sampler
  // cycle and short jobs in a row do not slip. An empty beat register has no pending samples,
  // so it issues nothing.
  logic complete;
  logic end_fire;

  assign complete = current_valid && all_issued;
  assign end_fire = complete && !current_insert && current_last;

  // Load the next beat
  // The beat after the current one is the next in the ring, or the one arriving on hsh_* when
  // the ring holds no other.
  beat_t next_beat;
  logic  next_valid;
  logic  advance;

  assign advance = !current_valid || complete;
  assign next_valid = (current_valid && fill > (RING_W + 1)'(1)) || store;
  assign next_beat = current_valid && fill > (RING_W + 1)'(1) ? ring[read_next] : incoming;

  // Hold the current and the next beat's banks and flags in two registers
  // A register loaded when its beat becomes current would take its enable from the pick's
  // result, and synthesis gates such a group near the clock root, where the enable is due a
  // tree latency early. The register that is not current therefore takes the next beat as soon
  // as it is known, by an enable from registers and the ring count, and becoming current only
  // flips held_current.
  typedef struct packed {
    logic                  insert;
    logic                  first;
    logic                  last;
    logic [4:0]            count;
    logic [BYTES-1:0][4:0] bank;
  } held_t;

  // The select is kept in four equal copies, one for each group of four banks, so that it
  // reaches the 89 multiplexers without a buffer tree in front of the pick.
  localparam int SELECTS = 4;

  held_t [1:0]         held;
  logic [SELECTS-1:0]  held_current;
  logic                held_ready;
  logic [1:0]          held_load;

  always_comb begin
    for (int h = 0; h < 2; h++)
      held_load[h] = held_current[0] != 1'(h) && !held_ready && next_valid;
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (held_load[h]) begin
        held[h].insert <= next_beat.insert;
        held[h].first <= next_beat.first;
        held[h].last <= next_beat.last;
        held[h].count <= next_beat.count;
        for (int j = 0; j < BYTES; j++)
          held[h].bank[j] <= next_beat.key[j][15:11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_current <= '0;
      held_ready <= 1'b0;
    end
    else begin
      for (int c = 0; c < SELECTS; c++)
        held_current[c] <= held_current[c] ^ (advance && next_valid);
      held_ready <= !advance && (held_ready || next_valid);
    end
  end

  assign current_insert = held[held_current[0]].insert;
  assign current_first = held[held_current[0]].first;
  assign current_last = held[held_current[0]].last;
  assign current_count = held[held_current[0]].count;

  always_comb begin
    for (int j = 0; j < BYTES; j++)
      current_bank[j] = held[held_current[j / 4]].bank[j];
  end

  // The free place at write_ptr takes every arriving beat, so the wide write enable does not
  // wait on the decision to keep it.
  always_ff @(posedge clk) begin
    for (int e = 0; e < RING; e++) begin
      if (hsh_valid && write_ptr == RING_W'(e))
        ring[e] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RING; e++) begin
      if (store && write_ptr == RING_W'(e))
        after[e] <= '0;
      else if (attach && newest == RING_W'(e))
        after[e] <= after[e] + 1'b1;
    end
  end

  // Form both ring counts ahead, so the pick's result only selects
  logic [RING_W:0] fill_kept;
  logic [RING_W:0] fill_less;

  assign fill_kept = fill + (RING_W + 1)'(store);
  assign fill_less = fill_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_pending <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end
    else begin
      if (advance) begin
        current_valid <= next_valid;
        current_pending <= next_valid ? next_beat.sample : '0;
      end
      else begin
        current_pending <= remaining;
      end
      if (store)
        write_ptr <= write_ptr == RING_W'(RING - 1) ? '0 : write_ptr + 1'b1;
      if (complete)
        read_ptr <= read_next;
      fill <= complete ? fill_less : fill_kept;
    end
  end

  // Track job position, match beat and match job
  // Every beat passes here in order, so the block (position / 16) and the global match-beat
  // number are counted again here instead of being stored with each beat. A finished beat
  // also passes on the beats counted into it, one more when one joins it in this cycle.
  logic [BLOCK_W-1:0] block_next;
  logic [BLOCK_W-1:0] current_block;
  logic [BLOCK_W-1:0] passed;
  logic [BEAT_W-1:0]  beat_next;
  logic [1:0]         job;
  logic               open_match;

  assign current_block = current_first ? '0 : block_next;
  assign passed = BLOCK_W'(1) + BLOCK_W'(after[read_ptr]) + BLOCK_W'(attach_current);

  // Count on every cycle, by zero when nothing passes
  // Both counts load in every cycle and the pick's result only selects between sums formed
  // beforehand. An enable would put the pick in front of a clock gate near the root.
  logic [BLOCK_W-1:0] block_done;
  logic [BLOCK_W-1:0] block_skip;
  logic [BEAT_W-1:0]  beat_done;
  logic [BEAT_W-1:0]  beat_skip;

  assign block_done = current_block + passed;
  assign block_skip = block_next + BLOCK_W'(direct);
  assign beat_done = beat_next + (current_insert ? '0 : BEAT_W'(passed));
  assign beat_skip = beat_next + BEAT_W'(direct && hsh_kind == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_next <= '0;
      beat_next <= '0;
      job <= '0;
      open_match <= 1'b0;
    end
    else begin
      block_next <= complete ? block_done : block_skip;
      beat_next <= complete ? beat_done : beat_skip;
      if (complete)
        open_match <= !current_insert && !current_last;
      else if (direct)
        open_match <= hsh_kind == 2'd2;
      if (end_fire)
        job <= job + 1'b1;
    end
  end

  // Register the requests
  // Request k carries position k. The window start is t = p - 31 with p = 16 * block + k, so
  // it lies in block - 2 at offset k + 1, and in block - 1 at offset 0 for position 15. A beat
  // issues its samples in position order, so the samples issued before are exactly those
  // below the first pending one, and their tags were all presented by the cycle after. The
  // next free tag plus the rank among the pending samples is therefore the lookup's tag. An
  // insert takes no tag, so its field is not read.
  always_ff @(posedge clk) begin
    if (rst)
      req_valid <= '0;
    else
      req_valid <= issue;
  end

  // Note the banks of the requests by bank
  // The banks of the current beat are decoded from the held registers ahead of the pick, so
  // only the issue flags gate the decode.
  logic [BYTES-1:0][BANKS-1:0] bank_hot;

  always_comb begin
    for (int j = 0; j < BYTES; j++)
      bank_hot[j] = BANKS'(1) << current_bank[j];
  end

  always_ff @(posedge clk) begin
    if (rst)
      used <= '0;
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic taken;
        taken = 1'b0;
        for (int j = 0; j < BYTES; j++)
          taken = taken || (issue[j] && bank_hot[j][bank]);
        used[bank] <= taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQUESTS; k++) begin
      req_bank[5*k+:5] <= current_bank[k];
      req_row[8*k+:8] <= stored_row[k];
      req_check[CHECK_W*k+:CHECK_W] <= stored_check[k];
      req_tag[TAG_W*k+:TAG_W] <= next_tag[TAG_W-1:0] + TAG_W'(pending_rank[k]);
    end
    req_block <= current_block - BLOCK_W'(2);
    req_last_block <= current_block - BLOCK_W'(1);
    req_insert <= current_insert;
    req_beat <= beat_next;
    req_job <= job;
  end

  // Register the job end
  // Its tag count includes the lookups that leave with it.
  always_ff @(posedge clk) begin
    if (rst)
      smp_end_valid <= 1'b0;
    else
      smp_end_valid <= end_fire;
  end

  always_ff @(posedge clk) begin
    smp_end_tag <= next_tag + (TAG_W + 1)'(pending_count);
    smp_end_len <= {current_block, 4'd0} + POS_W'(current_count);
    smp_end_job <= job;
  end

  // Report scan progress
  // Taken from the current beat as it stands at the start of the cycle, so it trails the
  // issue by a cycle and never runs ahead of it. With no beat stored, every beat of the open
  // match job below block_next has been issued.
  logic [3:0] first_pending;

  always_comb begin
    first_pending = '0;
    for (int j = BYTES - 1; j >= 0; j--) begin
      if (current_pending[j])
        first_pending = 4'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      smp_scan_valid <= 1'b0;
    else
      smp_scan_valid <= current_valid ? !current_insert : open_match;
  end

  always_ff @(posedge clk) begin
    if (!current_valid)
      smp_scan_pos <= {block_next, 4'd0};
    else if (current_pending == '0)
      smp_scan_pos <= {current_block, 4'd0} + POS_W'(current_count);
    else
      smp_scan_pos <= {current_block, first_pending};
    smp_scan_job <= job;
  end

  // Outstanding tags count as work, so the unit clock stays open for their release.
  assign smp_idle = fill == '0 && req_valid == '0 && !smp_end_valid && outstanding == '0;

  // The job position and match beat are recounted here; check them against the hash
  always_ff @(posedge clk) begin
    if (!rst && hsh_valid && !current_valid) begin
      assert (hsh_first ? hsh_pos == '0 : hsh_pos == {block_next, 4'd0})
      else $error("beat position %0d, expected %0d", hsh_pos, {block_next, 4'd0});
      assert (incoming.insert || hsh_beat == beat_next)
      else $error("match beat %0d, expected %0d", hsh_beat, beat_next);
    end
  end

  // The ingress must never overrun the ring, and the queue entries bound the tags out
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(store && !complete && fill == (RING_W + 1)'(RING)))
      else $error("beat ring overrun");
      assert (outstanding <= (TAG_W + 1)'(TAGS))
      else $error("more than %0d order tags outstanding", TAGS);
    end
  end

endmodule
