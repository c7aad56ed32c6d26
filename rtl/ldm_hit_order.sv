// Lookup reorder and dispatch
module ldm_hit_order
  import ldm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  // lookups as the sampler issues them
  input  logic [7:0]                              req_valid,
  input  logic [7:0]                              req_insert,
  input  logic [7:0][POS_W-1:0]                   req_pos,
  input  logic [7:0][BEAT_W-1:0]                  req_beat,
  input  logic [7:0][TAG_W-1:0]                   req_tag,
  input  logic [7:0][1:0]                         req_job,

  // job ends and scan progress
  input  logic                                    smp_end_valid,
  input  logic [TAG_W-1:0]                        smp_end_tag,
  input  logic [POS_W-1:0]                        smp_end_len,
  input  logic [1:0]                              smp_end_job,
  input  logic                                    smp_scan_valid,
  input  logic [POS_W-1:0]                        smp_scan_pos,
  input  logic [1:0]                              smp_scan_job,

  // bank results
  input  logic [BANKS-1:0]                        bank_valid,
  input  logic [BANKS-1:0]                        bank_hit,
  input  logic [BANKS-1:0][TAG_W-1:0]             bank_tag,
  input  logic [BANKS-1:0][SLOTS-1:0]             bank_mask,
  input  logic [BANKS-1:0][SLOTS-1:0][REF_W-1:0]  bank_ref,
  output logic [BANKS-1:0]                        bank_take,

  // dispatch to the lanes
  output logic [LANES-1:0]                        dsp_valid,
  input  logic [LANES-1:0]                        dsp_ready,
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

  output logic                                    idle
);

  localparam int REQUESTS = 8;
  localparam int PLACE_W = $clog2(REQUESTS);
  localparam int ENTRIES = 1 << TAG_W;
  localparam logic [POS_W-1:0] WINDOW_LAST = POS_W'(31);

  logic [REQUESTS-1:0][REQUESTS-1:0]        place;
  logic [REQUESTS-1:0]                      place_valid;
  logic [REQUESTS-1:0][TAG_W-PLACE_W-1:0]   place_high;
  logic [REQUESTS-1:0][POS_W-1:0]           place_pos;
  logic [REQUESTS-1:0][BEAT_W-1:0]          place_beat;
  logic [REQUESTS-1:0][1:0]                 place_job;

  logic [ENTRIES-1:0]                       lookup_write;
  logic [ENTRIES-1:0]                       end_write;
  logic [ENTRIES-1:0]                       miss_set;

  logic [ENTRIES-1:0]                       entry_busy_q;
  logic [ENTRIES-1:0]                       entry_end_q;
  logic [ENTRIES-1:0]                       entry_miss_q;
  logic [ENTRIES-1:0][POS_W-1:0]            entry_value_q;
  logic [ENTRIES-1:0][BEAT_W-1:0]           entry_beat_q;
  logic [ENTRIES-1:0][1:0]                  entry_job_q;

  logic [TAG_W-1:0]                         head_q;
  logic [ENTRIES-1:0]                       head_onehot_q;
  logic                                     head_busy;
  logic                                     head_end;
  logic                                     head_miss;
  logic [POS_W-1:0]                         head_value;
  logic [BEAT_W-1:0]                        head_beat;
  logic [1:0]                               head_job;

  logic [BANKS-1:0]                         hit_match;
  logic                                     move_q;
  logic [BANKS-1:0]                         select_q;
  logic [SLOTS-1:0]                         move_mask;
  logic [SLOTS-1:0][REF_W-1:0]              move_ref;

  logic [LANES-1:0]                         lane_pick;
  logic [1:0]                               lane_index;
  logic                                     dsp_free;
  logic                                     ord_free;
  logic                                     step_end;
  logic                                     step_miss;
  logic                                     step_hit;
  logic                                     move_load;
  logic                                     retire;

  logic [LANES-1:0]                         dsp_valid_q;
  logic [POS_W-1:0]                         dsp_t_q;
  logic [BEAT_W-1:0]                        dsp_beat_q;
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
  logic                                     bound_src_valid_q;
  logic [POS_W-1:0]                         bound_src_value_q;
  logic                                     bound_src_window_q;
  logic [1:0]                               bound_src_job_q;
  logic                                     bound_valid_q;
  logic [POS_W-1:0]                         bound_q;
  logic [1:0]                               bound_job_q;

  // place each lookup by the low bits of its tag
  // Lookups of one cycle carry consecutive tags, so no two share a place.
  always_comb begin
    for (int index = 0; index < REQUESTS; index++) begin
      for (int slot = 0; slot < REQUESTS; slot++) begin
        place[index][slot] = req_valid[slot] && !req_insert[slot]
                          && req_tag[slot][PLACE_W-1:0] == PLACE_W'(index);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < REQUESTS; index++) begin
      place_valid[index] = |place[index];
      place_high[index] = '0;
      place_pos[index] = '0;
      place_beat[index] = '0;
      place_job[index] = '0;
      for (int slot = 0; slot < REQUESTS; slot++) begin
        place_high[index] |= {(TAG_W-PLACE_W){place[index][slot]}} & req_tag[slot][TAG_W-1:PLACE_W];
        place_pos[index] |= {POS_W{place[index][slot]}} & req_pos[slot];
        place_beat[index] |= {BEAT_W{place[index][slot]}} & req_beat[slot];
        place_job[index] |= {2{place[index][slot]}} & req_job[slot];
      end
    end
  end

  // decode entry writes
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_write[entry] = place_valid[entry % REQUESTS]
                         && place_high[entry % REQUESTS] == (TAG_W-PLACE_W)'(entry / REQUESTS);
      end_write[entry] = smp_end_valid && smp_end_tag == TAG_W'(entry);
    end
  end

  // collect hitless results from every bank at once
  always_comb begin
    miss_set = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        miss_set[entry] |= bank_valid[bank] && !bank_hit[bank] && bank_tag[bank] == TAG_W'(entry);
      end
    end
  end

  // write the reorder buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy_q <= '0;
      entry_end_q <= '0;
      entry_miss_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (lookup_write[entry]) begin
          entry_busy_q[entry] <= 1'b1;
          entry_end_q[entry] <= 1'b0;
          entry_miss_q[entry] <= 1'b0;
        end else if (end_write[entry]) begin
          entry_busy_q[entry] <= 1'b1;
          entry_end_q[entry] <= 1'b1;
          entry_miss_q[entry] <= 1'b0;
        end else begin
          if (retire && head_onehot_q[entry]) begin
            entry_busy_q[entry] <= 1'b0;
          end
          if (miss_set[entry]) begin
            entry_miss_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lookup_write[entry]) begin
        entry_value_q[entry] <= place_pos[entry % REQUESTS];
        entry_beat_q[entry] <= place_beat[entry % REQUESTS];
        entry_job_q[entry] <= place_job[entry % REQUESTS];
      end else if (end_write[entry]) begin
        entry_value_q[entry] <= smp_end_len;
        entry_job_q[entry] <= smp_end_job;
      end
    end
  end

  // read the oldest entry
  // The head is also kept one-hot, which keeps the step loop to a single AND-OR level.
  always_comb begin
    head_busy = 1'b0;
    head_end = 1'b0;
    head_miss = 1'b0;
    head_value = '0;
    head_beat = '0;
    head_job = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_busy |= head_onehot_q[entry] && entry_busy_q[entry];
      head_end |= head_onehot_q[entry] && entry_end_q[entry];
      head_miss |= head_onehot_q[entry] && entry_miss_q[entry];
      head_value |= {POS_W{head_onehot_q[entry]}} & entry_value_q[entry];
      head_beat |= {BEAT_W{head_onehot_q[entry]}} & entry_beat_q[entry];
      head_job |= {2{head_onehot_q[entry]}} & entry_job_q[entry];
    end
  end

  // find the bank holding the oldest entry's hit
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      hit_match[bank] = bank_valid[bank] && bank_hit[bank] && bank_tag[bank] == head_q;
    end
  end

  // pick the lowest ready lane
  always_comb begin
    lane_pick = '0;
    lane_index = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (dsp_ready[lane]) begin
        lane_pick = LANES'(1) << lane;
        lane_index = 2'(lane);
      end
    end
  end

  // step through the entries in tag order
  // A hit takes two cycles: the matching bank is registered first, then its result is moved.
  assign dsp_free = !(|dsp_valid_q) || |(dsp_valid_q & dsp_ready);
  assign ord_free = !ord_valid_q || ord_ready;
  assign step_end = !move_q && head_busy && head_end && ord_free;
  assign step_miss = !move_q && head_busy && !head_end && head_miss;
  assign step_hit = !move_q && |hit_match;
  assign move_load = move_q && dsp_free && ord_free && |dsp_ready;
  assign retire = step_end || step_miss || move_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      head_onehot_q <= ENTRIES'(1);
      move_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (retire) begin
        head_q <= head_q + TAG_W'(1);
        head_onehot_q <= {head_onehot_q[ENTRIES-2:0], head_onehot_q[ENTRIES-1]};
      end
      if (step_hit) begin
        move_q <= 1'b1;
      end else if (move_load) begin
        move_q <= 1'b0;
      end
      release_q <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!move_q) begin
      select_q <= hit_match;
    end
  end

  // move the selected bank's hit
  always_comb begin
    move_mask = '0;
    move_ref = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      move_mask |= {SLOTS{select_q[bank]}} & bank_mask[bank];
      move_ref |= {(SLOTS*REF_W){select_q[bank]}} & bank_ref[bank];
    end
  end

  assign bank_take = select_q & {BANKS{move_load}};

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
      dsp_t_q <= head_value;
      dsp_beat_q <= head_beat;
      dsp_job_q <= head_job;
      dsp_ref_q <= move_ref;
      dsp_mask_q <= move_mask;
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
      ord_value_q <= head_value;
      ord_job_q <= head_job;
    end
  end

  // derive the bound
  // The bound lags the state by two cycles, which only makes it smaller than it could be.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid_q <= 1'b0;
      bound_src_valid_q <= 1'b0;
      bound_valid_q <= 1'b0;
    end else begin
      scan_valid_q <= smp_scan_valid;
      bound_src_valid_q <= head_busy || scan_valid_q;
      bound_valid_q <= bound_src_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    scan_pos_q <= smp_scan_pos;
    scan_job_q <= smp_scan_job;
    if (head_busy) begin
      bound_src_value_q <= head_value;
      bound_src_window_q <= !head_end;
      bound_src_job_q <= head_job;
    end else begin
      bound_src_value_q <= scan_pos_q;
      bound_src_window_q <= 1'b0;
      bound_src_job_q <= scan_job_q;
    end
    if (bound_src_window_q) begin
      bound_q <= bound_src_value_q + WINDOW_LAST;
    end else begin
      bound_q <= bound_src_value_q;
    end
    bound_job_q <= bound_src_job_q;
  end

  // drive the outputs
  assign dsp_valid = dsp_valid_q;
  assign dsp_t = dsp_t_q;
  assign dsp_beat = dsp_beat_q;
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

  assign idle = !head_busy && !move_q && !(|dsp_valid_q) && !ord_valid_q;

endmodule
