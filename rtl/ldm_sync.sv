// Two-flop synchronizer
module ldm_sync #(
  parameter logic RESET_VALUE = 1'b1
) (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  // The only asynchronous reset of the design: both flops take RESET_VALUE at once when
  // arst_n falls and follow d again two edges after it rises.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end
    else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
