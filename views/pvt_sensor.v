// PVT sensor behavioural model
module pvt_sensor (
  input  wire        clk,
  input  wire        start,
  input  wire [1:0]  mode,
  output reg  [11:0] code,
  output reg         done
);

  reg [2:0] count;
  reg [1:0] mode_held;

  // Start idle because the macro has no reset pin.
  initial begin
    count = 3'd0;
    mode_held = 2'b00;
    code = 12'd0;
    done = 1'b0;
  end

  // Answer in the fourth cycle after start
  always @(posedge clk) begin
    done <= 1'b0;
    if (count != 3'd0) begin
      count <= count - 3'd1;
    end
    if (count == 3'd1) begin
      done <= 1'b1;
      case (mode_held)
        2'b00: code <= pvt_sensor_env::temp_code;
        2'b01: code <= pvt_sensor_env::volt_code;
        default: code <= 12'd0;
      endcase
    end
    if (start) begin
      count <= 3'd3;
      mode_held <= mode;
    end
  end

endmodule
