// Lane extension engine
module ldm_lane_scan
  import ldm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [ADDR_W-1:0]   cfg_ref_base,
  input  logic [POS_W-1:0]    cfg_ref_len,
  input  logic [7:0]          cfg_min_match,

  // sample under work
  input  logic                start,
  input  logic                abort,
  input  logic [POS_W-1:0]    act_t,
  input  logic [BEAT_W-1:0]   act_beat0,
  input  logic [1:0]          act_job,
  input  logic [4*REF_W-1:0]  act_ref,
  input  logic [3:0]          act_mask,
  input  logic [2:0]          act_base,

  // target history
  input  logic                hist_seen,
  input  logic [BEAT_W-1:0]   hist_done_beat,
  input  logic [3:0]          end_valid,
  input  logic [4*POS_W-1:0]  end_len,
  input  logic [1:0]          hist_deny,
  output logic                hist_rd,
  output logic [BEAT_W-1:0]   hist_beat,
  input  logic [127:0]        hist_data,

  // line buffer
  input  logic [8*4-1:0]      ctx_head_page,
  input  logic [8*4-1:0]      ctx_next_page,
  input  logic [8*14-1:0]     ctx_head_grp,
  input  logic [8*5-1:0]      ctx_pages,
  input  logic [63:0]         slot_valid,
  input  logic [63:0]         slot_err,
  input  logic                lb_write,
  output logic [1:0]          lb_rd,
  output logic [5:0]          lb_addr [2],
  input  logic [255:0]        lb_data [2],
  output logic                free_valid,
  output logic [2:0]          free_ctx,
  output logic                stop_valid,
  output logic [2:0]          stop_ctx,

  // result
  output logic                done,
  output logic [1:0]          done_kind,
  output logic [POS_W-1:0]    done_start,
  output logic [POS_W-1:0]    done_end,
  output logic [REF_W-1:0]    done_ref_start,
  output logic                sure_valid,
  output logic [POS_W-1:0]    sure_end,
  output logic                hold_valid,
  output logic [BEAT_W-1:0]   hold_beat,
  output logic                busy
);

  logic [1:0] line_phase;
  assign line_phase = cfg_ref_base[7:6];

  // sample state
  logic              running;
  logic              finishing;
  logic [POS_W-1:0]  s_t;
  logic [BEAT_W-1:0] s_beat0;
  logic [1:0]        s_job;
  logic [19:0]       s_m;
  logic [2:0]        s_next;

  // candidate state
  logic              c_valid [4];
  logic              c_done [4];
  logic [2:0]        c_ctx [4];
  logic [REF_W-1:0]  c_ref [4];
  logic [25:0]       c_diff [4];
  logic [POS_W-1:0]  c_low [4];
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

  assign take = running && !finishing && (!i1_valid || i1_go || i1_drop);

  always_comb begin
    part = '0;
    for (int k = 0; k < 4; k++) begin
      part[k] = c_valid[k] && !c_done[k] && 3'(k) >= s_next && {s_m, 4'hf} >= c_low[k];
    end
    emit = part != '0;
    emit_k = '0;
    for (int k = 3; k >= 0; k--) begin
      if (part[k]) begin
        emit_k = 2'(k);
      end
    end
    more = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (part[k] && 2'(k) > emit_k) begin
        more = 1'b1;
      end
    end
  end

  // step geometry
  logic [POS_W-1:0] step_pos;
  logic [25:0]      step_a;
  logic [24:0]      to_t;
  logic [24:0]      to_low;
  logic [26:0]      to_ref_end;
  logic [19:0]      line0;
  logic [19:0]      line1;
  logic [20:0]      block0;
  logic [19:0]      group_sum0;
  logic [19:0]      group_sum1;

  function automatic logic [4:0] clip16(input logic signed [26:0] value);
    if (value < 0) begin
      return 5'd0;
    end
    if (value > 27'sd16) begin
      return 5'd16;
    end
    return 5'(value);
  endfunction

  always_comb begin
    step_pos = {s_m, 4'd0};
    step_a = 26'(step_pos) + c_diff[emit_k];
    to_t = 25'(s_t) - 25'(step_pos);
    to_low = 25'(c_low[emit_k]) - 25'(step_pos);
    to_ref_end = 27'(cfg_ref_len) - {{1{step_a[25]}}, step_a};
    block0 = 21'($signed(step_a) >>> 5);
    line0 = 20'($signed(step_a) >>> 6);
    line1 = 20'($signed(block0 + 21'd1) >>> 1);
    group_sum0 = line0 + 20'(line_phase);
    group_sum1 = line1 + 20'(line_phase);
  end

  logic [19:0] i1_m;
  logic [1:0]  i1_k;
  logic [4:0]  i1_off;
  logic        i1_odd;
  logic [4:0]  i1_split;
  logic        i1_setb;
  logic [4:0]  i1_low;
  logic [4:0]  i1_ref_hi;
  logic [13:0] i1_grp [2];
  logic [1:0]  i1_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid <= 1'b0;
    end else if (kill) begin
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
      i1_split <= clip16(27'($signed(to_t)));
      i1_setb <= $signed(to_t) >= 25'sd1 && $signed(to_t) <= 25'sd16;
      i1_low <= clip16(27'($signed(to_low)));
      i1_ref_hi <= clip16($signed(to_ref_end));
      i1_grp[0] <= group_sum0[15:2];
      i1_grp[1] <= group_sum1[15:2];
      i1_q[0] <= group_sum0[1:0];
      i1_q[1] <= group_sum1[1:0];
    end
  end

  // issue pointer
  always_ff @(posedge clk) begin
    if (start) begin
      s_next <= '0;
    end else if (take) begin
      if (emit && more) begin
        s_next <= 3'(emit_k) + 3'd1;
      end else begin
        s_next <= '0;
        s_m <= s_m + 20'd1;
      end
    end
    if (start) begin
      s_m <= 20'((act_t - ((act_t < POS_W'(255)) ? act_t : POS_W'(255))) >> 4);
    end
  end

  // step readiness: job end, target beat, reference lines
  logic [2:0]        ctx;
  logic              job_known;
  logic [POS_W-1:0]  job_len;
  logic              beyond;
  logic [4:0]        hi;
  logic [4:0]        lim0;
  logic [1:0]        need;
  logic [1:0]        avail;
  logic [1:0]        rel_one;
  logic [5:0]        slot [2];
  logic [BEAT_W-1:0] step_beat;
  logic              written;
  logic              tgt_ok;
  logic [19:0]       tgt_m;
  logic              hist_need;
  logic              lb_ready;
  logic              hist_ready;

  always_comb begin
    ctx = c_ctx[i1_k];
    job_known = end_valid[s_job];
    job_len = end_len[POS_W*s_job +: POS_W];
    beyond = job_known && {i1_m, 4'd0} >= job_len;
    hi = i1_ref_hi;
    if (job_known) begin
      logic [4:0] job_hi;
      job_hi = clip16(27'(job_len) - 27'({i1_m, 4'd0}));
      if (job_hi < hi) begin
        hi = job_hi;
      end
    end
    lim0 = (i1_off <= 5'd16) ? 5'd16 : 5'd0 - i1_off;
    need[0] = i1_low < ((hi < lim0) ? hi : lim0);
    need[1] = i1_off > 5'd16 && ((i1_low > lim0) ? i1_low : lim0) < hi;
    for (int b = 0; b < 2; b++) begin
      logic [13:0] rel;
      logic [3:0]  page;
      logic [4:0]  count;
      rel = i1_grp[b] - ctx_head_grp[14*ctx +: 14];
      count = ctx_pages[5*ctx +: 5];
      rel_one[b] = rel == 14'd1;
      page = rel_one[b] ? ctx_next_page[4*ctx +: 4] : ctx_head_page[4*ctx +: 4];
      avail[b] = (rel == 14'd0 && count >= 5'd1) || (rel == 14'd1 && count >= 5'd2);
      slot[b] = {page, i1_q[b]};
    end
    lb_ready = (!need[0] || (avail[0] && slot_valid[slot[0]]))
            && (!need[1] || (avail[1] && slot_valid[slot[1]]))
            && (need == '0 || !lb_write);
    step_beat = s_beat0 + i1_m;
    written = hist_seen && !(BEAT_W'(hist_done_beat - step_beat) >= BEAT_W'(1 << (BEAT_W - 1)));
    hist_need = !beyond && i1_low < hi && !(tgt_ok && tgt_m == i1_m);
    hist_ready = !hist_need || (written && !hist_deny[step_beat[0]]);
  end

  assign i1_drop = i1_valid && c_done[i1_k];
  assign i1_go = i1_valid && running && !finishing && !c_done[i1_k] && lb_ready && hist_ready;

  assign hist_rd = i1_go && hist_need;
  assign hist_beat = step_beat;

  // Block j0 lives in the macro of its parity and block j0+1 in the other one.
  assign lb_rd[0] = i1_go && (i1_odd ? need[1] : need[0]);
  assign lb_rd[1] = i1_go && (i1_odd ? need[0] : need[1]);
  assign lb_addr[0] = i1_odd ? slot[1] : slot[0];
  assign lb_addr[1] = i1_odd ? slot[0] : slot[1];

  // the head page is released once the first needed line is in the next group
  assign free_valid = i1_go && (need[0] ? rel_one[0] : (need[1] && rel_one[1]));
  assign free_ctx = ctx;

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
    if (i1_go) begin
      r_k <= i1_k;
      r_off <= i1_off;
      r_odd <= i1_odd;
      r_split <= i1_split;
      r_setb <= i1_setb;
      r_low <= beyond ? 5'd0 : i1_low;
      r_hi <= beyond ? 5'd0 : hi;
      r_err <= {slot_err[slot[1]], slot_err[slot[0]]};
      r_load <= hist_need;
    end
  end

  logic [511:0] window;
  logic [127:0] aligned;

  always_comb begin
    window = r_odd ? {lb_data[0], lb_data[1]} : {lb_data[1], lb_data[0]};
    aligned = 128'(window >> {r_off, 3'd0});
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
    if (r_valid) begin
      a_k <= r_k;
      a_off <= r_off;
      a_split <= r_split;
      a_setb <= r_setb;
      a_low <= r_low;
      a_hi <= r_hi;
      a_err <= r_err;
      a_ref <= aligned;
    end
    if (r_valid && r_load) begin
      a_tgt <= hist_data;
    end
  end

  // compare stage
  logic [15:0] ok;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic in_range;
      logic from_next;
      in_range = 5'(i) >= a_low && 5'(i) < a_hi;
      from_next = 6'(i) + 6'(a_off) >= 6'd32;
      ok[i] = in_range && !(from_next ? a_err[1] : a_err[0]) && a_ref[8*i +: 8] == a_tgt[8*i +: 8];
    end
  end

  logic        u_valid;
  logic [1:0]  u_k;
  logic [4:0]  u_split;
  logic        u_setb;
  logic [15:0] u_ok;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= a_valid;
    end
    if (a_valid) begin
      u_k <= a_k;
      u_split <= a_split;
      u_setb <= a_setb;
      u_ok <= ok;
    end
  end

  // update stage: backward run ending at t-1, forward run from t
  logic [8:0]       run_next;
  logic [POS_W-1:0] fwd_next;
  logic             stop_next;

  always_comb begin
    logic [15:0] low_bad;
    logic [15:0] high_bad;
    logic [4:0]  top_bad;
    logic [4:0]  first_bad;
    low_bad = '0;
    high_bad = '0;
    for (int i = 0; i < 16; i++) begin
      low_bad[i] = 5'(i) < u_split && !u_ok[i];
      high_bad[i] = 5'(i) >= u_split && !u_ok[i];
    end
    top_bad = '0;
    for (int i = 0; i < 16; i++) begin
      if (low_bad[i]) begin
        top_bad = 5'(i);
      end
    end
    first_bad = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (high_bad[i]) begin
        first_bad = 5'(i);
      end
    end
    if (low_bad == '0) begin
      run_next = c_run[u_k] + 9'(u_split);
    end else begin
      run_next = 9'(u_split - top_bad - 5'd1);
    end
    fwd_next = c_fwd[u_k] + POS_W'(first_bad - u_split);
    stop_next = u_split < 5'd16 && high_bad != '0;
  end

  logic       update;
  logic [3:0] done_next;

  assign update = u_valid && running && !finishing && !c_done[u_k];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      done_next[k] = !c_valid[k] || c_done[k] || (update && stop_next && u_k == 2'(k));
    end
  end

  assign stop_valid = update && stop_next;
  assign stop_ctx = c_ctx[u_k];

  // candidate registers
  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) begin
        logic [REF_W-1:0] r;
        logic [7:0]       back;
        logic [2:0]       earlier;
        r = act_ref[REF_W*k +: REF_W];
        back = 8'd255;
        if (act_t < POS_W'(255)) begin
          back = 8'(act_t);
        end
        if (r < REF_W'(back)) begin
          back = 8'(r);
        end
        earlier = '0;
        for (int j = 0; j < k; j++) begin
          earlier = earlier + 3'(act_mask[j]);
        end
        c_valid[k] <= act_mask[k];
        c_done[k] <= !act_mask[k];
        c_ctx[k] <= act_base + earlier;
        c_ref[k] <= r;
        c_diff[k] <= 26'(r) - 26'(act_t);
        c_low[k] <= act_t - POS_W'(back);
        c_run[k] <= '0;
        c_back[k] <= '0;
        c_fwd[k] <= '0;
      end
      s_t <= act_t;
      s_beat0 <= act_beat0;
      s_job <= act_job;
    end else if (update) begin
      if (u_split != 5'd0) begin
        c_run[u_k] <= run_next;
        if (u_setb) begin
          c_back[u_k] <= 8'(run_next);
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

  // sample control
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      finishing <= 1'b0;
    end else if (finishing) begin
      running <= 1'b0;
      finishing <= 1'b0;
    end else if (running && done_next == '1) begin
      finishing <= 1'b1;
    end
  end

  // winner: furthest forward end, then longest backward part, then lowest slot
  logic             found;
  logic [1:0]       best;

  always_comb begin
    found = 1'b0;
    best = '0;
    for (int k = 0; k < 4; k++) begin
      logic qualifies;
      logic better;
      qualifies = c_valid[k] && (25'(c_back[k]) + 25'(c_fwd[k]) >= 25'(cfg_min_match));
      better = !found || c_fwd[k] > c_fwd[best] || (c_fwd[k] == c_fwd[best] && c_back[k] > c_back[best]);
      if (qualifies && better) begin
        found = 1'b1;
        best = 2'(k);
      end
    end
  end

  assign done = finishing;
  assign done_kind = found ? 2'd1 : 2'd0;
  assign done_start = s_t - POS_W'(c_back[best]);
  assign done_end = s_t + c_fwd[best];
  assign done_ref_start = c_ref[best] - REF_W'(c_back[best]);

  // sure end of the sample under work
  logic [POS_W-1:0] max_fwd;

  always_comb begin
    max_fwd = '0;
    for (int k = 0; k < 4; k++) begin
      if (c_valid[k] && c_fwd[k] > max_fwd) begin
        max_fwd = c_fwd[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      sure_valid <= 1'b0;
    end else begin
      sure_valid <= running && 25'(max_fwd) >= 25'(cfg_min_match) + 25'd31;
    end
    sure_end <= s_t + max_fwd;
  end

  // oldest target beat still to be read
  assign hold_valid = running;
  assign hold_beat = s_beat0 + (i1_valid ? i1_m : s_m);
  assign busy = running;

endmodule
