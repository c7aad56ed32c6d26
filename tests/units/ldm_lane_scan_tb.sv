// Lane scan near the end of a maximal match job
`timescale 1ns/1ps

module ldm_lane_scan_tb;
  import ldm_pkg::*;

  localparam real PERIOD_NS = 0.7407;
  localparam int  HB_W = 12;
  localparam int  RESET_CYCLES = 16;
  localparam int  SAMPLE_LIMIT = 20000;
  localparam int  IDLE_CYCLES = 8;
  localparam int  MAX_JOB = 16777215;
  localparam int  MIN_MATCH = 64;

  // The history is written this many beats ahead of the oldest beat still to be read, which
  // keeps every read within the 512 beats that the history holds.
  localparam int  WRITE_AHEAD = 400;

  localparam logic [5:0]      LINE_BASE = 6'd13;
  localparam logic [HB_W-1:0] BEAT0 = 12'hF37;
  localparam logic [1:0]      JOB = 2'd1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Case description
  // The target copies the reference on offset t - r over [copy_start, copy_start + copy_len).
  // The reference may hold a second copy of one of its own pieces (dup_len bytes from dup_from
  // placed at dup_at), which gives a second candidate a shorter match. Past the reference end
  // the memory holds the target bytes of the copy's offset, and past the job end the history
  // holds the reference bytes of that offset, so that only the two bounds can stop a match
  // that runs into them.
  typedef struct {
    string name;
    int    job_len;
    int    ref_len;
    int    t;
    int    refs [4];
    bit [3:0] mask;
    int    copy_start;
    int    copy_len;
    int    copy_ref;
    int    dup_at;
    int    dup_from;
    int    dup_len;
  } case_t;

  case_t current;

  function automatic logic [7:0] noise(input int unsigned index, input int unsigned salt);
    logic [31:0] x;
    x = 32'(index) * 32'h9E3779B1 + salt;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  function automatic logic [7:0] ref_byte(input int position);
    if (position >= current.dup_at && position < current.dup_at + current.dup_len) begin
      return noise(position - current.dup_at + current.dup_from, 32'h3C6EF372);
    end
    return noise(position, 32'h3C6EF372);
  endfunction

  function automatic logic [7:0] target_byte(input int position);
    int offset;
    offset = current.copy_start - current.copy_ref;
    if (position >= current.job_len) begin
      return ref_byte(position - offset);
    end
    if (position >= current.copy_start && position < current.copy_start + current.copy_len) begin
      return ref_byte(position - offset);
    end
    return noise(position, 32'hA54FF53A);
  endfunction

  function automatic logic [7:0] memory_byte(input int position);
    if (position >= current.ref_len) begin
      return target_byte(position + current.copy_start - current.copy_ref);
    end
    return ref_byte(position);
  endfunction

  // Expected result from the extension and winner rules
  typedef struct {
    bit kind;
    int start;
    int finish;
    int ref_start;
    int slot;
  } result_t;

  function automatic result_t expect_result(input case_t c);
    result_t best;
    int best_back;
    best = '{0, 0, 0, 0, 0};
    best_back = 0;
    for (int k = 0; k < 4; k++) begin
      int forward;
      int back;
      if (!c.mask[k]) begin
        continue;
      end
      forward = 0;
      while (c.t + forward < c.job_len && c.refs[k] + forward < c.ref_len
             && target_byte(c.t + forward) == ref_byte(c.refs[k] + forward)) begin
        forward++;
      end
      back = 0;
      while (back < 255 && c.t - back - 1 >= 0 && c.refs[k] - back - 1 >= 0
             && target_byte(c.t - back - 1) == ref_byte(c.refs[k] - back - 1)) begin
        back++;
      end
      if (back + forward >= MIN_MATCH
          && (!best.kind || c.t + forward > best.finish || (c.t + forward == best.finish && back > best_back))) begin
        best = '{1, c.t - back, c.t + forward, c.refs[k] - back, k};
        best_back = back;
      end
    end
    return best;
  endfunction

  // Scan ports
  logic                start = 1'b0;
  logic [POS_W-1:0]    ref_len = '0;
  logic [POS_W-1:0]    act_t = '0;
  logic [4*REF_W-1:0]  act_ref = '0;
  logic [3:0]          act_mask = '0;
  logic                hist_seen = 1'b0;
  logic [HB_W-1:0]     hist_written = '0;
  logic [3:0]          end_valid = '0;
  logic [4*POS_W-1:0]  end_len = '0;
  logic                hist_req;
  logic                hist_rd;
  logic [8:0]          hist_beat;
  logic [127:0]        hist_data = '0;
  logic [3:0]          cand_live;
  logic [4*26-1:0]     cand_diff;
  logic [4*POS_W-1:0]  cand_low;
  logic [1:0]          part_mode;
  logic [4*2-1:0]      cand_part;
  logic [19:0]         front_beat;
  logic [4*16-1:0]     req_line = '0;
  logic [63:0]         slot_valid = '0;
  logic [1:0]          lb_req;
  logic [1:0]          lb_rd;
  logic [5:0]          lb_addr [2];
  logic [255:0]        lb_data [2];
  logic                done;
  logic [1:0]          done_kind;
  logic [POS_W-1:0]    done_start;
  logic [POS_W-1:0]    done_end;
  logic [REF_W-1:0]    done_ref_start;
  logic                sure_valid;
  logic [POS_W-1:0]    sure_end;
  logic [POS_W-1:0]    sure_t;
  logic [POS_W-1:0]    stop_pos;
  logic                hold_valid;
  logic [HB_W-1:0]     hold_beat;
  logic                busy;

  ldm_lane_scan #(
    .HB_W(HB_W)
  ) dut (
    .clk,
    .rst,
    .line_base      (LINE_BASE),
    .ref_len,
    .min_match      (8'(MIN_MATCH)),
    .start,
    .start_ride     (1'b0),
    .start_inside   (1'b0),
    .abort          (1'b0),
    .act_t,
    .act_beat0      (BEAT0),
    .act_job        (JOB),
    .act_ref,
    .act_mask,
    .hist_seen,
    .hist_written,
    .hist_newest    (hist_written),
    .end_valid,
    .end_len,
    .hist_busy      (2'b00),
    .hist_req,
    .hist_rd,
    .hist_beat,
    .hist_data,
    .cand_live,
    .cand_diff,
    .cand_low,
    .part_mode,
    .act_ctx        (1'b0),
    .cand_part,
    .front_beat,
    .req_line,
    .slot_valid,
    .slot_err       (64'd0),
    .fill_soon      (1'b0),
    .lb_req,
    .lb_rd,
    .lb_addr,
    .lb_data,
    .done,
    .done_kind,
    .done_start,
    .done_end,
    .done_ref_start,
    .sure_valid,
    .sure_end,
    .sure_t,
    .stop_pos,
    .hold_valid,
    .hold_beat,
    .busy
  );

  // Target history
  // Beats are written from the window start on, WRITE_AHEAD beats ahead of the scan's oldest
  // beat and never past the job's last beat, whose end is then known.
  int written_beat;
  int last_beat;

  always @(posedge clk) begin
    if (cand_live != 4'b0000) begin
      int ahead;
      ahead = int'(front_beat) + WRITE_AHEAD;
      if (ahead > last_beat) begin
        ahead = last_beat;
      end
      if (ahead > written_beat) begin
        written_beat = ahead;
      end
    end
    hist_written <= BEAT0 + HB_W'(written_beat);
    end_valid <= (written_beat == last_beat) ? (4'b0001 << JOB) : 4'b0000;
  end

  always @(posedge clk) begin
    if (hist_req) begin
      int beat;
      beat = written_beat - int'(9'(BEAT0 + HB_W'(written_beat) - HB_W'(hist_beat)));
      for (int i = 0; i < 16; i++) begin
        hist_data[8*i +: 8] <= target_byte(16 * beat + i);
      end
    end
  end

  // Line buffer and its fill
  // Each live candidate's lines are filled in order from its window start, one line a cycle,
  // into the slots of its part. A line is filled only while the slot's previous line lies
  // behind the scan's oldest beat, and never past the line that holds the last reference byte.
  logic [255:0] lines [2][64];
  int           fill_line [4];
  bit           filling [4];

  function automatic logic [5:0] slot_of(input logic [1:0] mode, input logic [1:0] part, input int line);
    logic [5:0] wrapped;
    wrapped = LINE_BASE + 6'(line);
    case (mode)
      2'd0: return {1'b0, wrapped[4:0]};
      2'd1: return {1'b0, part[0], wrapped[3:0]};
      default: return {part, wrapped[3:0]};
    endcase
  endfunction

  always @(posedge clk) begin
    if (start) begin
      slot_valid <= '0;
      req_line <= '0;
      for (int k = 0; k < 4; k++) begin
        filling[k] = 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [25:0] diff;
        int ring;
        int oldest;
        diff = cand_diff[26*k +: 26];
        ring = (part_mode == 2'd0) ? 32 : 16;
        if (cand_live[k] && !filling[k]) begin
          logic [25:0] low;
          low = 26'(cand_low[POS_W*k +: POS_W]) + diff;
          fill_line[k] = int'(low[21:6]);
          filling[k] = 1'b1;
        end else if (cand_live[k]) begin
          logic [25:0] front;
          front = 26'({front_beat, 4'd0}) + diff;
          oldest = int'(front[21:6]);
          if (fill_line[k] <= (current.ref_len - 1) / 64 && fill_line[k] < oldest + ring) begin
            logic [5:0] slot;
            slot = slot_of(part_mode, cand_part[2*k +: 2], fill_line[k]);
            for (int half = 0; half < 2; half++) begin
              for (int i = 0; i < 32; i++) begin
                lines[half][slot][8*i +: 8] = memory_byte(64 * fill_line[k] + 32 * half + i);
              end
            end
            slot_valid[slot] <= 1'b1;
            fill_line[k]++;
          end
        end
        req_line[16*k +: 16] <= filling[k] ? 16'(fill_line[k]) : 16'd0;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_line
    always @(posedge clk) begin
      if (lb_req[half]) begin
        lb_data[half] <= lines[half][lb_addr[half]];
      end
    end
  end

  // Run one sample and compare its result with the rules
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic run_case(input case_t c);
    result_t due;
    int waited;
    longint started;
    current = c;
    due = expect_result(c);
    $display("case: %s", c.name);
    $display("  window start %0d, ref_len %0d, job_len %0d", c.t, c.ref_len, c.job_len);
    for (int k = 0; k < 4; k++) begin
      if (c.mask[k]) begin
        $display("  slot %0d: reference %0d, reference end at target %0d", k, c.refs[k], c.t + c.ref_len - c.refs[k]);
      end
    end
    if (due.kind) begin
      $display("  due: match [%0d, %0d) of %0d bytes from reference %0d (slot %0d)", due.start, due.finish,
               due.finish - due.start, due.ref_start, due.slot);
    end else begin
      $display("  due: no match");
    end

    @(negedge clk);
    ref_len = POS_W'(c.ref_len);
    last_beat = (c.job_len - 1) / 16;
    end_len[POS_W*JOB +: POS_W] = POS_W'(c.job_len);
    written_beat = (c.t < 256) ? 0 : (c.t - 255) / 16;
    hist_seen = 1'b1;
    repeat (2) @(negedge clk);
    act_t = POS_W'(c.t);
    act_mask = c.mask;
    for (int k = 0; k < 4; k++) begin
      act_ref[REF_W*k +: REF_W] = REF_W'(c.refs[k]);
    end
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;

    waited = 0;
    while (!done && waited < SAMPLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!done) begin
      $display("FAIL  %s: no result in %0d cycles", c.name, SAMPLE_LIMIT);
      failed++;
    end else if (done_kind == 2'd1) begin
      $display("  got: match [%0d, %0d) of %0d bytes from reference %0d, after %0d cycles", done_start, done_end,
               done_end - done_start, done_ref_start, cycle - started);
      if (due.kind && done_start == POS_W'(due.start) && done_end == POS_W'(due.finish)
          && done_ref_start == REF_W'(due.ref_start)) begin
        $display("PASS  %s", c.name);
        passed++;
      end else begin
        $display("FAIL  %s: the match differs from the rules", c.name);
        failed++;
      end
    end else begin
      $display("  got: no match (kind %0d), after %0d cycles", done_kind, cycle - started);
      if (!due.kind && done_kind == 2'd0) begin
        $display("PASS  %s", c.name);
        passed++;
      end else begin
        $display("FAIL  %s: no match where the rules give one", c.name);
        failed++;
      end
    end
    repeat (IDLE_CYCLES) @(negedge clk);
  endtask

  // A single candidate whose copy starts 89 bytes before the window start
  function automatic case_t single(input string name, input int job_len, input int ref_len, input int t,
                                   input int r, input int copy_len);
    case_t c;
    c.name = name;
    c.job_len = job_len;
    c.ref_len = ref_len;
    c.t = t;
    c.refs = '{r, 0, 0, 0};
    c.mask = 4'b0001;
    c.copy_start = t - 89;
    c.copy_len = copy_len;
    c.copy_ref = r - 89;
    c.dup_at = 0;
    c.dup_from = 0;
    c.dup_len = 0;
    return c;
  endfunction

  initial begin
    case_t c;
    int wrap;
    wrap = 1 << 24;

    $display("reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // copies of a 64 KB reference in a maximal job
    run_case(single("copy near 2^23", MAX_JOB, 65536, 8388697, 30089, 2500));
    run_case(single("copy 20,000 bytes before the job end", MAX_JOB, 65536, 16757304, 6228, 2500));
    run_case(single("copy 3,000 bytes before the job end", MAX_JOB, 65536, 16774304, 41089, 2500));

    // the reference end, counted in target positions, just below, on and above 2^24
    run_case(single("reference end inside the last beat, ref_len 65,500", MAX_JOB, 65500,
                    16775299, 63589, 2000));
    run_case(single("reference end at the job end", MAX_JOB, 65536, wrap - 1 - 1911, 65536 - 1911, 2000));
    run_case(single("reference end one byte past the job end, at 2^24", MAX_JOB, 65536, wrap - 1 - 1911,
                    65536 - 1912, 2000));
    run_case(single("reference end two bytes past the job end", MAX_JOB, 65536, wrap - 1 - 1911, 65536 - 1913, 2000));
    run_case(single("copy to the job's last byte, reference end at 2^24 + 16", MAX_JOB, 65536, wrap - 1 - 2411,
                    65536 - 2411 - 17, 2500));
    run_case(single("reference of 2 MB, reference end 2,088,847 bytes past 2^24", MAX_JOB, 2097152, 16770000,
                    1089, 2500));

    // Two candidates: slot 0 on a 100-byte copy inside the reference, slot 1 on the long copy
    // whose reference end lies past 2^24. Slot 1 must win.
    c = single("two candidates, the winner's reference end past 2^24", MAX_JOB, 65536, 16757304, 6228, 2500);
    c.refs = '{50020, 6228, 0, 0};
    c.mask = 4'b0011;
    c.dup_at = 50000;
    c.dup_from = 6208;
    c.dup_len = 100;
    run_case(c);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane scan: %0d cases failed", failed);
    end
    $finish;
  end

  // whole-run limit
  initial begin
    #(PERIOD_NS * 400000);
    $display("FAIL  the bench did not finish in 400,000 cycles");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "lane scan: time limit");
  end

endmodule
