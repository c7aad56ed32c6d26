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

  // bucket requests
  output logic [7:0]               req_valid,
  output logic [7:0]               req_insert,
  output logic [8*5-1:0]           req_bank,
  output logic [8*8-1:0]           req_row,
  output logic [8*CHECK_W-1:0]     req_check,
  output logic [8*POS_W-1:0]       req_pos,
  output logic [8*BEAT_W-1:0]      req_beat,
  output logic [8*TAG_W-1:0]       req_tag,
  output logic [8*2-1:0]           req_job,
  input  logic [BANKS-1:0]         tbl_room,

  // job ends, tags and progress
  output logic                     smp_end_valid,
  output logic [TAG_W-1:0]         smp_end_tag,
  output logic [POS_W-1:0]         smp_end_len,
  output logic [1:0]               smp_end_job,
  input  logic                     ord_release,
  output logic                     smp_scan_valid,
  output logic [POS_W-1:0]         smp_scan_pos,
  output logic [1:0]               smp_scan_job,

  output logic                     smp_idle
);

  localparam int BYTES = 16;
  localparam int REQUESTS = 8;
  localparam int QUEUE = 4;
  localparam int PTR_W = $clog2(QUEUE);
  localparam int TAGS = 1 << TAG_W;
  localparam int HASH_STAGES = 4;
  localparam int BLOCK_W = POS_W - 4;

  typedef logic [23:0] key_t;

  typedef struct packed {
    logic                    insert;
    logic                    first;
    logic                    last;
    logic [4:0]              count;
    logic [BYTES-1:0]        sample;
    logic [BYTES-1:0][3:0]   rank;
    key_t [BYTES-1:0]        key;
  } beat_t;

  function automatic logic [16*5-1:0] banks_of(input key_t [BYTES-1:0] key);
    for (int j = 0; j < BYTES; j++)
      banks_of[5*j+:5] = key[j][15:11];
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = '0;
    for (int j = 0; j < BYTES; j++)
      count_ones = count_ones + 5'(bits[j]);
  endfunction

  // Rank the samples of the incoming beat
  beat_t       incoming;
  logic [15:0] incoming_pending;

  always_comb begin
    incoming.insert = hsh_kind == 2'd1;
    incoming.first = hsh_first;
    incoming.last = hsh_last;
    incoming.count = hsh_count;
    incoming.sample = hsh_sample;
    for (int j = 0; j < BYTES; j++) begin
      incoming.rank[j] = 4'(count_ones(hsh_sample & ((16'd1 << j) - 16'd1)));
      incoming.key[j] = hsh_hash[32*j+:24];
    end
  end

  assign incoming_pending = hsh_valid ? hsh_sample : '0;

  // Beat storage
  // A beat that cannot finish in its first cycle moves to the held register, and the beats
  // behind it wait in the queue. Only the held register and hsh_* feed the pick logic, so no
  // queue read lies on the issue path. A queued beat without samples finishes straight from
  // the queue; any other queued beat is moved to the held register first.
  beat_t [QUEUE-1:0]   entry;
  logic  [PTR_W-1:0]   write_ptr;
  logic  [PTR_W-1:0]   read_ptr;
  logic  [PTR_W:0]     fill;
  logic                queued;
  beat_t               queue_head;

  key_t  [BYTES-1:0]   held_key;
  logic                held_insert;
  logic                held_first;
  logic                held_last;
  logic  [4:0]         held_count;
  logic  [15:0]        held_pending;
  logic                held_valid;

  assign queued = fill != '0;
  assign queue_head = entry[read_ptr];

  // Count the beats still inside the hash
  // The ingress uses smp_room in the cycle it issues, so the room covers every beat in the
  // four hash stages and the one issued now.
  logic [HASH_STAGES-2:0] in_flight;
  logic [2:0]             in_flight_count;

  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= '0;
    else
      in_flight <= {in_flight[HASH_STAGES-3:0], ing_valid};
  end

  always_comb begin
    in_flight_count = 3'(hsh_valid);
    for (int s = 0; s < HASH_STAGES - 1; s++)
      in_flight_count = in_flight_count + 3'(in_flight[s]);
  end

  assign smp_room = 4'(held_valid) + 4'(fill) + 4'(in_flight_count) < 4'(QUEUE + 1);

  // Count free order tags
  // Tags on req_* and smp_end_* in this cycle are not yet in outstanding.
  logic [TAG_W:0]   outstanding;
  logic [3:0]       presented;
  logic [TAG_W:0]   available;
  logic             tags_full;
  logic             tags_one;
  logic [TAG_W-1:0] cursor;
  logic [TAG_W-1:0] next_tag;

  always_comb begin
    presented = 4'(smp_end_valid);
    for (int k = 0; k < REQUESTS; k++)
      presented = presented + 4'(req_valid[k] && !req_insert[k]);
  end

  assign available = (TAG_W + 1)'(TAGS) - outstanding - (TAG_W + 1)'(presented);
  assign tags_full = available >= (TAG_W + 1)'(REQUESTS);
  assign tags_one = available != '0;
  assign next_tag = cursor + TAG_W'(presented);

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

  // Pick from the held beat and from the incoming beat
  logic [15:0] held_issue;
  logic [15:0] held_remaining;
  logic        held_clear;
  logic [15:0] direct_issue;
  logic [15:0] direct_remaining;
  logic        direct_clear;

  ldm_sample_pick u_pick_held (
    .bank       (banks_of(held_key)),
    .pending    (held_pending),
    .insert     (held_insert),
    .tbl_room   (tbl_room),
    .tags_full  (tags_full),
    .tags_one   (tags_one),
    .issue      (held_issue),
    .remaining  (held_remaining),
    .all_issued (held_clear)
  );

  ldm_sample_pick u_pick_direct (
    .bank       (banks_of(incoming.key)),
    .pending    (incoming_pending),
    .insert     (incoming.insert),
    .tbl_room   (tbl_room),
    .tags_full  (tags_full),
    .tags_one   (tags_one),
    .issue      (direct_issue),
    .remaining  (direct_remaining),
    .all_issued (direct_clear)
  );

  // Finish the current beat
  // A match job's last beat ends with the job-end entry, which takes the tag after the job's
  // last lookup. It goes in a cycle of its own once no sample of the beat is pending, so its
  // tag is simply the next one.
  logic        held_done;
  logic        queue_done;
  logic        direct_done;
  logic        current_valid;
  logic        current_insert;
  logic        current_first;
  logic        current_last;
  logic [4:0]  current_count;
  logic [15:0] current_pending;
  logic        complete;
  logic        end_fire;
  logic [15:0] issue;

  assign held_done = held_clear
                     && (held_insert || !held_last || (held_pending == '0 && tags_one));
  assign queue_done = queue_head.sample == '0
                      && (queue_head.insert || !queue_head.last || tags_one);
  assign direct_done = hsh_valid && direct_clear
                       && (incoming.insert || !incoming.last || (hsh_sample == '0 && tags_one));

  always_comb begin
    if (held_valid) begin
      current_valid = 1'b1;
      current_insert = held_insert;
      current_first = held_first;
      current_last = held_last;
      current_count = held_count;
      current_pending = held_pending;
      complete = held_done;
      issue = held_issue;
    end
    else if (queued) begin
      current_valid = 1'b1;
      current_insert = queue_head.insert;
      current_first = queue_head.first;
      current_last = queue_head.last;
      current_count = queue_head.count;
      current_pending = queue_head.sample;
      complete = queue_done;
      issue = '0;
    end
    else begin
      current_valid = hsh_valid;
      current_insert = incoming.insert;
      current_first = incoming.first;
      current_last = incoming.last;
      current_count = incoming.count;
      current_pending = incoming_pending;
      complete = direct_done;
      issue = direct_issue;
    end
  end

  assign end_fire = complete && !current_insert && current_last;

  // Update the held beat and the queue
  logic push;
  logic pop;

  assign push = hsh_valid && (held_valid || queued);
  assign pop = !held_valid && queued;

  always_ff @(posedge clk) begin
    if (hsh_valid)
      entry[write_ptr] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_key <= queued ? queue_head.key : incoming.key;
      held_insert <= queued ? queue_head.insert : incoming.insert;
      held_first <= queued ? queue_head.first : incoming.first;
      held_last <= queued ? queue_head.last : incoming.last;
      held_count <= queued ? queue_head.count : incoming.count;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid)
      held_pending <= held_remaining;
    else if (queued)
      held_pending <= queue_head.sample;
    else
      held_pending <= direct_remaining;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end
    else begin
      held_valid <= current_valid && !complete;
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      fill <= fill + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
    end
  end

  // Track job position, match beat and match job
  // Every beat passes here in order, so the block (position / 16) and the global match-beat
  // number are counted again here instead of being stored with each beat.
  logic [BLOCK_W-1:0] block_next;
  logic [BLOCK_W-1:0] current_block;
  logic [BEAT_W-1:0]  beat_next;
  logic [1:0]         job;

  assign current_block = current_first ? '0 : block_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_next <= '0;
      beat_next <= '0;
      job <= '0;
    end
    else begin
      if (complete) begin
        block_next <= current_block + 1'b1;
        if (!current_insert)
          beat_next <= beat_next + 1'b1;
      end
      if (end_fire)
        job <= job + 1'b1;
    end
  end

  // Register the requests
  // Slot k takes position k when it is pending, else position k + 8. The window start is
  // t = p - 31 with p = 16 * block + j.
  key_t [BYTES-1:0]   source_key;
  logic               source_insert;
  logic [15:0]        source_pending;
  logic [BLOCK_W-1:0] block_less_one;
  logic [BLOCK_W-1:0] block_less_two;

  assign source_key = held_valid ? held_key : incoming.key;
  assign source_insert = held_valid ? held_insert : incoming.insert;
  assign source_pending = held_valid ? held_pending : incoming_pending;
  assign block_less_one = current_block - BLOCK_W'(1);
  assign block_less_two = current_block - BLOCK_W'(2);

  logic              request_insert;
  logic [BEAT_W-1:0] request_beat;
  logic [1:0]        request_job;

  always_ff @(posedge clk) begin
    if (rst)
      req_valid <= '0;
    else begin
      for (int k = 0; k < REQUESTS; k++)
        req_valid[k] <= issue[k] || issue[k+REQUESTS];
    end
  end

  // Keep the tags of the held beat
  // A beat's samples take consecutive order tags, so a sample's tag is the tag of the beat's
  // first sample plus its rank. A beat served from hsh_* starts at the next free tag. The
  // held beat keeps its first tag and its ranks, so its tags need no count.
  logic [BYTES-1:0][3:0] held_rank;
  logic [TAG_W-1:0]      held_tag;

  // A beat moves into the held register in a cycle that presents no tag, so the next free
  // tag then is also its first tag.
  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_rank <= queued ? queue_head.rank : incoming.rank;
      held_tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQUESTS; k++) begin
      int j;
      logic [TAG_W-1:0] tag;
      j = source_pending[k] ? k : k + REQUESTS;
      tag = held_valid ? held_tag + TAG_W'(held_rank[j]) : next_tag + TAG_W'(incoming.rank[j]);
      req_bank[5*k+:5] <= source_key[j][15:11];
      req_row[8*k+:8] <= source_key[j][23:16];
      req_check[CHECK_W*k+:CHECK_W] <= source_key[j][CHECK_W-1:0];
      if (j == BYTES - 1)
        req_pos[POS_W*k+:POS_W] <= {block_less_one, 4'd0};
      else
        req_pos[POS_W*k+:POS_W] <= {block_less_two, 4'(j + 1)};
      req_tag[TAG_W*k+:TAG_W] <= tag;
    end
    request_insert <= source_insert;
    request_beat <= beat_next;
    request_job <= job;
  end

  // Every slot of a cycle belongs to one beat and shares these fields.
  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      req_insert[k] = request_insert;
      req_beat[BEAT_W*k+:BEAT_W] = request_beat;
      req_job[2*k+:2] = request_job;
    end
  end

  // Register the job end
  always_ff @(posedge clk) begin
    if (rst)
      smp_end_valid <= 1'b0;
    else
      smp_end_valid <= end_fire;
  end

  always_ff @(posedge clk) begin
    smp_end_tag <= next_tag;
    smp_end_len <= {current_block, 4'd0} + POS_W'(current_count);
    smp_end_job <= job;
  end

  // Report scan progress
  // Taken from the current beat as it stands at the start of the cycle, so it trails the
  // issue by a cycle and never runs ahead of it.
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
      smp_scan_valid <= current_valid && !current_insert;
  end

  always_ff @(posedge clk) begin
    if (current_pending == '0)
      smp_scan_pos <= {current_block, 4'd0} + POS_W'(current_count);
    else
      smp_scan_pos <= {current_block, first_pending};
    smp_scan_job <= job;
  end

  // Outstanding tags count as work, so the unit clock stays open for their release.
  assign smp_idle = !held_valid && !queued && req_valid == '0 && !smp_end_valid
                    && outstanding == '0;

  // The job position and match beat are recounted here; check them against the hash
  always_ff @(posedge clk) begin
    if (!rst && hsh_valid && !held_valid && !queued) begin
      assert (hsh_pos == {current_block, 4'd0})
      else $error("beat position %0d, expected %0d", hsh_pos, {current_block, 4'd0});
      assert (incoming.insert || hsh_beat == beat_next)
      else $error("match beat %0d, expected %0d", hsh_beat, beat_next);
    end
  end

  // The ingress must never overrun the queue, and at most 32 tags are outstanding
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && fill == (PTR_W + 1)'(QUEUE)))
      else $error("beat queue overrun");
      assert (outstanding <= (TAG_W + 1)'(TAGS))
      else $error("more than %0d order tags outstanding", TAGS);
    end
  end

endmodule
