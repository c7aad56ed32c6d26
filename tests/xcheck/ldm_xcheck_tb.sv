// Four-state reset check
`timescale 1ns/1ps

module ldm_xcheck_tb;

  localparam real PERIOD_NS = 0.7407;
  localparam int  POWER_UP_CYCLES = 4;
  localparam int  RESET_CYCLES = 16;
  localparam int  PORT_SETTLE = 8;
  localparam int  SENSOR_EDGE_LIMIT = 24;
  localparam int  READY_LIMIT = 1536;
  localparam int  IDLE_CYCLES = 300;
  localparam int  JOB_LIMIT = 6000;
  localparam int  TAIL_CYCLES = 100;
  localparam int  NOC_LATENCY = 20;
  localparam int  MAX_SHOWN = 20;

  // Job layout
  localparam logic [39:0] REF_BASE = 40'h00_0000_1000;
  localparam int          REF_LEN = 2048;
  localparam int          TARGET_FROM = 1000;
  localparam int          TARGET_LEN = 320;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [1:0]   in_tuser = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arid;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  logic         seq_tvalid;
  logic         seq_tready = 1'b1;
  logic [127:0] seq_tdata;
  logic         seq_tlast;
  logic         sw_tvalid = 1'b0;
  logic         sw_tready;
  logic [63:0]  sw_tdata = '0;
  logic         sw_tlast = 1'b0;
  logic         pm_clk;
  logic [11:0]  pm_temp;
  logic [11:0]  pm_volt;
  logic         pm_alarm;
  logic         pm_valid;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  ldm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (m_axi_rid),
    .seq_tvalid    (seq_tvalid),
    .seq_tready    (seq_tready),
    .seq_tdata     (seq_tdata),
    .seq_tlast     (seq_tlast),
    .sw_tvalid     (sw_tvalid),
    .sw_tready     (sw_tready),
    .sw_tdata      (sw_tdata),
    .sw_tlast      (sw_tlast),
    .pm_clk        (pm_clk),
    .pm_temp       (pm_temp),
    .pm_volt       (pm_volt),
    .pm_alarm      (pm_alarm),
    .pm_valid      (pm_valid),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Phase of the run, counted in clk edges
  int  cycle = 0;
  int  reset_edges = 0;
  int  release_edges = -1;
  bit  sensor_started = 1'b0;
  int  checked = 0;
  int  errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) reset_edges <= reset_edges + 1;
    else if (reset_edges > 0) release_edges <= release_edges + 1;
  end

  // Note the first sensor clock after the release
  // The pm_ registers sit on the sensor clock, which is stopped in reset, so they are unknown
  // until its first edge after the release. The Buchu-LDM block interface, section Reset and
  // initialization, allows this: pm_valid and pm_alarm are cleared within 24 cycles.
  always @(posedge pm_clk) begin
    if (rst_n && release_edges >= 0 && !sensor_started) begin
      sensor_started <= 1'b1;
      $display("first pm_clk edge %0d cycles after reset", release_edges);
    end
  end

  task automatic report(string name, logic value);
    if (!$isunknown(value)) return;
    errors++;
    if (errors <= MAX_SHOWN)
      $display("XCHECK FAIL cycle %0d (%0d after reset): %s is %b", cycle, release_edges, name, value);
  endtask

  // Check the control outputs in the high phase of every cycle
  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (reset_edges >= PORT_SETTLE) begin
      report("in_tready", in_tready);
      report("sw_tready", sw_tready);
      report("seq_tvalid", seq_tvalid);
      report("m_axi_arvalid", m_axi_arvalid);
      report("m_axi_rready", m_axi_rready);
      report("pm_clk", pm_clk);
      checked++;
    end
    if (release_edges >= 0) begin
      report("seq_tlast", seq_tlast);
      if (seq_tvalid === 1'b1) begin
        report("seq_tdata", ^seq_tdata);
      end
      if (m_axi_arvalid === 1'b1) begin
        report("m_axi_araddr", ^m_axi_araddr);
        report("m_axi_arlen", ^m_axi_arlen);
        report("m_axi_arid", ^m_axi_arid);
      end
    end
    if (sensor_started) begin
      report("pm_valid", pm_valid);
      report("pm_alarm", pm_alarm);
    end
  end

  // Reference bytes, by byte address
  function automatic logic [7:0] memory_byte(logic [39:0] address);
    logic [31:0] x;
    x = 32'(address) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 13;
    return x[7:0];
  endfunction

  // NoC: answer each burst after a fixed latency, one beat per cycle
  typedef struct {
    logic [39:0] address;
    int          beats;
    logic [3:0]  id;
    int          due;
  } read_t;

  read_t reads [$];
  int    beat_index = 0;
  int    bursts = 0;

  always @(posedge clk) begin
    if (rst_n && m_axi_arvalid === 1'b1 && m_axi_arready) begin
      reads.push_back('{m_axi_araddr, int'(m_axi_arlen) + 1, m_axi_arid, cycle + NOC_LATENCY});
      bursts++;
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      beat_index++;
      if (beat_index == reads[0].beats) begin
        void'(reads.pop_front());
        beat_index = 0;
      end
    end
    m_axi_rvalid <= 1'b0;
    if (reads.size() > 0 && reads[0].due <= cycle) begin
      logic [39:0] line;
      line = reads[0].address + 40'(64 * beat_index);
      for (int k = 0; k < 64; k++) m_axi_rdata[8*k +: 8] <= memory_byte(line + 40'(k));
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= reads[0].id;
      m_axi_rlast <= beat_index == reads[0].beats - 1;
      m_axi_rresp <= 2'b00;
    end
  end

  // Ingress driver
  task automatic send_beat(logic [1:0] kind, logic [127:0] data, logic last);
    in_tvalid <= 1'b1;
    in_tuser <= kind;
    in_tdata <= data;
    in_tkeep <= '1;
    in_tlast <= last;
    do @(posedge clk); while (in_tready !== 1'b1);
    in_tvalid <= 1'b0;
  endtask

  task automatic send_bytes(logic [1:0] kind, int from, int length);
    logic [127:0] data;
    for (int beat = 0; beat < length / 16; beat++) begin
      for (int k = 0; k < 16; k++) data[8*k +: 8] = memory_byte(REF_BASE + 40'(from + 16 * beat + k));
      send_beat(kind, data, beat == length / 16 - 1);
    end
  endtask

  // Sequence monitor
  int sequences = 0;
  bit job_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n && seq_tvalid === 1'b1 && seq_tready) begin
      sequences++;
      if (seq_tlast === 1'b1) job_done <= 1'b1;
    end
  end

  initial begin
    logic [127:0] settings;
    int           waited;

    // Start from an unknown state with rst_n high, then reset for the minimum length
    // The design's own assertions are off until the reset has reached every register, because
    // they read unknown state before that.
    $assertoff(0);
    $display("power-up with rst_n high for %0d cycles, state unknown", POWER_UP_CYCLES);
    repeat (POWER_UP_CYCLES) @(posedge clk);
    #(PERIOD_NS / 8.0) rst_n = 1'b0;
    $display("reset asserted for %0d cycles", RESET_CYCLES);
    repeat (PORT_SETTLE) @(posedge clk);
    $asserton(0);
    repeat (RESET_CYCLES - PORT_SETTLE) @(posedge clk);
    #(PERIOD_NS / 8.0) rst_n = 1'b1;
    $display("reset released at cycle %0d", cycle);

    // Wait for the ports to open
    waited = 0;
    while (in_tready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (in_tready !== 1'b1) begin
      errors++;
      $display("XCHECK FAIL: in_tready not high %0d cycles after reset", READY_LIMIT);
    end else begin
      $display("in_tready rose %0d cycles after reset", release_edges);
    end
    if (!sensor_started) begin
      errors++;
      $display("XCHECK FAIL: no pm_clk edge by %0d cycles after reset, the limit is %0d", release_edges, SENSOR_EDGE_LIMIT);
    end

    // Stay idle, then run one short job
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("idle for %0d cycles, %0d cycles checked", IDLE_CYCLES, checked);
    if (in_tready === 1'b1) begin
      sw_tvalid <= 1'b1;
      sw_tdata <= '0;
      sw_tlast <= 1'b1;
      settings = '0;
      settings[39:0] = REF_BASE;
      settings[63:40] = 24'(REF_LEN);
      settings[67:64] = 4'd6;
      settings[79:72] = 8'd64;
      send_beat(2'd0, settings, 1'b1);
      $display("settings sent: reference %0d bytes at %h", REF_LEN, REF_BASE);
      send_bytes(2'd1, 0, REF_LEN);
      $display("insert job of %0d bytes sent at cycle %0d", REF_LEN, cycle);
      send_bytes(2'd2, TARGET_FROM, TARGET_LEN);
      $display("match job of %0d bytes sent at cycle %0d", TARGET_LEN, cycle);
      waited = 0;
      while (!job_done && waited < JOB_LIMIT) begin
        @(posedge clk);
        if (sw_tvalid && sw_tready === 1'b1) sw_tvalid <= 1'b0;
        waited++;
      end
      if (job_done) begin
        $display("match job done: %0d sequences, %0d read bursts", sequences, bursts);
      end else begin
        errors++;
        $display("XCHECK FAIL: match job not done %0d cycles after its last beat", JOB_LIMIT);
      end
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    // Verdict
    $display("%0d cycles checked, %0d unknown outputs or failures", checked, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
