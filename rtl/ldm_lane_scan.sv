// Lane extension engine
module ldm_lane_scan
  import ldm_pkg::*;
#(
  parameter int HB_W = 12
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [5:0]          line_base,
  input  logic [POS_W-1:0]    ref_len,
  input  logic [7:0]          min_match,

  // sample under work
  input  logic                start,
  input  logic                start_ride,
  input  logic                start_inside,
  input  logic                abort,
  input  logic [POS_W-1:0]    act_t,
  input  logic [HB_W-1:0]     act_beat0,
  input  logic [1:0]          act_job,
  input  logic [4*REF_W-1:0]  act_ref,
  input  logic [3:0]          act_mask,

  // target history
  input  logic                hist_seen,
  input  logic [HB_W-1:0]     hist_written,
  input  logic [HB_W-1:0]     hist_newest,
  input  logic [3:0]          end_valid,
  input  logic [4*POS_W-1:0]  end_len,
  input  logic [1:0]          hist_busy,
  output logic                hist_req,
  output logic                hist_rd,
  output logic [8:0]          hist_beat,
  input  logic [127:0]        hist_data,

  // line buffer
  output logic [3:0]          cand_live,
  output logic [4*26-1:0]     cand_diff,
  output logic [4*POS_W-1:0]  cand_low,
  output logic [1:0]          part_mode,
  input  logic                act_ctx,
  output logic [4*2-1:0]      cand_part,
  output logic [19:0]         front_beat,
  input  logic [4*16-1:0]     req_line,
  input  logic [63:0]         slot_valid,
  input  logic [63:0]         slot_err,
  input  logic                fill_soon,
  output logic [1:0]          lb_req,
  output logic [1:0]          lb_rd,
  output logic [5:0]          lb_addr [2],
  input  logic [255:0]        lb_data [2],

  // result
  output logic                done,
  output logic [1:0]          done_kind,
  output logic [POS_W-1:0]    done_start,
  output logic [POS_W-1:0]    done_end,
  output logic [REF_W-1:0]    done_ref_start,
  output logic                sure_valid,
  output logic [POS_W-1:0]    sure_end,
  output logic [POS_W-1:0]    sure_t,
  output logic [POS_W-1:0]    stop_pos,
  output logic                hold_valid,
  output logic [HB_W-1:0]     hold_beat,
  output logic                busy
);

  function automatic logic [5:0] slot_of(input logic [1:0] mode, input logic ctx, input logic [1:0] part,
                                         input logic [5:0] line);
    case (mode)
      2'd0: return {ctx, line[4:0]};
      2'd1: return {ctx, part[0], line[3:0]};
      default: return {part, line[3:0]};
    endcase
  endfunction

  // byte index in beat m of a job position given as beat and offset, clipped to 0..16
  function automatic logic [4:0] window_bound(input logic [19:0] beat, input logic [3:0] offset,
                                              input logic [19:0] m);
    if (beat > m) begin
      return 5'd16;
    end
    if (beat == m) begin
      return {1'b0, offset};
    end
    return 5'd0;
  endfunction

  // sample state
  logic              running;
  logic              settled;
  logic              finishing;
  logic [POS_W-1:0]  s_t;
  logic [7:0]        s_near;
  logic [19:0]       s_tprev;
  logic [HB_W-1:0]   s_beat0;
  logic [1:0]        s_job;
  logic [19:0]       s_m;
  logic [2:0]        s_next;

  // job end of the sample, as a beat and the bytes in it
  logic              s_end_known;
  logic [19:0]       s_end_beat;
  logic [3:0]        s_end_off;

  always_ff @(posedge clk) begin
    s_end_known <= end_valid[s_job];
    s_end_beat <= end_len[POS_W*s_job + 4 +: 20];
    s_end_off <= end_len[POS_W*s_job +: 4];
  end

  // candidate state
  logic              c_valid [4];
  logic              c_done [4];
  logic [1:0]        c_part [4];
  logic [25:0]       c_diff [4];
  logic [REF_W-1:0]  c_ref [4];
  logic [POS_W-1:0]  c_low [4];
  logic [25:0]       c_end [4];
  logic [8:0]        c_run [4];
  logic [7:0]        c_back [4];
  logic [POS_W-1:0]  c_fwd [4];
  logic [POS_W-1:0]  c_front [4];

  logic kill;
  assign kill = start || abort || finishing;

  // beat geometry, one beat ahead of the issue
  // Each candidate's reference position steps by 16 bytes per beat, and the geometry of the
  // next beat is registered while the current one issues, so the issue only selects. The
  // window bounds are taken one more beat ahead, so that no compare of beat numbers lies on
  // the path into the geometry.
  logic [19:0]     first_m;
  logic [19:0]     next_m;
  logic [19:0]     later_m;
  logic [25:0]     next_step [4];
  logic            primed;
  logic            bounded;
  logic            load_geometry;
  logic            load_bounds;

  logic [4:0]      n_low [4];
  logic [4:0]      n_ref_hi [4];
  logic [4:0]      n_split;
  logic            n_setb;

  always_ff @(posedge clk) begin
    if (load_bounds) begin
      for (int k = 0; k < 4; k++) begin
        n_low[k] <= window_bound(c_low[k][23:4], c_low[k][3:0], later_m);
        // A reference end at 2^24 or above lies past every beat of a job.
        if (c_end[k][25]) begin
          n_ref_hi[k] <= 5'd0;
        end else if (c_end[k][24]) begin
          n_ref_hi[k] <= 5'd16;
        end else begin
          n_ref_hi[k] <= window_bound(c_end[k][23:4], c_end[k][3:0], later_m);
        end
      end
      if (later_m < s_t[23:4]) begin
        n_split <= 5'd16;
        n_setb <= later_m == s_tprev && s_t[3:0] == 4'd0;
      end else if (later_m == s_t[23:4]) begin
        n_split <= {1'b0, s_t[3:0]};
        n_setb <= s_t[3:0] != 4'd0;
      end else begin
        n_split <= 5'd0;
        n_setb <= 1'b0;
      end
    end
  end

  logic [4:0]      g_off [4];
  logic            g_odd [4];
  logic [4:0]      g_low [4];
  logic [4:0]      g_ref_hi [4];
  logic            g_bytes [4];
  logic [1:0]      g_need [4];
  logic [15:0]     g_line [4][2];
  logic [5:0]      g_slot [4][2];
  logic [4:0]      g_split;
  logic            g_setb;
  logic [HB_W-1:0] g_beat;

  always_ff @(posedge clk) begin
    if (running && !primed) begin
      later_m <= first_m;
      for (int k = 0; k < 4; k++) begin
        next_step[k] <= 26'({first_m, 4'd0}) + c_diff[k];
      end
    end else if (load_bounds) begin
      next_m <= later_m;
      later_m <= later_m + 20'd1;
    end
    if (load_geometry) begin
      for (int k = 0; k < 4; k++) begin
        logic [25:0] step;
        logic [4:0]  low;
        logic [4:0]  ref_hi;
        logic [4:0]  lim0;
        logic [15:0] line0;
        logic [15:0] line1;
        step = next_step[k];
        low = n_low[k];
        ref_hi = n_ref_hi[k];
        line0 = step[21:6];
        line1 = line0 + 16'(step[5]);
        lim0 = (step[4:0] <= 5'd16) ? 5'd16 : 5'd0 - step[4:0];
        next_step[k] <= step + 26'd16;
        g_off[k] <= step[4:0];
        g_odd[k] <= step[5];
        g_low[k] <= low;
        g_ref_hi[k] <= ref_hi;
        g_bytes[k] <= low < ref_hi;
        g_need[k][0] <= low < ((ref_hi < lim0) ? ref_hi : lim0);
        g_need[k][1] <= step[4:0] > 5'd16 && ((low > lim0) ? low : lim0) < ref_hi;
        g_line[k][0] <= line0;
        g_line[k][1] <= line1;
        g_slot[k][0] <= slot_of(part_mode, act_ctx, c_part[k], line_base + line0[5:0]);
        g_slot[k][1] <= slot_of(part_mode, act_ctx, c_part[k], line_base + line1[5:0]);
      end
      g_split <= n_split;
      g_setb <= n_setb;
      g_beat <= s_beat0 + HB_W'(next_m);
    end
  end

  // issue: the candidates of one target beat in turn, then the next beat
  logic       i1_valid;
  logic       i1_go;
  logic       i1_drop;
  logic       i1_dead;
  logic       take;
  logic [3:0] part;
  logic       emit;
  logic [1:0] emit_k;
  logic       more;

  assign take = running && settled && !finishing && (!i1_valid || i1_go || i1_drop);

  always_comb begin
    part = '0;
    emit_k = '0;
    more = 1'b0;
    for (int k = 0; k < 4; k++) begin
      part[k] = c_valid[k] && !c_done[k] && 3'(k) >= s_next;
    end
    for (int k = 3; k >= 0; k--) begin
      if (part[k]) begin
        emit_k = 2'(k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (part[k] && 2'(k) > emit_k) begin
        more = 1'b1;
      end
    end
  end

  assign emit = part != '0;
  assign load_geometry = (running && bounded && !settled) || (take && !(emit && more));
  assign load_bounds = (running && primed && !bounded) || load_geometry;

  logic [19:0]     i1_m;
  logic [1:0]      i1_k;
  logic [4:0]      i1_off;
  logic            i1_odd;
  logic [4:0]      i1_split;
  logic            i1_setb;
  logic [4:0]      i1_low;
  logic [4:0]      i1_ref_hi;
  logic            i1_bytes;
  logic [1:0]      i1_need;
  logic [15:0]     i1_line [2];
  logic [5:0]      i1_slot [2];
  logic [HB_W-1:0] i1_beat;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      i1_valid <= 1'b0;
    end else if (take) begin
      i1_valid <= emit;
    end else if (i1_go || i1_drop) begin
      i1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && emit) begin
      i1_m <= s_m;
      i1_k <= emit_k;
      i1_off <= g_off[emit_k];
      i1_odd <= g_odd[emit_k];
      i1_split <= g_split;
      i1_setb <= g_setb;
      i1_low <= g_low[emit_k];
      i1_ref_hi <= g_ref_hi[emit_k];
      i1_bytes <= g_bytes[emit_k];
      i1_need <= g_need[emit_k];
      i1_line[0] <= g_line[emit_k][0];
      i1_line[1] <= g_line[emit_k][1];
      i1_slot[0] <= g_slot[emit_k][0];
      i1_slot[1] <= g_slot[emit_k][1];
      i1_beat <= g_beat;
    end
  end

  // A sample that rides on the stream of the sample before it compares nothing up to that
  // stream's stop, whose byte failed for its offset too, so its window starts after the stop.
  logic [POS_W-1:0] ride_low;
  logic [19:0]      ride_beat;
  logic             s_ride;

  assign ride_beat = ride_low[POS_W-1:4];

  always_ff @(posedge clk) begin
    ride_low <= stop_pos + POS_W'(1);
    if (start) begin
      s_ride <= start_ride;
    end
  end

  // issue pointer, from the start of the backward window
  always_ff @(posedge clk) begin
    if (start) begin
      logic [19:0] window_beat;
      window_beat = (act_t[23:8] == '0) ? 20'd0 : 20'((act_t - POS_W'(255)) >> 4);
      s_next <= '0;
      first_m <= (start_ride && ride_beat > window_beat) ? ride_beat : window_beat;
    end else if (running && !primed) begin
      s_m <= first_m;
    end else if (take) begin
      if (emit && more) begin
        s_next <= 3'(emit_k) + 3'd1;
      end else begin
        s_next <= '0;
        s_m <= next_m;
      end
    end
  end

  // step readiness: target beat written or past the job end, reference lines landed
  // The checks are registered. A step entering the issue register gets them from the beat
  // geometry, a waiting step from its own registers, so a waiting step sees a landed line, a
  // written beat, the job end or its candidate's stop a cycle or two late. Each is monotonic,
  // the job end is never seen later than the written beat, and a step issued for a stopped
  // candidate is discarded at the update.
  function automatic logic is_written(input logic seen, input logic [HB_W-1:0] newest,
                                      input logic [HB_W-1:0] beat);
    logic [HB_W-1:0] behind;
    behind = newest - beat;
    return seen && !behind[HB_W-1];
  endfunction

  // the job end seen from beat m: known, m past it (or at an end on a beat boundary), m on it
  function automatic logic [2:0] job_view(input logic known, input logic [19:0] end_beat,
                                          input logic [3:0] end_off, input logic [19:0] m);
    return {known, m > end_beat || (m == end_beat && end_off == 4'd0), m == end_beat};
  endfunction

  // the job end seen from beat m in halves: known, end on a beat boundary, high half of m
  // above or at the end's, low half above or at the end's
  function automatic logic [5:0] job_halves(input logic known, input logic [19:0] end_beat,
                                            input logic [3:0] end_off, input logic [19:0] m);
    return {known, end_off == 4'd0, m[19:10] > end_beat[19:10], m[19:10] == end_beat[19:10],
            m[9:0] > end_beat[9:0], m[9:0] == end_beat[9:0]};
  endfunction

  function automatic logic [2:0] join_halves(input logic [5:0] h);
    return {h[5], h[3] || (h[2] && (h[1] || (h[0] && h[4]))), h[2] && h[0]};
  endfunction

  logic [2:0]  g_view;
  logic [3:0]  g_end_off;
  logic [5:0]  wait_halves;
  logic        seen_late;
  logic [HB_W-1:0] written_late;
  logic [1:0]  g_req [4];
  logic [1:0]  g_avail [4];
  logic [1:0]  i1_req;
  logic [1:0]  i1_avail;
  logic [2:0]  i1_view;
  logic [3:0]  i1_end_off;
  logic        i1_fresh;
  logic        written_enter;
  logic        written_wait;
  logic        i1_written;
  logic        i1_reuse;
  logic        i1_hist;
  logic [4:0]  i1_hi;
  logic        tgt_ok;
  logic [19:0] tgt_m;
  logic        tgt_rd;

  always_ff @(posedge clk) begin
    if (load_geometry) begin
      g_view <= job_view(s_end_known, s_end_beat, s_end_off, next_m);
    end else begin
      g_view <= job_view(s_end_known, s_end_beat, s_end_off, s_m);
    end
    g_end_off <= s_end_off;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 2; b++) begin
        g_req[k][b] = g_line[k][b] < req_line[16*k +: 16];
        g_avail[k][b] = g_req[k][b] && slot_valid[g_slot[k][b]];
      end
    end
  end

  // next line requested for the waiting step's candidate, registered with the step
  logic [15:0] step_req;

  always_ff @(posedge clk) begin
    if (take && emit) begin
      step_req <= req_line[16*emit_k +: 16];
    end else begin
      step_req <= req_line[16*i1_k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    i1_end_off <= g_end_off;
    if (take && emit) begin
      i1_req <= g_req[emit_k];
      i1_avail <= g_avail[emit_k];
      i1_view <= g_view;
      i1_reuse <= tgt_rd ? i1_m == s_m : tgt_ok && tgt_m == s_m;
      i1_dead <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        i1_req[b] <= i1_line[b] < step_req;
        i1_avail[b] <= i1_req[b] && slot_valid[i1_slot[b]];
      end
      i1_view <= join_halves(wait_halves);
      i1_dead <= c_done[i1_k];
    end
  end

  // A waiting step's view of the job end is compared in halves a cycle ahead. The written
  // beat is registered once more, so that it never runs ahead of that view.
  always_ff @(posedge clk) begin
    if (take && emit) begin
      wait_halves <= job_halves(s_end_known, s_end_beat, s_end_off, s_m);
    end else begin
      wait_halves <= job_halves(s_end_known, s_end_beat, s_end_off, i1_m);
    end
    if (rst) begin
      seen_late <= 1'b0;
    end else begin
      seen_late <= hist_seen;
    end
    written_late <= hist_written;
  end

  // Both written checks are registered every cycle, so no select lies before either compare.
  // The first cycle of a step takes the check of its geometry.
  always_ff @(posedge clk) begin
    i1_fresh <= take && emit;
    written_enter <= is_written(seen_late, written_late, g_beat);
    written_wait <= is_written(seen_late, written_late, i1_beat);
  end

  assign i1_written = i1_fresh ? written_enter : written_wait;

  // target beat needed, and the bytes of the beat inside the job and the reference
  always_comb begin
    logic       beyond;
    logic [4:0] job_hi;
    beyond = i1_view[2] && i1_view[1];
    job_hi = (i1_view[2] && i1_view[0]) ? {1'b0, i1_end_off} : 5'd16;
    i1_hist = !beyond && i1_bytes && !i1_reuse;
    i1_hi = beyond ? 5'd0 : (job_hi < i1_ref_hi) ? job_hi : i1_ref_hi;
  end

  // step queue
  // A step enters with the line-buffer words that it needs and that the step before it did not
  // already read. The reader fetches them into the word queue in cycles without a fill, ahead
  // of the compare, so that a burst of fills does not stop a stream. The issue only looks at
  // the registered count, so the stall never reaches it in the same cycle.
  localparam int STEPS = 4;
  localparam int BANK = 2;
  localparam int STEP_W = $clog2(STEPS);
  localparam int BANK_W = $clog2(BANK);

  typedef struct packed {
    logic [19:0] m;
    logic [1:0]  k;
    logic [4:0]  off;
    logic [4:0]  split;
    logic        setb;
    logic [4:0]  low;
    logic [4:0]  hi;
    logic [1:0]  err;
    logic        odd;
    logic [1:0]  want;
    logic        reuse;
    logic [5:0]  addr0;
    logic [5:0]  addr1;
    logic        hist_rd;
    logic [8:0]  hist_beat;
  } request_t;

  request_t   q_entry [STEPS];
  logic       q_fetched [STEPS];
  logic [BANK_W:0] q_pos [STEPS][2];
  request_t   q_new;
  logic [STEP_W-1:0] q_head;
  logic [STEP_W-1:0] q_tail;
  logic [STEP_W-1:0] q_read;
  logic [STEP_W:0]   q_count;
  logic [STEP_W:0]   q_unread;
  logic       q_stall;
  logic       word_missing;
  logic       q_go;
  request_t   q_first;

  assign q_first = q_entry[q_head];
  assign q_stall = !q_fetched[q_head] || (q_first.hist_rd && hist_busy[q_first.hist_beat[0]]);
  assign q_go = q_count != '0 && !q_stall;
  assign word_missing = q_count != '0 && !q_fetched[q_head];

  assign i1_drop = i1_valid && i1_dead;
  assign i1_go = i1_valid && running && !finishing && !i1_dead
              && (!i1_need[0] || i1_avail[0]) && (!i1_need[1] || i1_avail[1])
              && (!i1_hist || i1_written) && q_count != (STEP_W+1)'(STEPS);
  assign tgt_rd = i1_go && i1_hist;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      tgt_ok <= 1'b0;
    end else if (tgt_rd) begin
      tgt_ok <= 1'b1;
      tgt_m <= i1_m;
    end
  end

  // Name each word by its macro and slot. Block j0 lives in the macro of its parity and block
  // j0+1 in the other one. A step whose j0 is the last word named before it reads only j0+1.
  logic [6:0] last_word;
  logic       last_known;
  logic [6:0] word0;
  logic [6:0] word1;
  logic       reuse;

  always_comb begin
    word0 = {i1_odd, i1_slot[0]};
    word1 = {!i1_odd, i1_slot[1]};
    reuse = last_known && i1_need[0] && last_word == word0;
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      last_known <= 1'b0;
    end else if (i1_go && i1_need != '0) begin
      last_known <= 1'b1;
      last_word <= i1_need[1] ? word1 : word0;
    end
  end

  always_comb begin
    q_new.m = i1_m;
    q_new.k = i1_k;
    q_new.off = i1_off;
    q_new.split = i1_split;
    q_new.setb = i1_setb;
    q_new.low = i1_low;
    q_new.hi = i1_hi;
    q_new.err = {slot_err[i1_slot[1]], slot_err[i1_slot[0]]};
    q_new.odd = i1_odd;
    q_new.want = {i1_need[1], i1_need[0] && !reuse};
    q_new.reuse = reuse;
    q_new.addr0 = i1_slot[0];
    q_new.addr1 = i1_slot[1];
    q_new.hist_rd = i1_hist;
    q_new.hist_beat = i1_beat[8:0];
  end

  // word queue, one bank per macro: the words of the step in the read stage and those read
  // ahead. A word stays in the bank of its macro, so a bank loads from one macro alone.
  logic [255:0]    w_data [2][BANK];
  logic [BANK_W:0] w_fill [2];
  logic [BANK_W:0] w_keep [2];
  logic [BANK_W:0] w_used [2];
  logic [1:0]      w_want;
  logic [1:0]      w_load;
  logic [BANK_W-1:0] w_slot [2];
  request_t        q_next;
  logic            fetch;

  // A word is kept from the oldest step not yet issued on, because a step issued in this cycle
  // reads its words in the next one and a fetch writes the cycle after that. Before the oldest
  // step is fetched, the last word of each bank is kept for it to reuse.
  assign q_next = q_entry[q_read];
  assign w_want[0] = q_next.odd ? q_next.want[1] : q_next.want[0];
  assign w_want[1] = q_next.odd ? q_next.want[0] : q_next.want[1];

  always_comb begin
    fetch = q_unread != '0 && (q_next.want == '0 || !fill_soon);
    for (int h = 0; h < 2; h++) begin
      w_keep[h] = (q_count != '0 && q_fetched[q_head]) ? q_pos[q_head][h] : w_fill[h] - (BANK_W+1)'(1);
      w_used[h] = w_fill[h] - w_keep[h];
      if (w_want[h] && w_used[h] == (BANK_W+1)'(BANK)) begin
        fetch = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      q_head <= '0;
      q_tail <= '0;
      q_read <= '0;
      q_count <= '0;
      q_unread <= '0;
      w_fill[0] <= '0;
      w_fill[1] <= '0;
      w_load <= '0;
      for (int e = 0; e < STEPS; e++) begin
        q_fetched[e] <= 1'b0;
      end
    end else begin
      q_count <= q_count + (STEP_W+1)'(i1_go) - (STEP_W+1)'(q_go);
      q_unread <= q_unread + (STEP_W+1)'(i1_go) - (STEP_W+1)'(fetch);
      if (i1_go) begin
        q_tail <= q_tail + STEP_W'(1);
        q_fetched[q_tail] <= 1'b0;
      end
      if (fetch) begin
        q_read <= q_read + STEP_W'(1);
        q_fetched[q_read] <= 1'b1;
        for (int h = 0; h < 2; h++) begin
          w_fill[h] <= w_fill[h] + (BANK_W+1)'(w_want[h]);
        end
      end
      if (q_go) begin
        q_head <= q_head + STEP_W'(1);
      end
      w_load <= fetch ? w_want : 2'b00;
    end
    if (i1_go) begin
      q_entry[q_tail] <= q_new;
    end

    // A reused word is the last one written to the bank of j0.
    if (fetch) begin
      for (int h = 0; h < 2; h++) begin
        q_pos[q_read][h] <= w_fill[h] - (BANK_W+1)'(q_next.reuse && h == int'(q_next.odd));
        w_slot[h] <= w_fill[h][BANK_W-1:0];
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (w_load[h]) begin
        w_data[h][w_slot[h]] <= lb_data[h];
      end
    end
  end

  // The macros are read only in cycles without a fill, so a read never waits at a macro.
  assign lb_req[0] = fetch && w_want[0];
  assign lb_req[1] = fetch && w_want[1];
  assign lb_rd = lb_req;
  assign lb_addr[0] = q_next.odd ? q_next.addr1 : q_next.addr0;
  assign lb_addr[1] = q_next.odd ? q_next.addr0 : q_next.addr1;
  assign hist_req = q_count != '0 && q_first.hist_rd;
  assign hist_rd = q_go && q_first.hist_rd;
  assign hist_beat = q_first.hist_beat;

  // read stage: align 16 reference bytes to the target beat
  logic        r_valid;
  logic [1:0]  r_k;
  logic [4:0]  r_off;
  logic        r_odd;
  logic [BANK_W-1:0] r_slot [2];
  logic [4:0]  r_split;
  logic        r_setb;
  logic [4:0]  r_low;
  logic [4:0]  r_hi;
  logic [1:0]  r_err;
  logic        r_load;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= q_go;
    end
    r_k <= q_first.k;
    r_off <= q_first.off;
    r_odd <= q_first.odd;
    r_slot[0] <= q_pos[q_head][0][BANK_W-1:0];
    r_slot[1] <= q_pos[q_head][1][BANK_W-1:0];
    r_split <= q_first.split;
    r_setb <= q_first.setb;
    r_low <= q_first.low;
    r_hi <= q_first.hi;
    r_err <= q_first.err;
    r_load <= hist_rd;
  end

  // Shift by the largest step first, so every stage keeps only the bytes still needed.
  logic [375:0] window;
  logic [247:0] shift16;
  logic [183:0] shift8;
  logic [151:0] shift4;
  logic [135:0] shift2;
  logic [127:0] aligned;

  always_comb begin
    window = r_odd ? {w_data[0][r_slot[0]][119:0], w_data[1][r_slot[1]]}
                   : {w_data[1][r_slot[1]][119:0], w_data[0][r_slot[0]]};
    shift16 = r_off[4] ? window[128 +: 248] : window[0 +: 248];
    shift8 = r_off[3] ? shift16[64 +: 184] : shift16[0 +: 184];
    shift4 = r_off[2] ? shift8[32 +: 152] : shift8[0 +: 152];
    shift2 = r_off[1] ? shift4[16 +: 136] : shift4[0 +: 136];
    aligned = r_off[0] ? shift2[8 +: 128] : shift2[0 +: 128];
  end

  // bytes of the beat that may match (inside the window, the job and the reference, and not
  // in an error line), and those before t
  logic [15:0] r_usable;
  logic [15:0] r_before;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      r_usable[i] = 5'(i) >= r_low && 5'(i) < r_hi
                 && !((6'(i) + 6'(r_off) >= 6'd32) ? r_err[1] : r_err[0]);
      r_before[i] = 5'(i) < r_split;
    end
  end

  logic         a_valid;
  logic [1:0]   a_k;
  logic [4:0]   a_split;
  logic         a_setb;
  logic [15:0]  a_usable;
  logic [15:0]  a_before;
  logic [127:0] a_ref;
  logic [127:0] a_tgt;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= r_valid;
    end
    a_k <= r_k;
    a_split <= r_split;
    a_setb <= r_setb;
    a_usable <= r_usable;
    a_before <= r_before;
    a_ref <= aligned;
    if (r_load) begin
      a_tgt <= hist_data;
    end
  end

  // compare stage, with the first mismatch of each part of the beat
  logic [15:0] ok;
  logic [15:0] low_bad;
  logic [15:0] high_bad;
  logic [4:0]  top_bad;
  logic [4:0]  first_bad;

  always_comb begin
    top_bad = '0;
    first_bad = 5'd16;
    for (int i = 0; i < 16; i++) begin
      ok[i] = a_usable[i] && a_ref[8*i +: 8] == a_tgt[8*i +: 8];
      low_bad[i] = a_before[i] && !ok[i];
      high_bad[i] = !a_before[i] && !ok[i];
    end
    for (int i = 0; i < 16; i++) begin
      if (low_bad[i]) begin
        top_bad = 5'(i);
      end
    end
    for (int i = 15; i >= 0; i--) begin
      if (high_bad[i]) begin
        first_bad = 5'(i);
      end
    end
  end

  logic        u_valid;
  logic [1:0]  u_k;
  logic [4:0]  u_split;
  logic        u_setb;
  logic        u_low_clean;
  logic [4:0]  u_top_bad;
  logic [4:0]  u_first_bad;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= a_valid;
    end
    u_k <= a_k;
    u_split <= a_split;
    u_setb <= a_setb;
    u_low_clean <= low_bad == '0;
    u_top_bad <= top_bad;
    u_first_bad <= first_bad;
  end

  // update stage: backward run ending at t-1, forward run from t
  logic [8:0]       run_next;
  logic [POS_W-1:0] fwd_next;
  logic [POS_W-1:0] front_next;
  logic             stop_next;

  always_comb begin
    if (u_low_clean) begin
      run_next = c_run[u_k] + 9'(u_split);
    end else begin
      run_next = 9'(u_split) - 9'(u_top_bad) - 9'd1;
    end
    fwd_next = c_fwd[u_k] + POS_W'(u_first_bad - u_split);
    front_next = c_front[u_k] + POS_W'(u_first_bad - u_split);
    stop_next = u_split < 5'd16 && u_first_bad != 5'd16;
  end

  logic update;
  assign update = u_valid && running && !finishing && !c_done[u_k];

  // candidate registers
  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) begin
        logic [REF_W-1:0] r;
        logic [1:0]       earlier;
        r = act_ref[REF_W*k +: REF_W];
        earlier = '0;
        for (int j = 0; j < k; j++) begin
          earlier = earlier + 2'(act_mask[j]);
        end
        c_valid[k] <= act_mask[k];
        c_done[k] <= !act_mask[k] || start_inside;
        c_part[k] <= earlier;
        c_diff[k] <= 26'(r) - 26'(act_t);
        c_ref[k] <= r;
        c_run[k] <= '0;
        c_back[k] <= '0;
        c_fwd[k] <= '0;
        c_front[k] <= act_t;
      end
      s_t <= act_t;
      s_near <= (act_t[23:8] == '0) ? act_t[7:0] : 8'd255;
      s_beat0 <= act_beat0;
      s_job <= act_job;
      case (act_mask)
        4'b0001, 4'b0010, 4'b0100, 4'b1000: part_mode <= 2'd0;
        4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: part_mode <= 2'd1;
        default: part_mode <= 2'd2;
      endcase
    end else if (running && !primed) begin
      // the backward window starts at t - min(255, t, r), and the reference ends at ref_len - r + t
      // The step back is at most 255, so r takes part only through its low byte when it is
      // the smaller one.
      for (int k = 0; k < 4; k++) begin
        logic [7:0]       back;
        logic [POS_W-1:0] low;
        back = (c_ref[k][REF_W-1:8] != '0 || c_ref[k][7:0] >= s_near) ? s_near : c_ref[k][7:0];
        low = s_t - POS_W'(back);
        c_low[k] <= (s_ride && ride_low > low) ? ride_low : low;
        c_end[k] <= 26'(ref_len) - c_diff[k];
      end
      s_tprev <= s_t[23:4] - 20'd1;
    end else if (update) begin
      if (u_split != 5'd0) begin
        c_run[u_k] <= run_next;
        if (u_setb) begin
          c_back[u_k] <= run_next[7:0];
        end
      end
      if (u_split != 5'd16) begin
        c_fwd[u_k] <= fwd_next;
        c_front[u_k] <= front_next;
        if (stop_next) begin
          c_done[u_k] <= 1'b1;
        end
      end
    end
  end

  // stop of the last candidate to stop
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_pos <= '0;
    end else if (update && stop_next) begin
      stop_pos <= front_next;
    end
  end

  // A single candidate on the offset of the stream before it, with t at or before that
  // stream's stop, needs no compare. Its forward part ends at the stop, and its backward part
  // reaches the start of the stream's backward part, or 255 bytes.
  logic             s_inside;
  logic [POS_W-1:0] prev_t;
  logic [7:0]       prev_back;
  logic             inside_go;
  logic [1:0]       inside_k;
  logic [POS_W-1:0] inside_fwd;
  logic [POS_W-1:0] inside_gap;
  logic [7:0]       inside_back;
  logic [7:0]       inside_reach;

  // take the distances from the starting sample itself, so that an inside sample is done
  // two cycles after its start and a run of them passes at one per three cycles
  always_comb begin
    logic [POS_W:0] reach;
    reach = (POS_W+1)'(inside_gap) + (POS_W+1)'(prev_back);
    inside_reach = (reach > (POS_W+1)'(255)) ? 8'd255 : reach[7:0];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      s_inside <= start_inside;
      inside_gap <= act_t - prev_t;
      inside_fwd <= stop_pos - act_t;
      inside_k <= '0;
      for (int k = 3; k >= 0; k--) begin
        if (act_mask[k]) begin
          inside_k <= 2'(k);
        end
      end
    end
    if (rst || abort) begin
      inside_go <= 1'b0;
    end else begin
      inside_go <= start && start_inside;
    end
    if (inside_go) begin
      inside_back <= inside_reach;
    end
    if (finishing) begin
      prev_t <= s_t;
      prev_back <= s_inside ? inside_back : c_back[inside_k];
    end
  end

  // winner stage: a finished candidate against the best so far (furthest forward end, then
  // longest backward part, then lowest slot)
  logic             w_valid;
  logic [1:0]       w_k;
  logic [POS_W-1:0] w_fwd;
  logic [7:0]       w_back;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= update && stop_next;
    end
    w_k <= u_k;
    w_fwd <= fwd_next;
    w_back <= (u_split != 5'd0 && u_setb) ? run_next[7:0] : c_back[u_k];
  end

  logic             best_valid;
  logic [POS_W-1:0] best_fwd;
  logic [7:0]       best_back;
  logic [1:0]       best_k;
  logic [POS_W-1:0] best_start;
  logic [POS_W-1:0] best_end;
  logic [REF_W-1:0] best_ref;
  logic             qualifies;
  logic             better;

  // b and min_match are below 256, so only the low byte of f takes part in the sum
  always_comb begin
    qualifies = w_fwd[POS_W-1:8] != '0 || 9'(w_fwd[7:0]) + 9'(w_back) >= 9'(min_match);
    better = !best_valid || w_fwd > best_fwd
          || (w_fwd == best_fwd && (w_back > best_back || (w_back == best_back && w_k < best_k)));
  end

  logic inside_match;
  assign inside_match = inside_fwd[POS_W-1:8] != '0 || 9'(inside_fwd[7:0]) + 9'(inside_reach) >= 9'(min_match);

  always_ff @(posedge clk) begin
    if (start) begin
      best_valid <= 1'b0;
    end else if (inside_go) begin
      best_valid <= inside_match;
      best_fwd <= inside_fwd;
      best_back <= inside_reach;
      best_k <= inside_k;
      best_start <= s_t - POS_W'(inside_reach);
      best_end <= s_t + inside_fwd;
      best_ref <= c_ref[inside_k] - REF_W'(inside_reach);
    end else if (w_valid && qualifies && better) begin
      best_valid <= 1'b1;
      best_fwd <= w_fwd;
      best_back <= w_back;
      best_k <= w_k;
      best_start <= s_t - POS_W'(w_back);
      best_end <= s_t + w_fwd;
      best_ref <= c_ref[w_k] - REF_W'(w_back);
    end
  end

  // sample control: one cycle after start to settle the candidates, one for the window bounds
  // of the first beat and one for its geometry, done once every candidate has stopped
  // The last candidate to stop reaches the winner stage in the cycle after it stops, so the
  // best match is final when done rises.
  logic all_done;

  always_comb begin
    all_done = 1'b1;
    for (int k = 0; k < 4; k++) begin
      all_done = all_done && c_done[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
      primed <= 1'b0;
      bounded <= 1'b0;
      settled <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      primed <= 1'b0;
      bounded <= 1'b0;
      settled <= 1'b0;
      finishing <= 1'b0;
    end else if (finishing) begin
      running <= 1'b0;
      finishing <= 1'b0;
    end else if (running) begin
      primed <= 1'b1;
      bounded <= primed;
      settled <= bounded;
      finishing <= (settled || inside_go) && all_done;
    end
  end

  assign done = finishing;
  assign done_kind = best_valid ? 2'd1 : 2'd0;
  assign sure_t = s_t;
  assign done_start = best_start;
  assign done_end = best_end;
  assign done_ref_start = best_ref;

  // sure end of the sample under work, from the longest forward run so far
  logic [POS_W-1:0] sure_fwd;
  logic [1:0]       sure_k;
  logic [8:0]       sure_min;

  always_ff @(posedge clk) begin
    sure_min <= 9'(min_match) + 9'd31;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sure_fwd <= '0;
      sure_k <= '0;
    end else begin
      sure_k <= sure_k + 2'd1;
      if (c_fwd[sure_k] > sure_fwd) begin
        sure_fwd <= c_fwd[sure_k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      sure_valid <= 1'b0;
    end else begin
      sure_valid <= running && (sure_fwd[POS_W-1:9] != '0 || sure_fwd[8:0] >= sure_min);
    end
    sure_end <= s_t + sure_fwd;
  end

  // oldest target beat still to be read
  // The front is registered. It only moves forward, so a cycle-old front is the safer bound.
  always_ff @(posedge clk) begin
    if (running && !primed) begin
      front_beat <= first_m;
    end else begin
      front_beat <= (q_count != '0) ? q_first.m : i1_valid ? i1_m : s_m;
    end
  end

  assign hold_valid = running;
  // s_m still holds the previous sample's beat in the first running cycle, so the hold takes
  // the window start then.
  assign hold_beat = s_beat0 + HB_W'(settled ? front_beat : first_m);
  assign busy = running;

  // candidates to the read side
  for (genvar k = 0; k < 4; k++) begin : g_cand
    assign cand_live[k] = running && primed && !finishing && c_valid[k] && !c_done[k];
    assign cand_diff[26*k +: 26] = c_diff[k];
    assign cand_low[POS_W*k +: POS_W] = c_low[k];
    assign cand_part[2*k +: 2] = c_part[k];
  end

  // checks, from the first reset on
  // The newest beat feeds the check alone. A read is good while no beat 512 or more past it
  // has been written into its slot.
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(hist_rd && HB_W'(hist_newest - s_beat0 - HB_W'(q_first.m)) >= HB_W'(512)))
        else $error("history beat %0d read after beat %0d overwrote it", s_beat0 + HB_W'(q_first.m),
                    hist_newest);
      assert (!(q_count != '0 && q_fetched[q_head] && !q_go && fill_soon
                && !(q_first.hist_rd && hist_busy[q_first.hist_beat[0]])))
        else $error("a compare step waits for a fill with its words in the read-word queue");
    end
  end



endmodule
