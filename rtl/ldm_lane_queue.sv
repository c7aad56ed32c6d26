// Lane sample queue and results
module ldm_lane_queue
  import ldm_pkg::*;
#(
  parameter int DEPTH = 12,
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
  input  logic [1:0]           dsp_job,
  input  logic [4*REF_W-1:0]   dsp_ref,
  input  logic [3:0]           dsp_mask,

  // frontier from the merger: drop samples of that job with p < frontier
  input  logic                 frontier_valid,
  input  logic [POS_W-1:0]     frontier,
  input  logic [1:0]           frontier_job,
  input  logic                 frontier_own,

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

  // opening reads of the next waiting sample
  output logic                 act_inherit,
  output logic                 act_wide,
  output logic                 act_ride,
  output logic                 act_inside,
  output logic [1:0]           ride_from,
  output logic [1:0]           ride_to,
  input  logic [POS_W-1:0]     stop_pos,
  output logic                 pf_go,
  output logic                 pf_cancel,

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
  logic [HB_W-1:0]    job_beat0 [4];
  logic [1:0]         job [DEPTH];
  logic [4*REF_W-1:0] payload [DEPTH];
  logic [3:0]         mask [DEPTH];
  logic               rider [DEPTH];
  logic [3:0]         group [DEPTH];

  logic [IDX_W-1:0]   head;
  logic [IDX_W-1:0]   tail;
  logic [IDX_W:0]     count;
  logic [IDX_W:0]     count_next;

  // step an index around the queue
  function automatic logic [IDX_W-1:0] step(input logic [IDX_W-1:0] index, input int unsigned distance);
    logic [IDX_W:0] sum;
    sum = (IDX_W+1)'(index) + (IDX_W+1)'(distance);
    if (sum >= (IDX_W+1)'(DEPTH)) begin
      sum = sum - (IDX_W+1)'(DEPTH);
    end
    return sum[IDX_W-1:0];
  endfunction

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
  // The frontier is first taken as a window start (frontier - 31) in a register. Each entry's t
  // is then compared with it in two halves whose results are registered, so no wide compare
  // lies on the paths from the drop. An entry written in that cycle is compared in the next.
  localparam int HALF = POS_W / 2;

  logic               edge_valid;
  logic [POS_W-1:0]   edge_t;
  logic [1:0]         edge_job;
  logic               edge_own;
  logic [DEPTH-1:0]   near;
  logic [DEPTH-1:0]   high_below;
  logic [DEPTH-1:0]   high_equal;
  logic [DEPTH-1:0]   low_below;
  logic               behind_own;
  logic [DEPTH-1:0]   drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      near <= '0;
    end else begin
      edge_valid <= frontier_valid && frontier >= POS_W'(31);
      for (int e = 0; e < DEPTH; e++) begin
        near[e] <= edge_valid && job[e] == edge_job && !(push && tail == IDX_W'(e));
      end
    end
    edge_t <= frontier - POS_W'(31);
    edge_job <= frontier_job;
    edge_own <= frontier_own;
    for (int e = 0; e < DEPTH; e++) begin
      high_below[e] <= t[e][POS_W-1:HALF] < edge_t[POS_W-1:HALF];
      high_equal[e] <= t[e][POS_W-1:HALF] == edge_t[POS_W-1:HALF];
      low_below[e] <= t[e][HALF-1:0] < edge_t[HALF-1:0];
    end
    behind_own <= edge_own;
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      drop[e] = valid[e] && !resolved[e] && near[e]
             && (high_below[e] || (high_equal[e] && low_below[e]))
             && !(behind_own && act_valid && scan_sure && IDX_W'(e) == act_idx);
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
    for (int distance = DEPTH - 1; distance >= 0; distance--) begin
      logic [IDX_W-1:0] e;
      e = step(head, distance);
      if (valid[e] && !resolved[e]) begin
        svc_found = 1'b1;
        svc = e;
      end
    end
    for (int distance = DEPTH - 1; distance >= 0; distance--) begin
      logic [IDX_W-1:0] e;
      e = step(head, distance);
      if (valid[e] && !resolved[e] && !(act_valid && scan_running && e == act_idx)) begin
        next_found = 1'b1;
        next = e;
      end
    end
  end

  // first waiting sample to open: one or two candidates, and not a single candidate on the
  // offset of the sample pushed before it, which the stream of that offset serves
  logic             open_found;
  logic [IDX_W-1:0] open_idx;

  always_comb begin
    open_found = 1'b0;
    open_idx = head;
    for (int distance = DEPTH - 1; distance >= 0; distance--) begin
      logic [IDX_W-1:0] e;
      e = step(head, distance);
      if (valid[e] && !resolved[e] && !(act_valid && e == act_idx) && !rider[e] && narrow(mask[e])) begin
        open_found = 1'b1;
        open_idx = e;
      end
    end
  end

  // The waiting sample is registered before its window is formed.
  logic             wait_found;
  logic [POS_W-1:0] wait_t;
  logic [1:0]       wait_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_found <= 1'b0;
    end else begin
      wait_found <= next_found;
    end
    wait_t <= t[next];
    wait_job <= job[next];
  end

  assign wait_valid = wait_found;
  // The backward window of the waiting sample starts in the beat of t - 255, or in the job's
  // first beat.
  always_comb begin
    logic [POS_W-1:0] from;
    from = wait_t - POS_W'(255);
    wait_window = job_beat0[wait_job] + ((wait_t[POS_W-1:8] == '0) ? HB_W'(0) : from[4 +: HB_W]);
  end

  // start the oldest sample once the engine is free, or the next one as the engine finishes
  logic svc_start;
  logic chain_start;
  assign svc_start = !act_valid && !scan_running && svc_found && !drop[svc];
  assign chain_start = finish && next_found && !drop[next];

  // The opening goes to the next waiting sample while a sample with one or two candidates
  // streams, if that sample too has one or two. A sample with three or four candidates takes
  // the whole line buffer, so nothing is opened beside it or for it.
  function automatic logic single(input logic [3:0] bits);
    return bits == 4'b0001 || bits == 4'b0010 || bits == 4'b0100 || bits == 4'b1000;
  endfunction

  function automatic logic narrow(input logic [3:0] bits);
    return !(bits[0] && bits[1] && (bits[2] || bits[3])) && !(bits[2] && bits[3] && (bits[0] || bits[1]));
  endfunction

  logic             pf_valid;
  logic [IDX_W-1:0] pf_idx;
  logic             act_narrow;
  logic             pf_pick;
  logic             pf_take;

  logic start_narrow;

  // A sample rides on the sample under work when both have a single candidate on one offset
  // and every sample pushed between them had it too. No earlier sample has work pending then,
  // since the rider is the next one. When the stream stopped before the rider's t, the rider
  // compares on from the stop, and otherwise its result follows from the stream's.
  logic             act_single;
  logic [1:0]       act_slot;
  logic             ride;

  function automatic logic [1:0] slot_index(input logic [3:0] bits);
    return bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  assign ride = chain_start && act_single && rider[next] && group[next] == group[act_idx];

  assign pf_pick = !pf_valid && act_valid && scan_running && act_narrow && open_found && !drop[open_idx]
                && !finish && !act_abort && !svc_start && !chain_start;
  assign pf_take = pf_valid && ((svc_start && svc == pf_idx) || (chain_start && next == pf_idx));
  assign start_narrow = svc_start ? narrow(mask[svc]) : narrow(mask[next]);

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
      act_idx <= '0;
      act_start <= 1'b0;
      act_inherit <= 1'b0;
      pf_valid <= 1'b0;
      pf_go <= 1'b0;
      pf_cancel <= 1'b0;
    end else begin
      act_start <= svc_start || chain_start;
      act_inherit <= pf_take;
      act_wide <= !start_narrow;
      act_ride <= ride;
      act_inside <= ride && stop_pos >= t[next];
      ride_from <= act_slot;
      ride_to <= slot_index(mask[next]);
      pf_go <= pf_pick;
      pf_cancel <= pf_valid && drop[pf_idx];
      if (pf_pick) begin
        pf_valid <= 1'b1;
        pf_idx <= open_idx;
      end else if (pf_take || ((svc_start || chain_start) && !start_narrow) || drop[pf_idx]) begin
        pf_valid <= 1'b0;
      end
      if (svc_start) begin
        act_valid <= 1'b1;
        act_idx <= svc;
        act_narrow <= narrow(mask[svc]);
        act_single <= single(mask[svc]);
        act_slot <= slot_index(mask[svc]);
      end else if (chain_start) begin
        act_idx <= next;
        act_narrow <= narrow(mask[next]);
        act_single <= single(mask[next]);
        act_slot <= slot_index(mask[next]);
      end else if (finish || act_abort) begin
        act_valid <= 1'b0;
      end
    end
  end

  // One read select serves the start and the opening, which never fall in one cycle. The
  // select is a register loaded with the entry that the next cycle reads.
  logic [IDX_W-1:0] read_idx;

  always_ff @(posedge clk) begin
    if (svc_start) begin
      read_idx <= svc;
    end else if (chain_start) begin
      read_idx <= next;
    end else if (pf_pick) begin
      read_idx <= open_idx;
    end
  end

  assign act_t = t[read_idx];
  assign act_beat0 = job_beat0[job[read_idx]];
  assign act_job = job[read_idx];
  assign act_ref = payload[read_idx];
  assign act_mask = mask[read_idx];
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
        end
      end
      if (finish) begin
        resolved[act_idx] <= 1'b1;
      end
      if (pop) begin
        valid[head] <= 1'b0;
        head <= step(head, 1);
      end
      if (push) begin
        valid[tail] <= 1'b1;
        resolved[tail] <= 1'b0;
        tail <= step(tail, 1);
      end
      count <= count_next;
      dsp_ready <= count_next < (IDX_W+1)'(DEPTH);
    end
  end

  // The first beat of a job is the same for all its samples, and a job number is not used
  // again while the lane holds samples of its earlier job.
  always_ff @(posedge clk) begin
    if (push) begin
      job_beat0[dsp_job] <= dsp_beat0;
    end
  end

  // offset of a single candidate, against that of the sample pushed before
  logic             push_single;
  logic [REF_W-1:0] push_ref;
  logic [25:0]      push_offset;
  logic             last_single;
  logic [25:0]      last_offset;
  logic [1:0]       last_job;
  logic [3:0]       last_group;
  logic             push_rider;

  assign push_rider = push_single && last_single && push_offset == last_offset && dsp_job == last_job;

  always_comb begin
    push_single = dsp_mask == 4'b0001 || dsp_mask == 4'b0010 || dsp_mask == 4'b0100 || dsp_mask == 4'b1000;
    push_ref = '0;
    for (int k = 0; k < 4; k++) begin
      push_ref |= {REF_W{dsp_mask[k]}} & dsp_ref[REF_W*k +: REF_W];
    end
    push_offset = 26'(push_ref) - 26'(dsp_t);
  end

  logic [3:0]       push_group;

  assign push_group = push_rider ? last_group : last_group + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_single <= 1'b0;
      last_group <= '0;
    end else if (push) begin
      last_single <= push_single;
      last_group <= push_group;
    end
    if (push) begin
      last_offset <= push_offset;
      last_job <= dsp_job;
    end
  end

  // write entry data, without reset
  // The valid and resolved bits keep an unwritten entry out of use, so its data needs no reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic write_sample;
      logic write_result;
      write_sample = push && tail == IDX_W'(e);
      write_result = finish && act_idx == IDX_W'(e);
      if (write_sample) begin
        t[e] <= dsp_t;
        job[e] <= dsp_job;
        mask[e] <= dsp_mask;
        rider[e] <= push_rider;
        group[e] <= push_group;
      end
      if (write_sample || write_result) begin
        payload[e] <= write_sample ? dsp_ref : 84'({scan_ref_start, scan_end, scan_start});
      end
      if (write_sample) begin
        kind[e] <= 2'd0;
      end else if (write_result) begin
        kind[e] <= scan_kind;
      end else if (drop[e]) begin
        kind[e] <= 2'd2;
      end
    end
  end

  assign count_next = count + (push ? (IDX_W+1)'(1) : '0) - (pop ? (IDX_W+1)'(1) : '0);

  // result of the oldest entry
  assign res_valid = valid[head] && resolved[head];
  assign res_kind = kind[head];
  assign res_start = payload[head][POS_W-1:0];
  assign res_end = payload[head][2*POS_W-1:POS_W];
  assign res_ref_start = payload[head][2*POS_W+REF_W-1:2*POS_W];

  // checks, from the first reset on
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(ride && job[next] != job[act_idx]))
        else $error("a sample rides on the stream of another job");
      assert (!(ride && !finish))
        else $error("a sample rides on a stream whose sample was dropped");
    end
  end

endmodule
