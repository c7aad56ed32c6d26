// fakeram7_64x256 simulation model
//
// A write replaces the addressed word. Read data appears on rd_out in the cycle after a read
// (ce_in high, we_in low) and holds while ce_in is low. A write cycle leaves rd_out unknown,
// since the macro does not define it, so a design that reuses held read data across a write
// fails here.
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [255:0] rd_out;
  input  wire [5:0]   addr_in;
  input  wire         we_in;
  input  wire [255:0] wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [255:0] mem [0:63];
  integer     row;

  // Unknown control in a four-state run spoils the whole array and the read word.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (row = 0; row < 64; row = row + 1) begin
        mem[row] <= 256'bx;
      end
      rd_out <= 256'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= 256'bx;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
