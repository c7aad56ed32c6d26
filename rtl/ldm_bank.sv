// Bucket table bank
module ldm_bank
  import ldm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // request from the crossbar register
  input  logic                        in_valid,
  input  logic                        in_insert,
  input  logic [7:0]                  in_row,
  input  logic [CHECK_W-1:0]          in_check,
  input  logic [REF_W-1:0]            in_data,
  input  logic                        in_next,

  // clear sequence
  input  logic                        clear_hold,
  input  logic                        clear_write,
  input  logic [7:0]                  clear_row,

  // SRAM port
  output logic                        ram_ce,
  output logic                        ram_we,
  output logic [7:0]                  ram_addr,
  output logic [127:0]                ram_wdata,
  input  logic [127:0]                ram_rdata,

  // lookup result
  output logic                        res_valid,
  output logic                        res_hit,
  output logic [TAG_W-1:0]            res_tag,
  output logic [SLOTS-1:0]            res_mask,
  output logic [SLOTS-1:0][REF_W-1:0] res_ref,
  input  logic                        res_take,

  output logic                        room,
  output logic                        idle
);

  localparam int DEPTH = 4;
  localparam int SLOT_W = CHECK_W + REF_W;

  logic [DEPTH-1:0]                queue_insert;
  logic [DEPTH-1:0][7:0]           queue_row;
  logic [DEPTH-1:0][CHECK_W-1:0]   queue_check;
  logic [DEPTH-1:0][REF_W-1:0]     queue_data;
  logic [1:0]                      queue_head;
  logic [1:0]                      queue_tail;
  logic [2:0]                      queue_count;
  logic                            queue_empty;

  logic                            head_valid;
  logic                            head_insert;
  logic [7:0]                      head_row;
  logic                            served_insert;
  logic [CHECK_W-1:0]              served_check;
  logic [REF_W-1:0]                served_data;

  logic                            issue;
  logic [2:0]                      count_next;
  logic [2:0]                      room_count;
  logic                            room_q;

  logic                            second_q;
  logic                            insert_write;
  logic                            lookup_done;

  logic [SLOTS-1:0]                slot_match;
  logic                            res_valid_q;
  logic                            res_hit_q;
  logic [TAG_W-1:0]                res_tag_q;
  logic [SLOTS-1:0]                res_mask_q;
  logic [SLOTS-1:0][REF_W-1:0]     res_ref_q;
  logic                            held_hit;

  // select the oldest request
  // Only the fields needed to issue bypass an empty queue. In its second cycle a request is
  // always read from the queue head.
  assign queue_empty = queue_count == 3'd0;

  always_comb begin
    if (queue_empty) begin
      head_valid = in_valid;
      head_insert = in_insert;
      head_row = in_row;
    end else begin
      head_valid = 1'b1;
      head_insert = queue_insert[queue_head];
      head_row = queue_row[queue_head];
    end
  end

  assign served_insert = queue_insert[queue_head];
  assign served_check = queue_check[queue_head];
  assign served_data = queue_data[queue_head];

  // issue one request every other cycle
  // A request stays at the head of the queue through its second cycle. A lookup waits while
  // the result register holds an undispatched hit.
  assign held_hit = res_valid_q && res_hit_q;
  assign issue = head_valid && !clear_hold && !second_q && !(!head_insert && held_hit);

  // advance the queue
  // Every request is queued, and one that meets an empty queue and a free bank is issued
  // straight from the crossbar register in the same cycle.
  assign count_next = queue_count + 3'(in_valid) - 3'(second_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (in_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (second_q) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue_insert[queue_tail] <= in_insert;
      queue_row[queue_tail] <= in_row;
      queue_check[queue_tail] <= in_check;
      queue_data[queue_tail] <= in_data;
    end
  end

  // grant room one cycle ahead
  // The sampler may already be presenting a request on the strength of the current room, so
  // that request is counted as well as the one entering the crossbar register.
  assign room_count = count_next + 3'(in_next) + 3'(room_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= 1'b0;
    end else begin
      room_q <= room_count <= 3'(DEPTH - 1);
    end
  end

  assign room = room_q;

  // mark the second cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= issue;
    end
  end

  assign insert_write = second_q && served_insert;
  assign lookup_done = second_q && !served_insert;

  // drive the SRAM
  // An insert writes back the word it read in the previous cycle, shifted down by one slot.
  // A clear only needs the position fields set, since an empty slot's checksum is never read.
  assign ram_ce = clear_write || issue || insert_write;
  assign ram_we = clear_write || insert_write;
  assign ram_addr = clear_write ? clear_row : head_row;

  always_comb begin
    ram_wdata = {ram_rdata[127-SLOT_W:0], served_check, served_data};
    for (int slot = 0; slot < SLOTS; slot++) begin
      ram_wdata[SLOT_W*slot +: REF_W] |= {REF_W{clear_write}};
    end
  end

  // compare the four slots
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_match[slot] = ram_rdata[SLOT_W*slot +: REF_W] != EMPTY_POS
                      && ram_rdata[SLOT_W*slot+REF_W +: CHECK_W] == served_check;
    end
  end

  // hold the result
  // A hitless result stays one cycle, a hit stays until the dispatcher takes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
      res_hit_q <= 1'b0;
    end else if (lookup_done) begin
      res_valid_q <= 1'b1;
      res_hit_q <= |slot_match;
    end else if (!res_hit_q || res_take) begin
      res_valid_q <= 1'b0;
      res_hit_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      res_tag_q <= served_data[TAG_W-1:0];
      res_mask_q <= slot_match;
      for (int slot = 0; slot < SLOTS; slot++) begin
        res_ref_q[slot] <= ram_rdata[SLOT_W*slot +: REF_W];
      end
    end
  end

  assign res_valid = res_valid_q;
  assign res_hit = res_hit_q;
  assign res_tag = res_tag_q;
  assign res_mask = res_mask_q;
  assign res_ref = res_ref_q;

  assign idle = queue_empty && !in_valid && !second_q && !res_valid_q;

endmodule
