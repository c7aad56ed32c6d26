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

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = (count != '0);
  assign out_data = entry[read_ptr];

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
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= in_enable & (count_next < (PTR_W+1)'(DEPTH));
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // store entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= in_data;
    end
  end

endmodule
