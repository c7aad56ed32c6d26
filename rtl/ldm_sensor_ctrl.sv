// PVT sensor controller
module ldm_sensor_ctrl (
  input  logic        clk,
  input  logic        rst,
  output logic        sns_start,
  output logic [1:0]  sns_mode,
  input  logic [11:0] sns_code,
  input  logic        sns_done,
  output logic [11:0] pm_temp,
  output logic [11:0] pm_volt,
  output logic        pm_alarm,
  output logic        pm_valid
);

  localparam logic [1:0]  MODE_TEMP = 2'b00;
  localparam logic [1:0]  MODE_VOLT = 2'b01;
  localparam logic [11:0] ALARM_CODE = 12'd3072;

  typedef enum logic [1:0] {
    START_TEMP,
    WAIT_TEMP,
    START_VOLT,
    WAIT_VOLT
  } state_t;

  state_t state;

  // Convert temperature, then voltage
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= START_TEMP;
      sns_start <= 1'b0;
      sns_mode <= MODE_TEMP;
    end else begin
      sns_start <= 1'b0;
      case (state)
        START_TEMP: begin
          sns_start <= 1'b1;
          sns_mode <= MODE_TEMP;
          state <= WAIT_TEMP;
        end
        WAIT_TEMP: begin
          if (sns_done) begin
            state <= START_VOLT;
          end
        end
        START_VOLT: begin
          sns_start <= 1'b1;
          sns_mode <= MODE_VOLT;
          state <= WAIT_VOLT;
        end
        default: begin
          if (sns_done) begin
            state <= START_TEMP;
          end
        end
      endcase
    end
  end

  // Capture the codes
  always_ff @(posedge clk) begin
    if (rst) begin
      pm_temp <= '0;
      pm_volt <= '0;
      pm_alarm <= 1'b0;
      pm_valid <= 1'b0;
    end else if (sns_done & (state == WAIT_TEMP)) begin
      pm_temp <= sns_code;
      pm_alarm <= (sns_code >= ALARM_CODE);
    end else if (sns_done & (state == WAIT_VOLT)) begin
      pm_volt <= sns_code;
      pm_valid <= 1'b1;
    end
  end

endmodule
