// Lookup reorder and dispatch
module ldm_hit_order
  import ldm_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic                                    clk,
  input  logic                                    rst,

  // lookups as the sampler issues them, one per beat position
  input  logic [REQUESTS-1:0]                     req_valid,
  input  logic                                    req_insert,
  input  logic [REQUESTS-1:0][TAG_W-1:0]          req_tag,
  input  logic [BLOCK_W-1:0]                      req_block,
  input  logic [BLOCK_W-1:0]                      req_last_block,
  input  logic [BEAT_W-1:0]                       req_beat,
  input  logic [1:0]                              req_job,
  input  logic [7:0]                              cfg_min_match,

  // job ends and scan progress
  input  logic                                    smp_end_valid,
  input  logic [TAG_W:0]                          smp_end_tag,
  input  logic [POS_W-1:0]                        smp_end_len,
  input  logic [1:0]                              smp_end_job,
  input  logic                                    smp_scan_valid,
  input  logic [POS_W-1:0]                        smp_scan_pos,
  input  logic [1:0]                              smp_scan_job,

  // oldest tag to the banks, and the half rows' answers
  output logic [TAG_W-1:0]                        look_tag,
  output logic                                    take_valid,
  output logic [TAG_W-1:0]                        take_tag,
  input  logic [GROUPS-1:0]                       group_own,
  input  logic [GROUPS-1:0]                       group_hit,
  input  logic [GROUPS-1:0][SLOTS-1:0]            group_mask,
  input  logic [GROUPS-1:0][SLOTS-1:0][REF_W-1:0] group_ref,

  // dispatch to the lanes
  output logic [LANES-1:0]                        dsp_valid,
  input  logic [LANES-1:0]                        dsp_ready,
  input  logic [LANES-1:0]                        dsp_room,
  input  logic [LANES-1:0][$clog2(LANE_QUEUE):0]  dsp_pending,
  output logic [POS_W-1:0]                        dsp_t,
  output logic [BEAT_W-1:0]                       dsp_beat,
  output logic [1:0]                              dsp_job,
  output logic [SLOTS-1:0][REF_W-1:0]             dsp_ref,
  output logic [SLOTS-1:0]                        dsp_mask,

  // order to the merger
  output logic                                    ord_valid,
  input  logic                                    ord_ready,
  output logic                                    ord_end,
  output logic [1:0]                              ord_lane,
  output logic [POS_W-1:0]                        ord_len,
  output logic [POS_W-1:0]                        ord_t,
  output logic [1:0]                              ord_job,
  output logic                                    ord_bound_valid,
  output logic [POS_W-1:0]                        ord_bound,
  output logic [1:0]                              ord_bound_job,
  output logic                                    ord_release,

  // target history guard
  input  logic [BEAT_W-1:0]                       ing_beat,
  output logic                                    ord_hold,

  output logic                                    idle
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int PLACE_W = $clog2(REQUESTS);
  localparam int ENTRIES = 1 << TAG_W;
  localparam int JOBS = 4;
  localparam logic [POS_W-1:0] WINDOW_LAST = POS_W'(31);

  // Beat numbers here keep 12 bits, as in the lanes: the lanes read only dsp_beat[11:0], and
  // every distance compared is well under 2,048 beats.
  localparam int HB_W = 12;

  // The lanes keep the last 512 match beats. The newest beat seen here is the next one to be
  // issued, and it and two more can be issued before the ingress hold register stops the
  // next, so a margin of 3 would do and 6 keeps 3 in hand. The window it compares with is one
  // cycle older than the newest beat, which only holds sooner.
  localparam int HOLD_LIMIT = 512 - 6;

  logic [REQUESTS-1:0][REQUESTS-1:0]        place;
  logic [REQUESTS-1:0]                      place_valid;
  logic [REQUESTS-1:0][TAG_W-PLACE_W-1:0]   place_high;
  logic [REQUESTS-1:0][3:0]                 place_offset;
  logic [REQUESTS-1:0]                      place_last;
  logic [REQUESTS-1:0][POS_W-1:0]           place_pos;

  logic                                     first_valid;
  logic [HB_W-1:0]                          first_beat;
  logic [1:0]                               first_job;
  logic [JOBS-1:0][HB_W-1:0]                job_next_q;
  logic [JOBS-1:0][POS_W-1:0]               job_len_q;

  logic [ENTRIES-1:0]                       lookup_write;
  logic [ENTRIES-1:0]                       entry_busy_q;
  logic [ENTRIES-1:0][POS_W-1:0]            entry_t_q;
  logic [ENTRIES-1:0][1:0]                  entry_job_q;

  logic [TAG_W-1:0]                         head_q;
  logic                                     head_round_q;
  logic [ENTRIES-1:0]                       head_onehot_q;
  logic                                     head_lookup;
  logic                                     head_busy;
  logic                                     head_end;
  logic [POS_W-1:0]                         head_t;
  logic [1:0]                               head_job;
  logic [HB_W-1:0]                          head_next;
  logic [POS_W-1:0]                         head_len;

  logic [TAG_W-1:0]                         look_q;
  logic [3:0][TAG_W-1:0]                    asked_q;
  logic                                     answer;
  logic                                     restart;
  logic                                     take_q;
  logic [TAG_W-1:0]                         take_tag_q;
  logic                                     found;
  logic                                     found_hit;
  logic                                     answer_own_q;
  logic                                     answer_hit_q;
  logic [SLOTS-1:0]                         answer_mask_q;
  logic [SLOTS-1:0][REF_W-1:0]              answer_ref_q;
  logic [LANES-1:0]                         lane_free;

  logic [7:0]                               min_match_q;
  logic [KEPT_HITS-1:0]                     kept_valid_q;
  logic [KEPT_HITS-2:0][POS_W-1:0]          kept_t_q;
  logic [POS_W:0]                           kept_limit_q;
  logic                                     keep_q;
  logic                                     keep_known_q;

  logic [LANES-1:0]                         lane_pick;
  logic [1:0]                               lane_index;
  logic                                     dsp_free;
  logic                                     ord_free;
  logic                                     step_end;
  logic                                     drop_miss;
  logic                                     move_load;
  logic                                     retire;

  logic [LANES-1:0]                         dsp_valid_q;
  logic [POS_W-1:0]                         dsp_t_q;
  logic [HB_W-1:0]                          dsp_beat_q;
  logic [1:0]                               dsp_job_q;
  logic [SLOTS-1:0][REF_W-1:0]              dsp_ref_q;
  logic [SLOTS-1:0]                         dsp_mask_q;

  logic                                     ord_valid_q;
  logic                                     ord_end_q;
  logic [1:0]                               ord_lane_q;
  logic [POS_W-1:0]                         ord_value_q;
  logic [1:0]                               ord_job_q;
  logic                                     release_q;

  logic                                     scan_valid_q;
  logic [POS_W-1:0]                         scan_pos_q;
  logic [1:0]                               scan_job_q;
  logic                                     scan_late_valid_q;
  logic [POS_W-1:0]                         scan_late_pos_q;
  logic [1:0]                               scan_late_job_q;
  logic                                     late_busy_q;
  logic                                     late_end_q;
  logic [POS_W-1:0]                         late_p_q;
  logic [1:0]                               late_job_q;
  logic [POS_W-1:0]                         late_len_q;
  logic                                     bound_src_valid_q;
  logic [POS_W-1:0]                         bound_src_value_q;
  logic [1:0]                               bound_src_job_q;
  logic                                     bound_valid_q;
  logic [POS_W-1:0]                         bound_q;
  logic [1:0]                               bound_job_q;

  logic                                     source_load_q;
  logic                                     source_busy_q;
  logic [POS_W-1:0]                         source_t_q;
  logic [1:0]                               source_job_q;
  logic [HB_W-1:0]                          source_next;
  logic [HB_W-1:0]                          guard_source;
  logic                                     guard_seen_q;
  logic                                     guard_valid_q;
  logic [HB_W-1:0]                          guard_beat_q;
  logic [HB_W-1:0]                          newest_q;
  logic [HB_W-1:0]                          guard_distance;
  logic                                     hold_q;

  // place each lookup by the low bits of its tag
  // Lookups of one cycle carry consecutive tags, at most 16, so no two share a place. A place
  // keeps the slot's window start, whose low bits follow from the slot.
  always_comb begin
    for (int index = 0; index < REQUESTS; index++) begin
      for (int slot = 0; slot < REQUESTS; slot++) begin
        place[index][slot] = req_valid[slot] && !req_insert
                          && req_tag[slot][PLACE_W-1:0] == PLACE_W'(index);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < REQUESTS; index++) begin
      place_valid[index] = |place[index];
      place_high[index] = '0;
      place_offset[index] = '0;
      for (int slot = 0; slot < REQUESTS; slot++) begin
        place_high[index] |= {(TAG_W-PLACE_W){place[index][slot]}} & req_tag[slot][TAG_W-1:PLACE_W];
        place_offset[index] |= {4{place[index][slot]}} & 4'(slot + 1);
      end
      place_last[index] = place[index][REQUESTS-1];
      place_pos[index] = {place_last[index] ? req_last_block : req_block, place_offset[index]};
    end
  end

  // note each match job's first beat and length
  // The requests of a cycle all come from one beat of one job, so any lookup among them gives
  // the beat of job position 0. A job number is not reused while entries of its earlier job
  // remain. The beat is kept plus one, the beat that holds p = 31 - 16, so that the beat of a
  // sample's p is job_next_q + t[15:4] + (t[3:0] != 0) with a single adder. Every position of
  // the beat gives the same value, req_beat - req_block - 1.
  assign first_valid = |req_valid && !req_insert;
  assign first_beat = req_beat[HB_W-1:0];
  assign first_job = req_job;

  always_ff @(posedge clk) begin
    for (int job = 0; job < JOBS; job++) begin
      if (first_valid && first_job == 2'(job)) begin
        job_next_q[job] <= first_beat - req_block[HB_W-1:0] - HB_W'(1);
      end
      if (smp_end_valid && smp_end_job == 2'(job)) begin
        job_len_q[job] <= smp_end_len;
      end
    end
  end

  // decode entry writes
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_write[entry] = place_valid[entry % REQUESTS]
                         && place_high[entry % REQUESTS] == (TAG_W-PLACE_W)'(entry / REQUESTS);
    end
  end

  // write the reorder buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (lookup_write[entry]) begin
          entry_busy_q[entry] <= 1'b1;
        end else if (head_lookup && head_onehot_q[entry]) begin
          entry_busy_q[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lookup_write[entry]) begin
        entry_t_q[entry] <= place_pos[entry % REQUESTS];
        entry_job_q[entry] <= req_job;
      end
    end
  end

  // keep the job ends in order
  // A job end takes no tag. It waits in a queue of its own with the tag count after the job's
  // last lookup, one bit wider than a tag, and steps when the head reaches that count. The
  // ingress keeps at most four match jobs in flight, and each has one end.
  localparam int ENDS = JOBS;
  localparam int END_W = $clog2(ENDS);

  logic [ENDS-1:0]              end_valid_q;
  logic [ENDS-1:0][TAG_W:0]     end_tag_q;
  logic [ENDS-1:0][1:0]         end_job_q;
  logic [END_W-1:0]             end_write_q;
  logic [END_W-1:0]             end_read_q;
  logic                         end_here;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid_q <= '0;
      end_write_q <= '0;
      end_read_q <= '0;
    end else begin
      for (int place_index = 0; place_index < ENDS; place_index++) begin
        if (smp_end_valid && end_write_q == END_W'(place_index)) begin
          end_valid_q[place_index] <= 1'b1;
        end else if (step_end && end_read_q == END_W'(place_index)) begin
          end_valid_q[place_index] <= 1'b0;
        end
      end
      if (smp_end_valid) begin
        end_write_q <= end_write_q + 1'b1;
      end
      if (step_end) begin
        end_read_q <= end_read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place_index = 0; place_index < ENDS; place_index++) begin
      if (smp_end_valid && end_write_q == END_W'(place_index)) begin
        end_tag_q[place_index] <= smp_end_tag;
        end_job_q[place_index] <= smp_end_job;
      end
    end
  end

  assign end_here = end_valid_q[end_read_q] && end_tag_q[end_read_q] == {head_round_q, head_q};

  // read the oldest entry
  // The head is also kept one-hot, which keeps the step loop to a single AND-OR level. A job
  // end due at the head goes before the lookup with the same tag, which belongs to a later job.
  always_comb begin
    logic       lookup_busy;
    logic [1:0] lookup_job;
    lookup_busy = 1'b0;
    lookup_job = '0;
    head_t = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_busy |= head_onehot_q[entry] && entry_busy_q[entry];
      head_t |= {POS_W{head_onehot_q[entry]}} & entry_t_q[entry];
      lookup_job |= {2{head_onehot_q[entry]}} & entry_job_q[entry];
    end
    head_busy = lookup_busy || end_here;
    head_end = end_here;
    head_job = end_here ? end_job_q[end_read_q] : lookup_job;
  end

  assign head_next = job_next_q[head_job];
  assign head_len = job_len_q[head_job];

  // A single-candidate sample on the offset and job of the last sample a lane took follows
  // it there, as a rider of that lane's stream. Every other sample starts a new offset and
  // goes to the lane with fewer samples pending. Only the low 12 bits of the offsets are
  // compared, to keep the subtract short. The lane judges riders on the whole offset, so a
  // sample 4,096 bytes off the run only fetches its own lines in the run's lane.
  localparam int PEND_W = $clog2(LANE_QUEUE) + 1;
  localparam int RUN_W = 12;

  logic [LANE_W-1:0]            last_lane;
  logic [LANES-1:0]             run_single_q;
  logic [LANES-1:0][RUN_W-1:0]  run_offset_q;
  logic [LANES-1:0][PEND_W-1:0] pending_q;
  logic [1:0][LANES-1:0]        sent_q;
  logic [LANES-1:0][PEND_W:0]   load;
  logic                         head_single;
  logic [RUN_W-1:0]             head_offset;
  logic                         dsp_single_q;
  logic [RUN_W-1:0]             dsp_offset_q;
  logic [LANES-1:0]             lane_run;

  // offset of the head's single candidate
  always_comb begin
    logic [REF_W-1:0] ref_one;
    ref_one = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      ref_one |= {REF_W{answer_mask_q[slot]}} & answer_ref_q[slot];
    end
    head_single = answer_mask_q == 4'b0001 || answer_mask_q == 4'b0010
               || answer_mask_q == 4'b0100 || answer_mask_q == 4'b1000;
    head_offset = ref_one[RUN_W-1:0] - head_t[RUN_W-1:0];
  end


  // note the run of each lane as it takes a sample
  // A lane taking a sample is not free in that cycle, so the run it shows for the next pick
  // is never stale.
  // Every run ends as its job's end steps, and so does the run of a sample that still waits in
  // the dispatch register then. A run therefore always belongs to the job at the head, and a
  // later job with the same number cannot follow it.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= '0;
      run_single_q <= '0;
    end else begin
      if (move_load) begin
        last_lane <= LANE_W'(lane_index);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (step_end) begin
          run_single_q[lane] <= 1'b0;
        end else if (dsp_valid_q[lane] && dsp_ready[lane]) begin
          run_single_q[lane] <= dsp_single_q;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (dsp_valid_q[lane] && dsp_ready[lane]) begin
        run_offset_q[lane] <= dsp_offset_q;
      end
    end
    if (move_load) begin
      dsp_single_q <= head_single;
    end else if (step_end) begin
      dsp_single_q <= 1'b0;
    end
  end

  // count each lane's pending samples
  // The lane's count shows a sample three cycles after the lane takes it, so the samples
  // sent meanwhile are added here.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      sent_q <= '0;
    end else begin
      pending_q <= dsp_pending;
      sent_q <= {sent_q[0], dsp_valid_q & dsp_ready};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load[lane] = (PEND_W+1)'(pending_q[lane]) + (PEND_W+1)'(dsp_valid_q[lane])
                 + (PEND_W+1)'(sent_q[0][lane]) + (PEND_W+1)'(sent_q[1][lane]);
      lane_run[lane] = head_single && run_single_q[lane] && run_offset_q[lane] == head_offset;
    end
  end

  // pick the lane of the sample's run if it is ready, else the ready lane with the fewest
  // samples pending, the lane of the last dispatch on a tie
  // A lane taking the dispatch register in this cycle still shows its old ready, so it is
  // skipped. Offering it the next sample could leave that sample waiting on a full lane
  // whose oldest sample waits for the ingress.
  // A lane with riders waiting takes a new offset only into its one parked place, where it
  // waits for the riders and holds back the run's later riders, so a lane with room for a
  // full sample is preferred.
  logic [LANES-1:0] lane_roomy;

  assign lane_free = dsp_ready & ~dsp_valid_q;
  assign lane_roomy = lane_free & dsp_room;

  always_comb begin
    logic             found_lane;
    logic             found_roomy;
    logic [PEND_W:0]  least;
    found_lane = 1'b0;
    found_roomy = 1'b0;
    least = '0;
    lane_pick = '0;
    lane_index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_free[lane] && (!found_lane || (lane_roomy[lane] && !found_roomy)
                              || (lane_roomy[lane] == found_roomy
                                  && (load[lane] < least
                                      || (load[lane] == least && LANE_W'(lane) == last_lane))))) begin
        found_lane = 1'b1;
        found_roomy = lane_roomy[lane];
        least = load[lane];
        lane_pick = LANES'(1) << lane;
        lane_index = 2'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane] && lane_run[lane]) begin
        lane_pick = LANES'(1) << lane;
        lane_index = 2'(lane);
      end
    end
  end

  // ask the banks for each tag in two cycles running
  // A tag reaches the banks through a register beside each bank pair, and their answer comes
  // back through the pair's and the half row's registers and one here, so the answer for
  // look_q arrives four cycles later. Tags are asked in order ahead of the head, and the stream
  // starts again from the head only when neither answer for the head is used. The second
  // answer serves a hit whose lane was taking the dispatch register at the first. A result
  // stays in its bank until taken, so a found answer is never stale.
  logic       look_again;
  logic [3:0] again_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_q <= '0;
      look_again <= 1'b0;
    end else if (restart) begin
      look_q <= head_q;
      look_again <= 1'b0;
    end else begin
      look_again <= !look_again;
      if (look_again) begin
        look_q <= look_q + TAG_W'(1);
      end
    end
    asked_q <= {asked_q[2:0], look_q};
    again_q <= {again_q[2:0], look_again};
  end

  // gather the half rows' answers
  // At most one bank claims a tag, so an OR selects it. The register sits beside the step and
  // dispatch logic, which leaves the half rows' registers free to stay near their banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_own_q <= 1'b0;
      answer_hit_q <= 1'b0;
    end else begin
      answer_own_q <= |group_own;
      answer_hit_q <= |group_hit;
    end
  end

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0]            mask;
    logic [SLOTS-1:0][REF_W-1:0] refs;
    mask = '0;
    refs = '0;
    for (int group = 0; group < GROUPS; group++) begin
      mask |= group_mask[group];
      refs |= group_ref[group];
    end
    answer_mask_q <= mask;
    answer_ref_q <= refs;
  end

  // limit the kept hits of a window
  // The oldest of the job's last KEPT_HITS kept hits is held as the first window start that no
  // longer counts it, so that its sum is formed from registers and only one compare reads the
  // head. min_match does not change while a match job is in flight.
  always_ff @(posedge clk) begin
    min_match_q <= cfg_min_match;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_valid_q <= '0;
    end else if (step_end) begin
      kept_valid_q <= '0;
    end else if (move_load) begin
      kept_valid_q <= {kept_valid_q[KEPT_HITS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (move_load) begin
      kept_t_q <= {kept_t_q[KEPT_HITS-3:0], head_t};
      kept_limit_q <= (POS_W+1)'(kept_t_q[KEPT_HITS-2]) + (POS_W+1)'(min_match_q);
    end
  end

  // decide one cycle ahead of the retire
  // The compare is registered, so it holds for the head only when the head and the list did not
  // change in the cycle before. A hit therefore waits one cycle at a new head, which the second
  // answer for its tag covers. A miss does not wait.
  always_ff @(posedge clk) begin
    if (rst) begin
      keep_known_q <= 1'b0;
    end else begin
      keep_known_q <= head_busy && !retire;
    end
    keep_q <= !kept_valid_q[KEPT_HITS-1] || (POS_W+1)'(head_t) >= kept_limit_q;
  end

  // step through the entries in tag order
  // A job end needs no bank and retires at once. A hit beyond the window's limit retires as
  // a miss.
  assign answer = asked_q[3] == head_q && head_busy && !head_end;
  assign found = answer && answer_own_q;
  assign found_hit = answer_hit_q;
  assign dsp_free = !(|dsp_valid_q) || |(dsp_valid_q & dsp_ready);
  assign ord_free = !ord_valid_q || ord_ready;
  assign step_end = head_busy && head_end && ord_free;
  assign drop_miss = found && (!found_hit || (keep_known_q && !keep_q));
  assign move_load = found && found_hit && keep_known_q && keep_q && dsp_free && ord_free && |lane_free;
  assign retire = step_end || drop_miss || move_load;
  assign restart = asked_q[3] == head_q && again_q[3] && !retire;

  // A job end retires without a tag, so only a lookup moves the head.
  assign head_lookup = drop_miss || move_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      head_round_q <= 1'b0;
      head_onehot_q <= ENTRIES'(1);
      take_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (head_lookup) begin
        {head_round_q, head_q} <= {head_round_q, head_q} + (TAG_W + 1)'(1);
        head_onehot_q <= {head_onehot_q[ENTRIES-2:0], head_onehot_q[ENTRIES-1]};
      end
      take_q <= head_lookup;
      release_q <= head_lookup;
    end
    take_tag_q <= head_q;
  end

  assign look_tag = look_q;
  assign take_valid = take_q;
  assign take_tag = take_tag_q;

  // load the dispatch register
  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_valid_q <= '0;
    end else if (move_load) begin
      dsp_valid_q <= lane_pick;
    end else if (|(dsp_valid_q & dsp_ready)) begin
      dsp_valid_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_load) begin
      dsp_t_q <= head_t;
      dsp_beat_q <= head_next + head_t[4 +: HB_W] + HB_W'(head_t[3:0] != 4'd0);
      dsp_job_q <= head_job;
      dsp_ref_q <= answer_ref_q;
      dsp_mask_q <= answer_mask_q;
      dsp_offset_q <= head_offset;
    end
  end

  // load the order register
  always_ff @(posedge clk) begin
    if (rst) begin
      ord_valid_q <= 1'b0;
    end else if (step_end || move_load) begin
      ord_valid_q <= 1'b1;
    end else if (ord_ready) begin
      ord_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_end || move_load) begin
      ord_end_q <= step_end;
      ord_lane_q <= lane_index;
      ord_value_q <= step_end ? head_len : head_t;
      ord_job_q <= head_job;
    end
  end

  // derive the bound
  // The bound lags the state by three cycles, which only makes it smaller than it could be.
  // The head is read into registers first, to keep the reorder buffer's read off the select.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid_q <= 1'b0;
      scan_late_valid_q <= 1'b0;
      late_busy_q <= 1'b0;
      bound_src_valid_q <= 1'b0;
      bound_valid_q <= 1'b0;
    end else begin
      scan_valid_q <= smp_scan_valid;
      scan_late_valid_q <= scan_valid_q;
      late_busy_q <= head_busy;
      bound_src_valid_q <= late_busy_q || scan_late_valid_q;
      bound_valid_q <= bound_src_valid_q;
    end
  end


  always_ff @(posedge clk) begin
    scan_pos_q <= smp_scan_pos;
    scan_job_q <= smp_scan_job;
    scan_late_pos_q <= scan_pos_q;
    scan_late_job_q <= scan_job_q;
    late_end_q <= head_end;
    late_p_q <= head_t + WINDOW_LAST;
    late_len_q <= head_len;
    late_job_q <= head_job;
    if (late_busy_q) begin
      bound_src_value_q <= late_end_q ? late_len_q : late_p_q;
      bound_src_job_q <= late_job_q;
    end else begin
      bound_src_value_q <= scan_late_pos_q;
      bound_src_job_q <= scan_late_job_q;
    end
    bound_q <= bound_src_value_q;
    bound_job_q <= bound_src_job_q;
  end

  // find the window start of the oldest undispatched sample
  // A sample on dsp_* counts until a lane takes it. A job end at the head keeps the window
  // of the lookup before it, which is no later than that of any lookup behind it. The sample is
  // picked into registers one cycle before its window is worked out; the older sample only
  // makes the hold come sooner.
  always_ff @(posedge clk) begin
    if (rst) begin
      source_load_q <= 1'b0;
      source_busy_q <= 1'b0;
    end else begin
      source_load_q <= |dsp_valid_q || (head_busy && !head_end);
      source_busy_q <= head_busy;
    end
    if (|dsp_valid_q) begin
      source_t_q <= dsp_t_q;
      source_job_q <= dsp_job_q;
    end else begin
      source_t_q <= head_t;
      source_job_q <= head_job;
    end
  end

  // The window starts at t - 255, clipped to job position 0, whose beat is job_next_q - 1.
  assign source_next = job_next_q[source_job_q];

  always_comb begin
    if (source_t_q[POS_W-1:8] == '0) begin
      guard_source = source_next - HB_W'(1);
    end else begin
      guard_source = source_next + source_t_q[4 +: HB_W] - HB_W'(17) + HB_W'(source_t_q[3:0] == 4'hf);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_seen_q <= 1'b0;
      guard_valid_q <= 1'b0;
    end else begin
      guard_seen_q <= guard_seen_q || source_load_q;
      guard_valid_q <= source_load_q || (source_busy_q && guard_seen_q);
    end
    if (source_load_q) begin
      guard_beat_q <= guard_source;
    end
    newest_q <= ing_beat[HB_W-1:0];
  end

  // hold the ingress before it overwrites that window in the lanes
  assign guard_distance = newest_q - guard_beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= guard_valid_q && guard_distance >= HB_W'(HOLD_LIMIT) && !guard_distance[HB_W-1];
    end
  end

  // drive the outputs
  assign dsp_valid = dsp_valid_q;
  assign dsp_t = dsp_t_q;
  assign dsp_beat = BEAT_W'(dsp_beat_q);
  assign dsp_job = dsp_job_q;
  assign dsp_ref = dsp_ref_q;
  assign dsp_mask = dsp_mask_q;

  assign ord_valid = ord_valid_q;
  assign ord_end = ord_end_q;
  assign ord_lane = ord_lane_q;
  assign ord_len = ord_value_q;
  assign ord_t = ord_value_q;
  assign ord_job = ord_job_q;
  assign ord_release = release_q;

  assign ord_bound_valid = bound_valid_q;
  assign ord_bound = bound_q;
  assign ord_bound_job = bound_job_q;

  assign ord_hold = hold_q;

  assign idle = !head_busy && end_valid_q == '0 && !take_q && !(|dsp_valid_q) && !ord_valid_q
              && !source_load_q && !guard_valid_q && !hold_q;

  // check that the kept hits of a window fit the places of one lane
  // The lane pick can send every kept hit of a window to one lane. A window with more of them
  // than a lane has places can leave a kept hit without a place, and the misses behind it with
  // their tags, while the oldest sample still waits for bytes that the held ingress would bring.
  // The check keeps its own list of kept window starts, independent of KEPT_HITS, and runs in
  // simulation only. The flag arms it at the first edge in reset.
  bit                               checking;
  logic [LANE_QUEUE-1:0]            check_valid_q;
  logic [LANE_QUEUE-1:0][POS_W-1:0] check_t_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || step_end) begin
      check_valid_q <= '0;
    end else if (move_load) begin
      check_valid_q <= {check_valid_q[LANE_QUEUE-2:0], 1'b1};
      check_t_q <= {check_t_q[LANE_QUEUE-2:0], head_t};
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst && move_load && check_valid_q[LANE_QUEUE-1]) begin
      assert (int'(head_t) - int'(check_t_q[LANE_QUEUE-1]) >= int'(cfg_min_match))
        else $error("kept hit t=%0d of job %0d makes %0d kept hits within %0d positions, more than the %0d places of a lane",
                    head_t, head_job, LANE_QUEUE + 1, cfg_min_match, LANE_QUEUE);
    end
  end

endmodule
