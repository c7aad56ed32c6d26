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

  // stage 1: the line under comparison, never below the first line, and the candidate's next
  // line
  // The next line counts the bursts taken for the candidate, issued or not, and is booked in
  // the cycle after a burst is taken, before the candidate's turn comes round again.
  logic [19:0] front_pos_line;
  logic        ahead;
  logic [15:0] front_line;
  logic        issue;
  logic [1:0]  prop_k;
  logic [15:0] prop_next;
  logic [15:0] booked_line [4];
  logic [3:0]  booked;

  always_comb begin
    front_pos_line = 20'($signed(turn_pos) >>> 6);
    ahead = !front_pos_line[19] && front_pos_line > 20'(turn_first);
    front_line = ahead ? 16'(front_pos_line) : turn_first;
  end

  // trim that rounds the read-ahead down to a group end, from the low bits of the front and
  // the first line alone
  logic [1:0] front_low;
  logic [1:0] grow_low;
  logic [1:0] trim;

  always_comb begin
    front_low = {ahead ? front_pos_line[0] : turn_first[0], 1'b0};
    grow_low = front_low - turn_first[1:0];
    trim = line_base[1:0] + grow_low;
  end

  logic        look_valid;
  logic [1:0]  look_k;
  logic [15:0] look_first;
  logic [15:0] look_front;
  logic [4:0]  look_extra;
  logic [15:0] look_line;

  always_ff @(posedge clk) begin
    if (rst || start || finish) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= turn_valid;
    end
    look_k <= turn_k;
    look_first <= turn_first;
    look_front <= front_line;
    look_extra <= 5'd24 - 5'(trim);
    look_line <= booked[turn_k] ? booked_line[turn_k] : turn_first;
  end

  // stage 2: how far the candidate may read, as lines from its next one
  // The read-ahead starts at 24 lines, enough for the backward window and most short matches
  // in one NoC round trip, and grows by one line per line consumed up to the whole partition.
  // It is rounded down to a 256-byte group end so that a streaming candidate reads whole groups.
  logic [6:0]  part_lines;
  logic        reach_valid;
  logic [1:0]  reach_k;
  logic [15:0] reach_line;
  logic [2:0]  reach_group;
  logic [16:0] reach_last;
  logic [17:0] reach_ring;
  logic [17:0] reach_grow;
  logic [5:0]  reach_low;

  assign part_lines = (part_mode == 2'd0) ? 7'd64 : (part_mode == 2'd1) ? 7'd32 : 7'd16;

  always_ff @(posedge clk) begin
    if (rst || start || finish) begin
      reach_valid <= 1'b0;
    end else begin
      reach_valid <= look_valid;
    end
    reach_k <= look_k;
    reach_line <= look_line;
    reach_group <= 3'd4 - 3'(2'(line_base[1:0] + look_line[1:0]));
    reach_last <= 17'(last_line) - 17'(look_line);
    reach_ring <= 18'(look_front) + 18'(part_lines) - 18'(look_line);
    reach_grow <= 18'(17'(look_front) + 17'(look_front) - 17'(look_first) + 17'(look_extra))
                - 18'(look_line);
    reach_low <= 6'(line_base[5:0] + look_line[5:0]);
  end

  // The burst's address is summed a byte at a time for both carries, from copies of the line
  // and the base that sit near the read port with the request registers, so that the long
  // wires from the rest of the fetch end in registers.
  logic [15:0] reach_far_line;
  logic [7:0]  base_low;
  logic [7:0]  base_middle;
  logic [8:0]  base_middle_next;
  logic [17:0] base_upper;
  logic [17:0] base_upper_next;
  logic [8:0]  far_low;
  logic [8:0]  far_middle;
  logic [8:0]  far_middle_next;

  always_ff @(posedge clk) begin
    reach_far_line <= look_line;
    base_low <= line_base[7:0];
    base_middle <= line_base[15:8];
    base_middle_next <= 9'(line_base[15:8]) + 9'd1;
    base_upper <= line_base[33:16];
    base_upper_next <= line_base[33:16] + 18'd1;
  end

  always_comb begin
    far_low = 9'(base_low) + 9'(reach_far_line[7:0]);
    far_middle = 9'(base_middle) + 9'(reach_far_line[15:8]);
    far_middle_next = base_middle_next + 9'(reach_far_line[15:8]);
  end

  // stage 3: the next burst of the candidate, up to its group end, the reference end and
  // the read-ahead limit, while no other burst waits
  logic        prop_valid;
  logic [15:0] prop_line;
  logic [2:0]  prop_count;
  logic        prop_fresh;
  logic [8:0]  prop_far_low;
  logic [8:0]  prop_far_middle;
  logic [8:0]  prop_far_middle_next;
  logic [5:0]  prop_slot;
  logic [3:0]  prop_lines;
  logic [2:0]  count;
  logic        want;
  logic        fifo_full;

  always_comb begin
    count = reach_group;
    if (reach_last < 17'(count - 3'd1)) begin
      count = 3'(reach_last) + 3'd1;
    end
    if (reach_grow < 18'(count)) begin
      count = 3'(reach_grow);
    end
    if (reach_ring < 18'(count)) begin
      count = 3'(reach_ring);
    end
    want = reach_valid && cand_live[reach_k] && ref_any && !reach_last[16]
        && !reach_grow[17] && reach_grow != '0 && !reach_ring[17] && reach_ring != '0;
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
      logic [5:0] slot;
      slot = slot_of(part_mode, cand_part[2*reach_k +: 2], reach_low);
      prop_k <= reach_k;
      prop_line <= reach_line;
      prop_count <= count;
      prop_far_low <= far_low;
      prop_far_middle <= far_middle;
      prop_far_middle_next <= far_middle_next;
      prop_slot <= slot;
      prop_lines <= 4'((5'b1 << count) - 5'd1) << slot[1:0];
    end
  end

  assign prop_next = prop_line + 16'(prop_count);

  always_ff @(posedge clk) begin
    if (rst || start || finish) begin
      prop_fresh <= 1'b0;
    end else begin
      prop_fresh <= !prop_valid && want;
    end
    if (rst || start) begin
      booked <= '0;
    end else if (prop_fresh) begin
      booked[prop_k] <= 1'b1;
      booked_line[prop_k] <= prop_next;
    end
  end

  // read request register, with a second entry so that the issue never waits on lar_ready
  logic [8:0]        middle;
  logic [ADDR_W-1:0] issue_addr;

  always_comb begin
    middle = prop_far_low[8] ? prop_far_middle_next : prop_far_middle;
    issue_addr = {middle[8] ? base_upper_next : base_upper, middle[7:0], prop_far_low[7:0], 6'd0};
  end
  logic              skid_valid;
  logic [ADDR_W-1:0] skid_addr;
  logic [1:0]        skid_len;

  assign issue = prop_valid && cand_live[prop_k] && !fifo_full && !skid_valid && !finish;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      begun <= '0;
    end else if (issue) begin
      begun[prop_k] <= 1'b1;
      next_line[prop_k] <= prop_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lar_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!lar_valid || lar_ready) begin
      lar_valid <= skid_valid || issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
    if (!lar_valid || lar_ready) begin
      if (skid_valid) begin
        lar_addr <= skid_addr;
        lar_len <= skid_len;
      end else if (issue) begin
        lar_addr <= issue_addr;
        lar_len <= 2'(prop_count - 3'd1);
      end
    end
    if (issue && lar_valid && !lar_ready) begin
      skid_addr <= issue_addr;
      skid_len <= 2'(prop_count - 3'd1);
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
  assign fifo_full = fifo_count == 4'(NBURST);

  // slots taken by a new burst, and the slot a beat fills
  logic [63:0] clear_mask;
  logic [63:0] fill_mask;

  always_comb begin
    clear_mask = '0;
    if (issue) begin
      clear_mask = 64'(prop_lines) << {prop_slot[5:2], 2'd0};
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
        burst_slot[fifo_tail] <= prop_slot;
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

  assign busy = fifo_count != '0 || lar_valid || skid_valid;

  // checks, from the first reset on
  // Arm the checks at the first edge in reset. The flag is two-state, so it starts at 0 in
  // every simulation, while rst comes from a chain without reset and is unknown until then.
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(lr_valid && fifo_count == '0))
        else $error("read beat with no burst outstanding");
      assert (!(lr_valid && lr_last != fill_pop))
        else $error("read burst length differs from the request");
    end
  end

endmodule
