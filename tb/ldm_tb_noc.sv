// Reference read port model
`timescale 1ns/1ps

module ldm_tb_noc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judged,
  input  logic         settled,
  input  logic         traffic,
  input  int           release_edges,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid
);

  localparam int ANSWER_LIMIT = 1024;
  localparam int STALE_DEADLINE = 1000;
  localparam int READY_SETTLE = 16;
  localparam int MAX_SHOWN = 20;

  typedef struct {
    logic [39:0] address;
    int          length;
    longint      issued;
    longint      due;
    int          epoch;
  } read_t;

  // settings, written by the bench
  int          latency = 128;
  int          ar_stall = 0;
  int          r_gap = 0;
  int          r_interleave = 0;
  bit          enabled = 1'b0;
  bit          keep_on_reset = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // references of the match jobs that may read, by match job, kept by the bench
  logic [39:0] ref_base [int];
  longint      ref_len [int];

  // memory image and error lines, by line address
  logic [511:0] lines [longint];
  bit           error_lines [longint];

  // reads in flight, in order per ID
  read_t  pending [16][$];
  int     outstanding_beats = 0;
  int     outstanding_reads = 0;
  int     epoch = 0;

  // R channel: the ID on the bus, and the beats taken of each ID's oldest read
  int     current = -1;
  int     sent [16] = '{default: 0};
  logic   rvalid_q = 1'b0;
  logic   arready_q = 1'b0;

  // statistics
  longint cycle = 0;
  longint reads_accepted = 0;
  longint lines_requested = 0;
  longint beats_returned = 0;
  longint stale_beats = 0;
  longint error_beats = 0;
  longint longest_answer = 0;
  longint lane_reads [4] = '{default: 0};
  int     error_count = 0;
  string  first_error = "";

  // AR hold check
  logic        ar_waiting = 1'b0;
  logic [39:0] held_addr = '0;
  logic [7:0]  held_len = '0;
  logic [2:0]  held_size = '0;
  logic [1:0]  held_burst = '0;
  logic [3:0]  held_id = '0;

  assign arready = arready_q && rst_n;
  assign rvalid = rvalid_q && rst_n;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic bit chance(int percent);
    random_state = xorshift(random_state);
    return (random_state % 100) < percent;
  endfunction

  task automatic fail(string message);
    error_count++;
    if (first_error == "") first_error = message;
    if (error_count <= MAX_SHOWN) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // Load the memory image and the error lines of one case
  task automatic clear_image();
    lines.delete();
    error_lines.delete();
  endtask

  task automatic load_image(string path, output int count, output bit found);
    int          file;
    string       text;
    logic [39:0] address;
    logic [511:0] data;
    count = 0;
    file = $fopen(path, "r");
    found = file != 0;
    if (!found) return;
    while ($fgets(text, file)) begin
      if ($sscanf(text, "%h %h", address, data) == 2) begin
        lines[longint'(address >> 6)] = data;
        count++;
      end
    end
    $fclose(file);
  endtask

  task automatic load_errors(string path, output int count, output bit found);
    int          file;
    string       text;
    logic [39:0] address;
    count = 0;
    file = $fopen(path, "r");
    found = file != 0;
    if (!found) return;
    while ($fgets(text, file)) begin
      if ($sscanf(text, "%h", address) == 1) begin
        error_lines[longint'(address >> 6)] = 1'b1;
        count++;
      end
    end
    $fclose(file);
  endtask

  task automatic clear_counts();
    reads_accepted = 0;
    lines_requested = 0;
    beats_returned = 0;
    stale_beats = 0;
    error_beats = 0;
    longest_answer = 0;
    lane_reads = '{default: 0};
  endtask

  // Forget every read, for a fresh case
  task automatic drop_reads();
    foreach (pending[id]) pending[id].delete();
    outstanding_beats = 0;
    outstanding_reads = 0;
    current = -1;
    foreach (sent[id]) sent[id] = 0;
  endtask

  // Bring forward the reads that were outstanding at the reset, latest first, so that every one of their beats comes
  // back before the design's discard window ends. The integration rule gives the NoC 1,024 cycles.
  task automatic cap_stale_reads();
    int     ids [$];
    int     indexes [$];
    longint latest;
    foreach (pending[id]) begin
      foreach (pending[id][index]) begin
        ids.push_back(id);
        indexes.push_back(index);
      end
    end
    latest = cycle + STALE_DEADLINE;
    while (ids.size() > 0) begin
      int pick;
      pick = 0;
      foreach (ids[entry]) begin
        if (pending[ids[entry]][indexes[entry]].due > pending[ids[pick]][indexes[pick]].due) pick = entry;
      end
      if (pending[ids[pick]][indexes[pick]].due > latest - pending[ids[pick]][indexes[pick]].length)
        pending[ids[pick]][indexes[pick]].due = latest - pending[ids[pick]][indexes[pick]].length;
      latest = pending[ids[pick]][indexes[pick]].due;
      ids.delete(pick);
      indexes.delete(pick);
    end
  endtask

  // Check one read request against the port rules
  task automatic check_request();
    bit     covered;
    string  known;

    if (araddr[5:0] != 6'd0) fail($sformatf("read address %h is not 64-byte aligned", araddr));
    if (arsize != 3'd6) fail($sformatf("read at %h has arsize %0d, not 6", araddr, arsize));
    if (arburst != 2'b01) fail($sformatf("read at %h has arburst %0d, not INCR", araddr, arburst));
    if (arlen > 8'd3) fail($sformatf("read at %h has arlen %0d, above 3", araddr, arlen));
    if (arid[3:2] != 2'b00) fail($sformatf("read at %h has arid %h, bits 3:2 not zero", araddr, arid));
    if (int'(araddr[7:6]) + int'(arlen) > 3) fail($sformatf("read at %h, arlen %0d crosses a 256-byte boundary", araddr, arlen));

    // the burst must lie in the lines of the reference of a match job still running
    covered = 1'b0;
    known = "";
    foreach (ref_base[job]) begin
      longint index;
      index = (longint'(araddr) >> 6) - (longint'(ref_base[job]) >> 6);
      if (index >= 0 && index + longint'(arlen) < (ref_len[job] + 63) / 64) covered = 1'b1;
      known = {known, $sformatf(" job %0d at %h, %0d bytes;", job, ref_base[job], ref_len[job])};
    end
    if (!covered)
      fail($sformatf("read at %h, arlen %0d is outside the reference of every running match job:%s", araddr, arlen,
                     known == "" ? " none running" : known));
  endtask

  // AR channel
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && ar_waiting && (!arvalid || araddr != held_addr || arlen != held_len || arsize != held_size ||
                                arburst != held_burst || arid != held_id))
      fail($sformatf("read request at %h changed or dropped before arready", held_addr));

    if (settled && arvalid) fail("m_axi_arvalid high in reset");
    if (judged && rst_n && !traffic && arvalid) fail("m_axi_arvalid high after reset before any ingress beat");

    if (rst_n && arvalid && arready) begin
      read_t request;
      check_request();
      request.address = araddr;
      request.length = int'(arlen[1:0]) + 1;
      request.issued = cycle;
      request.due = cycle + latency;
      request.epoch = epoch;
      pending[arid].push_back(request);
      outstanding_beats += request.length;
      outstanding_reads++;
      reads_accepted++;
      lines_requested += longint'(request.length);
      lane_reads[arid[1:0]]++;
      if ($test$plusargs("show_reads")) $display("READ cycle %0d lane %0d addr %h len %0d", cycle, arid, araddr, arlen);
    end

    ar_waiting <= rst_n && judged && arvalid && !arready;
    held_addr <= araddr;
    held_len <= arlen;
    held_size <= arsize;
    held_burst <= arburst;
    held_id <= arid;

    arready_q <= enabled && judged && !chance(ar_stall);
  end

  // Keep reads across a reset only where the run asks for it
  always @(negedge rst_n) begin
    epoch++;
    if (!keep_on_reset) drop_reads();
  end

  // Pick the read whose next beat goes out: the earliest due, or any due one when bursts interleave
  function automatic int pick_read(int previous);
    int start;
    int picked;
    random_state = xorshift(random_state);
    start = int'(random_state % 16);
    picked = -1;
    for (int step = 0; step < 16; step++) begin
      int id;
      id = (start + step) % 16;
      if (pending[id].size() == 0 || pending[id][0].due > cycle + 1) continue;
      if (picked < 0 || (r_interleave == 0 && pending[id][0].due < pending[picked][0].due)) picked = id;
    end
    return picked < 0 ? previous : picked;
  endfunction

  // R channel
  always @(posedge clk) begin
    if (settled && rready) fail("m_axi_rready high in reset");
    if (rst_n && judged && release_edges >= READY_SETTLE && !rready) fail("m_axi_rready low after reset");

    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      bit moved;
      moved = rvalid_q && rready;
      if (moved) begin
        read_t head;
        head = pending[current][0];
        beats_returned++;
        outstanding_beats--;
        if (head.epoch != epoch) begin
          stale_beats++;
          if (release_edges >= ANSWER_LIMIT)
            fail($sformatf("read at %h from before the reset was answered %0d cycles after it", head.address, release_edges));
        end
        if (sent[current] == 0 && cycle - head.issued > longest_answer) longest_answer = cycle - head.issued;
        sent[current]++;
        if (sent[current] == head.length) begin
          void'(pending[current].pop_front());
          outstanding_reads--;
          sent[current] = 0;
          current = -1;
        end
      end

      if (!rvalid_q || moved) begin
        rvalid_q <= 1'b0;
        if (current < 0 || chance(r_interleave)) current = pick_read(current);
        if (current >= 0 && (pending[current][0].epoch != epoch || !chance(r_gap))) begin
          read_t  head;
          longint line;
          head = pending[current][0];
          line = (longint'(head.address) >> 6) + sent[current];
          rvalid_q <= 1'b1;
          rid <= 4'(current);
          rlast <= sent[current] == head.length - 1;
          if (error_lines.exists(line)) begin
            logic [511:0] noise;
            for (int word = 0; word < 16; word++) begin
              random_state = xorshift(random_state);
              noise[32*word +: 32] = random_state;
            end
            rdata <= noise;
            rresp <= 2'b10;
            error_beats++;
          end else begin
            // Look the line up before reading it, since reading a missing line inserts the start-state default
            if (lines.exists(line)) begin
              rdata <= lines[line];
            end else begin
              rdata <= '0;
            end
            rresp <= 2'b00;
          end
        end
      end
    end
  end

endmodule
