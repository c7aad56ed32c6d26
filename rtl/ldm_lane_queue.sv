// Lane sample queue and results
module ldm_lane_queue
  import ldm_pkg::*;
#(
  parameter int DEPTH = 12,
  parameter int IDX_W = $clog2(DEPTH),
  parameter int RIDERS = 48,
  parameter int HB_W = 12
) (
  input  logic                 clk,
  input  logic                 rst,

  // dispatch
  input  logic                 dsp_valid,
  output logic                 dsp_ready,
  output logic                 dsp_room,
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

  // first beat of a match job at the history, with the job's number
  input  logic                 begin_valid,
  input  logic [1:0]           begin_job,

  // sample under work
  output logic                 act_start,
  output logic [POS_W-1:0]     act_t,
  output logic [HB_W-1:0]      act_beat0,
  output logic [1:0]           act_job,
  output logic [4*REF_W-1:0]   act_ref,
  output logic [3:0]           act_mask,
  output logic [POS_W-1:0]     open_t,
  output logic [4*REF_W-1:0]   open_ref,
  output logic [3:0]           open_mask,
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
  output logic                 stream_kept,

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
  output logic [POS_W-1:0]     res_t,

  output logic [IDX_W:0]       pending,
  output logic                 queue_empty
);

  localparam int RIDER_W = $clog2(RIDERS);
  localparam int DIST_W = 10;
  localparam int TRAIL_W = $clog2(LANE_TRAIL + 1);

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
  logic [TRAIL_W-1:0] trail [DEPTH];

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
  logic pop_last;
  logic q_push;

  assign push = dsp_valid && dsp_ready;
  assign pop = res_valid && res_ready;
  assign pop_last = pop && trail[head] == '0;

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
        near[e] <= edge_valid && job[e] == edge_job && !(q_push && tail == IDX_W'(e));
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

  // The waiting sample is registered before its window is formed. Held riders and the held
  // sample come after every queue entry, so they are watched only when the queue has none. A
  // held sample below the frontier reads nothing and is not watched while it cannot move, since
  // a full trail or a full queue can keep it there. One that moves is still watched in that
  // cycle, so that the sample behind it is covered without a gap.
  logic             wait_found;
  logic [POS_W-1:0] wait_t;
  logic [1:0]       wait_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_found <= 1'b0;
    end else begin
      wait_found <= next_found || (list_any && !lead_stuck) || (!list_any && park_valid && !park_stuck);
    end
    if (next_found) begin
      wait_t <= t[next];
      wait_job <= job[next];
    end else if (list_any) begin
      wait_t <= lead_t;
      wait_job <= lead_job;
    end else begin
      wait_t <= park_t;
      wait_job <= park_job;
    end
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
  // A rider inside the stream's match compares nothing, so when it is dropped at its start the
  // stream is handed on to the next rider as if it had finished, and the run keeps its lines.
  logic act_quiet;

  assign chain_start = (finish || (act_abort && act_quiet)) && next_found && !drop[next];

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

  // pause a stream whose next rider is not in the queue yet
  // When the stream's sample ends and its run is still the lane's newest one, the next rider
  // may wait in the rider list behind resolved entries. The stream then keeps its lines and
  // bursts, and that rider rides on it when it starts from the queue, instead of reading its
  // lines again a whole read latency later.
  logic             paused;
  logic [3:0]       pause_group;
  logic [1:0]       pause_job;
  logic             pause_now;
  logic             svc_ride;
  logic [IDX_W-1:0] ride_pick;
  logic [3:0]       last_group;

  assign pause_now = (finish || (act_abort && act_quiet)) && !chain_start && act_single
                  && group[act_idx] == last_group;
  assign svc_ride = svc_start && paused && rider[svc] && group[svc] == pause_group && job[svc] == pause_job;
  assign ride_pick = svc_start ? svc : next;
  assign stream_kept = pause_now;

  // Each entry's t is compared with the stream's stop in a register, so that a start only
  // selects the result. The stop is written two cycles before a finish can use it, and an
  // entry is compared as it is written.
  logic [DEPTH-1:0] within_stop;

  logic lead_within;
  logic park_within;
  logic offer_within;

  always_comb begin
    lead_within = lead_t <= stop_pos;
    park_within = park_t <= stop_pos;
    offer_within = dsp_t <= stop_pos;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (q_push && tail == IDX_W'(e)) begin
        within_stop[e] <= promote ? lead_within : park_move ? park_within : offer_within;
      end else begin
        within_stop[e] <= t[e] <= stop_pos;
      end
    end
  end

  assign ride = (chain_start && act_single && rider[next] && group[next] == group[act_idx]) || svc_ride;

  always_ff @(posedge clk) begin
    if (rst) begin
      paused <= 1'b0;
    end else if (svc_start || chain_start || (begin_valid && begin_job == pause_job)) begin
      paused <= 1'b0;
    end else if (pause_now) begin
      paused <= 1'b1;
    end
    if (pause_now) begin
      pause_group <= group[act_idx];
      pause_job <= job[act_idx];
    end
  end

  // sample held back from the queue
  // A full sample that finds riders waiting, or a full queue, waits here. The lane takes no
  // other sample while it waits, so the hit order sees the lane as full.
  logic               park_valid;
  logic [POS_W-1:0]   park_t;
  logic [1:0]         park_job;
  logic [4*REF_W-1:0] park_ref;
  logic [3:0]         park_mask;
  logic               park_rider;
  logic               park_compact;
  logic [DIST_W-1:0]  park_gap;
  logic               park_below;

  assign park_below = edge_valid && park_job == edge_job && park_t < edge_t;

  logic             park_move;

  // The sample held back from the queue is opened too when no queue entry can be, since it is
  // the next new offset behind the riders. It keeps the opening when it moves into the queue.
  // It is opened only while waiting riders or a full queue keep it there, so that it never
  // moves into the queue in the cycle in which it is opened.
  logic open_park;
  logic pf_parked;

  assign open_park = !open_found && park_valid && !park_rider && narrow(park_mask) && !park_below
                  && (list_any || count == (IDX_W+1)'(DEPTH));
  assign pf_pick = !pf_valid && act_valid && scan_running && act_narrow
                && ((open_found && !drop[open_idx]) || open_park)
                && !finish && !act_abort && !svc_start && !chain_start;
  assign pf_take = pf_valid && !pf_parked && ((svc_start && svc == pf_idx) || (chain_start && next == pf_idx));
  assign start_narrow = svc_start ? narrow(mask[svc]) : narrow(mask[next]);

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
      act_idx <= '0;
      act_quiet <= 1'b0;
      act_start <= 1'b0;
      act_inherit <= 1'b0;
      pf_valid <= 1'b0;
      pf_parked <= 1'b0;
      pf_go <= 1'b0;
      pf_cancel <= 1'b0;
    end else begin
      act_start <= svc_start || chain_start;
      act_inherit <= pf_take;
      act_wide <= !start_narrow;
      act_ride <= ride;
      act_inside <= ride && within_stop[ride_pick];
      if (svc_start || chain_start) begin
        act_quiet <= ride && within_stop[ride_pick];
      end
      ride_from <= act_slot;
      ride_to <= slot_index(mask[ride_pick]);
      pf_go <= pf_pick;
      pf_cancel <= pf_valid && !pf_parked && drop[pf_idx];
      if (pf_pick) begin
        pf_valid <= 1'b1;
        pf_parked <= open_park;
        pf_idx <= open_idx;
      end else if (pf_take || ((svc_start || chain_start) && !start_narrow) || (!pf_parked && drop[pf_idx])) begin
        pf_valid <= 1'b0;
      end else if (pf_parked && park_move) begin
        pf_parked <= 1'b0;
        pf_idx <= tail;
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
  logic             read_park;

  always_ff @(posedge clk) begin
    if (svc_start) begin
      read_idx <= svc;
    end else if (chain_start) begin
      read_idx <= next;
    end else if (pf_pick) begin
      read_idx <= open_idx;
    end
    if (svc_start || chain_start) begin
      read_park <= 1'b0;
    end else if (pf_pick) begin
      read_park <= open_park;
    end
  end

  assign act_t = t[read_idx];
  assign act_beat0 = job_beat0[act_job];
  assign act_job = job[read_idx];
  assign act_ref = payload[read_idx];
  assign act_mask = mask[read_idx];

  // The opening reads the held sample through its own select, which keeps it off the
  // engine's start.
  assign open_t = read_park ? park_t : act_t;
  assign open_ref = read_park ? park_ref : act_ref;
  assign open_mask = read_park ? park_mask : act_mask;
  assign act_is_head = act_valid && act_idx == head;

  // offset of a single candidate, against that of the sample taken before
  logic             push_single;
  logic [REF_W-1:0] push_ref;
  logic [25:0]      push_offset;
  logic [POS_W-1:0] push_gap;
  logic             last_single;
  logic [25:0]      last_offset;
  logic [POS_W-1:0] last_t;
  logic [1:0]       last_job;
  logic             push_rider;
  logic             push_compact;

  assign push_rider = push_single && last_single && push_offset == last_offset && dsp_job == last_job;
  assign push_compact = push_rider && push_gap < POS_W'(1 << DIST_W);

  always_comb begin
    push_single = single(dsp_mask);
    push_ref = '0;
    for (int k = 0; k < 4; k++) begin
      push_ref |= {REF_W{dsp_mask[k]}} & dsp_ref[REF_W*k +: REF_W];
    end
    push_offset = 26'(push_ref) - 26'(dsp_t);
    push_gap = dsp_t - last_t;
  end

  // forget the sample taken before once its job number begins a new job
  // The ingress lets a job number begin again only after its earlier job has left the
  // merger, so that job's last sample and its paused stream are done with. A later job with
  // the same number would otherwise ride on them.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_single <= 1'b0;
    end else if (push) begin
      last_single <= push_single;
    end else if (begin_valid && begin_job == last_job) begin
      last_single <= 1'b0;
    end
    if (push) begin
      last_offset <= push_offset;
      last_t <= dsp_t;
      last_job <= dsp_job;
    end
  end

  // rider list
  // A rider that arrives behind waiting riders, or at a full queue, keeps only its distance
  // from the sample taken before it and its slot. Its position and reference position follow
  // from those of its predecessor, since both lie on one offset. The head's are kept whole in
  // registers.
  logic [DIST_W-1:0]  list_dist [RIDERS];
  logic [1:0]         list_slot [RIDERS];
  logic [RIDER_W-1:0] list_head;
  logic [RIDER_W-1:0] list_tail;
  logic [RIDER_W:0]   list_count;
  logic               list_any;
  logic [POS_W-1:0]   lead_t;
  logic [REF_W-1:0]   lead_ref;
  logic [1:0]         lead_slot;
  logic [1:0]         lead_job;
  logic [3:0]         lead_mask;
  logic               lead_below;

  function automatic logic [RIDER_W-1:0] list_step(input logic [RIDER_W-1:0] index);
    return (index == RIDER_W'(RIDERS - 1)) ? '0 : index + RIDER_W'(1);
  endfunction

  assign list_any = list_count != '0;
  assign lead_mask = 4'b0001 << lead_slot;
  // The lead's compare with the frontier is registered, so it describes the lead of the cycle
  // before. A lead that changed in that cycle is not dropped until its own compare is in; an
  // unchanged one stays below, because the frontier of its job only rises.
  logic lead_below_q;
  logic lead_moved;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_below_q <= 1'b0;
      lead_moved <= 1'b0;
    end else begin
      lead_below_q <= edge_valid && lead_job == edge_job && lead_t < edge_t;
      lead_moved <= fold || promote || to_list;
    end
  end

  assign lead_below = lead_below_q && !lead_moved;

  logic lead_stuck;
  logic park_stuck;

  // route the offered sample, and move the oldest held one into the queue
  logic             to_queue;
  logic             to_list;
  logic             to_park;
  logic [IDX_W-1:0] last_idx;
  logic [IDX_W-1:0] before_idx;
  logic             retract;
  logic             fold;
  logic             promote;
  logic             park_next;

  assign last_idx = step(tail, DEPTH - 1);
  assign before_idx = step(tail, DEPTH - 2);

  // A dropped entry at the queue's tail is taken back into the trail of the entry before it,
  // so that riders dropped after they entered the queue leave their places too. A trail
  // returns results of its own entry's job only.
  always_comb begin
    logic [TRAIL_W:0] joined;
    joined = (TRAIL_W+1)'(trail[before_idx]) + (TRAIL_W+1)'(trail[last_idx]) + (TRAIL_W+1)'(1);
    retract = count >= (IDX_W+1)'(2) && resolved[last_idx] && kind[last_idx] == 2'd2
           && !(act_valid && act_idx == last_idx) && !(pop && head == before_idx)
           && job[last_idx] == job[before_idx] && joined <= (TRAIL_W+1)'(LANE_TRAIL);
  end

  assign to_queue = push && !retract && !list_any && !park_valid && count < (IDX_W+1)'(DEPTH);
  // A rider that finds the queue taken waits a cycle in the held place and moves into the
  // rider list from there, so that its offset test ends in a register.
  assign to_park = push && !to_queue;

  // A waiting rider below the frontier is dropped at the list head and counted in the trail of
  // the queue's last entry, which returns one dropped result for it after its own. When that
  // entry is of an earlier job, the rider moves into the queue instead and is dropped there.
  assign fold = list_any && !retract && lead_below && count != '0 && !(pop && head == last_idx)
             && job[last_idx] == lead_job && trail[last_idx] != '1;
  assign promote = list_any && !retract && !fold && count < (IDX_W+1)'(DEPTH);
  assign park_move = park_valid && !retract && !list_any && count < (IDX_W+1)'(DEPTH);
  assign to_list = park_valid && park_compact && !park_move && list_count < (RIDER_W+1)'(RIDERS);
  assign park_next = to_park || (park_valid && !park_move && !to_list);
  assign q_push = to_queue || promote || park_move;
  assign lead_stuck = lead_below && !fold && !promote;
  assign park_stuck = park_below && !park_move;

  logic [POS_W-1:0]   q_t;
  logic [1:0]         q_job;
  logic [4*REF_W-1:0] q_ref;
  logic [3:0]         q_mask;
  logic               q_rider;

  always_comb begin
    if (promote) begin
      q_t = lead_t;
      q_job = lead_job;
      q_ref = {4{lead_ref}};
      q_mask = lead_mask;
      q_rider = 1'b1;
    end else if (park_move) begin
      q_t = park_t;
      q_job = park_job;
      q_ref = park_ref;
      q_mask = park_mask;
      q_rider = park_rider;
    end else begin
      q_t = dsp_t;
      q_job = dsp_job;
      q_ref = dsp_ref;
      q_mask = dsp_mask;
      q_rider = push_rider;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_head <= '0;
      list_tail <= '0;
      list_count <= '0;
      park_valid <= 1'b0;
    end else begin
      if (fold || promote) begin
        list_head <= list_step(list_head);
      end
      if (to_list) begin
        list_tail <= list_step(list_tail);
      end
      list_count <= list_count + (RIDER_W+1)'(to_list) - (RIDER_W+1)'(fold || promote);
      park_valid <= park_next;
    end
    if (to_list) begin
      list_dist[list_tail] <= park_gap;
      list_slot[list_tail] <= slot_index(park_mask);
    end
    if (to_park) begin
      park_t <= dsp_t;
      park_job <= dsp_job;
      park_ref <= dsp_ref;
      park_mask <= dsp_mask;
      park_rider <= push_rider;
      park_compact <= push_compact;
      park_gap <= push_gap[DIST_W-1:0];
    end
  end

  // step the list head, or load a rider that enters an empty list
  logic [REF_W-1:0] park_one;

  always_comb begin
    park_one = '0;
    for (int k = 0; k < 4; k++) begin
      park_one |= {REF_W{park_mask[k]}} & park_ref[REF_W*k +: REF_W];
    end
  end

  always_ff @(posedge clk) begin
    logic [RIDER_W-1:0] second;
    second = list_step(list_head);
    if ((fold || promote) && list_count > (RIDER_W+1)'(1)) begin
      lead_t <= lead_t + POS_W'(list_dist[second]);
      lead_ref <= lead_ref + REF_W'(list_dist[second]);
      lead_slot <= list_slot[second];
    end else if (to_list && (!list_any || fold || promote)) begin
      lead_t <= park_t;
      lead_ref <= park_one;
      lead_slot <= slot_index(park_mask);
      lead_job <= park_job;
    end
  end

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
      dsp_room <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (drop[e]) begin
          resolved[e] <= 1'b1;
        end
      end
      if (finish) begin
        resolved[act_idx] <= 1'b1;
      end
      if (pop_last) begin
        valid[head] <= 1'b0;
        head <= step(head, 1);
      end
      if (retract) begin
        valid[last_idx] <= 1'b0;
        tail <= last_idx;
      end
      if (q_push) begin
        valid[tail] <= 1'b1;
        resolved[tail] <= 1'b0;
        tail <= step(tail, 1);
      end
      count <= count_next;
      dsp_ready <= !park_next
                || (to_park && push_compact && list_count + (RIDER_W+1)'(to_list) < (RIDER_W+1)'(RIDERS));
      dsp_room <= !park_next && list_count + (RIDER_W+1)'(to_list) == (RIDER_W+1)'(fold || promote)
               && count_next < (IDX_W+1)'(DEPTH);
    end
  end

  // trail of dropped riders behind each entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (q_push && tail == IDX_W'(e)) begin
        trail[e] <= '0;
      end else if (retract && before_idx == IDX_W'(e)) begin
        trail[e] <= trail[e] + trail[last_idx] + TRAIL_W'(1);
      end else if (fold && last_idx == IDX_W'(e)) begin
        trail[e] <= trail[e] + TRAIL_W'(1);
      end else if (pop && !pop_last && head == IDX_W'(e)) begin
        trail[e] <= trail[e] - TRAIL_W'(1);
      end
    end
  end

  // The first beat of a job is the same for all its samples, and a job number is not used
  // again while the lane holds samples of its earlier job.
  always_ff @(posedge clk) begin
    if (push) begin
      job_beat0[dsp_job] <= dsp_beat0;
    end
  end

  // number the runs of riders in the queue
  logic [3:0] q_group;

  assign q_group = q_rider ? last_group : last_group + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_group <= '0;
    end else if (q_push) begin
      last_group <= q_group;
    end
  end

  // write entry data, without reset
  // The valid and resolved bits keep an unwritten entry out of use, so its data needs no reset.
  // An entry whose own result has left returns the results of the riders dropped behind it,
  // so its kind turns to dropped.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic write_sample;
      logic write_result;
      write_sample = q_push && tail == IDX_W'(e);
      write_result = finish && act_idx == IDX_W'(e);
      if (write_sample) begin
        t[e] <= q_t;
        job[e] <= q_job;
        mask[e] <= q_mask;
        rider[e] <= q_rider;
        group[e] <= q_group;
      end
      if (write_sample || write_result) begin
        payload[e] <= write_sample ? q_ref : 84'({scan_ref_start, scan_end, scan_start});
      end
      if (write_sample) begin
        kind[e] <= 2'd0;
      end else if (write_result) begin
        kind[e] <= scan_kind;
      end else if (drop[e] || (pop && !pop_last && head == IDX_W'(e))) begin
        kind[e] <= 2'd2;
      end
    end
  end

  assign count_next = count + (q_push ? (IDX_W+1)'(1) : '0) - (pop_last ? (IDX_W+1)'(1) : '0)
                    - (retract ? (IDX_W+1)'(1) : '0);
  assign queue_empty = count == '0 && !list_any && !park_valid;

  // count samples still to be worked for the dispatch, held riders included
  always_ff @(posedge clk) begin
    logic [RIDER_W+1:0] open;
    open = (RIDER_W+2)'(list_count) + (RIDER_W+2)'(park_valid);
    for (int e = 0; e < DEPTH; e++) begin
      open += (RIDER_W+2)'(valid[e] && !resolved[e]);
    end
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (open > (RIDER_W+2)'((1 << (IDX_W+1)) - 1)) ? '1 : (IDX_W+1)'(open);
    end
  end

  // result of the oldest entry
  assign res_valid = valid[head] && resolved[head];
  assign res_kind = kind[head];
  assign res_start = payload[head][POS_W-1:0];
  assign res_end = payload[head][2*POS_W-1:POS_W];
  assign res_ref_start = payload[head][2*POS_W+REF_W-1:2*POS_W];
  assign res_t = t[head];

  // checks, from the first reset on
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(ride && within_stop[ride_pick] != (stop_pos >= t[ride_pick])))
        else $error("a rider starts with a stale test against the stream's stop");
      assert (!(to_park && park_valid && !park_move && !to_list))
        else $error("a sample is taken into the held place while it is still taken");
      assert (!(to_list && list_count >= (RIDER_W+1)'(RIDERS)))
        else $error("a rider enters a full rider list");
      assert (list_count <= (RIDER_W+1)'(RIDERS))
        else $error("the rider list holds more riders than its entries");
      assert (!(push && push_compact && (dsp_job != last_job || dsp_t <= last_t)))
        else $error("a rider enters the rider list out of sample order");
      assert (!(ride && job[ride_pick] != (svc_start ? pause_job : job[act_idx])))
        else $error("a sample rides on the stream of another job");
      assert (!(ride && chain_start && !finish && !act_quiet))
        else $error("a sample rides on a stream whose sample was dropped after it compared");
    end
  end

endmodule
