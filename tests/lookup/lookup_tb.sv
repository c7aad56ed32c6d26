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
  logic                 ing_init_done;

  // Path and monitor connections
  logic [16*32-1:0]             constructed_hash;
  logic [15:0]                  mon_valid;
  logic [15:0]                  mon_insert;
  logic [15:0][4:0]             mon_bank;
  logic [15:0][POS_W-1:0]       mon_t;
  logic [15:0][7:0]             mon_tag;
  logic                         mon_end;
  logic [BANKS-1:0]             bank_result;
  logic [BANKS-1:0]             bank_hit;
  logic [BANKS-1:0][7:0]        bank_tag;
  logic [BANKS-1:0]             bank_take;
  logic [BANKS-1:0]             bank_write;
  logic [LANES-1:0]             dsp_valid;
  logic [POS_W-1:0]             dsp_t;
  logic [SLOTS-1:0][REF_W-1:0]  dsp_ref;
  logic [SLOTS-1:0]             dsp_mask;

  // Construct the measured beat at the hash output
  // No data samples more than three neighbouring positions: every gear entry has bit 30 clear
  // and is at least 2^22, so a sampled hash leaves the sampled range within three bytes. The
  // path therefore takes the flags and hashes of each job's third beat (position 32) from
  // constructed_hash as it leaves the hash, with all 16 positions sampled in 16 different
  // banks. The hash has no data-dependent timing, so the latency is that of a real beat.
  lookup_path #(
    .CONSTRUCT_POS (32)
  ) u_path (
    .clk            (clk),
    .rst            (rst),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_tuser       (in_tuser),
    .ing_init_done  (ing_init_done),
    .construct_hash (constructed_hash),
    .mon_valid      (mon_valid),
    .mon_insert     (mon_insert),
    .mon_bank       (mon_bank),
    .mon_t          (mon_t),
    .mon_tag        (mon_tag),
    .mon_end        (mon_end),
    .bank_result    (bank_result),
    .bank_hit       (bank_hit),
    .bank_tag       (bank_tag),
    .bank_take      (bank_take),
    .bank_write     (bank_write),
    .dsp_valid      (dsp_valid),
    .dsp_t          (dsp_t),
    .dsp_ref        (dsp_ref),
    .dsp_mask       (dsp_mask)
  );

  lookup_monitor #(
    .LIMIT (LIMIT)
  ) u_monitor (
    .clk         (clk),
    .rst         (rst),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tlast    (in_tlast),
    .in_tuser    (in_tuser),
    .ing_valid   (u_path.ing_valid),
    .ing_kind    (u_path.ing_kind),
    .ing_last    (u_path.ing_last),
    .mon_valid   (mon_valid),
    .mon_insert  (mon_insert),
    .mon_bank    (mon_bank),
    .mon_t       (mon_t),
    .mon_tag     (mon_tag),
    .mon_end     (mon_end),
    .bank_result (bank_result),
    .bank_hit    (bank_hit),
    .bank_tag    (bank_tag),
    .bank_take   (bank_take),
    .bank_write  (bank_write)
  );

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

  int sample_bank [SAMPLES];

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

  // Send one packet of the 48 job bytes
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
      if (measure && beat == 2)
        $display("lookup: cycle %0d last beat accepted at the port", cycle);
      @(negedge clk);
    end
    in_tvalid = 1'b0;
  endtask

  // Report the measured beat's requests on their way
  always @(negedge clk) begin
    if (!rst && mon_valid != '0 && !mon_insert[0])
      $display("lookup: cycle %0d %0d requests presented", cycle, $countones(mon_valid));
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
    string log_path;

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

    // Every lookup of the measured beat must hit in its own bank and count
    if (!$value$plusargs("lookup_log=%s", log_path))
      log_path = "";
    u_monitor.report(1'b1, log_path, failures, worst);
    if (u_monitor.count() != SAMPLES) begin
      $display("lookup: %0d lookups, expected %0d", u_monitor.count(), SAMPLES);
      failures++;
    end
    for (int index = 0; index < u_monitor.count() && index < SAMPLES; index++) begin
      int t;
      t = u_monitor.field(index, "t");
      if (t != index + 1 || u_monitor.field(index, "bank") != sample_bank[index]
          || !u_monitor.field(index, "hit") || u_monitor.field(index, "cause") != 0) begin
        $display("lookup: lookup %0d (window start %0d) is not a counted hit in bank %0d", index, t,
                 sample_bank[index]);
        failures++;
      end
    end
    $display("lookup: %0d candidates dispatched of %0d kept hits, %0d wrong", dispatched, KEPT, wrong);
    if (dispatched != KEPT || wrong != 0)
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
