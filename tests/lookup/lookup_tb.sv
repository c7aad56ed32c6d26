// Lookup latency bench
module lookup_tb;
  import ldm_pkg::*;

  localparam int LIMIT = 11;
  localparam int SAMPLES = 16;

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
    .hsh_hash       (sampler_hash),
    .hsh_sample     (sampler_sample),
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
    .dsp_room         ('1),
    .dsp_pending      ('0),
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

  // Build the job bytes
  // Any data would do for the first two beats, but position 31 must not be sampled, so that
  // the measured beat finds every bank queue empty.
  logic [7:0] job_bytes [48];

  task automatic build_job();
    logic [31:0] hash;
    int tries;
    tries = 0;
    do begin
      tries++;
      hash = '0;
      for (int p = 0; p < 48; p++) begin
        job_bytes[p] = 8'($urandom);
        if (p < 32)
          hash = (hash << 1) + gear(job_bytes[p]);
      end
    end while (hash[31:26] == '0);
    $display("lookup: job bytes chosen after %0d tries", tries);
  endtask

  // Construct the measured beat at the hash output
  // No data samples more than three neighbouring positions: every gear entry has bit 30 clear
  // and is at least 2^22, so a sampled hash leaves the sampled range within three bytes. The
  // bench therefore sets the flags and hashes of each job's third beat as it leaves the hash,
  // with all 16 positions sampled in 16 different banks. The hash has no data-dependent
  // timing, so the latency is that of a real beat.
  logic [16*32-1:0] constructed_hash;
  logic             construct;
  logic [16*32-1:0] sampler_hash;
  logic [15:0]      sampler_sample;
  int               sample_bank [SAMPLES];

  task automatic build_beat();
    bit [BANKS-1:0] used;
    used = '0;
    for (int j = 0; j < SAMPLES; j++) begin
      int bank;
      do
        bank = $urandom % BANKS;
      while (used[bank]);
      used[bank] = 1'b1;
      sample_bank[j] = bank;
      constructed_hash[32*j+:32] = {8'd0, 8'($urandom), 5'(bank), 11'($urandom)};
    end
  endtask

  assign construct = hsh_valid && hsh_pos == POS_W'(32);
  assign sampler_hash = construct ? constructed_hash : hsh_hash;
  assign sampler_sample = construct ? '1 : hsh_sample;

  // Send one packet of the 48 job bytes
  int accept_cycle = -1;

  task automatic send_job(logic [1:0] kind, bit measure);
    @(negedge clk);
    for (int beat = 0; beat < 3; beat++) begin
      in_tvalid = 1'b1;
      in_tuser = kind;
      in_tkeep = '1;
      in_tlast = beat == 2;
      for (int k = 0; k < 16; k++)
        in_tdata[8*k+:8] = job_bytes[16*beat+k];
      while (!in_tready)
        @(negedge clk);
      if (measure && beat == 2) begin
        accept_cycle = cycle;
        $display("lookup: cycle %0d last beat accepted at the port", cycle);
      end
      @(negedge clk);
    end
    in_tvalid = 1'b0;
  endtask

  // Watch every bank's checksum result
  // The lookups of the measured beat are the first since reset, so they carry tags 0 to 15.
  int result_cycle [SAMPLES];
  bit hit [SAMPLES];
  int misplaced = 0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_watch
    always @(posedge clk) begin
      if (!rst && u_table.g_bank[bank].u_bank.res_valid) begin
        int tag;
        tag = int'(u_table.g_bank[bank].u_bank.res_tag);
        if (tag < SAMPLES && result_cycle[tag] < 0) begin
          result_cycle[tag] = cycle;
          hit[tag] = u_table.g_bank[bank].u_bank.res_hit;
          if (sample_bank[tag] != bank) begin
            misplaced++;
            $display("lookup: tag %0d answered by bank %0d, expected bank %0d", tag, bank,
                     sample_bank[tag]);
          end
        end
      end
    end
  end

  // Report the measured beat on its way
  always @(negedge clk) begin
    if (!rst && ing_valid && ing_kind == 2'd2 && ing_pos == POS_W'(32))
      $display("lookup: cycle %0d beat issued by the ingress", cycle);
    if (!rst && construct && hsh_kind == 2'd2)
      $display("lookup: cycle %0d beat leaves the hash", cycle);
    if (!rst && |req_valid && !req_insert[0])
      $display("lookup: cycle %0d %0d requests presented", cycle, $countones(req_valid));
  end

  // Check the candidates handed to the lanes
  // The 16 hits lie within one kept-hit window (min_match is at least 32), so only the first
  // KEPT_HITS of them (window starts 1 to KEPT_HITS) are kept and the others retire as misses.
  localparam int KEPT = (SAMPLES < KEPT_HITS) ? SAMPLES : KEPT_HITS;

  int dispatched = 0;
  int wrong = 0;

  always @(posedge clk) begin
    if (!rst && |dsp_valid) begin
      int t;
      t = int'(dsp_t);
      dispatched++;
      if (!dsp_mask[0] || int'(dsp_ref[0]) != t) begin
        wrong++;
        $display("lookup: sample t=%0d got slot 0 ref %0d, mask %b", t, dsp_ref[0], dsp_mask);
      end
      if (t < 1 || t > KEPT) begin
        wrong++;
        $display("lookup: sample t=%0d dispatched beyond the first %0d kept hits", t, KEPT);
      end
    end
  end

  initial begin
    int worst;
    int failures;

    for (int s = 0; s < SAMPLES; s++)
      result_cycle[s] = -1;
    build_job();
    build_beat();

    $display("lookup: reset");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (!ing_init_done)
      @(posedge clk);
    $display("lookup: table cleared at cycle %0d", cycle);

    $display("lookup: insert job");
    send_job(2'd1, 1'b0);
    repeat (40) @(posedge clk);

    $display("lookup: match job");
    send_job(2'd2, 1'b1);
    repeat (60) @(posedge clk);

    failures = 0;
    worst = 0;
    for (int s = 0; s < SAMPLES; s++) begin
      int latency;
      if (result_cycle[s] < 0) begin
        $display("lookup: sample %0d (bank %0d) has no result", s, sample_bank[s]);
        failures++;
        continue;
      end
      latency = result_cycle[s] - accept_cycle;
      if (latency > worst)
        worst = latency;
      $display("lookup: sample %2d position %0d bank %2d result after %0d cycles%s", s, 32 + s,
               sample_bank[s], latency, hit[s] ? ", hit" : ", miss");
      if (!hit[s])
        failures++;
    end
    $display("lookup: %0d candidates dispatched of %0d kept hits, %0d wrong", dispatched, KEPT, wrong);
    if (dispatched != KEPT || wrong != 0 || misplaced != 0)
      failures++;
    $display("lookup: worst latency %0d cycles, limit %0d", worst, LIMIT);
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
