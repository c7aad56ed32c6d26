// Back-to-back lookup latency bench
module lookup_back_to_back_tb;
  import ldm_pkg::*;

  `include "cases.svh"

  localparam int LIMIT = 11;
  localparam int BEATS = JOB_BYTES / 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ingress port
  logic                 in_tvalid = 1'b0;
  logic                 in_tready;
  logic [127:0]         in_tdata = '0;
  logic [15:0]          in_tkeep = '0;
  logic                 in_tlast = 1'b0;
  logic [1:0]           in_tuser = '0;

  // Unit connections
  logic                 ing_valid;
  logic [127:0]         ing_data;
  logic [4:0]           ing_count;
  logic [1:0]           ing_kind;
  logic                 ing_first;
  logic                 ing_last;
  logic [POS_W-1:0]     ing_pos;
  logic [BEAT_W-1:0]    ing_beat;
  logic [ADDR_W-1:0]    cfg_ref_base;
  logic [POS_W-1:0]     cfg_ref_len;
  logic [3:0]           cfg_rate_log;
  logic [7:0]           cfg_min_match;
  logic                 smp_room;
  logic                 table_clear;
  logic                 table_clear_busy;
  logic                 mrg_job_done;
  logic                 hsh_idle;
  logic                 smp_idle;
  logic                 tbl_idle;
  logic                 ingress_active;
  logic                 ing_idle;
  logic                 ing_init_done;

  logic                 hsh_valid;
  logic [16*32-1:0]     hsh_hash;
  logic [15:0]          hsh_sample;
  logic [1:0]           hsh_kind;
  logic                 hsh_first;
  logic                 hsh_last;
  logic [POS_W-1:0]     hsh_pos;
  logic [4:0]           hsh_count;
  logic [BEAT_W-1:0]    hsh_beat;

  logic [7:0]           req_valid;
  logic [7:0]           req_insert;
  logic [8*5-1:0]       req_bank;
  logic [8*8-1:0]       req_row;
  logic [8*CHECK_W-1:0] req_check;
  logic [8*POS_W-1:0]   req_pos;
  logic [8*BEAT_W-1:0]  req_beat;
  logic [8*TAG_W-1:0]   req_tag;
  logic [8*2-1:0]       req_job;
  logic [BANKS-1:0]     tbl_room;
  logic                 smp_end_valid;
  logic [TAG_W-1:0]     smp_end_tag;
  logic [POS_W-1:0]     smp_end_len;
  logic [1:0]           smp_end_job;
  logic                 ord_release;
  logic                 ord_hold;
  logic                 smp_scan_valid;
  logic [POS_W-1:0]     smp_scan_pos;
  logic [1:0]           smp_scan_job;

  logic [LANES-1:0]             dsp_valid;
  logic [POS_W-1:0]             dsp_t;
  logic [BEAT_W-1:0]            dsp_beat;
  logic [1:0]                   dsp_job;
  logic [SLOTS-1:0][REF_W-1:0]  dsp_ref;
  logic [SLOTS-1:0]             dsp_mask;
  logic                         ord_valid;
  logic                         ord_end;
  logic [1:0]                   ord_lane;
  logic [POS_W-1:0]             ord_len;
  logic [POS_W-1:0]             ord_t;
  logic [1:0]                   ord_job;
  logic                         ord_bound_valid;
  logic [POS_W-1:0]             ord_bound;
  logic [1:0]                   ord_bound_job;

  ldm_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tlast         (in_tlast),
    .in_tuser         (in_tuser),
    .ing_valid        (ing_valid),
    .ing_data         (ing_data),
    .ing_count        (ing_count),
    .ing_kind         (ing_kind),
    .ing_first        (ing_first),
    .ing_last         (ing_last),
    .ing_pos          (ing_pos),
    .ing_beat         (ing_beat),
    .cfg_ref_base     (cfg_ref_base),
    .cfg_ref_len      (cfg_ref_len),
    .cfg_rate_log     (cfg_rate_log),
    .cfg_min_match    (cfg_min_match),
    .smp_room         (smp_room),
    .lane_hold        ({LANES{ord_hold}}),
    .table_clear      (table_clear),
    .table_clear_busy (table_clear_busy),
    .axi_init_done    (1'b1),
    .mrg_job_done     (mrg_job_done),
    .hsh_idle         (hsh_idle),
    .smp_idle         (smp_idle),
    .tbl_idle         (tbl_idle),
    .lane_idle        ('1),
    .axi_idle         (1'b1),
    .mrg_idle         (1'b1),
    .ingress_active   (ingress_active),
    .ing_idle         (ing_idle),
    .ing_init_done    (ing_init_done)
  );

  ldm_gear_hash u_hash (
    .clk          (clk),
    .rst          (rst),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_count    (ing_count),
    .ing_kind     (ing_kind),
    .ing_first    (ing_first),
    .ing_last     (ing_last),
    .ing_pos      (ing_pos),
    .ing_beat     (ing_beat),
    .cfg_rate_log (cfg_rate_log),
    .hsh_valid    (hsh_valid),
    .hsh_hash     (hsh_hash),
    .hsh_sample   (hsh_sample),
    .hsh_kind     (hsh_kind),
    .hsh_first    (hsh_first),
    .hsh_last     (hsh_last),
    .hsh_pos      (hsh_pos),
    .hsh_count    (hsh_count),
    .hsh_beat     (hsh_beat),
    .hsh_idle     (hsh_idle)
  );

  ldm_sampler u_sampler (
    .clk            (clk),
    .rst            (rst),
    .ing_valid      (ing_valid),
    .hsh_valid      (hsh_valid),
    .hsh_hash       (hsh_hash),
    .hsh_sample     (hsh_sample),
    .hsh_kind       (hsh_kind),
    .hsh_first      (hsh_first),
    .hsh_last       (hsh_last),
    .hsh_pos        (hsh_pos),
    .hsh_count      (hsh_count),
    .hsh_beat       (hsh_beat),
    .smp_room       (smp_room),
    .req_valid      (req_valid),
    .req_insert     (req_insert),
    .req_bank       (req_bank),
    .req_row        (req_row),
    .req_check      (req_check),
    .req_pos        (req_pos),
    .req_beat       (req_beat),
    .req_tag        (req_tag),
    .req_job        (req_job),
    .tbl_room       (tbl_room),
    .smp_end_valid  (smp_end_valid),
    .smp_end_tag    (smp_end_tag),
    .smp_end_len    (smp_end_len),
    .smp_end_job    (smp_end_job),
    .ord_release    (ord_release),
    .smp_scan_valid (smp_scan_valid),
    .smp_scan_pos   (smp_scan_pos),
    .smp_scan_job   (smp_scan_job),
    .smp_idle       (smp_idle)
  );

  ldm_bucket_table u_table (
    .clk              (clk),
    .rst              (rst),
    .req_valid        (req_valid),
    .req_insert       (req_insert),
    .req_bank         (req_bank),
    .req_row          (req_row),
    .req_check        (req_check),
    .req_pos          (req_pos),
    .req_beat         (req_beat),
    .req_tag          (req_tag),
    .req_job          (req_job),
    .tbl_room         (tbl_room),
    .cfg_min_match    (cfg_min_match),
    .smp_end_valid    (smp_end_valid),
    .smp_end_tag      (smp_end_tag),
    .smp_end_len      (smp_end_len),
    .smp_end_job      (smp_end_job),
    .smp_scan_valid   (smp_scan_valid),
    .smp_scan_pos     (smp_scan_pos),
    .smp_scan_job     (smp_scan_job),
    .ord_release      (ord_release),
    .ing_beat         (ing_beat),
    .ord_hold         (ord_hold),
    .table_clear      (table_clear),
    .table_clear_busy (table_clear_busy),
    .dsp_valid        (dsp_valid),
    .dsp_ready        ('1),
    .dsp_t            (dsp_t),
    .dsp_beat         (dsp_beat),
    .dsp_job          (dsp_job),
    .dsp_ref          (dsp_ref),
    .dsp_mask         (dsp_mask),
    .ord_valid        (ord_valid),
    .ord_ready        (1'b1),
    .ord_end          (ord_end),
    .ord_lane         (ord_lane),
    .ord_len          (ord_len),
    .ord_t            (ord_t),
    .ord_job          (ord_job),
    .ord_bound_valid  (ord_bound_valid),
    .ord_bound        (ord_bound),
    .ord_bound_job    (ord_bound_job),
    .tbl_idle         (tbl_idle)
  );

  // Retire a match job when its end entry leaves the order queue
  always @(posedge clk)
    mrg_job_done <= ord_valid && ord_end;

  // Send one job with every beat offered back to back
  int accept_cycle [JOBS][BEATS];

  task automatic send_job(int index, logic [1:0] kind, bit measure);
    @(negedge clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      in_tvalid = 1'b1;
      in_tuser = kind;
      in_tkeep = '1;
      in_tlast = beat == BEATS - 1;
      for (int k = 0; k < 16; k++)
        in_tdata[8*k+:8] = JOB_DATA[index][16*beat+k];
      while (!in_tready)
        @(negedge clk);
      if (measure) begin
        accept_cycle[index][beat] = cycle;
        $display("lookup: %s beat %0d accepted at cycle %0d", JOB_NAME[index], beat, cycle);
      end
      @(negedge clk);
    end
    in_tvalid = 1'b0;
  endtask

  // Note every lookup as the sampler issues it
  // The tags are numbered from 0 after reset and no job here uses more than 32, so a tag
  // names one lookup.
  int  lookups = 0;
  int  measured_job = -1;
  int  lookup_job [$];
  int  lookup_t [$];
  int  lookup_bank [$];
  int  lookup_request [$];
  int  lookup_result [$];
  bit  lookup_hit [$];
  int  tag_lookup [32];

  always @(posedge clk) begin
    if (!rst && measured_job >= 0) begin
      for (int k = 0; k < 8; k++) begin
        if (req_valid[k] && !req_insert[k]) begin
          tag_lookup[int'(req_tag[TAG_W*k+:TAG_W])] = lookups;
          lookup_job.push_back(measured_job);
          lookup_t.push_back(int'(req_pos[POS_W*k+:POS_W]));
          lookup_bank.push_back(int'(req_bank[5*k+:5]));
          lookup_request.push_back(cycle);
          lookup_result.push_back(-1);
          lookup_hit.push_back(1'b0);
          lookups++;
        end
      end
    end
  end

  // Watch every bank's checksum result
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_watch
    always @(posedge clk) begin
      if (!rst && u_table.g_bank[bank].u_bank.res_valid) begin
        int tag;
        int index;
        tag = int'(u_table.g_bank[bank].u_bank.res_tag);
        index = tag_lookup[tag];
        if (index >= 0 && index < lookups && lookup_result[index] < 0) begin
          lookup_result[index] = cycle;
          lookup_hit[index] = u_table.g_bank[bank].u_bank.res_hit;
          if (lookup_bank[index] != bank)
            $display("lookup: tag %0d answered by bank %0d, requested to bank %0d", tag, bank,
                     lookup_bank[index]);
        end
      end
    end
  end

  initial begin
    int worst;
    int failures;

    for (int tag = 0; tag < 32; tag++)
      tag_lookup[tag] = -1;

    $display("lookup: reset");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (!ing_init_done)
      @(posedge clk);
    $display("lookup: table cleared at cycle %0d", cycle);

    // Insert each job and then look it up
    for (int index = 0; index < JOBS; index++) begin
      $display("lookup: %s insert job", JOB_NAME[index]);
      send_job(index, 2'd1, 1'b0);
      repeat (40) @(posedge clk);
      $display("lookup: %s match job", JOB_NAME[index]);
      measured_job = index;
      send_job(index, 2'd2, 1'b1);
      repeat (80) @(posedge clk);
      measured_job = -1;
    end

    // Compare the lookups with the model's samples
    failures = 0;
    if (lookups != EXPECTED) begin
      $display("lookup: %0d lookups issued, the model samples %0d", lookups, EXPECTED);
      failures++;
    end

    // Report every lookup's latency from its beat's acceptance
    // A lookup to a bank that an earlier lookup of the same job also uses is a bank conflict,
    // which the latency limit excludes, so it is reported but not held to the limit.
    worst = 0;
    for (int index = 0; index < lookups; index++) begin
      int job;
      int beat;
      int latency;
      string note;
      job = lookup_job[index];
      beat = (lookup_t[index] + 31) / 16;
      note = "";
      if (index < EXPECTED && (EXPECTED_JOB[index] != job || EXPECTED_T[index] != lookup_t[index]
                               || EXPECTED_BANK[index] != lookup_bank[index])) begin
        note = ", not the model's sample";
        failures++;
      end
      for (int earlier = 0; earlier < index; earlier++) begin
        if (lookup_job[earlier] == job && lookup_bank[earlier] == lookup_bank[index])
          note = {note, ", bank conflict"};
      end
      if (lookup_result[index] < 0) begin
        $display("lookup: %s position %0d bank %0d has no result", JOB_NAME[job],
                 lookup_t[index] + 31, lookup_bank[index]);
        failures++;
        continue;
      end
      latency = lookup_result[index] - accept_cycle[job][beat];
      if (lookup_hit[index])
        note = {"hit", note};
      else
        note = {"miss", note};
      $display("lookup: %s position %0d beat %0d bank %2d request at %0d result after %0d cycles, %s",
               JOB_NAME[job], lookup_t[index] + 31, beat, lookup_bank[index],
               lookup_request[index] - accept_cycle[job][beat], latency, note);
      if (!lookup_hit[index])
        failures++;
      if (latency > worst && note == "hit")
        worst = latency;
    end

    $display("lookup: worst latency %0d cycles without bank conflicts, limit %0d", worst, LIMIT);
    if (worst > LIMIT)
      failures++;
    if (failures == 0)
      $display("LOOKUP PASS");
    else
      $display("LOOKUP FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("lookup: timeout");
    $display("LOOKUP FAIL");
    $finish;
  end

endmodule
