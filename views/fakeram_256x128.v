// fakeram_256x128 simulation model
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input  wire [7:0]   addr_in;
  input  wire         we_in;
  input  wire [127:0] wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [127:0] mem [0:255];
  integer     row;

  // access the array
  // A write replaces the addressed word, and read data appears in the cycle after a read. The
  // model holds rd_out through writes and cycles with ce_in low. The macro's own output is
  // undefined there, and the design never reads it then. Unknown control in a four-state run
  // spoils the whole array and the read word.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= 128'bx;
      end
      rd_out <= 128'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
