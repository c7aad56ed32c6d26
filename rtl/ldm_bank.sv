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

  // registered broadcasts from the hit order
  input  logic [TAG_W-1:0]            look_tag,
  input  logic                        take_valid,
  input  logic [TAG_W-1:0]            take_tag,

  // SRAM port
  output logic                        ram_ce,
  output logic                        ram_we,
  output logic [7:0]                  ram_addr,
  output logic [127:0]                ram_wdata,
  input  logic [127:0]                ram_rdata,

  // held result of the oldest lookup, zero in every other bank
  output logic                        own,
  output logic                        own_hit,
  output logic [SLOTS-1:0]            own_mask,
  output logic [SLOTS-1:0][REF_W-1:0] own_ref,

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

  logic                            clear_hold_q;
  logic                            clear_write_q;
  logic [7:0]                      clear_row_q;

  logic [SLOTS-1:0]                slot_match;
  logic                            res_valid;
  logic                            res_hit;
  logic [TAG_W-1:0]                res_tag;
  logic                            res_take;
  logic                            own_q;
  logic                            res_valid_q;
  logic                            res_hit_q;
  logic [SLOTS-1:0]                res_mask_q;

  // copy the clear sequence beside the bank
  // The table drives the clear one cycle early, so that its 32-way fanout leaves a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_hold_q <= 1'b0;
      clear_write_q <= 1'b0;
    end else begin
      clear_hold_q <= clear_hold;
      clear_write_q <= clear_write;
    end
    clear_row_q <= clear_row;
  end

  // read the queue head
  // A lookup stays at the head until its result is taken, so that a hit can read its row again.
  assign head_insert = queue_insert[queue_head];
  assign head_row = queue_row[queue_head];
  assign head_check = queue_check[queue_head];
  assign head_data = queue_data[queue_head];

  // issue one request every other cycle
  assign issue = queue_count != 2'd0 && !second_q && !res_valid_q && !clear_hold_q;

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
  // dispatcher; the bank issues nothing else until the hit is taken. Every lookup reads its
  // row a second time, hit or miss, to keep the checksum compare out of the enable.
  assign ram_ce = clear_write_q || issue || insert_write || lookup_done
               || (res_valid_q && res_hit_q);
  assign ram_we = clear_write_q || insert_write;
  assign ram_addr = clear_write_q ? clear_row_q : head_row;

  // A clear only needs the position fields set, since an empty slot's checksum is never read.
  always_comb begin
    ram_wdata = {ram_rdata[127-SLOT_W:0], head_check, head_data};
    for (int slot = 0; slot < SLOTS; slot++) begin
      ram_wdata[SLOT_W*slot +: REF_W] |= {REF_W{clear_write_q}};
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

  // answer the asked tag, and let the retired one go
  assign res_take = take_valid && res_valid_q && res_tag == take_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_q <= 1'b0;
    end else begin
      own_q <= ((res_valid_q && !res_take) || lookup_done) && res_tag == look_tag;
    end
  end

  // show the claimed result
  // The positions come from the macro output, which the held hit keeps reading.
  assign own = own_q;
  assign own_hit = own_q && res_hit_q;
  assign own_mask = own_q ? res_mask_q : '0;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      own_ref[slot] = own_hit ? ram_rdata[SLOT_W*slot +: REF_W] : '0;
    end
  end

  assign idle = queue_count == 2'd0 && !second_q && !res_valid_q && !clear_write_q;

endmodule
