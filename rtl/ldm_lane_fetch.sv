// Lane reference line reads and line buffer fill
module ldm_lane_fetch
  import ldm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic [33:0]        line_base,
  input  logic [15:0]        last_line,
  input  logic               ref_any,

  // candidates of the sample under work
  input  logic               start,
  input  logic               finish,
  input  logic [3:0]         cand_live,
  input  logic [4*26-1:0]    cand_diff,
  input  logic [4*POS_W-1:0] cand_low,
  input  logic [1:0]         part_mode,
  input  logic [4*2-1:0]     cand_part,
  input  logic [19:0]        front_beat,
  output logic [4*16-1:0]    req_line,

  // line buffer state
  output logic [63:0]        slot_valid,
  output logic [63:0]        slot_err,
  output logic               fill_we,
  output logic [5:0]         fill_slot,

  // reads
  output logic               lar_valid,
  input  logic               lar_ready,
  output logic [ADDR_W-1:0]  lar_addr,
  output logic [1:0]         lar_len,
  input  logic               lr_valid,
  input  logic               lr_last,
  input  logic               lr_err,

  output logic               busy
);

  localparam int NBURST = 8;

  function automatic logic [5:0] slot_of(input logic [1:0] mode, input logic [1:0] part, input logic [5:0] line);
    case (mode)
      2'd0: return line;
      2'd1: return {part[0], line[4:0]};
      default: return {part, line[3:0]};
    endcase
  endfunction

  // next line to request per candidate; none is requested before its first burst
  logic [15:0] next_line [4];
  logic [3:0]  begun;

  for (genvar k = 0; k < 4; k++) begin : g_req
    assign req_line[16*k +: 16] = begun[k] ? next_line[k] : 16'd0;
  end

  // stage 0: one candidate per cycle in turn
  logic        turn_valid;
  logic [1:0]  turn;
  logic [1:0]  turn_k;
  logic [25:0] turn_pos;
  logic [15:0] turn_first;

  always_ff @(posedge clk) begin
    if (rst || start || finish) begin
      turn_valid <= 1'b0;
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
      turn_valid <= cand_live[turn];
    end
    turn_k <= turn;
    turn_pos <= 26'({front_beat, 4'd0}) + cand_diff[26*turn +: 26];
    turn_first <= 16'((26'(cand_low[POS_W*turn +: POS_W]) + cand_diff[26*turn +: 26]) >> 6);
  end

  // stage 1: the line under comparison, never below the first line
  logic [19:0] front_pos_line;
  logic [15:0] front_line;

  always_comb begin
    front_pos_line = 20'($signed(turn_pos) >>> 6);
    front_line = turn_first;
    if (!front_pos_line[19] && front_pos_line > 20'(turn_first)) begin
      front_line = 16'(front_pos_line);
    end
  end

  logic        look_valid;
  logic [1:0]  look_k;
  logic [15:0] look_first;
  logic [15:0] look_front;

  always_ff @(posedge clk) begin
    if (rst || start || finish) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= turn_valid;
    end
    look_k <= turn_k;
    look_first <= turn_first;
    look_front <= front_line;
  end

  // stage 2: how far the candidate may read
  // The read-ahead starts at 24 lines, enough for the backward window and most short matches
  // in one NoC round trip, and grows by one line per line consumed up to the whole partition.
  // It is rounded up to a 256-byte group end so that a streaming candidate reads whole groups.
  logic [6:0]  part_lines;
  logic [16:0] ring_limit;
  logic [16:0] grow_limit;
  logic        reach_valid;
  logic [1:0]  reach_k;
  logic [15:0] reach_first;
  logic [16:0] reach_limit;

  always_comb begin
    part_lines = (part_mode == 2'd0) ? 7'd64 : (part_mode == 2'd1) ? 7'd32 : 7'd16;
    ring_limit = 17'(look_front) + 17'(part_lines);
    grow_limit = 17'(look_front) + 17'(look_front) - 17'(look_first) + 17'd24;
    grow_limit = grow_limit + 17'(2'd0 - 2'(line_base[1:0] + grow_limit[1:0]));
  end

  always_ff @(posedge clk) begin
    if (rst || start || finish) begin
      reach_valid <= 1'b0;
    end else begin
      reach_valid <= look_valid;
    end
    reach_k <= look_k;
    reach_first <= look_first;
    reach_limit <= (grow_limit < ring_limit) ? grow_limit : ring_limit;
  end

  // stage 3: the next burst of the candidate, up to its group end, the reference end and
  // the read-ahead limit, while no other burst waits
  logic        prop_valid;
  logic [1:0]  prop_k;
  logic [15:0] prop_line;
  logic [2:0]  prop_count;
  logic [15:0] line;
  logic [2:0]  count;
  logic        want;
  logic        issue;
  logic        fifo_full;

  always_comb begin
    logic [16:0] room;
    logic [1:0]  phase;
    line = begun[reach_k] ? next_line[reach_k] : reach_first;
    phase = 2'(line_base[1:0] + line[1:0]);
    count = 3'd4 - 3'(phase);
    if (17'(last_line) - 17'(line) < 17'(count - 3'd1)) begin
      count = 3'(last_line - line) + 3'd1;
    end
    room = reach_limit - 17'(line);
    if (room < 17'(count)) begin
      count = 3'(room);
    end
    want = reach_valid && cand_live[reach_k] && ref_any && line <= last_line && 17'(line) < reach_limit;
  end

  always_ff @(posedge clk) begin
    if (rst || start || finish) begin
      prop_valid <= 1'b0;
    end else if (!prop_valid) begin
      prop_valid <= want;
    end else if (issue || !cand_live[prop_k]) begin
      prop_valid <= 1'b0;
    end
    if (!prop_valid) begin
      prop_k <= reach_k;
      prop_line <= line;
      prop_count <= count;
    end
  end

  assign issue = prop_valid && cand_live[prop_k] && !fifo_full && (!lar_valid || lar_ready) && !finish;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      begun <= '0;
    end else if (issue) begin
      begun[prop_k] <= 1'b1;
      next_line[prop_k] <= prop_line + 16'(prop_count);
    end
  end

  // read request register
  always_ff @(posedge clk) begin
    if (rst) begin
      lar_valid <= 1'b0;
    end else if (issue) begin
      lar_valid <= 1'b1;
    end else if (lar_ready) begin
      lar_valid <= 1'b0;
    end
    if (issue) begin
      lar_addr <= {line_base + 34'(prop_line), 6'd0};
      lar_len <= 2'(prop_count - 3'd1);
    end
  end

  // bursts in issue order, so beats land in order
  logic [5:0] burst_slot [NBURST];
  logic [1:0] burst_last [NBURST];
  logic       burst_drop [NBURST];
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic [3:0] fifo_count;
  logic [1:0] fill_beat;
  logic       fill_pop;
  logic [5:0] issue_slot;
  logic [5:0] line_low;

  assign line_low = 6'(line_base[5:0] + prop_line[5:0]);
  assign issue_slot = slot_of(part_mode, cand_part[2*prop_k +: 2], line_low);
  assign fifo_full = fifo_count == 4'(NBURST);

  // slots taken by a new burst, and the slot a beat fills
  logic [63:0] clear_mask;
  logic [63:0] fill_mask;
  logic [3:0]  burst_lines;

  always_comb begin
    burst_lines = 4'((5'b1 << prop_count) - 5'd1) << issue_slot[1:0];
    clear_mask = '0;
    if (issue) begin
      clear_mask = 64'(burst_lines) << {issue_slot[5:2], 2'd0};
    end
    fill_mask = '0;
    if (fill_we) begin
      fill_mask[fill_slot] = 1'b1;
    end
  end
  assign fill_slot = burst_slot[fifo_head] + 6'(fill_beat);
  assign fill_we = lr_valid && !burst_drop[fifo_head];
  assign fill_pop = lr_valid && fill_beat == burst_last[fifo_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      fill_beat <= '0;
      slot_valid <= '0;
    end else begin
      if (finish) begin
        for (int b = 0; b < NBURST; b++) begin
          burst_drop[b] <= 1'b1;
        end
      end
      if (issue) begin
        burst_slot[fifo_tail] <= issue_slot;
        burst_last[fifo_tail] <= 2'(prop_count - 3'd1);
        burst_drop[fifo_tail] <= 1'b0;
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (lr_valid) begin
        fill_beat <= fill_pop ? 2'd0 : fill_beat + 2'd1;
      end
      if (fill_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + (issue ? 4'd1 : 4'd0) - (fill_pop ? 4'd1 : 4'd0);

      if (start) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= (slot_valid & ~clear_mask) | fill_mask;
      end
    end
    if (fill_we) begin
      slot_err[fill_slot] <= lr_err;
    end
  end

  assign busy = fifo_count != '0 || lar_valid;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lr_valid && fifo_count == '0))
        else $error("read beat with no burst outstanding");
      assert (!(lr_valid && lr_last != fill_pop))
        else $error("read burst length differs from the request");
    end
  end

endmodule
