// Read master stray beats
`timescale 1ns/1ps

module ldm_axi_read_tb;
  import ldm_pkg::*;

  localparam int  NLANES = 2;
  localparam real PERIOD_NS = 0.7407;
  localparam int  RESET_CYCLES = 16;
  localparam int  NOC_LATENCY = 6;
  localparam int  DRAIN_CYCLES = 20;
  localparam int  CASE_LIMIT = 2000;

  localparam logic [7:0] REAL_MARK = 8'hA5;
  localparam logic [7:0] STRAY_MARK = 8'h5A;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;

  logic [NLANES-1:0]    lar_valid = '0;
  logic [NLANES-1:0]    lar_ready;
  logic [NLANES*40-1:0] lar_addr = '0;
  logic [NLANES*2-1:0]  lar_len = '0;

  logic                 m_axi_arvalid;
  logic                 m_axi_arready = 1'b1;
  logic [39:0]          m_axi_araddr;
  logic [7:0]           m_axi_arlen;
  logic [2:0]           m_axi_arsize;
  logic [1:0]           m_axi_arburst;
  logic [3:0]           m_axi_arid;

  logic                 m_axi_rvalid = 1'b0;
  logic                 m_axi_rready;
  logic [511:0]         m_axi_rdata = '0;
  logic [1:0]           m_axi_rresp = '0;
  logic                 m_axi_rlast = 1'b0;
  logic [3:0]           m_axi_rid = '0;

  logic [NLANES-1:0]    lr_next;
  logic [NLANES-1:0]    lr_valid;
  logic [511:0]         lr_data;
  logic                 lr_last;
  logic                 lr_err;
  logic                 axi_init_done;
  logic                 axi_idle;

  ldm_axi_read #(
    .NLANES(NLANES)
  ) dut (
    .clk,
    .rst,
    .lar_valid,
    .lar_ready,
    .lar_addr,
    .lar_len,
    .m_axi_arvalid,
    .m_axi_arready,
    .m_axi_araddr,
    .m_axi_arlen,
    .m_axi_arsize,
    .m_axi_arburst,
    .m_axi_arid,
    .m_axi_rvalid,
    .m_axi_rready,
    .m_axi_rdata,
    .m_axi_rresp,
    .m_axi_rlast,
    .m_axi_rid,
    .lr_next,
    .lr_valid,
    .lr_data,
    .lr_last,
    .lr_err,
    .axi_init_done,
    .axi_idle
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Beat contents
  // A real beat carries its lane, read number and beat number, a stray beat its own number,
  // so that whatever reaches a lane names where it came from.
  function automatic logic [511:0] real_beat(input int lane, input int read, input int beat,
                                             input logic [39:0] addr);
    return {REAL_MARK, 8'(lane), 16'(read), 8'(beat), addr, {10{read[15:0], 8'(beat), 8'(lane)}},
            {(512 - 80 - 320){1'b1}}};
  endfunction

  function automatic logic [511:0] stray_beat(input int number, input logic [3:0] id);
    return {STRAY_MARK, 4'd0, id, 16'(number), {30{16'(number)}}, {(512 - 32 - 480){1'b0}}};
  endfunction

  function automatic string describe(input logic [511:0] data);
    if (data[511 -: 8] == REAL_MARK) begin
      return $sformatf("beat %0d of read %0d of lane %0d", data[479 -: 8], data[495 -: 16], data[503 -: 8]);
    end
    if (data[511 -: 8] == STRAY_MARK) begin
      return $sformatf("stray beat %0d (ID %0d)", data[495 -: 16], data[499 -: 4]);
    end
    return $sformatf("unknown data %h", data[511 -: 64]);
  endfunction

  // Expected deliveries and case results
  typedef struct {
    logic [511:0] data;
    logic         last;
    logic         err;
  } delivery_t;

  typedef struct {
    int          lane;
    int          read;
    logic [39:0] addr;
    int          beats;
    logic [1:0]  resp;
  } read_t;

  delivery_t expected [NLANES][$];
  read_t     issued [NLANES][$];
  read_t     answered [$];
  int        read_count [NLANES];
  int        stray_count = 0;
  int        errors = 0;
  int        case_errors = 0;
  int        passed = 0;
  int        failed = 0;
  longint    cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic miss(input string text);
    $display("MISS  cycle %0d: %s", cycle, text);
    errors++;
    case_errors++;
  endtask

  // Address handshakes against the reads that the lanes were granted
  always @(posedge clk) begin
    if (!rst && m_axi_arvalid && m_axi_arready) begin
      int lane;
      read_t granted;
      lane = int'(m_axi_arid);
      if (lane >= NLANES || issued[lane].size() == 0) begin
        miss($sformatf("address with ID %0d and no granted read", m_axi_arid));
      end else begin
        granted = issued[lane].pop_front();
        if (m_axi_araddr != granted.addr || m_axi_arlen != 8'(granted.beats - 1)
            || m_axi_arsize != 3'd6 || m_axi_arburst != 2'b01) begin
          miss($sformatf("lane %0d read %0d went out as address %h, length %0d, size %0d, burst %0d",
                         lane, granted.read, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst));
        end
        answered.push_back(granted);
      end
    end
  end

  // Lane deliveries against the expected beats, and lr_valid one cycle behind lr_next
  logic [NLANES-1:0] next_seen = '0;

  always @(posedge clk) begin
    if (!rst) begin
      if (lr_valid != next_seen) begin
        miss($sformatf("lr_valid %b does not follow lr_next %b of the cycle before", lr_valid, next_seen));
      end
      for (int lane = 0; lane < NLANES; lane++) begin
        if (lr_valid[lane]) begin
          if (expected[lane].size() == 0) begin
            miss($sformatf("lane %0d received %s, with no beat of its own due", lane, describe(lr_data)));
          end else begin
            delivery_t due;
            due = expected[lane].pop_front();
            if (lr_data != due.data || lr_last != due.last || lr_err != due.err) begin
              miss($sformatf("lane %0d received %s (last %b, error %b) where %s (last %b, error %b) is due",
                             lane, describe(lr_data), lr_last, lr_err, describe(due.data), due.last, due.err));
            end
          end
        end
      end
    end
    next_seen <= rst ? '0 : lr_next;
  end

  // Requests from the lanes
  task automatic request(input int lane, input logic [39:0] addr, input int beats,
                         input logic [1:0] resp = 2'b00);
    read_t granted;
    @(negedge clk);
    lar_valid[lane] = 1'b1;
    lar_addr[40*lane +: 40] = addr;
    lar_len[2*lane +: 2] = 2'(beats - 1);
    do @(posedge clk); while (!lar_ready[lane]);
    granted.lane = lane;
    granted.read = read_count[lane]++;
    granted.addr = addr;
    granted.beats = beats;
    granted.resp = resp;
    issued[lane].push_back(granted);
    @(negedge clk);
    lar_valid[lane] = 1'b0;
  endtask

  // One beat on the read channel, held until it is taken
  task automatic present(input logic [3:0] id, input logic [511:0] data, input logic last,
                         input logic [1:0] resp);
    m_axi_rvalid = 1'b1;
    m_axi_rid = id;
    m_axi_rdata = data;
    m_axi_rlast = last;
    m_axi_rresp = resp;
    do @(posedge clk); while (!m_axi_rready);
    @(negedge clk);
    m_axi_rvalid = 1'b0;
  endtask

  // A stray beat must be taken in the cycle it is offered, since m_axi_rready is high
  // whenever the block is out of reset.
  task automatic stray_now(input logic [3:0] id, input logic last = 1'b1, input logic [1:0] resp = 2'b00);
    m_axi_rvalid = 1'b1;
    m_axi_rid = id;
    m_axi_rdata = stray_beat(stray_count, id);
    m_axi_rlast = last;
    m_axi_rresp = resp;
    $display("  stray beat %0d with ID %0d at cycle %0d", stray_count, id, cycle);
    stray_count++;
    @(posedge clk);
    if (!m_axi_rready) begin
      miss($sformatf("stray beat with ID %0d not taken, m_axi_rready low", id));
    end
    @(negedge clk);
    m_axi_rvalid = 1'b0;
  endtask

  // Answer every read whose address has been taken, in address order, after the NoC
  // latency, with a stray beat of ID stray_id after each real beat when stray_id is given
  // With latency 0 the first beat moves at the edge after its address handshake.
  task automatic answer_reads(input int stray_id = -1, input int latency = NOC_LATENCY);
    if (latency == 0) begin
      while (answered.size() == 0) @(negedge clk);
    end
    repeat (latency) @(negedge clk);
    while (answered.size() != 0) begin
      read_t read;
      read = answered.pop_front();
      for (int beat = 0; beat < read.beats; beat++) begin
        delivery_t due;
        due.data = real_beat(read.lane, read.read, beat, read.addr);
        due.last = beat == read.beats - 1;
        due.err = read.resp[1];
        expected[read.lane].push_back(due);
        present(4'(read.lane), due.data, due.last, read.resp);
        if (stray_id >= 0) begin
          stray_now(4'(stray_id), 1'b0);
        end
      end
    end
  endtask

  // Wait until the lanes have taken every due beat and the master is idle
  task automatic settle();
    int waited;
    waited = 0;
    while ((expected[0].size() != 0 || expected[1].size() != 0 || issued[0].size() != 0
            || issued[1].size() != 0 || answered.size() != 0 || !axi_idle) && waited < CASE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    for (int lane = 0; lane < NLANES; lane++) begin
      if (expected[lane].size() != 0) begin
        miss($sformatf("lane %0d is still owed %0d beat%s, the next %s", lane, expected[lane].size(),
                       (expected[lane].size() == 1) ? "" : "s", describe(expected[lane][0].data)));
        expected[lane].delete();
      end
      if (issued[lane].size() != 0) begin
        miss($sformatf("lane %0d has %0d granted read%s that never reached the port", lane, issued[lane].size(),
                       (issued[lane].size() == 1) ? "" : "s"));
        issued[lane].delete();
      end
    end
    answered.delete();
  endtask

  task automatic begin_case(input string name);
    $display("case: %s", name);
    case_errors = 0;
  endtask

  task automatic end_case(input string name);
    settle();
    if (case_errors == 0) begin
      $display("PASS  %s", name);
      passed++;
    end else begin
      $display("FAIL  %s: %0d misses", name, case_errors);
      failed++;
    end
  endtask

  // Cases
  initial begin
    $display("reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    wait (axi_init_done);
    @(negedge clk);
    $display("discard window over at cycle %0d", cycle);

    // no read outstanding and no address at the port
    begin_case("stray beats with no read outstanding");
    for (int id = 0; id < 16; id += 5) begin
      stray_now(4'(id));
    end
    stray_now(4'd0, 1'b0, 2'b10);
    stray_now(4'd1, 1'b1, 2'b11);
    for (int id = 0; id < NLANES; id++) begin
      request(id, 40'h00_0004_0040 + 40'(id) * 40'h100, 2);
      answer_reads();
      settle();
      stray_now(4'(id));
      stray_now(4'(1 - id));
    end
    end_case("stray beats with no read outstanding");

    // a beat of the lane's ID in the cycle its next read is granted
    for (int lane = 0; lane < NLANES; lane++) begin
      string name;
      name = $sformatf("stray beat of ID %0d in the grant cycle of lane %0d", lane, lane);
      begin_case(name);
      @(negedge clk);
      lar_valid[lane] = 1'b1;
      lar_addr[40*lane +: 40] = 40'h00_0010_0000 + 40'(lane) * 40'h1000;
      lar_len[2*lane +: 2] = 2'd3;
      m_axi_rvalid = 1'b1;
      m_axi_rid = 4'(lane);
      m_axi_rdata = stray_beat(stray_count, 4'(lane));
      m_axi_rlast = 1'b1;
      m_axi_rresp = 2'b00;
      $display("  stray beat %0d with ID %0d at cycle %0d, with the grant", stray_count, lane, cycle);
      stray_count++;
      @(posedge clk);
      if (!lar_ready[lane]) begin
        miss($sformatf("lane %0d was not granted in the cycle of the stray beat", lane));
      end
      if (!m_axi_rready) begin
        miss("stray beat not taken");
      end
      begin
        read_t granted;
        granted.lane = lane;
        granted.read = read_count[lane]++;
        granted.addr = lar_addr[40*lane +: 40];
        granted.beats = 4;
        granted.resp = 2'b00;
        issued[lane].push_back(granted);
      end
      @(negedge clk);
      lar_valid[lane] = 1'b0;
      m_axi_rvalid = 1'b0;
      answer_reads();
      end_case(name);
    end

    // beats of both IDs while the address waits for m_axi_arready
    begin_case("stray beats between grant and address handshake");
    @(negedge clk);
    m_axi_arready = 1'b0;
    request(0, 40'h00_0020_0080, 2);
    stray_now(4'd0);
    stray_now(4'd1);
    request(1, 40'h00_0020_1000, 4);
    for (int beat = 0; beat < 3; beat++) begin
      stray_now(4'd0);
      stray_now(4'd1);
    end
    m_axi_arready = 1'b1;
    @(negedge clk);
    @(negedge clk);
    answer_reads();
    end_case("stray beats between grant and address handshake");

    // A beat that moves at the same edge as its ID's address cannot belong to that read,
    // because AXI lets a read's data start only after its address handshake.
    for (int lane = 0; lane < NLANES; lane++) begin
      string name;
      name = $sformatf("stray beat of ID %0d in the address handshake cycle", lane);
      begin_case(name);
      @(negedge clk);
      m_axi_arready = 1'b0;
      request(lane, 40'h00_0030_0000 + 40'(lane) * 40'h40, 1);
      repeat (2) @(negedge clk);
      m_axi_arready = 1'b1;
      stray_now(4'(lane));
      answer_reads();
      end_case(name);
    end

    // real beats at the earliest edge after their address, with stray beats of the other ID
    begin_case("first beat at the edge after the address handshake");
    for (int lane = 0; lane < NLANES; lane++) begin
      request(lane, 40'h00_0050_0000 + 40'(lane) * 40'h100, 3);
      answer_reads(1 - lane, 0);
    end
    end_case("first beat at the edge after the address handshake");

    // stray beats interleaved with another lane's burst, and an error beat delivered
    begin_case("stray beats between the beats of the other lane's burst");
    request(1, 40'h00_0040_0000, 4, 2'b10);
    answer_reads(0);
    request(0, 40'h00_0040_0100, 3);
    answer_reads(1);
    end_case("stray beats between the beats of the other lane's burst");

    $display("%0d stray beats offered", stray_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "read master: %0d cases failed", failed);
    end
    $finish;
  end

  // whole-run limit
  initial begin
    #(PERIOD_NS * 40000);
    $display("FAIL  the bench did not finish in 40,000 cycles");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "read master: time limit");
  end

endmodule
