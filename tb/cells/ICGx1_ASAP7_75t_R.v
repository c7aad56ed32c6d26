// Clock-gate cell for the bench build
// The kit's model of this cell is built on a user-defined latch primitive, which Verilator does
// not take, so the bench builds this model in its place. It keeps the cell's function: the
// enable latch is open while CLK is low, and the gated clock is CLK ANDed with the latch.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  logic enable_latched;

  // Hold the enable through the high phase
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
