// Unit clock gate monitor
module ldm_gate_monitor #(
  parameter int                   LANES = 2,
  parameter int                   UNITS = LANES + 3,
  parameter logic [UNITS*16-1:0]  BOUNDS = '0,
  parameter int                   RESET_EDGES = 16
) (
  input logic              clk,
  input logic              rst_n,
  input logic              test_mode,

  // ports that define the idle state
  input logic              in_tvalid,
  input logic              in_tready,
  input logic              in_tlast,
  input logic [1:0]        in_tuser,
  input logic              sw_tvalid,
  input logic              sw_tready,
  input logic              sw_tlast,
  input logic              seq_tvalid,
  input logic              seq_tready,
  input logic              seq_tlast,
  input logic              m_axi_arvalid,
  input logic              m_axi_arready,
  input logic              m_axi_rvalid,
  input logic              m_axi_rready,
  input logic              m_axi_rlast,

  // unit gates, unit 0 in bit 0, and the sensor gate
  input logic [UNITS-1:0]  unit_clk,
  input logic [UNITS-1:0]  unit_test_enable,
  input logic              sensor_clk
);

  localparam int MAX_SHOWN = 20;
  localparam int KIND_MATCH = 2;
  localparam int AFTER_RESET = -1;

  function automatic string unit_name(int unit);
    if (unit == 0) return "hash";
    if (unit == 1) return "table";
    if (unit < UNITS - 1) return $sformatf("lane%0d", unit - 2);
    return "merger";
  endfunction

  // Count gated rising edges
  // Each edge is counted on its own clock and read at the next falling edge of clk, so the
  // count never depends on the order of events within the rising edge's time step.
  int unit_edges [UNITS] = '{default: 0};
  int sensor_edges = 0;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    always @(posedge unit_clk[unit]) begin
      unit_edges[unit] = unit_edges[unit] + 1;
    end
  end

  always @(posedge sensor_clk) begin
    sensor_edges = sensor_edges + 1;
  end

  // Take the run settings
  // A shortened run lowers every bound by the given number of cycles, for the self-test.
  int shorten = 0;
  int bounds [UNITS];

  initial begin
    void'($value$plusargs("gates_shorten=%d", shorten));
    for (int unit = 0; unit < UNITS; unit++) bounds[unit] = int'(BOUNDS[16*unit +: 16]) - shorten;
  end

  // Port side
  longint cycle = 0;
  int     reset_edges = 0;
  bit     armed = 1'b0;
  int     reads = 0;
  int     jobs_taken = 0;
  int     jobs_done = 0;
  int     packets_taken = 0;
  bit     in_first = 1'b1;
  bit     sw_partial = 1'b0;
  int     last_kind = AFTER_RESET;
  int     lost_reads = 0;

  // Stretches and verdict
  bit     quiet_before = 1'b0;
  bit     judged = 1'b0;
  int     age = 0;
  int     stretches = 0;
  int     unjudged = 0;
  int     longest = 0;
  int     failures = 0;
  int     test_enables = 0;
  int     seen_edges [UNITS] = '{default: 0};
  int     worst [UNITS] = '{default: 0};
  int     reached [UNITS] = '{default: 0};
  int     over [UNITS] = '{default: 0};
  int     last_edge [UNITS] = '{default: 0};

  function automatic string kind_name(int kind);
    case (kind)
      AFTER_RESET: return "the reset";
      0:           return "a configuration packet";
      1:           return "an insert job";
      2:           return "a match job";
      default:     return "a packet of no known kind";
    endcase
  endfunction

  // End a stretch and note which units reached their bound in it
  function automatic void close_stretch();
    if (judged) begin
      for (int unit = 0; unit < UNITS; unit++)
        if (last_edge[unit] == bounds[unit]) reached[unit]++;
    end
    foreach (last_edge[unit]) last_edge[unit] = 0;
    quiet_before = 1'b0;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_SHOWN) $display("GATES FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Judge each cycle at the falling edge of clk
  // The ports hold the values of the cycle that the last rising edge started. An idle stretch
  // starts at the idle event (age 0), and a gated edge that starts the cycle of age k came k
  // edges of clk after the edge that started the idle event's cycle.
  always @(negedge clk) begin
    bit quiet;
    bit address_taken;
    bit burst_done;
    cycle++;

    address_taken = m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1;
    burst_done = m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rlast === 1'b1;

    if (rst_n !== 1'b1) begin
      // restart in reset, and arm once the reset has lasted its minimum length
      if (quiet_before) close_stretch();
      reset_edges++;
      if (reset_edges >= RESET_EDGES) armed = 1'b1;
      reads = 0;
      jobs_taken = 0;
      jobs_done = 0;
      packets_taken = 0;
      in_first = 1'b1;
      sw_partial = 1'b0;
      last_kind = AFTER_RESET;
    end else begin
      reset_edges = 0;

      // idle ports, no read outstanding, and no job or record held
      quiet = armed && in_tready === 1'b1 && in_tvalid === 1'b0 && sw_tvalid === 1'b0
              && !(seq_tvalid === 1'b1 && seq_tready !== 1'b1) && reads == 0 && !address_taken
              && jobs_done == jobs_taken && packets_taken == jobs_done && !sw_partial;

      if (quiet && !quiet_before) begin
        stretches++;
        age = 0;
        judged = last_kind == AFTER_RESET || last_kind == KIND_MATCH;
        if (!judged) unjudged++;
        $display("GATES idle event %0d at cycle %0d after %s%s", stretches, cycle, kind_name(last_kind),
                 judged ? "" : ", not judged");
      end else if (quiet) begin
        age++;
      end else if (quiet_before) begin
        close_stretch();
      end

      // judge the unit gates
      for (int unit = 0; unit < UNITS; unit++) begin
        if (armed && test_mode === 1'b0 && unit_test_enable[unit] !== 1'b0) begin
          test_enables++;
          fail($sformatf("the %s gate's test enable is %b in functional mode", unit_name(unit), unit_test_enable[unit]));
        end
        if (quiet && judged && age > 0 && unit_edges[unit] != seen_edges[unit]) begin
          last_edge[unit] = age;
          if (age > worst[unit]) worst[unit] = age;
          if (age > bounds[unit]) begin
            over[unit]++;
            fail($sformatf("the %s clock rose %0d cycles after idle event %0d, bound %0d", unit_name(unit), age,
                           stretches, bounds[unit]));
          end
        end
      end

      // count jobs, record packets and reads
      if (armed) begin
        if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
          if (in_first) begin
            last_kind = int'(in_tuser);
            if (in_tuser === 2'(KIND_MATCH)) jobs_taken++;
          end
          in_first = in_tlast === 1'b1;
        end
        if (sw_tvalid === 1'b1 && sw_tready === 1'b1) begin
          sw_partial = sw_tlast !== 1'b1;
          if (sw_tlast === 1'b1) packets_taken++;
        end
        if (seq_tvalid === 1'b1 && seq_tready === 1'b1 && seq_tlast === 1'b1) jobs_done++;
        reads += int'(address_taken);
        if (burst_done) begin
          if (reads > 0) reads--;
          else lost_reads++;
        end
      end
      if (quiet && age + 1 > longest) longest = age + 1;
      quiet_before = quiet;
    end

    foreach (seen_edges[unit]) seen_edges[unit] = unit_edges[unit];
  end

  // Report at the end of the run
  final begin
    if (quiet_before) close_stretch();
    $display("GATES %0d idle stretches (%0d not judged), longest %0d cycles, %0d sensor clock edges, %0d read bursts from before a reset",
             stretches, unjudged, longest, sensor_edges, lost_reads);
    for (int unit = 0; unit < UNITS; unit++)
      $display("GATES unit %s: last edge %0d cycles after an idle event, bound %0d, reached in %0d stretches, %0d edges over, %0d edges in the run",
               unit_name(unit), worst[unit], bounds[unit], reached[unit], over[unit], unit_edges[unit]);
    $display("GATES %0d cycles with a test enable high", test_enables);
    $display("GATES %s", failures == 0 ? "PASS" : "FAIL");
  end

endmodule
