// Scan shift test of the chains
`timescale 1ns/1ps

module ldm_scan_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int MAX_SHOWN = 4;

  // Design ports, all functional inputs held low
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_tvalid = 1'b0;
  wire          in_tready;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [1:0]   in_tuser = '0;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire  [3:0]   m_axi_arid;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  wire          seq_tvalid;
  logic         seq_tready = 1'b0;
  wire  [127:0] seq_tdata;
  wire          seq_tlast;
  logic         sw_tvalid = 1'b0;
  wire          sw_tready;
  logic [63:0]  sw_tdata = '0;
  logic         sw_tlast = 1'b0;
  wire          pm_clk;
  wire  [11:0]  pm_temp;
  wire  [11:0]  pm_volt;
  wire          pm_alarm;
  wire          pm_valid;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;

  ldm_top dut (.*);

  // Chain lengths from the stitching step's list
  int flops [CHAINS];
  int lockups [CHAINS];

  task automatic read_chains(string path);
    int    file;
    int    chain;
    int    position;
    int    line_number = 0;
    string line;
    string kind;
    string element;
    string clock;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain list %s", path);
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() <= 1 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s %s %s", chain, position, kind, element, clock) != 5 || chain < 0 || chain >= CHAINS)
        $fatal(1, "%s line %0d: cannot read '%s'", path, line_number, line);
      if (kind == "flop") flops[chain]++;
      else if (kind == "lockup") lockups[chain]++;
      else $fatal(1, "%s line %0d: unknown element kind %s", path, line_number, kind);
    end
    $fclose(file);
  endtask

  // Flush pattern: 0011 repeated, then its complement from the turn cycle on
  // Each chain starts at another phase and turns at another cycle, so that swapped or
  // joined chains show up as well.
  function automatic logic pattern(int chain, int cycle, int turn);
    logic value;
    value = ((cycle + chain) % 4) >= 2;
    return cycle < turn + 3 * chain ? value : ~value;
  endfunction

  initial begin
    string path;
    int    longest;
    int    turn;
    int    total;
    int    errors [CHAINS];
    int    compared [CHAINS];
    int    failed;
    int    launch;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "give the chain list: +chains=FILE");
    read_chains(path);
    longest = 0;
    failed = 0;
    foreach (flops[chain]) begin
      if (flops[chain] == 0) $fatal(1, "chain %0d has no flop in %s", chain, path);
      if (flops[chain] > longest) longest = flops[chain];
      errors[chain] = 0;
      compared[chain] = 0;
    end
    turn = longest + 4;
    total = turn + 3 * CHAINS + longest + 8;
    $display("scan: %0d chains of up to %0d flops, shifting %0d cycles at 100 MHz with scan_en and test_mode high",
             CHAINS, longest, total);

    fork
      forever #(HALF_PERIOD_NS) clk = ~clk;
    join_none

    // Drive scan_in while the clock is low, and read scan_out after each rising edge
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle, turn);
      @(posedge clk);
      #(HALF_PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        launch = cycle - flops[chain] + 1;
        if (launch < 0) continue;
        expected = pattern(chain, launch, turn) ^ flops[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= MAX_SHOWN)
            $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      if (cycle > 0 && cycle % 1000 == 0) $display("scan: %0d of %0d cycles shifted", cycle, total);
      @(negedge clk);
    end

    // Verdict per chain
    foreach (flops[chain]) begin
      $display("%s  chain %0d: %0d flops, %0d lockup latches, %s at scan_out, %0d of %0d bits wrong",
               errors[chain] == 0 ? "PASS" : "FAIL", chain, flops[chain], lockups[chain],
               flops[chain] % 2 ? "inverted" : "true", errors[chain], compared[chain]);
      if (errors[chain] != 0) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("%0d of %0d chains failed the flush", failed, CHAINS);
    $finish;
  end

endmodule
