// Bucket table bank
module ldm_bank
  import ldm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // request from the half row's register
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

  // held result of the asked lookup, zero in every other bank
  output logic                        own,
  output logic                        own_hit,
  output logic [SLOTS-1:0]            own_mask,

  output logic                        free,
  output logic                        idle
);

  localparam int DEPTH = 2;
  localparam int SLOT_W = CHECK_W + REF_W;

  typedef struct packed {
    logic               insert;
    logic [7:0]         row;
    logic [CHECK_W-1:0] check;
    logic [REF_W-1:0]   data;
  } request_t;

  request_t                        incoming;
  request_t                        head_q;
  request_t                        tail_q;
  logic [1:0]                      queue_count;
  logic                            load_head;
  logic                            load_tail;
  logic                            shift;

  logic                            issue;
  logic                            second_q;
  logic                            insert_write;
  logic                            lookup_done;
  logic                            pop;
  logic                            free_q;

  logic                            clear_hold_q;
  logic                            clear_write_q;
  logic [7:0]                      clear_row_q;

  logic [SLOTS-1:0]                slot_equal;
  logic [SLOTS-1:0]                slot_filled;
  logic                            res_valid_q;
  logic [SLOTS-1:0]                res_equal_q;
  logic [SLOTS-1:0]                res_filled_q;
  logic [SLOTS-1:0]                res_mask;
  logic                            res_valid;
  logic                            res_hit;
  logic [TAG_W-1:0]                res_tag;
  logic                            res_take;
  logic                            take_q;

  // copy the clear sequence beside the bank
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

  // issue one request every other cycle
  // A request that finds the queue empty is read in the cycle it arrives, straight from the
  // half row's register, and is written to the queue head at the same time.
  assign incoming = '{insert: in_insert, row: in_row, check: in_check, data: in_data};
  assign issue = (queue_count != 2'd0 || in_valid) && !second_q && !res_valid_q && !clear_hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= issue;
    end
  end

  assign insert_write = second_q && head_q.insert;
  assign lookup_done = second_q && !head_q.insert;
  assign pop = insert_write || res_take;

  // advance the queue
  // The head register always holds the oldest request, so the SRAM address, the checksum and
  // the tag come from a register without a select.
  assign load_head = in_valid && (queue_count == 2'd0 || (queue_count == 2'd1 && pop));
  assign load_tail = in_valid && !load_head;
  assign shift = pop && queue_count == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(in_valid) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_q <= incoming;
    end else if (shift) begin
      head_q <= tail_q;
    end
    if (load_tail) begin
      tail_q <= incoming;
    end
  end

  // return each freed entry to the sampler
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 1'b0;
    end else begin
      free_q <= pop;
    end
  end

  assign free = free_q;

  // drive the SRAM
  // An insert writes back the word it read in the previous cycle, shifted down by one slot.
  // A held hit reads its row every cycle, which keeps the bucket on the macro output for the
  // result registers; the bank issues nothing else until the hit is taken. Every lookup reads
  // its row a second time, hit or miss, to keep the checksum compare out of the enable.
  assign ram_ce = clear_write_q || issue || insert_write || lookup_done || (res_valid_q && res_hit);
  assign ram_we = clear_write_q || insert_write;

  always_comb begin
    if (clear_write_q) begin
      ram_addr = clear_row_q;
    end else if (queue_count != 2'd0) begin
      ram_addr = head_q.row;
    end else begin
      ram_addr = in_row;
    end
  end

  // A clear only needs the position fields set, since an empty slot's checksum is never read.
  always_comb begin
    ram_wdata = {ram_rdata[127-SLOT_W:0], head_q.check, head_q.data};
    for (int slot = 0; slot < SLOTS; slot++) begin
      ram_wdata[SLOT_W*slot +: REF_W] |= {REF_W{clear_write_q}};
    end
  end

  // compare the four slots
  // The checksum compare and the empty test are registered apart and joined after the
  // register, which keeps the macro output to one compare ahead of a flop.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_filled[slot] = ram_rdata[SLOT_W*slot +: REF_W] != EMPTY_POS;
      slot_equal[slot] = ram_rdata[SLOT_W*slot+REF_W +: CHECK_W] == head_q.check;
    end
  end

  // hold the result until the dispatcher takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
      res_equal_q <= '0;
      res_filled_q <= '0;
    end else if (lookup_done) begin
      res_valid_q <= 1'b1;
      res_equal_q <= slot_equal;
      res_filled_q <= slot_filled;
    end else if (res_take) begin
      res_valid_q <= 1'b0;
      res_equal_q <= '0;
      res_filled_q <= '0;
    end
  end

  assign res_mask = res_equal_q & res_filled_q;
  assign res_valid = res_valid_q;
  assign res_hit = |res_mask;
  assign res_tag = head_q.data[TAG_W-1:0];

  // let the retired result go
  // The taken tag is compared one cycle ahead, so the queue advances from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take_valid && res_valid_q && !take_q && res_tag == take_tag;
    end
  end

  assign res_take = take_q;

  // answer the asked tag
  // Only a registered result answers, and the pair's register beside the macros takes the
  // answer, so the compare and the macro output meet there. A result registered in the cycle
  // its tag is asked is found when the tag is asked again.
  assign own = res_valid_q && !res_take && res_tag == look_tag;
  assign own_hit = own && res_hit;
  assign own_mask = own ? res_mask : '0;

  assign idle = queue_count == 2'd0 && !second_q && !res_valid_q && !clear_write_q;

  // The sampler's credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && queue_count == 2'(DEPTH) && !pop))
      else $error("bank queue overrun");
    end
  end

  // Check that a clear starts on an empty bank
  // The ingress starts a clear only when its idle test has seen every earlier request leave
  // the bank. A request or held result left here would read or write a bucket after the clear.
  always_ff @(posedge clk) begin
    if (!rst && clear_hold_q && !clear_write_q) begin
      assert (queue_count == 2'd0 && !in_valid && !second_q && !res_valid_q)
      else $error("clear starts with %0d requests queued, %0b arriving, %0b held", queue_count,
                  in_valid, res_valid_q);
    end
  end

endmodule
