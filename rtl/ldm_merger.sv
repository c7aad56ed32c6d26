// Match merger and sequence former
module ldm_merger
  import ldm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   init_done,
  input  logic [POS_W-1:0]       cfg_ref_len,
  input  logic [7:0]             cfg_min_match,

  input  logic                   ord_valid,
  output logic                   ord_ready,
  input  logic                   ord_end,
  input  logic [1:0]             ord_lane,
  input  logic [POS_W-1:0]       ord_len,
  input  logic [POS_W-1:0]       ord_t,
  input  logic [1:0]             ord_job,
  input  logic                   ord_bound_valid,
  input  logic [POS_W-1:0]       ord_bound,
  input  logic [1:0]             ord_bound_job,

  input  logic [LANES-1:0]       res_valid,
  output logic [LANES-1:0]       res_ready,
  input  logic [LANES*2-1:0]     res_kind,
  input  logic [LANES*POS_W-1:0] res_start,
  input  logic [LANES*POS_W-1:0] res_end,
  input  logic [LANES*REF_W-1:0] res_ref_start,
  input  logic [LANES-1:0]       sure_valid,
  input  logic [LANES*POS_W-1:0] sure_end,
  input  logic [LANES*POS_W-1:0] sure_t,
  input  logic [LANES*POS_W-1:0] res_t,

  output logic                   frontier_valid,
  output logic [POS_W-1:0]       frontier,
  output logic [1:0]             frontier_job,
  output logic                   frontier_sure,
  output logic [1:0]             frontier_lane,

  input  logic                   sw_tvalid,
  output logic                   sw_tready,
  input  logic [63:0]            sw_tdata,
  input  logic                   sw_tlast,

  output logic                   seq_tvalid,
  input  logic                   seq_tready,
  output logic [127:0]           seq_tdata,
  output logic                   seq_tlast,

  output logic                   mrg_job_done,
  output logic                   mrg_idle,
  output logic                   mrg_active
);

  localparam int OFF_W = POS_W + 1;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ORDER_W = 1 + 2 + LANE_W + ORDER_RUN_W + POS_W + POS_W;
  localparam int RESULT_W = 2 + POS_W + POS_W + REF_W;
  localparam int MATCH_W = 1 + POS_W + POS_W + OFF_W;
  localparam int RECORD_W = 65;
  localparam int SKIP_W = $clog2(LANE_QUEUE * (LANE_TRAIL + 1) + LANE_RIDERS + 2) + 1;
  localparam int ORDER_DEPTH = LANES * LANE_QUEUE + 4;
  localparam int ORDER_COUNT_W = $clog2(ORDER_DEPTH + 3);
  localparam logic [1:0] KIND_MATCH = 2'd1;

  // Samples travel by window start t = p - 31. Backward extension reaches
  // at most 255 bytes before t.
  localparam logic [POS_W:0] WINDOW = (POS_W+1)'(31);
  localparam logic [POS_W:0] BACK_REACH = (POS_W+1)'(255);

  // Take the reset through a register beside the merger
  // rst arrives from across the die and feeds many reset terms here. The merger clock runs
  // during reset and for a cycle after it, so the copy lets go one edge later and no reset
  // is lost.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Subtract a constant, stopping at zero
  function automatic logic [POS_W-1:0] floor_sub(input logic [POS_W-1:0] position,
                                                 input logic [POS_W:0] amount);
    logic [POS_W:0] difference;
    difference = {1'b0, position} - amount;
    if (difference[POS_W]) begin
      return '0;
    end
    return difference[POS_W-1:0];
  endfunction

  // Compare a >= b through a tree of 4-bit groups
  // Written as one compare, the test is mapped as a single ripple chain too long for a cycle.
  localparam int GROUPS = (POS_W + 4) / 4;

  function automatic logic at_least(input logic [POS_W:0] a, input logic [POS_W:0] b);
    logic [4*GROUPS-1:0] wide_a;
    logic [4*GROUPS-1:0] wide_b;
    logic [GROUPS-1:0]   greater;
    logic [GROUPS-1:0]   equal;
    wide_a = (4*GROUPS)'(a);
    wide_b = (4*GROUPS)'(b);
    for (int g = 0; g < GROUPS; g++) begin
      greater[g] = wide_a[4*g+:4] > wide_b[4*g+:4];
      equal[g] = wide_a[4*g+:4] == wide_b[4*g+:4];
    end
    for (int span = 1; span < GROUPS; span = span * 2) begin
      for (int g = 0; g + span < GROUPS; g = g + 2 * span) begin
        greater[g] = greater[g+span] | (equal[g+span] & greater[g]);
        equal[g] = equal[g+span] & equal[g];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // Buffer the order entries
  logic [ORDER_W-1:0] order_in;
  logic [ORDER_W-1:0] order_out;
  logic               order_valid;
  logic               order_head_end;
  logic [1:0]         order_head_job;
  logic [LANE_W-1:0]  head_lane;
  logic [POS_W-1:0]   order_head_value;
  logic [ORDER_RUN_W-1:0] order_head_count;
  logic [POS_W-1:0]   order_head_last;
  logic               fetch;

  assign order_in = {ord_end, ord_job, ord_lane[LANE_W-1:0], ORDER_RUN_W'(0), ord_t, ord_end ? ord_len : ord_t};

  // Register arriving entries before the FIFO
  // ord_ready is granted for one more entry than the FIFO could take if every granted cycle
  // brought one, so the far ord_valid only reaches the arrival register and the grant.
  // The arrival register holds its entry while the FIFO has others, and an arriving entry
  // of the same lane and job is counted into it, so a run of riders takes one entry.
  logic               order_ready_q;
  logic               order_transfer;
  logic               arrive_valid;
  logic [ORDER_W-1:0] arrive_data;
  logic               arrive_ready;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic [ORDER_COUNT_W-1:0] order_claimed;
  logic               arrive_join;
  logic               arrive_push;
  logic [ORDER_RUN_W:0] joined_count;

  assign joined_count = (ORDER_RUN_W+1)'(arrive_data[2*POS_W +: ORDER_RUN_W]) + (ORDER_RUN_W+1)'(1);
  assign arrive_join = order_transfer & arrive_valid & ~arrive_data[ORDER_W-1] & ~ord_end
                     & arrive_data[2*POS_W+ORDER_RUN_W +: LANE_W] == ord_lane[LANE_W-1:0]
                     & arrive_data[ORDER_W-2 -: 2] == ord_job & ~joined_count[ORDER_RUN_W];
  assign arrive_push = arrive_valid & (order_transfer ? ~arrive_join : ~order_valid);

  assign order_transfer = ord_valid & order_ready_q;
  assign order_claimed = order_count + ORDER_COUNT_W'(arrive_valid) + ORDER_COUNT_W'(order_ready_q)
                         - ORDER_COUNT_W'(fetch);

  always_ff @(posedge clk) begin
    if (reset) begin
      order_ready_q <= 1'b0;
      arrive_valid <= 1'b0;
      order_count <= '0;
    end else begin
      order_ready_q <= ord_valid & (order_claimed < ORDER_COUNT_W'(ORDER_DEPTH));
      arrive_valid <= (arrive_valid & ~arrive_push) | order_transfer;
      order_count <= order_count + ORDER_COUNT_W'(arrive_push) - ORDER_COUNT_W'(fetch);
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_join) begin
      arrive_data[2*POS_W +: ORDER_RUN_W] <= joined_count[ORDER_RUN_W-1:0];
      arrive_data[POS_W +: POS_W] <= ord_t;
    end else if (order_transfer) begin
      arrive_data <= order_in;
    end
  end

  assign ord_ready = order_ready_q;

  ldm_merge_fifo #(
    .WIDTH(ORDER_W),
    .DEPTH(ORDER_DEPTH)
  ) u_order_fifo (
    .clk,
    .rst(reset),
    .in_valid(arrive_push),
    .in_ready(arrive_ready),
    .in_data(arrive_data),
    .in_enable(1'b1),
    .out_valid(order_valid),
    .out_ready(fetch),
    .out_data(order_out)
  );

  assign {order_head_end, order_head_job, head_lane, order_head_count, order_head_last, order_head_value} = order_out;

  // Buffer one result per lane
  logic [LANES-1:0]    result_valid;
  logic [LANES-1:0]    result_pop;
  logic [RESULT_W-1:0] result_out [LANES];
  logic [POS_W-1:0]    result_t [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_result
    ldm_merge_fifo #(
      .WIDTH(POS_W + RESULT_W),
      .DEPTH(1)
    ) u_result_fifo (
      .clk,
      .rst(reset),
      .in_valid(res_valid[k]),
      .in_ready(res_ready[k]),
      .in_data({res_t[POS_W*k +: POS_W],
                res_kind[2*k +: 2],
                res_start[POS_W*k +: POS_W],
                res_end[POS_W*k +: POS_W],
                res_ref_start[REF_W*k +: REF_W]}),
      .in_enable(res_valid[k]),
      .out_valid(result_valid[k]),
      .out_ready(result_pop[k]),
      .out_data({result_t[k], result_out[k]})
    );
  end

  // Copy the configuration
  // The values are stable while a job runs, and every clock edge loads them again, so a
  // copy taken after the merger wakes is current before its first decision.
  // A clamped reference length fits in REF_LEN_W bits, so only those are registered.
  localparam int REF_LEN_W = $clog2(MAX_REF_LEN) + 1;

  logic [REF_LEN_W-1:0] ref_len_short;
  logic [POS_W-1:0] ref_len_q;
  logic [7:0]       min_match_q;

  assign ref_len_q = POS_W'(ref_len_short);

  always_ff @(posedge clk) begin
    ref_len_short <= cfg_ref_len[REF_LEN_W-1:0];
    min_match_q <= cfg_min_match;
  end

  // Register the order bound
  // The bound comes from the far side of the table, so it passes two registers. A later
  // bound is still a true bound, since every sample it covers was already visible earlier.
  logic             bound_valid_in;
  logic [POS_W-1:0] bound_in;
  logic [1:0]       bound_job_in;
  logic             bound_valid_q;
  logic [POS_W-1:0] bound_q;
  logic [1:0]       bound_job_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bound_valid_in <= 1'b0;
      bound_valid_q <= 1'b0;
    end else begin
      bound_valid_in <= ord_bound_valid;
      bound_valid_q <= bound_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    bound_in <= ord_bound;
    bound_job_in <= ord_bound_job;
    bound_q <= bound_in;
    bound_job_q <= bound_job_in;
  end

  // Register the lanes' sure ends
  logic [LANES-1:0] sure_valid_q;
  logic [POS_W-1:0] sure_end_q [LANES];
  logic [POS_W-1:0] sure_t_q [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      sure_valid_q <= '0;
    end else begin
      sure_valid_q <= sure_valid;
    end
    for (int k = 0; k < LANES; k++) begin
      sure_end_q[k] <= sure_end[POS_W*k +: POS_W];
      sure_t_q[k] <= sure_t[POS_W*k +: POS_W];
    end
  end

  // Discard the results of samples retired without them. skip_count[k]
  // counts lane k results still to be thrown away before its next live one.
  logic [SKIP_W-1:0]   skip_count [LANES];
  logic [LANES-1:0]    skip_zero;
  logic [LANES-1:0]    skip_pop;
  logic [LANES-1:0]    result_live;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      skip_zero[k] = (skip_count[k] == '0);
      skip_pop[k] = result_valid[k] & ~skip_zero[k];
      result_live[k] = result_valid[k] & skip_zero[k];
    end
  end

  // Hold a sure oldest sample out of the order FIFO. Its result is certain
  // to be accepted with an end at or above its sure end, so every later
  // sample of the job with p below that end is certain to be discarded and
  // leaves the FIFO at once. Without this a long match fills the lanes and
  // the order path behind it and stops the target bytes it waits for.
  logic               kept_valid;
  logic [LANE_W-1:0]  kept_lane;
  logic [POS_W-1:0]   kept_t;
  logic [POS_W-1:0]   kept_end;
  logic [POS_W-1:0]   kept_window;
  logic [SKIP_W-1:0]  behind_count;
  logic               kept_ready;
  logic               head_sample;
  logic               head_ready;
  logic               fetch_head;
  logic               fetch_kept;
  logic               capture;
  logic               retire_behind;
  logic [ORDER_RUN_W:0] head_left;
  logic               dec_valid;
  logic               dec_free;
  logic               fresh;
  logic [POS_W-1:0]   last_end_window;

  // samples counted behind the head entry's first
  // An order entry stands for its first sample and the count of samples of the same lane
  // dispatched right after it. Their positions come with their results, or with the lane's
  // sure end while one of them is under work there, so such a sample is taken only once its
  // result or its sure end is in. The entry leaves the FIFO with its last sample.
  logic [ORDER_RUN_W-1:0] head_taken;
  logic                   head_member;
  logic                   head_last;
  logic [POS_W-1:0]       head_t;
  logic [POS_W-1:0]       capture_t;
  logic                   retire_member;
  logic                   take;

  assign head_member = head_taken != '0;
  assign head_last = head_taken == order_head_count;
  assign head_t = head_member ? result_t[head_lane] : order_head_value;
  assign capture_t = head_member ? sure_t_q[head_lane] : order_head_value;

  assign head_sample = order_valid & ~order_head_end;
  assign kept_ready = kept_valid & result_live[kept_lane];
  assign head_ready = ~kept_valid & order_valid & (order_head_end | result_live[head_lane]);
  assign capture = ~kept_valid & head_sample & ~dec_valid & ~result_valid[head_lane]
                 & skip_zero[head_lane] & sure_valid_q[head_lane]
                 & (fresh | at_least({1'b0, capture_t}, {1'b0, last_end_window}));
  assign retire_behind = kept_valid & ~kept_ready & head_sample & (order_head_last < kept_window);
  assign head_left = (ORDER_RUN_W+1)'(order_head_count) + (ORDER_RUN_W+1)'(1) - (ORDER_RUN_W+1)'(head_taken);
  assign retire_member = kept_valid & ~kept_ready & head_sample & head_member & ~retire_behind & (head_lane != kept_lane)
                       & result_live[head_lane] & (result_t[head_lane] < kept_window);

  assign fetch_head = head_ready & dec_free;
  assign fetch_kept = kept_ready & dec_free;
  assign take = fetch_head | capture | retire_behind | retire_member;
  assign fetch = take & (order_head_end | head_last | retire_behind);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_taken <= '0;
    end else if (take) begin
      head_taken <= (order_head_end | head_last | retire_behind) ? '0 : head_taken + ORDER_RUN_W'(1);
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      result_pop[k] = skip_pop[k]
                    | ((fetch_head & ~order_head_end | retire_member) & (head_lane == LANE_W'(k)))
                    | (fetch_kept & (kept_lane == LANE_W'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_valid <= 1'b0;
    end else if (capture) begin
      kept_valid <= 1'b1;
    end else if (fetch_kept) begin
      kept_valid <= 1'b0;
    end
  end

  // Follow the kept sample's sure end until its result arrives
  always_ff @(posedge clk) begin
    if (capture) begin
      kept_lane <= head_lane;
      kept_t <= capture_t;
      kept_end <= sure_end_q[head_lane];
      kept_window <= sure_end_q[head_lane] - POS_W'(WINDOW);
    end else if (kept_valid & sure_valid_q[kept_lane] & ~result_valid[kept_lane]) begin
      kept_end <= sure_end_q[kept_lane];
      kept_window <= sure_end_q[kept_lane] - POS_W'(WINDOW);
    end
  end

  // Count discards per lane. Those on the kept sample's own lane come after
  // its result, so they wait in behind_count until it is fetched.
  logic [LANES-1:0] skip_add;
  logic [SKIP_W-1:0] skip_amount [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      skip_add[k] = retire_behind & (head_lane == LANE_W'(k)) & (kept_lane != LANE_W'(k));
      skip_amount[k] = skip_add[k] ? SKIP_W'(head_left) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      behind_count <= '0;
      for (int k = 0; k < LANES; k++) begin
        skip_count[k] <= '0;
      end
    end else begin
      if (fetch_kept) begin
        behind_count <= '0;
      end else if (retire_behind & (head_lane == kept_lane)) begin
        behind_count <= behind_count + SKIP_W'(head_left);
      end
      for (int k = 0; k < LANES; k++) begin
        if (fetch_kept & (kept_lane == LANE_W'(k))) begin
          skip_count[k] <= behind_count;
        end else begin
          skip_count[k] <= skip_count[k] - SKIP_W'(skip_pop[k]) + skip_amount[k];
        end
      end
    end
  end

  // Load the decide stage
  logic               dec_end;
  logic [1:0]         dec_kind;
  logic [POS_W-1:0]   dec_t;
  logic [POS_W-1:0]   dec_start;
  logic [POS_W-1:0]   dec_stop;
  logic               exe_free;

  assign dec_free = ~dec_valid | exe_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else if (dec_free) begin
      dec_valid <= head_ready | kept_ready;
    end
  end

  // Form each lane's last end bounds and offset base ahead, so the decide stage only
  // copies them
  // The result end is copied into a register of its own beside the decide logic, and the
  // FIFO entry keeps the wire from the lane.
  logic [POS_W-1:0] result_stop [LANES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (res_valid[k] & res_ready[k])
        result_stop[k] <= res_end[POS_W*k+:POS_W];
    end
  end

  logic [POS_W-1:0] dec_window;
  logic [POS_W:0]   dec_mm;
  logic [POS_W-1:0] result_window [LANES];
  logic [POS_W:0]   result_mm [LANES];
  logic [OFF_W-1:0] dec_base;
  logic [OFF_W-1:0] result_base [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      result_base[k] = {1'b0, ref_len_q} - {{(OFF_W-REF_W){1'b0}}, result_out[k][REF_W-1:0]};
      result_window[k] = floor_sub(result_stop[k], WINDOW);
      result_mm[k] = {1'b0, result_stop[k]} + {{(POS_W-7){1'b0}}, min_match_q};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_kept) begin
      dec_end <= 1'b0;
      dec_t <= kept_t;
      {dec_kind, dec_start, dec_stop} <= result_out[kept_lane][RESULT_W-1:REF_W];
      dec_window <= result_window[kept_lane];
      dec_mm <= result_mm[kept_lane];
      dec_base <= result_base[kept_lane];
    end else if (fetch_head) begin
      dec_end <= order_head_end;
      dec_t <= head_t;
      {dec_kind, dec_start, dec_stop} <= result_out[head_lane][RESULT_W-1:REF_W];
      dec_window <= result_window[head_lane];
      dec_mm <= result_mm[head_lane];
      dec_base <= result_base[head_lane];
    end
  end

  // Select LDM matches. last_end_window (last_end - 31) and last_end_mm
  // (last_end + min_match) let a sample be tested by its t and end alone.
  logic [POS_W-1:0] last_end;
  logic [POS_W:0]   last_end_mm;
  logic [1:0]       dec_job;
  logic             position_clear;
  logic             stop_clear;
  logic             keep_start;
  logic             accept;
  logic             dec_advance;

  assign keep_start = (dec_start >= last_end);
  assign accept = dec_valid & ~dec_end & (dec_kind == KIND_MATCH) & (fresh | (position_clear & stop_clear));
  assign dec_advance = dec_valid & exe_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b1;
      last_end <= '0;
      last_end_window <= '0;
      last_end_mm <= '0;
      dec_job <= '0;
    end else if (dec_advance & dec_end) begin
      fresh <= 1'b1;
      last_end <= '0;
      last_end_window <= '0;
      last_end_mm <= '0;
      dec_job <= dec_job + 1'b1;
    end else if (dec_advance & accept) begin
      fresh <= 1'b0;
      last_end <= dec_stop;
      last_end_window <= dec_window;
      last_end_mm <= dec_mm;
    end
  end

  // Test the next decide item ahead
  // position_clear and stop_clear are registers that always hold the two tests for the
  // current dec_t, dec_stop and last end. Each candidate is compared with both the kept and
  // the new last end, and the fetch and accept decisions only pick a result, so the long
  // compares stay off the path into the last end registers.
  logic [POS_W-1:0] t_candidate [3];
  logic [POS_W-1:0] stop_candidate [LANES+1];
  logic [2:0]       position_kept;
  logic [2:0]       position_new;
  logic [LANES:0]   stop_kept;
  logic [LANES:0]   stop_new;
  logic [1:0]       t_pick;
  logic [LANE_W:0]  stop_pick;

  always_comb begin
    t_candidate[0] = kept_t;
    t_candidate[1] = head_t;
    t_candidate[2] = dec_t;
    for (int c = 0; c < 3; c++) begin
      position_kept[c] = at_least({1'b0, t_candidate[c]}, {1'b0, last_end_window});
      position_new[c] = at_least({1'b0, t_candidate[c]}, {1'b0, dec_window});
    end
    for (int k = 0; k < LANES; k++)
      stop_candidate[k] = result_stop[k];
    stop_candidate[LANES] = dec_stop;
    for (int c = 0; c <= LANES; c++) begin
      stop_kept[c] = at_least({1'b0, stop_candidate[c]}, last_end_mm);
      stop_new[c] = at_least({1'b0, stop_candidate[c]}, dec_mm);
    end
  end

  always_comb begin
    if (fetch_kept) begin
      t_pick = 2'd0;
      stop_pick = (LANE_W+1)'(kept_lane);
    end else if (fetch_head) begin
      t_pick = 2'd1;
      stop_pick = (LANE_W+1)'(head_lane);
    end else begin
      t_pick = 2'd2;
      stop_pick = (LANE_W+1)'(LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position_clear <= 1'b1;
      stop_clear <= 1'b1;
    end else if (dec_advance & dec_end) begin
      position_clear <= 1'b1;
      stop_clear <= 1'b1;
    end else if (dec_advance & accept) begin
      position_clear <= position_new[t_pick];
      stop_clear <= stop_new[stop_pick];
    end else begin
      position_clear <= position_kept[t_pick];
      stop_clear <= stop_kept[stop_pick];
    end
  end

  // Trim the start and form the offset, which a trim leaves unchanged
  logic [POS_W-1:0] dec_first;
  logic [OFF_W-1:0] dec_offset;

  assign dec_first = (fresh | keep_start) ? dec_start : last_end;
  assign dec_offset = {1'b0, dec_start} + dec_base;

  // Load the execute stage
  logic             exe_valid;
  logic             exe_end;
  logic [POS_W-1:0] exe_t;
  logic [POS_W-1:0] exe_first;
  logic [POS_W-1:0] exe_stop;
  logic [OFF_W-1:0] exe_offset;
  logic             queue_ready;

  assign exe_free = ~exe_valid | queue_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      exe_valid <= 1'b0;
    end else if (exe_free) begin
      exe_valid <= dec_valid & (accept | dec_end);
    end
  end

  always_ff @(posedge clk) begin
    if (dec_advance) begin
      exe_end <= dec_end;
      exe_t <= dec_t;
      exe_first <= dec_first;
      exe_stop <= dec_stop;
      exe_offset <= dec_offset;
    end
  end

  logic [POS_W-1:0]   exe_length;
  logic [MATCH_W-1:0] queue_in;

  assign exe_length = exe_stop - exe_first;
  assign queue_in = exe_end ? {1'b1, exe_t, {POS_W{1'b0}}, {OFF_W{1'b0}}}
                            : {1'b0, exe_first, exe_length, exe_offset};

  // Queue accepted LDM matches
  logic               match_valid;
  logic               match_pop;
  logic [MATCH_W-1:0] match_out;
  logic               match_end;
  logic [POS_W-1:0]   match_start;
  logic [POS_W-1:0]   match_length;
  logic [OFF_W-1:0]   match_offset;

  ldm_merge_fifo #(
    .WIDTH(MATCH_W),
    .DEPTH(2)
  ) u_match_fifo (
    .clk,
    .rst(reset),
    .in_valid(exe_valid),
    .in_ready(queue_ready),
    .in_data(queue_in),
    .in_enable(1'b1),
    .out_valid(match_valid),
    .out_ready(match_pop),
    .out_data(match_out)
  );

  assign {match_end, match_start, match_length, match_offset} = match_out;

  // Buffer the short-window records
  logic                record_valid;
  logic                record_pop;
  logic [RECORD_W-1:0] record_out;
  logic                record_last;
  logic [POS_W-1:0]    record_offset;
  logic [15:0]         record_length;
  logic [POS_W-1:0]    record_start;

  ldm_merge_fifo #(
    .WIDTH(RECORD_W),
    .DEPTH(2)
  ) u_record_fifo (
    .clk,
    .rst(reset),
    .in_valid(sw_tvalid),
    .in_ready(sw_tready),
    .in_data({sw_tlast, sw_tdata}),
    .in_enable(sw_tvalid & init_done),
    .out_valid(record_valid),
    .out_ready(record_pop),
    .out_data(record_out)
  );

  assign {record_last, record_offset, record_length, record_start} = record_out;

  // Order records and LDM matches by start, a record first on a tie
  logic             records_done;
  logic [1:0]       merge_job;
  logic [1:0]       merge_job_next;
  logic             lower_inf;
  logic [POS_W-1:0] lower_bound;
  logic             record_avail;
  logic             record_drop;
  logic             record_first;
  logic             record_clear;
  logic             take_record;
  logic             take_match;
  logic             take_end;
  logic             next_valid;
  logic             next_free;
  logic             next_consume;

  assign record_avail = record_valid & ~records_done & (record_length != 16'd0);
  assign record_drop = record_valid & ~records_done & (record_length == 16'd0);
  assign record_first = at_least({1'b0, match_start}, {1'b0, record_start});
  assign record_clear = lower_inf | at_least({1'b0, lower_bound}, {1'b0, record_start});
  assign take_record = record_avail & (match_valid ? (match_end | record_first) : record_clear);
  assign take_match = match_valid & ~match_end & (records_done | (record_avail & ~record_first));
  assign take_end = match_valid & match_end & records_done;
  assign next_free = ~next_valid | next_consume;
  assign record_pop = record_drop | (take_record & next_free);
  assign match_pop = (take_match | take_end) & next_free;
  assign merge_job_next = merge_job + 2'(take_end & next_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      records_done <= 1'b0;
      merge_job <= '0;
    end else begin
      merge_job <= merge_job_next;
      if (record_pop & record_last) begin
        records_done <= 1'b1;
      end else if (take_end & next_free) begin
        records_done <= 1'b0;
      end
    end
  end

  // Records may pass only up to the earliest start that an LDM match not
  // yet queued can still take: 255 bytes before the t of the oldest sample
  // in flight, else before the order bound. The bound is built over two
  // register stages; a stale snapshot stays valid, except across a job end,
  // where it is forced to zero for one cycle.
  logic             oldest_inf;
  logic [POS_W-1:0] oldest_t;
  logic             port_valid_q;
  logic             port_end_q;
  logic [POS_W-1:0] port_t_q;

  // An entry waiting at the port is seen one cycle late. The bound lags the hit order by
  // three cycles, so it still covers an entry that has just appeared there.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= ord_valid;
    end
    port_end_q <= ord_end;
    port_t_q <= ord_t;
  end

  logic             lower_t_inf;
  logic [POS_W-1:0] lower_t;

  always_comb begin
    oldest_inf = 1'b0;
    oldest_t = '0;
    if (exe_valid) begin
      oldest_inf = exe_end;
      oldest_t = exe_t;
    end else if (dec_valid) begin
      oldest_inf = dec_end;
      oldest_t = dec_t;
    end else if (kept_valid) begin
      oldest_t = kept_t;
    end else if (order_valid) begin
      oldest_inf = order_head_end;
      oldest_t = order_head_value;
    end else if (arrive_valid) begin
      oldest_inf = arrive_data[ORDER_W-1];
      oldest_t = arrive_data[POS_W-1:0];
    end else if (port_valid_q) begin
      oldest_inf = port_end_q;
      oldest_t = port_t_q;
    end else if (bound_valid_q & (bound_job_q == merge_job_next)) begin
      oldest_t = floor_sub(bound_q, WINDOW);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lower_t_inf <= 1'b0;
      lower_t <= '0;
      lower_inf <= 1'b0;
      lower_bound <= '0;
    end else begin
      lower_t_inf <= oldest_inf;
      lower_t <= oldest_t;
      lower_inf <= lower_t_inf & ~(take_end & next_free);
      lower_bound <= (take_end & next_free) ? '0 : floor_sub(lower_t, BACK_REACH);
    end
  end

  // Load the next item
  logic               next_end;
  logic               next_record;
  logic               next_ldm;
  logic [POS_W-1:0]   next_start;
  logic [POS_W-1:0]   next_length;
  logic [OFF_W-1:0]   next_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (next_free) begin
      next_valid <= take_record | take_match | take_end;
    end
  end

  always_ff @(posedge clk) begin
    if (next_free) begin
      next_end <= take_end;
      next_record <= take_record;
      next_ldm <= ~take_record & ~take_end;
      if (take_record) begin
        next_start <= record_start;
        next_length <= POS_W'(record_length);
        next_offset <= OFF_W'(record_offset);
      end else begin
        next_start <= match_start;
        next_length <= match_length;
        next_offset <= match_offset;
      end
    end
  end

  // Resolve overlaps against the pending item
  logic               pending_valid;
  logic               pending_ldm;
  logic [POS_W-1:0]   pending_start;
  logic [POS_W-1:0]   pending_stop;
  logic [POS_W-1:0]   pending_length;
  logic [OFF_W-1:0]   pending_offset;
  logic               out_room;
  logic               overlap;
  logic               longer;
  logic               step;
  logic               emit;
  logic               load_pending;

  assign overlap = (next_start < pending_stop);
  assign longer = (next_length > pending_length) | ((next_length == pending_length) & next_record);
  assign step = next_valid & (out_room | (~pending_valid & ~next_end));
  assign emit = step & (next_end | (pending_valid & ~overlap));
  assign load_pending = step & ~next_end & (~pending_valid | ~overlap | longer);
  assign next_consume = step & ~(next_end & pending_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (step & next_end) begin
      pending_valid <= 1'b0;
    end else if (load_pending) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pending) begin
      pending_ldm <= next_ldm;
      pending_start <= next_start;
      pending_stop <= next_start + next_length;
      pending_length <= next_length;
      pending_offset <= next_offset;
    end
  end

  // Form the sequence
  logic [POS_W-1:0] previous_end;
  logic [POS_W-1:0] emit_base;
  logic [POS_W-1:0] emit_literal;
  logic [POS_W-1:0] emit_length;
  logic [OFF_W-1:0] emit_offset;
  logic             emit_ldm;
  logic             emit_last;

  assign emit_base = pending_valid ? pending_start : next_start;
  assign emit_literal = emit_base - previous_end;
  assign emit_length = pending_valid ? pending_length : '0;
  assign emit_offset = pending_valid ? pending_offset : '0;
  assign emit_ldm = pending_valid & pending_ldm;
  assign emit_last = ~pending_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_end <= '0;
    end else if (emit) begin
      previous_end <= pending_valid ? pending_stop : '0;
    end
  end

  // Output skid buffer. seq_tready only steers the load enables, so a
  // sequence can leave every cycle from registers.
  logic             skid_valid;
  logic             skid_ldm;
  logic             skid_last;
  logic [POS_W-1:0] skid_literal;
  logic [POS_W-1:0] skid_length;
  logic [OFF_W-1:0] skid_offset;
  logic             out_ldm;
  logic [POS_W-1:0] out_literal;
  logic [POS_W-1:0] out_length;
  logic [OFF_W-1:0] out_offset;
  logic             out_free;

  assign out_room = ~skid_valid;
  assign out_free = seq_tready | ~seq_tvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      seq_tvalid <= skid_valid | emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_ldm <= skid_ldm;
      out_literal <= skid_literal;
      out_length <= skid_length;
      out_offset <= skid_offset;
    end else if (out_free & emit) begin
      out_ldm <= emit_ldm;
      out_literal <= emit_literal;
      out_length <= emit_length;
      out_offset <= emit_offset;
    end
  end

  // Reset tlast, which the port shows while tvalid is low
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_tlast <= 1'b0;
    end else if (out_free & skid_valid) begin
      seq_tlast <= skid_last;
    end else if (out_free & emit) begin
      seq_tlast <= emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_free & emit) begin
      skid_ldm <= emit_ldm;
      skid_last <= emit_last;
      skid_literal <= emit_literal;
      skid_length <= emit_length;
      skid_offset <= emit_offset;
    end
  end

  assign seq_tdata = {31'd0, out_ldm,
                      {(32-OFF_W){1'b0}}, out_offset,
                      {(32-POS_W){1'b0}}, out_length,
                      {(32-POS_W){1'b0}}, out_literal};

  // Drive the frontier to the lanes. frontier_sure names the lane whose
  // sure end it is, so that lane keeps its sample under work.
  always_ff @(posedge clk) begin
    if (reset) begin
      frontier_valid <= 1'b0;
      frontier <= '0;
      frontier_job <= '0;
      frontier_sure <= 1'b0;
      frontier_lane <= '0;
    end else begin
      frontier_valid <= 1'b1;
      frontier <= kept_valid ? kept_end : last_end;
      frontier_job <= dec_job;
      frontier_sure <= kept_valid;
      frontier_lane <= 2'(kept_lane);
    end
  end

  // Report job ends, idle and activity. mrg_idle leaves out the records and
  // the pending item, which may already belong to a match job that a config
  // packet holds back at the ingress. mrg_active keeps the clock running for
  // any held item or arriving valid, and it must reach the clock gate enable.
  logic job_busy;
  logic held;
  logic waking;
  logic discards_due;

  always_comb begin
    discards_due = (behind_count != '0);
    for (int k = 0; k < LANES; k++) begin
      discards_due |= ~skip_zero[k];
    end
  end

  assign job_busy = arrive_valid | order_valid | (|result_valid) | kept_valid | discards_due | match_valid | dec_valid
                  | exe_valid | next_valid | seq_tvalid | skid_valid | mrg_job_done;
  assign held = job_busy | record_valid | pending_valid;
  assign waking = ord_valid | (|res_valid) | sw_tvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      mrg_job_done <= 1'b0;
      mrg_idle <= 1'b0;
      mrg_active <= 1'b1;
    end else begin
      mrg_job_done <= seq_tvalid & seq_tready & seq_tlast;
      mrg_idle <= ~job_busy;
      mrg_active <= held | waking;
    end
  end

  // Count the samples that the order entries stand for and those taken, with the count at
  // each job end, for the check that every counted sample is taken
  logic [31:0] samples_ordered;
  logic [31:0] samples_taken;
  logic [31:0] job_samples [4];
  logic [1:0]  marks_written;
  logic [1:0]  marks_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      samples_ordered <= '0;
      samples_taken <= '0;
      marks_written <= '0;
      marks_read <= '0;
    end else begin
      if (arrive_push & arrive_data[ORDER_W-1]) begin
        job_samples[marks_written] <= samples_ordered;
        marks_written <= marks_written + 2'd1;
      end else if (arrive_push) begin
        samples_ordered <= samples_ordered + 32'(arrive_data[2*POS_W +: ORDER_RUN_W]) + 32'd1;
      end
      if (retire_behind) begin
        samples_taken <= samples_taken + 32'(head_left);
      end else if (take & ~order_head_end) begin
        samples_taken <= samples_taken + 32'd1;
      end
      if (fetch & order_head_end) begin
        marks_read <= marks_read + 2'd1;
      end
    end
  end

  // Check the input protocols
  always_ff @(posedge clk) begin
    if (~reset & arrive_push) begin
      assert (arrive_ready)
        else $error("order entry arrives at a full FIFO");
    end
    if (~reset & ord_valid & ~ord_end) begin
      assert (32'(ord_lane) < LANES)
        else $error("order entry names lane %0d", ord_lane);
    end
    if (~reset & (fetch_head | capture) & ~order_head_end) begin
      assert (order_head_job == dec_job + 2'(dec_valid & dec_end))
        else $error("order entry of job %0d out of sequence", order_head_job);
    end
    if (~reset & fetch_kept) begin
      assert (result_t[kept_lane] == kept_t)
        else $error("kept sample at t %0d takes the result of t %0d", kept_t, result_t[kept_lane]);
    end
    if (~reset & fetch & order_head_end) begin
      assert (samples_taken == job_samples[marks_read])
        else $error("job end after %0d samples taken of %0d in the order entries", samples_taken,
                    job_samples[marks_read]);
    end
    if (~reset & fetch_kept) begin
      assert ((result_out[kept_lane][RESULT_W-1 -: 2] == KIND_MATCH)
              & (result_out[kept_lane][REF_W +: POS_W] >= kept_end))
        else $error("sure sample at t %0d not matched to its sure end %0d", kept_t, kept_end);
    end
    for (int k = 0; k < LANES; k++) begin
      if (~reset & retire_behind & (head_lane == LANE_W'(k))) begin
        assert (32'((kept_lane == LANE_W'(k)) ? behind_count : skip_count[k]) + 32'(head_left) < (32'd1 << SKIP_W))
          else $error("discard count of lane %0d overflows", k);
      end
    end
    if (~reset & record_drop) begin
      assert (record_last)
        else $error("short-window terminator without tlast");
    end
    if (~reset & emit) begin
      assert (emit_base >= previous_end)
        else $error("sequence starts before the previous match end");
    end
  end

  // The registered tests equal the compares they stand for
  always_ff @(posedge clk) begin
    if (~reset & dec_valid & ~dec_end) begin
      assert (position_clear == (dec_t >= last_end_window)
              && stop_clear == ({1'b0, dec_stop} >= last_end_mm))
        else $error("merger: registered clear tests differ from the last end");
    end
  end

endmodule
