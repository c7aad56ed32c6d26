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
  input  logic                abort,
  input  logic [POS_W-1:0]    act_t,
  input  logic [HB_W-1:0]     act_beat0,
  input  logic [1:0]          act_job,
  input  logic [4*REF_W-1:0]  act_ref,
  input  logic [3:0]          act_mask,

  // target history
  input  logic                hist_seen,
  input  logic [HB_W-1:0]     hist_written,
  input  logic [3:0]          end_valid,
  input  logic [4*POS_W-1:0]  end_len,
  input  logic [1:0]          hist_busy,
  output logic                hist_rd,
  output logic [8:0]          hist_beat,
  input  logic [127:0]        hist_data,

  // line buffer
  output logic [3:0]          cand_live,
  output logic [4*26-1:0]     cand_diff,
  output logic [4*POS_W-1:0]  cand_low,
  output logic [1:0]          part_mode,
  output logic [4*2-1:0]      cand_part,
  output logic [19:0]         front_beat,
  input  logic [4*16-1:0]     req_line,
  input  logic [63:0]         slot_valid,
  input  logic [63:0]         slot_err,
  input  logic                lb_write,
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
  output logic                hold_valid,
  output logic [HB_W-1:0]     hold_beat,
  output logic                busy
);

  function automatic logic [5:0] slot_of(input logic [1:0] mode, input logic [1:0] part, input logic [5:0] line);
    case (mode)
      2'd0: return line;
      2'd1: return {part[0], line[4:0]};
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
  logic [19:0]       s_tbeat;
  logic [19:0]       s_tprev;
  logic [3:0]        s_toff;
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
  logic [POS_W-1:0]  c_low [4];
  logic [25:0]       c_end [4];
  logic [8:0]        c_run [4];
  logic [7:0]        c_back [4];
  logic [POS_W-1:0]  c_fwd [4];

  logic kill;
  assign kill = start || abort || finishing;

  // issue: the candidates of one target beat in turn, then the next beat
  logic       i1_valid;
  logic       i1_go;
  logic       i1_drop;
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

  // step geometry: reference position of the beat's first byte, its two 32-byte blocks and
  // the bytes that lie inside the reference
  logic [25:0] step_a;
  logic [4:0]  low;
  logic [4:0]  ref_hi;
  logic [15:0] line0;
  logic [15:0] line1;
  logic [4:0]  lim0;
  logic [1:0]  need;
  logic [4:0]  split;
  logic        setb;

  always_comb begin
    step_a = 26'({s_m, 4'd0}) + c_diff[emit_k];
    low = window_bound(c_low[emit_k][23:4], c_low[emit_k][3:0], s_m);
    ref_hi = c_end[emit_k][25] ? 5'd0 : window_bound(c_end[emit_k][23:4], c_end[emit_k][3:0], s_m);
    line0 = 16'($signed(step_a) >>> 6);
    line1 = line0 + 16'(step_a[5]);
    lim0 = (step_a[4:0] <= 5'd16) ? 5'd16 : 5'd0 - step_a[4:0];
    need[0] = low < ((ref_hi < lim0) ? ref_hi : lim0);
    need[1] = step_a[4:0] > 5'd16 && ((low > lim0) ? low : lim0) < ref_hi;
    if (s_m < s_tbeat) begin
      split = 5'd16;
      setb = s_m == s_tprev && s_toff == 4'd0;
    end else if (s_m == s_tbeat) begin
      split = {1'b0, s_toff};
      setb = s_toff != 4'd0;
    end else begin
      split = 5'd0;
      setb = 1'b0;
    end
  end

  logic [19:0] i1_m;
  logic [1:0]  i1_k;
  logic [4:0]  i1_off;
  logic        i1_odd;
  logic [4:0]  i1_split;
  logic        i1_setb;
  logic [4:0]  i1_low;
  logic [4:0]  i1_ref_hi;
  logic [1:0]  i1_need;
  logic [15:0] i1_line [2];
  logic [5:0]  i1_slot [2];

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
      i1_off <= step_a[4:0];
      i1_odd <= step_a[5];
      i1_split <= split;
      i1_setb <= setb;
      i1_low <= low;
      i1_ref_hi <= ref_hi;
      i1_need <= need;
      i1_line[0] <= line0;
      i1_line[1] <= line1;
      i1_slot[0] <= slot_of(part_mode, c_part[emit_k], line_base + line0[5:0]);
      i1_slot[1] <= slot_of(part_mode, c_part[emit_k], line_base + line1[5:0]);
    end
  end

  // issue pointer, from the start of the backward window
  logic [19:0] first_m;

  assign first_m = (s_t[23:8] == '0) ? 20'd0 : 20'((s_t - POS_W'(255)) >> 4);

  always_ff @(posedge clk) begin
    if (start) begin
      s_next <= '0;
    end else if (running && !settled) begin
      s_m <= first_m;
    end else if (take) begin
      if (emit && more) begin
        s_next <= 3'(emit_k) + 3'd1;
      end else begin
        s_next <= '0;
        s_m <= s_m + 20'd1;
      end
    end
  end

  // step readiness: target beat written or past the job end, reference lines landed
  logic            beyond;
  logic [4:0]      job_hi;
  logic [4:0]      hi;
  logic [1:0]      avail;
  logic [HB_W-1:0] step_beat;
  logic [HB_W-1:0] behind;
  logic            written;
  logic            tgt_ok;
  logic [19:0]     tgt_m;
  logic            hist_need;
  logic            lb_ready;
  logic            hist_ready;

  always_comb begin
    beyond = s_end_known && (i1_m > s_end_beat || (i1_m == s_end_beat && s_end_off == 4'd0));
    job_hi = (s_end_known && i1_m == s_end_beat) ? {1'b0, s_end_off} : 5'd16;
    hi = beyond ? 5'd0 : (job_hi < i1_ref_hi) ? job_hi : i1_ref_hi;
    // A line is in the buffer once it was requested and its beat has landed.
    for (int b = 0; b < 2; b++) begin
      avail[b] = i1_line[b] < req_line[16*i1_k +: 16] && slot_valid[i1_slot[b]];
    end
    lb_ready = (!i1_need[0] || avail[0]) && (!i1_need[1] || avail[1]) && (i1_need == '0 || !lb_write);
    step_beat = s_beat0 + HB_W'(i1_m);
    behind = hist_written - step_beat;
    written = hist_seen && !behind[HB_W-1];
    hist_need = !beyond && i1_low < i1_ref_hi && !(tgt_ok && tgt_m == i1_m);
    hist_ready = !hist_need || (written && !hist_busy[step_beat[0]]);
  end

  assign i1_drop = i1_valid && c_done[i1_k];
  assign i1_go = i1_valid && running && !finishing && !c_done[i1_k] && lb_ready && hist_ready;

  assign hist_rd = i1_go && hist_need;
  assign hist_beat = step_beat[8:0];

  // Block j0 lives in the macro of its parity and block j0+1 in the other one.
  assign lb_rd[0] = i1_go && (i1_odd ? i1_need[1] : i1_need[0]);
  assign lb_rd[1] = i1_go && (i1_odd ? i1_need[0] : i1_need[1]);
  assign lb_addr[0] = i1_odd ? i1_slot[1] : i1_slot[0];
  assign lb_addr[1] = i1_odd ? i1_slot[0] : i1_slot[1];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      tgt_ok <= 1'b0;
    end else if (hist_rd) begin
      tgt_ok <= 1'b1;
      tgt_m <= i1_m;
    end
  end

  // read stage: align 16 reference bytes to the target beat
  logic        r_valid;
  logic [1:0]  r_k;
  logic [4:0]  r_off;
  logic        r_odd;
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
      r_valid <= i1_go;
    end
    r_k <= i1_k;
    r_off <= i1_off;
    r_odd <= i1_odd;
    r_split <= i1_split;
    r_setb <= i1_setb;
    r_low <= i1_low;
    r_hi <= hi;
    r_err <= {slot_err[i1_slot[1]], slot_err[i1_slot[0]]};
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
    window = r_odd ? {lb_data[0][119:0], lb_data[1]} : {lb_data[1][119:0], lb_data[0]};
    shift16 = r_off[4] ? window[128 +: 248] : window[0 +: 248];
    shift8 = r_off[3] ? shift16[64 +: 184] : shift16[0 +: 184];
    shift4 = r_off[2] ? shift8[32 +: 152] : shift8[0 +: 152];
    shift2 = r_off[1] ? shift4[16 +: 136] : shift4[0 +: 136];
    aligned = r_off[0] ? shift2[8 +: 128] : shift2[0 +: 128];
  end

  logic         a_valid;
  logic [1:0]   a_k;
  logic [4:0]   a_off;
  logic [4:0]   a_split;
  logic         a_setb;
  logic [4:0]   a_low;
  logic [4:0]   a_hi;
  logic [1:0]   a_err;
  logic [127:0] a_ref;
  logic [127:0] a_tgt;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= r_valid;
    end
    a_k <= r_k;
    a_off <= r_off;
    a_split <= r_split;
    a_setb <= r_setb;
    a_low <= r_low;
    a_hi <= r_hi;
    a_err <= r_err;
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
      ok[i] = 5'(i) >= a_low && 5'(i) < a_hi
           && !((6'(i) + 6'(a_off) >= 6'd32) ? a_err[1] : a_err[0])
           && a_ref[8*i +: 8] == a_tgt[8*i +: 8];
      low_bad[i] = 5'(i) < a_split && !ok[i];
      high_bad[i] = 5'(i) >= a_split && !ok[i];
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
  logic             stop_next;

  always_comb begin
    if (u_low_clean) begin
      run_next = c_run[u_k] + 9'(u_split);
    end else begin
      run_next = 9'(u_split) - 9'(u_top_bad) - 9'd1;
    end
    fwd_next = c_fwd[u_k] + POS_W'(u_first_bad - u_split);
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
        c_done[k] <= !act_mask[k];
        c_part[k] <= earlier;
        c_diff[k] <= 26'(r) - 26'(act_t);
        c_run[k] <= '0;
        c_back[k] <= '0;
        c_fwd[k] <= '0;
      end
      s_t <= act_t;
      s_tbeat <= act_t[23:4];
      s_toff <= act_t[3:0];
      s_beat0 <= act_beat0;
      s_job <= act_job;
      case (act_mask)
        4'b0001, 4'b0010, 4'b0100, 4'b1000: part_mode <= 2'd0;
        4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: part_mode <= 2'd1;
        default: part_mode <= 2'd2;
      endcase
    end else if (running && !settled) begin
      // the backward window starts at t - min(255, t, r), and the reference ends at ref_len - r + t
      for (int k = 0; k < 4; k++) begin
        logic [REF_W-1:0] r;
        logic [7:0]       near;
        r = act_ref[REF_W*k +: REF_W];
        near = (s_t[23:8] == '0) ? s_t[7:0] : 8'd255;
        c_low[k] <= (r >= REF_W'(near)) ? s_t - POS_W'(near) : s_t - POS_W'(r);
        c_end[k] <= 26'(ref_len) - c_diff[k];
      end
      s_tprev <= s_tbeat - 20'd1;
    end else if (update) begin
      if (u_split != 5'd0) begin
        c_run[u_k] <= run_next;
        if (u_setb) begin
          c_back[u_k] <= run_next[7:0];
        end
      end
      if (u_split != 5'd16) begin
        c_fwd[u_k] <= fwd_next;
        if (stop_next) begin
          c_done[u_k] <= 1'b1;
        end
      end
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
  logic             qualifies;
  logic             better;

  // b and min_match are below 256, so only the low byte of f takes part in the sum
  always_comb begin
    qualifies = w_fwd[POS_W-1:8] != '0 || 9'(w_fwd[7:0]) + 9'(w_back) >= 9'(min_match);
    better = !best_valid || w_fwd > best_fwd
          || (w_fwd == best_fwd && (w_back > best_back || (w_back == best_back && w_k < best_k)));
  end

  always_ff @(posedge clk) begin
    if (start) begin
      best_valid <= 1'b0;
    end else if (w_valid && qualifies && better) begin
      best_valid <= 1'b1;
      best_fwd <= w_fwd;
      best_back <= w_back;
      best_k <= w_k;
    end
  end

  // sample control: one cycle after start to settle the candidates, done once every candidate
  // has stopped and the last one has passed the winner stage
  logic all_done;
  logic drained;

  always_comb begin
    all_done = 1'b1;
    for (int k = 0; k < 4; k++) begin
      all_done = all_done && c_done[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
      settled <= 1'b0;
      finishing <= 1'b0;
      drained <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      settled <= 1'b0;
      finishing <= 1'b0;
      drained <= 1'b0;
    end else if (finishing) begin
      running <= 1'b0;
      finishing <= 1'b0;
    end else if (running) begin
      settled <= 1'b1;
      drained <= settled && all_done;
      finishing <= drained && !w_valid;
    end
  end

  assign done = finishing;
  assign done_kind = best_valid ? 2'd1 : 2'd0;
  assign done_start = s_t - POS_W'(best_back);
  assign done_end = s_t + best_fwd;
  assign done_ref_start = REF_W'(26'(s_t) + c_diff[best_k] - 26'(best_back));

  // sure end of the sample under work, from the longest forward run so far
  logic [POS_W-1:0] sure_fwd;
  logic [1:0]       sure_k;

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
      sure_valid <= running && 25'(sure_fwd) >= 25'(min_match) + 25'd31;
    end
    sure_end <= s_t + sure_fwd;
  end

  // oldest target beat still to be read
  assign front_beat = i1_valid ? i1_m : s_m;
  assign hold_valid = running;
  // s_m still holds the previous sample's beat in the first running cycle, so the hold takes
  // the window start then.
  assign hold_beat = s_beat0 + HB_W'(settled ? front_beat : first_m);
  assign busy = running;

  // candidates to the read side
  for (genvar k = 0; k < 4; k++) begin : g_cand
    assign cand_live[k] = running && settled && !finishing && c_valid[k] && !c_done[k];
    assign cand_diff[26*k +: 26] = c_diff[k];
    assign cand_low[POS_W*k +: POS_W] = c_low[k];
    assign cand_part[2*k +: 2] = c_part[k];
  end

endmodule
