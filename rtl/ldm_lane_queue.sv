// Lane sample queue and results
module ldm_lane_queue
  import ldm_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int IDX_W = $clog2(DEPTH),
  parameter int HB_W = 12
) (
  input  logic                 clk,
  input  logic                 rst,

  // dispatch
  input  logic                 dsp_valid,
  output logic                 dsp_ready,
  input  logic [POS_W-1:0]     dsp_t,
  input  logic [HB_W-1:0]      dsp_beat0,
  input  logic [HB_W-1:0]      dsp_window,
  input  logic [1:0]           dsp_job,
  input  logic [4*REF_W-1:0]   dsp_ref,
  input  logic [3:0]           dsp_mask,

  // frontier less 31, registered by the lane
  input  logic                 front_valid,
  input  logic [POS_W-1:0]     front_t,
  input  logic [1:0]           front_job,
  input  logic                 front_own,

  // sample under work
  output logic                 act_start,
  output logic [POS_W-1:0]     act_t,
  output logic [HB_W-1:0]      act_beat0,
  output logic [1:0]           act_job,
  output logic [4*REF_W-1:0]   act_ref,
  output logic [3:0]           act_mask,
  output logic                 act_abort,
  input  logic                 scan_running,
  input  logic                 scan_sure,
  input  logic                 scan_done,
  input  logic [1:0]           scan_kind,
  input  logic [POS_W-1:0]     scan_start,
  input  logic [POS_W-1:0]     scan_end,
  input  logic [REF_W-1:0]     scan_ref_start,

  // oldest sample still waiting for work
  output logic                 wait_valid,
  output logic [HB_W-1:0]      wait_window,
  output logic                 act_is_head,

  // results in dispatch order
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [1:0]           res_kind,
  output logic [POS_W-1:0]     res_start,
  output logic [POS_W-1:0]     res_end,
  output logic [REF_W-1:0]     res_ref_start,

  output logic                 queue_empty
);

  // sample under work
  logic             act_valid;
  logic [IDX_W-1:0] act_idx;

  // entry storage
  logic               valid [DEPTH];
  logic               resolved [DEPTH];
  logic [1:0]         kind [DEPTH];
  logic [POS_W-1:0]   t [DEPTH];
  logic [HB_W-1:0]    beat0 [DEPTH];
  logic [HB_W-1:0]    window [DEPTH];
  logic [1:0]         job [DEPTH];
  logic [4*REF_W-1:0] payload [DEPTH];
  logic [3:0]         mask [DEPTH];

  logic [IDX_W-1:0]   head;
  logic [IDX_W-1:0]   tail;
  logic [IDX_W:0]     count;

  logic push;
  logic pop;

  assign push = dsp_valid && dsp_ready;
  assign pop = res_valid && res_ready;
  assign queue_empty = count == '0;

  // drop by frontier
  // The sample under work is kept while it reports a sure end and the frontier comes from this
  // lane's sure end, because the merger may have raised it from that very sample. Any other
  // frontier lies behind an older sample's certain match, so a long sure sample below it is
  // dropped too and frees the lane.
  logic [DEPTH-1:0] drop;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      drop[e] = valid[e] && !resolved[e] && front_valid && job[e] == front_job
             && t[e] < front_t
             && !(front_own && act_valid && scan_sure && IDX_W'(e) == act_idx);
    end
  end

  // finished sample under work
  logic finish;
  assign finish = act_valid && scan_done && !drop[act_idx];

  assign act_abort = act_valid && drop[act_idx];

  // oldest unresolved entry, searched from the head
  logic             svc_found;
  logic [IDX_W-1:0] svc;
  logic             next_found;
  logic [IDX_W-1:0] next;

  always_comb begin
    svc_found = 1'b0;
    svc = head;
    next_found = 1'b0;
    next = head;
    for (int step = DEPTH - 1; step >= 0; step--) begin
      logic [IDX_W-1:0] e;
      e = head + IDX_W'(step);
      if (valid[e] && !resolved[e]) begin
        svc_found = 1'b1;
        svc = e;
      end
    end
    for (int step = DEPTH - 1; step >= 0; step--) begin
      logic [IDX_W-1:0] e;
      e = head + IDX_W'(step);
      if (valid[e] && !resolved[e] && !(act_valid && scan_running && e == act_idx)) begin
        next_found = 1'b1;
        next = e;
      end
    end
  end

  assign wait_valid = next_found;
  assign wait_window = window[next];

  // start the oldest sample once the engine is free
  logic svc_start;
  assign svc_start = !act_valid && !scan_running && svc_found && !drop[svc];

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
      act_idx <= '0;
      act_start <= 1'b0;
    end else begin
      act_start <= svc_start;
      if (svc_start) begin
        act_valid <= 1'b1;
        act_idx <= svc;
      end else if (finish || act_abort) begin
        act_valid <= 1'b0;
      end
    end
  end

  assign act_t = t[act_idx];
  assign act_beat0 = beat0[act_idx];
  assign act_job = job[act_idx];
  assign act_ref = payload[act_idx];
  assign act_mask = mask[act_idx];
  assign act_is_head = act_valid && act_idx == head;

  // entry updates
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < DEPTH; e++) begin
        valid[e] <= 1'b0;
        resolved[e] <= 1'b0;
      end
      head <= '0;
      tail <= '0;
      count <= '0;
      dsp_ready <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (drop[e]) begin
          resolved[e] <= 1'b1;
          kind[e] <= 2'd2;
        end
      end
      if (finish) begin
        resolved[act_idx] <= 1'b1;
        kind[act_idx] <= scan_kind;
        payload[act_idx] <= 84'({scan_ref_start, scan_end, scan_start});
      end
      if (pop) begin
        valid[head] <= 1'b0;
        head <= head + IDX_W'(1);
      end
      if (push) begin
        valid[tail] <= 1'b1;
        resolved[tail] <= 1'b0;
        kind[tail] <= 2'd0;
        t[tail] <= dsp_t;
        beat0[tail] <= dsp_beat0;
        window[tail] <= dsp_window;
        job[tail] <= dsp_job;
        payload[tail] <= dsp_ref;
        mask[tail] <= dsp_mask;
        tail <= tail + IDX_W'(1);
      end
      count <= count + (push ? (IDX_W+1)'(1) : '0) - (pop ? (IDX_W+1)'(1) : '0);
      dsp_ready <= (count + (push ? (IDX_W+1)'(1) : '0) - (pop ? (IDX_W+1)'(1) : '0)) < (IDX_W+1)'(DEPTH);
    end
  end

  // result of the oldest entry
  assign res_valid = valid[head] && resolved[head];
  assign res_kind = kind[head];
  assign res_start = payload[head][POS_W-1:0];
  assign res_end = payload[head][2*POS_W-1:POS_W];
  assign res_ref_start = payload[head][2*POS_W+REF_W-1:2*POS_W];

endmodule
