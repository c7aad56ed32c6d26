// Merger FIFO
module ldm_merge_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_enable,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [PTR_W:0] count;
  logic [PTR_W:0] count_next;
  logic           push;
  logic           pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = (count != '0);

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end
    if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  // Ready is a register and rises only while in_enable is high, so an
  // input FIFO shows ready low whenever its clock may be gated.
  // Both outcomes of the pop are formed first, since the consumer's pop
  // tends to settle last.
  logic [PTR_W:0] count_pushed;
  logic           room_if_pop;
  logic           room_if_kept;

  assign count_pushed = count + (PTR_W+1)'(push);
  assign room_if_pop = count_pushed <= (PTR_W+1)'(DEPTH);
  assign room_if_kept = count_pushed < (PTR_W+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= in_enable & (pop ? room_if_pop : room_if_kept);
    end
  end

  if (DEPTH == 1) begin : g_single
    logic [WIDTH-1:0] entry;

    assign out_data = entry;

    always_ff @(posedge clk) begin
      if (push) begin
        entry <= in_data;
      end
    end
  end else begin : g_shift
    logic [WIDTH-1:0] entry [DEPTH];
    logic [PTR_W:0]   write_index;

    // The head always sits in entry 0, so out_data leaves a register
    // without a read select.
    assign out_data = entry[0];
    assign write_index = count - (PTR_W+1)'(pop);

    // Shift on pop and write behind the last entry
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push & (write_index == (PTR_W+1)'(i))) begin
          entry[i] <= in_data;
        end else if (pop & (i < DEPTH - 1)) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end
    end
  end

endmodule
