// Clocks and resets
module ldm_clock_reset
  import ldm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // activity
  input  logic              ingress_active,
  input  logic              hash_busy,
  input  logic              table_busy,
  input  logic [LANES-1:0]  lane_busy,
  input  logic              merge_busy,

  // resets
  output logic              rst,
  output logic              sns_rst,

  // unit clocks
  output logic              clk_hash,
  output logic              clk_table,
  output logic [LANES-1:0]  clk_lane,
  output logic              clk_merge,
  output logic              clk_sns
);

  localparam int RESET_STAGES = 3;
  localparam int SENSOR_DIVIDE = 16;
  localparam int SENSOR_RESET_EDGES = 6;

  // Synchronize the board reset
  logic reset_sync;

  ldm_sync #(
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .d      (1'b0),
    .q      (reset_sync)
  );

  // Distribute the reset through a register chain
  // These flops carry no reset of their own, so rst is known RESET_STAGES edges after
  // rst_n falls.
  logic [RESET_STAGES-1:0] reset_chain;

  always_ff @(posedge clk) begin
    reset_chain <= {reset_chain[RESET_STAGES-2:0], reset_sync};
  end

  assign rst = reset_chain[RESET_STAGES-1];

  // Register the unit clock enables
  // A gate is open while any job is in flight or waiting at the ingress, while the hash,
  // sampler or table hold work, while its own unit is busy, and during reset so that every
  // synchronous reset sees clock edges.
  // The hash and table flags come from across the die and pass a register first. They can
  // only rise a cycle after ingress_active or one of them was high, so ingress_active is
  // also held for a cycle and no edge is lost. The merger gate sits at the far side and
  // takes ingress_active a cycle late, which is safe because every input that gives the
  // merger work is in merge_busy.
  logic              in_flight;
  logic              active_before;
  logic              work_before;
  logic              enable_hash;
  logic              enable_table;
  logic [LANES-1:0]  enable_lane;
  logic              enable_merge;

  always_ff @(posedge clk) begin
    active_before <= ingress_active;
    work_before <= hash_busy || table_busy;
  end

  assign in_flight = ingress_active || active_before || work_before;

  always_ff @(posedge clk) begin
    enable_hash <= rst || in_flight;
    enable_table <= rst || in_flight;
    enable_lane <= {LANES{rst || in_flight}} | lane_busy;
    enable_merge <= rst || active_before || work_before || merge_busy;
  end

  // Gate the unit clocks
  ldm_clock_gate u_gate_hash (
    .clk         (clk),
    .enable      (enable_hash),
    .test_enable (test_mode),
    .gated_clk   (clk_hash)
  );

  ldm_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (enable_table),
    .test_enable (test_mode),
    .gated_clk   (clk_table)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ldm_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_lane[lane]),
      .test_enable (test_mode),
      .gated_clk   (clk_lane[lane])
    );
  end

  ldm_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (enable_merge),
    .test_enable (test_mode),
    .gated_clk   (clk_merge)
  );

  // Divide the sensor clock
  // The gate passes the clk edge that ends each cycle with enable_sensor high, one in 16.
  // In reset the divider is held and the gate stays closed.
  logic [3:0] divider;
  logic       enable_sensor;

  always_ff @(posedge clk) begin
    if (rst) begin
      divider <= '0;
      enable_sensor <= 1'b0;
    end
    else begin
      divider <= divider + 1'b1;
      enable_sensor <= divider == 4'(SENSOR_DIVIDE - 2);
    end
  end

  ldm_clock_gate u_gate_sensor (
    .clk         (clk),
    .enable      (enable_sensor),
    .test_enable (test_mode),
    .gated_clk   (clk_sns)
  );

  // Hold the sensor controller in reset
  // Its clock stops during reset, so its reset stays high over the first six clk_sns edges
  // after release. A conversion running at the reset ends within four edges and its done
  // pulse then falls in the controller's reset.
  logic [2:0] sensor_edges;

  always_ff @(posedge clk) begin
    if (rst) begin
      sensor_edges <= '0;
      sns_rst <= 1'b1;
    end
    else begin
      if (enable_sensor && sensor_edges != 3'(SENSOR_RESET_EDGES))
        sensor_edges <= sensor_edges + 1'b1;
      sns_rst <= 4'(sensor_edges) + 4'(enable_sensor) < 4'(SENSOR_RESET_EDGES);
    end
  end

endmodule
