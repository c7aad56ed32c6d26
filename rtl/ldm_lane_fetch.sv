// Lane reference line reads and line buffer fill
module ldm_lane_fetch
  import ldm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic [33:0]        line_base,
  input  logic [15:0]        last_line,
  input  logic               ref_any,

  // candidates of the sample under work
  input  logic               start,
  input  logic               start_inherit,
  input  logic               start_wide,
  input  logic               start_ride,
  input  logic [1:0]         ride_from,
  input  logic [1:0]         ride_to,
  input  logic [1:0]         start_job,
  input  logic               job_begin,
  input  logic               finish,
  output logic               act_ctx,
  input  logic [3:0]         cand_live,
  input  logic [4*26-1:0]    cand_diff,
  input  logic [4*POS_W-1:0] cand_low,
  input  logic [1:0]         part_mode,
  input  logic [4*2-1:0]     cand_part,
  input  logic [19:0]        front_beat,
  output logic [4*16-1:0]    req_line,

  // opening reads of the next waiting sample, in the half the sample under work leaves free
  input  logic               pf_go,
  input  logic               pf_cancel,
  input  logic [POS_W-1:0]   pf_t,
  input  logic [4*REF_W-1:0] pf_ref,
  input  logic [3:0]         pf_mask,

  // line buffer state
  output logic [63:0]        slot_valid,
  output logic [63:0]        slot_err,
  output logic               fill_we,
  output logic [5:0]         fill_slot,

  // reads
  output logic               lar_valid,
  input  logic               lar_ready,
  output logic [ADDR_W-1:0]  lar_addr,
  output logic [1:0]         lar_len,
  input  logic               lr_next,
  input  logic               lr_valid,
  input  logic               lr_last,
  input  logic               lr_err,

  input  logic               working,
  output logic               fill_soon,
  output logic               busy
);

  localparam int NBURST = 16;

  // A sample with one or two candidates takes one half of the buffer, the half of its
  // context, and a sample with three or four takes the whole buffer.
  function automatic logic [5:0] slot_of(input logic [1:0] mode, input logic ctx, input logic [1:0] part,
                                         input logic [5:0] line);
    case (mode)
      2'd0: return {ctx, line[4:0]};
      2'd1: return {ctx, part[0], line[3:0]};
      default: return {part, line[3:0]};
    endcase
  endfunction

  // fetch state by context and candidate
  logic [15:0] next_line [8];
  logic [7:0]  begun;
  logic [15:0] booked_line [8];
  logic [7:0]  booked;
  logic [7:0]  grown;
  logic        decide;

  // The requested lines are registered, which keeps the context select off the scan's checks.
  // A cycle-old value only understates what was requested, and a start clears it, as does
  // the cycle after a start whose lines are being decided.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst || start || decide) begin
        req_line[16*k +: 16] <= 16'd0;
      end else begin
        req_line[16*k +: 16] <= begun[{act_ctx, 2'(k)}] ? next_line[{act_ctx, 2'(k)}] : 16'd0;
      end
    end
  end

  // opening candidates: the sample is registered with pf_go, and its candidates are formed
  // in the next cycle, which keeps the queue's read select off the sums
  logic        pf_valid;
  logic        pf_take;
  logic        pf_load;
  logic [7:0]         pf_near_q;
  logic [4*REF_W-1:0] pf_ref_q;
  logic [3:0]         pf_mask_q;
  logic [3:0]  pf_live;
  logic [1:0]  pf_mode;
  logic [15:0] pf_first [4];
  logic [1:0]  pf_part [4];
  logic        pf_ctx;

  assign pf_ctx = !act_ctx;

  logic take_over;
  logic fresh_all;
  logic fresh_half;

  logic ride_on;

  logic wide_start;
  logic keep;

  assign take_over = start && start_inherit;
  assign ride_on = start && start_ride;
  assign wide_start = start && !start_inherit && !start_ride && start_wide;
  assign fresh_half = start && !start_inherit && !start_ride && !start_wide;

  // lines held from the last sample with three or four candidates
  // A sample with the same candidates, job and backward reach as that sample reads the same
  // lines from the same first line, so it keeps the buffer, the bursts in flight and the
  // candidate state instead of reading them again. Densely sampled runs give long chains of
  // such samples, and each fresh start would cost a read round trip.
  // The comparison is registered, and the buffer is cleared or kept in the cycle after the
  // start, because the candidates arrive through the queue's read select late in the start
  // cycle.
  logic               held_valid;
  logic [4*REF_W-1:0] held_ref;
  logic [3:0]         held_mask;
  logic [1:0]         held_job;
  logic [7:0]         held_near;
  logic [7:0]         wrapped;
  logic               twin;
  logic               act_twin;
  logic [7:0]         start_near;

  // The queue shows the starting sample on the pf_ ports in a start cycle.
  always_comb begin
    start_near = (pf_t[POS_W-1:8] == '0) ? pf_t[7:0] : 8'd255;
    twin = held_valid && pf_ref == held_ref && pf_mask == held_mask && start_job == held_job
        && start_near == held_near;
  end

  assign keep = decide && act_twin && (wrapped & (act_ctx ? 8'hF0 : 8'h0F)) == '0;
  assign fresh_all = decide && !keep;

  always_ff @(posedge clk) begin
    if (rst || job_begin || (start && !wide_start)) begin
      held_valid <= 1'b0;
    end else if (wide_start) begin
      held_valid <= 1'b1;
    end
    if (wide_start) begin
      held_ref <= pf_ref;
      held_mask <= pf_mask;
      held_job <= start_job;
      held_near <= start_near;
    end
    if (rst) begin
      act_twin <= 1'b0;
      decide <= 1'b0;
    end else begin
      decide <= wide_start;
      if (start) begin
        act_twin <= wide_start && twin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || take_over || wide_start || pf_cancel) begin
      pf_take <= 1'b0;
      pf_load <= 1'b0;
    end else begin
      pf_take <= pf_go;
      pf_load <= pf_take;
    end
    if (rst || take_over || wide_start || pf_cancel) begin
      pf_valid <= 1'b0;
    end else if (pf_load) begin
      pf_valid <= 1'b1;
    end
    if (pf_go) begin
      pf_near_q <= start_near;
      pf_ref_q <= pf_ref;
      pf_mask_q <= pf_mask;
    end
    if (pf_take) begin
      logic [1:0] earlier;
      earlier = '0;
      for (int k = 0; k < 4; k++) begin
        logic [REF_W-1:0] r;
        logic [7:0]       back;
        r = pf_ref_q[REF_W*k +: REF_W];
        back = (r[REF_W-1:8] != '0 || r[7:0] >= pf_near_q) ? pf_near_q : r[7:0];
        pf_first[k] <= 16'((r - REF_W'(back)) >> 6);
        pf_part[k] <= earlier;
        earlier = earlier + 2'(pf_mask_q[k]);
      end
      pf_live <= pf_mask_q;
      pf_mode <= (pf_mask_q == 4'b0001 || pf_mask_q == 4'b0010 || pf_mask_q == 4'b0100 || pf_mask_q == 4'b1000)
               ? 2'd0 : 2'd1;
    end
  end

  // context of the sample under work
  logic kill;
  assign kill = start || finish || pf_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_ctx <= 1'b0;
    end else if (take_over) begin
      act_ctx <= pf_ctx;
    end
  end

  // live candidates by context and candidate
  function automatic logic entry_live(input logic [2:0] e, input logic ctx, input logic [3:0] live,
                                      input logic pf_on, input logic [3:0] pf_alive);
    if (e[2] == ctx) begin
      return live[e[1:0]];
    end
    return pf_on && pf_alive[e[1:0]];
  endfunction

  // stage 0: one candidate per cycle in turn, over both contexts
  logic        turn_valid;
  logic [2:0]  turn;
  logic [2:0]  turn_k;
  logic        turn_open;
  logic [25:0] turn_pos;
  logic [15:0] turn_first;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      turn_valid <= 1'b0;
      turn <= '0;
    end else begin
      turn <= turn + 3'd1;
      turn_valid <= entry_live(turn, act_ctx, cand_live, pf_valid, pf_live);
    end
    turn_k <= turn;
    turn_open <= turn[2] != act_ctx;
    turn_pos <= 26'({front_beat, 4'd0}) + cand_diff[26*turn[1:0] +: 26];
    if (turn[2] != act_ctx) begin
      turn_first <= pf_first[turn[1:0]];
    end else begin
      turn_first <= 16'((26'(cand_low[POS_W*turn[1:0] +: POS_W]) + cand_diff[26*turn[1:0] +: 26]) >> 6);
    end
  end

  // stage 1: the line under comparison, never below the first line, and the candidate's next
  // line
  // The next line counts the bursts taken for the candidate, issued or not, and is booked in
  // the cycle after a burst is taken, before the candidate's turn comes round again.
  logic [19:0] front_pos_line;
  logic        ahead;
  logic [15:0] front_line;
  logic        issue;
  logic [2:0]  prop_k;
  logic [15:0] prop_next;

  // An opening candidate has not compared anything, so its front is its first line.
  always_comb begin
    front_pos_line = 20'($signed(turn_pos) >>> 6);
    ahead = !turn_open && !front_pos_line[19] && front_pos_line > 20'(turn_first);
    front_line = ahead ? 16'(front_pos_line) : turn_first;
  end

  // trim that rounds the read-ahead down to a group end, from the low bits of the front and
  // the first line alone
  logic [1:0] front_low;
  logic [1:0] grow_low;
  logic [1:0] trim;

  always_comb begin
    front_low = {ahead ? front_pos_line[0] : turn_first[0], 1'b0};
    grow_low = front_low - turn_first[1:0];
    trim = line_base[1:0] + grow_low;
  end

  logic        look_valid;
  logic [2:0]  look_k;
  logic [15:0] look_first;
  logic [15:0] look_front;
  logic [4:0]  look_extra;
  logic        look_grown;
  logic [15:0] look_line;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= turn_valid;
    end
    look_k <= turn_k;
    look_first <= turn_first;
    look_front <= front_line;
    look_extra <= 5'd24 - 5'(trim);
    look_line <= booked[turn_k] ? booked_line[turn_k] : turn_first;
    look_grown <= grown[turn_k];
  end

  // stage 2: how far the candidate may read, as lines from its next one
  // The read-ahead starts at 24 lines, enough for the backward window and most short matches
  // in one NoC round trip, and grows by one line per line consumed up to the whole partition.
  // It is rounded down to a 256-byte group end so that a streaming candidate reads whole groups.
  logic [1:0]  look_mode;
  logic [6:0]  part_lines;
  logic        reach_valid;
  logic [2:0]  reach_k;
  logic [1:0]  reach_mode;
  logic [1:0]  reach_part;
  logic [15:0] reach_line;
  logic [2:0]  reach_group;
  logic [16:0] reach_last;
  logic [17:0] reach_ring;
  logic [17:0] reach_room;
  logic [17:0] reach_grow;
  logic [5:0]  reach_low;

  assign look_mode = (look_k[2] == act_ctx) ? part_mode : pf_mode;
  assign part_lines = (look_mode == 2'd0) ? 7'd32 : 7'd16;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      reach_valid <= 1'b0;
    end else begin
      reach_valid <= look_valid;
    end
    reach_k <= look_k;
    reach_mode <= look_mode;
    reach_part <= (look_k[2] == act_ctx) ? cand_part[2*look_k[1:0] +: 2] : pf_part[look_k[1:0]];
    reach_line <= look_line;
    reach_group <= 3'd4 - 3'(2'(line_base[1:0] + look_line[1:0]));
    reach_last <= 17'(last_line) - 17'(look_line);
    // Hold a twin's ring at its first line, so that the next twin finds every line from the
    // first one on. The compare can want up to three lines past its front, so the ring is let
    // go four lines before its end, or the stream would wait on a line never read.
    if (act_twin && look_k[2] == act_ctx && 17'(look_front) + 17'd4 < 17'(look_first) + 17'(part_lines)) begin
      reach_ring <= 18'(look_first) + 18'(part_lines) - 18'(look_line);
    end else begin
      reach_ring <= 18'(look_front) + 18'(part_lines) - 18'(look_line);
    end
    reach_room <= 18'(look_first) + 18'(part_lines) - 18'(look_line);
    if (look_grown || look_k[2] != act_ctx) begin
      reach_grow <= 18'(part_lines);
    end else begin
      reach_grow <= 18'(17'(look_front) + 17'(look_front) - 17'(look_first) + 17'(look_extra))
                  - 18'(look_line);
    end
    reach_low <= 6'(line_base[5:0] + look_line[5:0]);
  end

  // The burst's address is summed a byte at a time for both carries, from copies of the line
  // and the base that sit near the read port with the request registers, so that the long
  // wires from the rest of the fetch end in registers.
  logic [15:0] reach_far_line;
  logic [7:0]  base_low;
  logic [7:0]  base_middle;
  logic [8:0]  base_middle_next;
  logic [17:0] base_upper;
  logic [17:0] base_upper_next;
  logic [8:0]  far_low;
  logic [8:0]  far_middle;
  logic [8:0]  far_middle_next;

  always_ff @(posedge clk) begin
    reach_far_line <= look_line;
    base_low <= line_base[7:0];
    base_middle <= line_base[15:8];
    base_middle_next <= 9'(line_base[15:8]) + 9'd1;
    base_upper <= line_base[33:16];
    base_upper_next <= line_base[33:16] + 18'd1;
  end

  always_comb begin
    far_low = 9'(base_low) + 9'(reach_far_line[7:0]);
    far_middle = 9'(base_middle) + 9'(reach_far_line[15:8]);
    far_middle_next = base_middle_next + 9'(reach_far_line[15:8]);
  end

  // stage 3: the next burst of the candidate, up to its group end, the reference end and
  // the read-ahead limit, while no other burst waits
  logic        prop_valid;
  logic        reach_live;
  logic        prop_live;
  logic [15:0] prop_line;
  logic [2:0]  prop_count;
  logic        prop_fresh;
  logic        prop_wrap;
  logic [8:0]  prop_far_low;
  logic [8:0]  prop_far_middle;
  logic [8:0]  prop_far_middle_next;
  logic [5:0]  prop_slot;
  logic [3:0]  prop_lines;
  logic [2:0]  count;
  logic        want;
  logic        fifo_full;
  logic        prop_wait;
  logic [63:0] slot_inflight;
  logic        prop_wide;
  logic        wide_booked;

  always_comb begin
    count = reach_group;
    if (reach_last < 17'(count - 3'd1)) begin
      count = 3'(reach_last) + 3'd1;
    end
    if (reach_grow < 18'(count)) begin
      count = 3'(reach_grow);
    end
    if (reach_ring < 18'(count)) begin
      count = 3'(reach_ring);
    end
    reach_live = entry_live(reach_k, act_ctx, cand_live, pf_valid, pf_live);
    prop_live = entry_live(prop_k, act_ctx, cand_live, pf_valid, pf_live);
    want = reach_valid && reach_live && ref_any && !reach_last[16]
        && !reach_grow[17] && reach_grow != '0 && !reach_ring[17] && reach_ring != '0;
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      prop_valid <= 1'b0;
    end else if (!prop_valid) begin
      prop_valid <= want;
    end else if (issue || !prop_live) begin
      prop_valid <= 1'b0;
    end
    if (!prop_valid) begin
      logic [5:0] slot;
      logic [3:0] lines;
      slot = slot_of(reach_mode, reach_k[2], reach_part, reach_low);
      lines = 4'((5'b1 << count) - 5'd1) << slot[1:0];
      // hold the burst while an earlier one has still to fill its slots
      prop_wait <= (slot_inflight[{slot[5:2], 2'd0} +: 4] & lines) != '0;
      prop_wide <= reach_mode == 2'd2;
      prop_k <= reach_k;
      prop_line <= reach_line;
      prop_count <= count;
      prop_far_low <= far_low;
      prop_far_middle <= far_middle;
      prop_far_middle_next <= far_middle_next;
      prop_slot <= slot;
      prop_lines <= lines;
      prop_wrap <= reach_room[17] || reach_room < 18'(count);
    end else begin
      prop_wait <= (slot_inflight[{prop_slot[5:2], 2'd0} +: 4] & prop_lines) != '0;
    end
  end

  assign prop_next = prop_line + 16'(prop_count);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      prop_fresh <= 1'b0;
    end else begin
      prop_fresh <= !prop_valid && want;
    end
  end

  // read request register, with a second entry so that the issue never waits on lar_ready
  logic [8:0]        middle;
  logic [ADDR_W-1:0] issue_addr;

  always_comb begin
    middle = prop_far_low[8] ? prop_far_middle_next : prop_far_middle;
    issue_addr = {middle[8] ? base_upper_next : base_upper, middle[7:0], prop_far_low[7:0], 6'd0};
  end
  logic              skid_valid;
  logic [ADDR_W-1:0] skid_addr;
  logic [1:0]        skid_len;

  // pace the opening bursts
  // While a sample is under work, an opening burst waits two cycles per line of the burst
  // before it, so that its fills leave the stream cycles in which to read its words. The read
  // data is never held back, so the pace is kept where the reads are issued.
  logic [3:0] pace;
  logic       opening;

  assign opening = prop_k[2] != act_ctx;
  assign issue = prop_valid && !prop_wait && prop_live && !fifo_full && !skid_valid && !kill
              && !(working && opening && pace != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pace <= '0;
    end else if (issue) begin
      pace <= 4'({prop_count, 1'b0} - 4'd1);
    end else if (pace != '0) begin
      pace <= pace - 4'd1;
    end
  end

  // Candidate state. A proposal that a kill discards was booked but never issued, so every
  // kill winds the booking back to the issued lines. A start clears the context that the
  // sample under work leaves (both for a sample that takes the whole buffer), and a new or
  // cancelled opening clears its own.
  logic [7:0] clear_entry;

  always_comb begin
    clear_entry = '0;
    if (fresh_all) begin
      clear_entry = '1;
    end else if (start && !wide_start) begin
      clear_entry = act_ctx ? 8'hF0 : 8'h0F;
    end else if (pf_go || pf_cancel) begin
      clear_entry = pf_ctx ? 8'hF0 : 8'h0F;
    end
  end

  // A rider takes over the stream's candidate, its lines and its bursts.
  logic [2:0] ride_source;
  logic [2:0] ride_target;

  assign ride_source = {act_ctx, ride_from};
  assign ride_target = {act_ctx, ride_to};

  // A rider's stream has already grown its read-ahead, so the rider reads ahead over the
  // whole ring at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      begun <= '0;
      booked <= '0;
      grown <= '0;
      wrapped <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (ride_on && 3'(e) == ride_target) begin
          grown[e] <= 1'b1;
          wrapped[e] <= wrapped[ride_source];
          begun[e] <= begun[ride_source];
          booked[e] <= begun[ride_source];
        end else if (clear_entry[e]) begin
          begun[e] <= 1'b0;
          booked[e] <= 1'b0;
          grown[e] <= 1'b0;
          wrapped[e] <= 1'b0;
        end else if (kill) begin
          booked[e] <= begun[e];
        end else begin
          if (issue && prop_k == 3'(e)) begin
            begun[e] <= 1'b1;
            wrapped[e] <= wrapped[e] || prop_wrap;
          end
          if (prop_fresh && prop_k == 3'(e)) begin
            booked[e] <= 1'b1;
          end
        end
      end
    end
  end

  // write the line numbers without reset, each under one enable
  // A line number is read only while its begun or booked flag is set.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      logic take_ride;
      logic take_kill;
      logic take_issue;
      logic take_fresh;
      take_ride = ride_on && 3'(e) == ride_target;
      take_kill = !take_ride && !clear_entry[e] && kill;
      take_issue = !take_ride && !clear_entry[e] && !kill && issue && prop_k == 3'(e);
      take_fresh = !take_ride && !clear_entry[e] && !kill && prop_fresh && prop_k == 3'(e);
      if (take_ride || take_issue) begin
        next_line[e] <= take_ride ? next_line[ride_source] : prop_next;
      end
      if (take_ride || take_kill || take_fresh) begin
        booked_line[e] <= take_ride ? next_line[ride_source] : take_kill ? next_line[e] : prop_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lar_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!lar_valid || lar_ready) begin
      lar_valid <= skid_valid || issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
    if (!lar_valid || lar_ready) begin
      if (skid_valid) begin
        lar_addr <= skid_addr;
        lar_len <= skid_len;
      end else if (issue) begin
        lar_addr <= issue_addr;
        lar_len <= 2'(prop_count - 3'd1);
      end
    end
    if (issue && lar_valid && !lar_ready) begin
      skid_addr <= issue_addr;
      skid_len <= 2'(prop_count - 3'd1);
    end
  end

  // bursts in issue order, so beats land in order
  localparam int FIFO_W = $clog2(NBURST);

  logic [5:0] burst_slot [NBURST];
  logic [1:0] burst_last [NBURST];
  logic       burst_drop [NBURST];
  logic       burst_ctx [NBURST];
  logic [FIFO_W-1:0] fifo_head;
  logic [FIFO_W-1:0] fifo_tail;
  logic [FIFO_W:0]   fifo_count;
  logic [1:0] fill_beat;
  logic       fill_pop;
  assign fifo_full = fifo_count == (FIFO_W+1)'(NBURST);

  // slots taken by a new burst, and the slot a beat fills
  logic [63:0] clear_mask;
  logic [63:0] fill_mask;

  logic [63:0] half_clear;

  always_comb begin
    clear_mask = '0;
    if (issue) begin
      clear_mask = 64'(prop_lines) << {prop_slot[5:2], 2'd0};
    end
    half_clear = '0;
    if (start && !ride_on && !wide_start) begin
      half_clear = act_ctx ? 64'hFFFFFFFF_00000000 : 64'h00000000_FFFFFFFF;
    end else if (pf_go || pf_cancel) begin
      half_clear = pf_ctx ? 64'hFFFFFFFF_00000000 : 64'h00000000_FFFFFFFF;
    end
    fill_mask = '0;
    if (fill_we) begin
      fill_mask[fill_slot] = 1'b1;
    end
  end
  assign fill_slot = burst_slot[fifo_head] + 6'(fill_beat);
  assign fill_we = lr_valid && !burst_drop[fifo_head];
  assign fill_pop = lr_valid && fill_beat == burst_last[fifo_head];

  // bursts dropped by context
  logic drop_act;
  logic drop_open;

  assign drop_act = ((finish && !held_valid) || (start && !wide_start)) && !ride_on;
  assign drop_open = pf_go || pf_cancel;

  // free the halves whose bursts were dropped
  // The bursts of a sample with three or four candidates lie in both halves under one context,
  // and no opening runs beside them, so their drop frees both halves. The halves are freed a
  // cycle late to keep the start off the flags. No burst is proposed that soon after a drop.
  logic drop_low;
  logic drop_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_low <= 1'b0;
      drop_high <= 1'b0;
    end else begin
      drop_low <= fresh_all || (act_ctx ? drop_open : drop_act) || (drop_act && wide_booked);
      drop_high <= fresh_all || (act_ctx ? drop_act : drop_open) || (drop_act && wide_booked);
    end
  end

  // fill in the next cycle, from the read notice and the burst its beat belongs to
  // A burst dropped in this cycle still counts, which only holds a read back for a cycle.
  logic [FIFO_W-1:0] next_head;

  assign next_head = fill_pop ? fifo_head + FIFO_W'(1) : fifo_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_soon <= 1'b0;
    end else begin
      fill_soon <= lr_next && !burst_drop[next_head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      fill_beat <= '0;
      slot_valid <= '0;
      slot_inflight <= '0;
      wide_booked <= 1'b0;
    end else begin
      // A finish or a start drops the bursts of the context that the sample under work
      // leaves, a start over the whole buffer drops every burst, and a new or cancelled
      // opening drops its context's. Held lines keep their bursts past the finish, and the
      // next start drops them unless it keeps the lines.
      for (int b = 0; b < NBURST; b++) begin
        if ((drop_act && burst_ctx[b] == act_ctx) || (drop_open && burst_ctx[b] == pf_ctx) || fresh_all) begin
          burst_drop[b] <= 1'b1;
        end
      end
      if (issue) begin
        burst_slot[fifo_tail] <= prop_slot;
        burst_last[fifo_tail] <= 2'(prop_count - 3'd1);
        burst_drop[fifo_tail] <= 1'b0;
        burst_ctx[fifo_tail] <= prop_k[2];
        fifo_tail <= fifo_tail + FIFO_W'(1);
      end
      if (lr_valid) begin
        fill_beat <= fill_pop ? 2'd0 : fill_beat + 2'd1;
      end
      if (fill_pop) begin
        fifo_head <= fifo_head + FIFO_W'(1);
      end
      fifo_count <= fifo_count + (issue ? (FIFO_W+1)'(1) : '0) - (fill_pop ? (FIFO_W+1)'(1) : '0);

      if (fresh_all) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= (slot_valid & ~clear_mask & ~half_clear) | fill_mask;
      end

      // Mark each slot that a burst has still to fill. A slot takes a new burst only once that
      // fill has landed or its burst is dropped, because a late beat of the older line would
      // set the valid flag that the new burst cleared.
      slot_inflight <= (slot_inflight & ~fill_mask & ~{{32{drop_high}}, {32{drop_low}}}) | clear_mask;
      if (drop_act || fresh_all) begin
        wide_booked <= 1'b0;
      end else if (issue && prop_wide) begin
        wide_booked <= 1'b1;
      end
    end
    if (fill_we) begin
      slot_err[fill_slot] <= lr_err;
    end
  end

  assign busy = fifo_count != '0 || lar_valid || skid_valid;

  // checks, from the first reset on
  // Arm the checks at the first edge in reset. The flag is two-state, so it starts at 0 in
  // every simulation, while rst comes from a chain without reset and is unknown until then.
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(lr_valid && fifo_count == '0))
        else $error("read beat with no burst outstanding");
      assert (!(lr_valid && lr_last != fill_pop))
        else $error("read burst length differs from the request");
      assert (fifo_count <= (FIFO_W+1)'(NBURST))
        else $error("outstanding read bursts overflow their list");
      assert (!(issue && (clear_mask & slot_inflight) != '0))
        else $error("read burst booked into a slot that an earlier burst has still to fill");
      assert (!(fill_we && !slot_inflight[fill_slot]))
        else $error("line fill into a slot with no burst booked");
    end
  end

endmodule
