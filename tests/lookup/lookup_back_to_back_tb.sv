// Back-to-back lookup latency bench
module lookup_back_to_back_tb;
  import ldm_pkg::*;

  `include "cases.svh"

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

  // Send one job with every beat offered back to back
  task automatic send_job(int index, logic [1:0] kind, bit measure);
    int beats;
    beats = JOB_LENGTH[index] / 16;
    @(negedge clk);
    for (int beat = 0; beat < beats; beat++) begin
      in_tvalid = 1'b1;
      in_tuser = kind;
      in_tkeep = '1;
      in_tlast = beat == beats - 1;
      for (int k = 0; k < 16; k++)
        in_tdata[8*k+:8] = JOB_DATA[index][16*beat+k];
      while (!in_tready)
        @(negedge clk);
      if (measure)
        $display("lookup: %s beat %0d accepted at cycle %0d", JOB_NAME[index], beat, cycle);
      @(negedge clk);
    end
    in_tvalid = 1'b0;
  endtask

  initial begin
    int worst;
    int failures;
    string log_path;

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
      send_job(index, 2'd2, 1'b1);
      repeat (120) @(posedge clk);
    end

    // Report every lookup's latency from its beat's acceptance
    if (!$value$plusargs("lookup_log=%s", log_path))
      log_path = "";
    u_monitor.report(1'b1, log_path, failures, worst);

    // Compare the lookups with the model's samples, every one a hit
    if (u_monitor.count() != EXPECTED) begin
      $display("lookup: %0d lookups issued, the model samples %0d", u_monitor.count(), EXPECTED);
      failures++;
    end
    for (int index = 0; index < u_monitor.count() && index < EXPECTED; index++) begin
      int job;
      job = u_monitor.field(index, "job");
      if (job != EXPECTED_JOB[index] || u_monitor.field(index, "t") != EXPECTED_T[index]
          || u_monitor.field(index, "bank") != EXPECTED_BANK[index]) begin
        $display("lookup: lookup %0d (job %0d, window start %0d, bank %0d) is not the model's sample", index, job,
                 u_monitor.field(index, "t"), u_monitor.field(index, "bank"));
        failures++;
      end
      if (!u_monitor.field(index, "hit")) begin
        $display("lookup: lookup %0d (%s, window start %0d) misses", index, JOB_NAME[job],
                 u_monitor.field(index, "t"));
        failures++;
      end
    end
    for (int index = 0; index < JOBS; index++) begin
      int job_worst;
      job_worst = 0;
      for (int lookup = 0; lookup < u_monitor.count(); lookup++) begin
        if (u_monitor.field(lookup, "job") == index && u_monitor.field(lookup, "cause") == 0
            && u_monitor.field(lookup, "latency") > job_worst)
          job_worst = u_monitor.field(lookup, "latency");
      end
      $display("lookup: %s worst counted latency %0d cycles", JOB_NAME[index], job_worst);
    end

    if (failures == 0)
      $display("LOOKUP PASS");
    else
      $display("LOOKUP FAIL");
    $finish;
  end

  initial begin
    #40000;
    $display("lookup: timeout");
    $display("LOOKUP FAIL");
    $finish;
  end

endmodule
