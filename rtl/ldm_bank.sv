// Bucket table bank
module ldm_bank
  import ldm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // request from the crossbar
  input  logic                        in_valid,
  input  logic                        in_insert,
  input  logic [7:0]                  in_row,
  input  logic [CHECK_W-1:0]          in_check,
  input  logic [REF_W-1:0]            in_data,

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

  // lookup result, held until taken
  output logic                        res_valid,
  output logic                        res_hit,
  output logic [TAG_W-1:0]            res_tag,
  output logic [SLOTS-1:0]            res_mask,
  input  logic                        res_take,

  output logic                        room,
  output logic                        idle
);

  localparam int DEPTH = 2;
  localparam int SLOT_W = CHECK_W + REF_W;

  logic [DEPTH-1:0]                queue_insert;
  logic [DEPTH-1:0][7:0]           queue_row;
  logic [DEPTH-1:0][CHECK_W-1:0]   queue_check;
  logic [DEPTH-1:0][REF_W-1:0]     queue_data;
  logic                            queue_head;
  logic                            queue_tail;
  logic [1:0]                      queue_count;
  logic [1:0]                      count_next;

  logic                            head_insert;
  logic [7:0]                      head_row;
  logic [CHECK_W-1:0]              head_check;
  logic [REF_W-1:0]                head_data;

  logic                            issue;
  logic                            second_q;
  logic                            insert_write;
  logic                            lookup_done;
  logic                            pop;
  logic                            room_q;

  logic [SLOTS-1:0]                slot_match;
  logic                            res_valid_q;
  logic                            res_hit_q;
  logic [SLOTS-1:0]                res_mask_q;

  // read the queue head
  // A lookup stays at the head until its result is taken, so that a hit can read its row again.
  assign head_insert = queue_insert[queue_head];
  assign head_row = queue_row[queue_head];
  assign head_check = queue_check[queue_head];
  assign head_data = queue_data[queue_head];

  // issue one request every other cycle
  assign issue = queue_count != 2'd0 && !second_q && !res_valid_q && !clear_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= issue;
    end
  end

  assign insert_write = second_q && head_insert;
  assign lookup_done = second_q && !head_insert;
  assign pop = insert_write || res_take;

  // advance the queue
  assign count_next = queue_count + 2'(in_valid) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (in_valid) begin
        queue_tail <= !queue_tail;
      end
      if (pop) begin
        queue_head <= !queue_head;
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
  // that request is counted too. Pops are not counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= 1'b0;
    end else begin
      room_q <= 3'(count_next) + 3'(room_q) <= 3'(DEPTH - 1);
    end
  end

  assign room = room_q;

  // drive the SRAM
  // An insert writes back the word it read in the previous cycle, shifted down by one slot.
  // A held hit reads its row every cycle, which keeps the bucket on the macro output for the
  // dispatcher; the bank issues nothing else until the hit is taken.
  assign ram_ce = clear_write || issue || insert_write || (lookup_done && |slot_match)
               || (res_valid_q && res_hit_q);
  assign ram_we = clear_write || insert_write;
  assign ram_addr = clear_write ? clear_row : head_row;

  // A clear only needs the position fields set, since an empty slot's checksum is never read.
  always_comb begin
    ram_wdata = {ram_rdata[127-SLOT_W:0], head_check, head_data};
    for (int slot = 0; slot < SLOTS; slot++) begin
      ram_wdata[SLOT_W*slot +: REF_W] |= {REF_W{clear_write}};
    end
  end

  // compare the four slots
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_match[slot] = ram_rdata[SLOT_W*slot +: REF_W] != EMPTY_POS
                      && ram_rdata[SLOT_W*slot+REF_W +: CHECK_W] == head_check;
    end
  end

  // hold the result until the dispatcher takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
      res_hit_q <= 1'b0;
    end else if (lookup_done) begin
      res_valid_q <= 1'b1;
      res_hit_q <= |slot_match;
    end else if (res_take) begin
      res_valid_q <= 1'b0;
      res_hit_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      res_mask_q <= slot_match;
    end
  end

  assign res_valid = res_valid_q;
  assign res_hit = res_hit_q;
  assign res_tag = head_data[TAG_W-1:0];
  assign res_mask = res_mask_q;

  assign idle = queue_count == 2'd0 && !in_valid && !second_q && !res_valid_q;

endmodule
