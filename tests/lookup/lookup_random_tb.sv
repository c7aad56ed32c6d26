// Random lookup latency bench
module lookup_random_tb;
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

  lookup_path u_path (
    .clk            (clk),
    .rst            (rst),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_tuser       (in_tuser),
    .ing_init_done  (ing_init_done),
    .construct_hash ('0),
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

  // Read the jobs and their beats
  localparam int MAX_JOBS = 64;

  logic [127:0] beat_data [int];
  int           job_kind [MAX_JOBS];
  int           job_beats [MAX_JOBS];
  int           job_pause [MAX_JOBS];
  int           jobs = 0;
  int           total_beats = 0;
  int           expect_job [$];
  int           expect_t [$];
  int           expect_bank [$];
  string        data;

  task automatic read_data();
    int file;
    int kind;
    int beats;
    int pause;
    int job;
    int t;
    int bank;
    if (!$value$plusargs("data=%s", data)) begin
      $display("lookup: no +data folder given");
      $display("LOOKUP FAIL");
      $finish;
    end
    file = $fopen({data, "/jobs.txt"}, "r");
    if (file == 0) begin
      $display("lookup: cannot read %s/jobs.txt", data);
      $display("LOOKUP FAIL");
      $finish;
    end
    while (jobs < MAX_JOBS && $fscanf(file, "%d %d %d", kind, beats, pause) == 3) begin
      job_kind[jobs] = kind;
      job_beats[jobs] = beats;
      job_pause[jobs] = pause;
      total_beats += beats;
      jobs++;
    end
    $fclose(file);
    $readmemh({data, "/beats.hex"}, beat_data);
    file = $fopen({data, "/expect.txt"}, "r");
    while (file != 0 && $fscanf(file, "%d %d %d", job, t, bank) == 3) begin
      expect_job.push_back(job);
      expect_t.push_back(t);
      expect_bank.push_back(bank);
    end
    if (file != 0)
      $fclose(file);
    $display("lookup: %0d jobs of %0d beats in all, %0d lookups expected from the model", jobs, total_beats,
             expect_job.size());
  endtask

  // Send every job after its pause, one beat offered in every cycle
  task automatic send_jobs();
    int beat;
    beat = 0;
    @(negedge clk);
    for (int job = 0; job < jobs; job++) begin
      if (job_pause[job] != 0) begin
        in_tvalid = 1'b0;
        repeat (job_pause[job]) @(negedge clk);
      end
      $display("lookup: cycle %0d %s job %0d of %0d beats", cycle, job_kind[job] == 1 ? "insert" : "match", job,
               job_beats[job]);
      for (int index = 0; index < job_beats[job]; index++) begin
        in_tvalid = 1'b1;
        in_tuser = 2'(job_kind[job]);
        in_tkeep = '1;
        in_tlast = index == job_beats[job] - 1;
        in_tdata = beat_data[beat];
        while (!in_tready)
          @(negedge clk);
        @(negedge clk);
        beat++;
      end
    end
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
  endtask

  initial begin
    int worst;
    int failures;
    int mismatches;
    string log_path;

    read_data();

    $display("lookup: reset");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (!ing_init_done)
      @(posedge clk);
    $display("lookup: table cleared at cycle %0d", cycle);

    send_jobs();
    $display("lookup: cycle %0d last beat accepted, draining", cycle);
    repeat (2000) @(posedge clk);

    if (!$value$plusargs("lookup_log=%s", log_path))
      log_path = "";
    u_monitor.report(1'b0, log_path, failures, worst);
    if (log_path != "")
      $display("lookup: every lookup written to %s", log_path);

    // Hold the lookups to the model's samples
    mismatches = 0;
    if (u_monitor.count() != expect_job.size()) begin
      $display("lookup: FAIL %0d lookups issued, the model samples %0d", u_monitor.count(), expect_job.size());
      failures++;
    end
    for (int index = 0; index < u_monitor.count() && index < expect_job.size(); index++) begin
      if (u_monitor.field(index, "job") != expect_job[index] || u_monitor.field(index, "t") != expect_t[index]
          || u_monitor.field(index, "bank") != expect_bank[index]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("lookup: FAIL lookup %0d is job %0d window start %0d bank %0d, the model's is %0d %0d %0d", index,
                   u_monitor.field(index, "job"), u_monitor.field(index, "t"), u_monitor.field(index, "bank"),
                   expect_job[index], expect_t[index], expect_bank[index]);
      end
    end
    if (mismatches != 0) begin
      $display("lookup: FAIL %0d lookups differ from the model's samples", mismatches);
      failures++;
    end

    if (failures == 0)
      $display("LOOKUP PASS");
    else
      $display("LOOKUP FAIL");
    $finish;
  end

  // Stop a run that no longer moves
  initial begin
    longint limit;
    limit = 0;
    #10;
    limit = 2 * (16 * longint'(total_beats) + 20000);
    #(limit);
    $display("lookup: timeout at cycle %0d", cycle);
    $display("LOOKUP FAIL");
    $finish;
  end

endmodule
