// Hit order history guard probe
module ldm_ordhold_probe
  import ldm_pkg::*;
#(
  parameter int LIMIT = 512 - 6,
  parameter int HISTORY = 512
) (
  input logic             clk,
  input logic             rst,
  input logic             ord_hold,
  input logic [LANES-1:0] lane_hold,
  input logic             ingress_hold,
  input logic             match_waiting,
  input logic             match_issued,
  input logic [11:0]      issue_beat,
  input logic             sample_source,
  input logic [11:0]      distance,
  input logic [11:0]      window_beat,
  input logic             offered,
  input logic [POS_W-1:0] sample_t
);

  longint cycle = 0;
  longint rise_cycle = -1;
  int     rise_distance = 0;
  longint acting_cycle = -1;
  longint high_cycles = 0;
  longint stale_rises = 0;
  longint acting_cycles = 0;
  longint lane_cycles = 0;
  int     most = -1;

  logic             picked_q = 1'b0;
  logic             watched_q = 1'b0;
  logic [11:0]      distance_q = '0;
  logic [11:0]      window_q = '0;
  logic [3:0]       offered_q = '0;
  logic [1:0][POS_W-1:0] sample_t_q = '0;
  logic [11:0]      issued;
  logic             ord_hold_q = 1'b0;
  logic             alone_q = 1'b0;
  logic             lanes_q = 1'b0;

  // count cycles as the testbench does
  always @(posedge clk) cycle <= cycle + 1;

  // watch the guard and the holds
  // The guard window is loaded a cycle after its sample is picked, and ord_hold a cycle after
  // the distance, so each rise is judged on the distance and source of the cycle before. The
  // ingress hold register loads the OR of every hold, so a held match beat is put down to
  // ord_hold only when ord_hold was the sole hold in the cycle before.
  always @(posedge clk) begin
    if (rst) begin
      picked_q <= 1'b0;
      watched_q <= 1'b0;
      ord_hold_q <= 1'b0;
      alone_q <= 1'b0;
      lanes_q <= 1'b0;
    end else begin
      if (ord_hold && !ord_hold_q) begin
        if (watched_q && rise_cycle < 0) begin
          string place;
          place = "tags";
          if (offered_q[3]) place = "dispatch register";
          rise_cycle = cycle;
          rise_distance = int'(distance_q);
          $display("ordhold: ord_hold rose in cycle %0d at guard distance %0d beats (limit %0d), window of sample t %0d from beat %0d, sample in the %s, lane holds %b",
                   cycle, distance_q, LIMIT, sample_t_q[1], window_q, place, lane_hold);
        end else if (!watched_q) begin
          stale_rises++;
        end
      end
      if (ord_hold) high_cycles++;

      // measure from the guarded window to the newest match beat issued
      issued = issue_beat - window_beat;
      if (picked_q && match_issued && !issued[11] && int'(issued) > most) most = int'(issued);

      if (match_waiting && ingress_hold && alone_q) begin
        acting_cycles++;
        if (acting_cycle < 0) begin
          acting_cycle = cycle;
          $display("ordhold: ord_hold alone holds a match beat in cycle %0d", cycle);
        end
      end
      if (match_waiting && ingress_hold && lanes_q) lane_cycles++;

      picked_q <= sample_source;
      watched_q <= picked_q && !distance[11];
      distance_q <= distance;
      window_q <= window_beat;
      offered_q <= {offered_q[2:0], offered};
      sample_t_q <= {sample_t_q[0], sample_t};
      ord_hold_q <= ord_hold;
      alone_q <= ord_hold && lane_hold == '0;
      lanes_q <= lane_hold != '0;
    end
  end

  // give the verdict at the end of the run
  final begin
    string counts;
    counts = $sformatf("ord_hold high %0d cycles (%0d rises on a job end's kept window), match beat held by ord_hold alone %0d cycles and by a lane hold %0d, newest beat at most %0d past a guarded window",
                       high_cycles, stale_rises, acting_cycles, lane_cycles, most);
    if (rise_cycle >= 0 && rise_distance == LIMIT && acting_cycles > 0 && most < HISTORY) begin
      $display("ORDHOLD REACHED in cycle %0d at distance %0d of limit %0d: %s", rise_cycle, rise_distance, LIMIT, counts);
    end else if (rise_cycle < 0) begin
      $display("ORDHOLD NOT REACHED: ord_hold never rose for a waiting sample: %s", counts);
    end else if (most >= HISTORY) begin
      $display("ORDHOLD NOT REACHED: a match beat went %0d past a guarded window, beyond the %0d-beat history: %s", most,
               HISTORY, counts);
    end else if (rise_distance != LIMIT) begin
      $display("ORDHOLD NOT REACHED: ord_hold first rose in cycle %0d at distance %0d, not at its limit %0d: %s", rise_cycle,
               rise_distance, LIMIT, counts);
    end else begin
      $display("ORDHOLD NOT REACHED: ord_hold rose in cycle %0d at distance %0d but never held a match beat alone: %s",
               rise_cycle, rise_distance, counts);
    end
  end

endmodule

bind ldm_top ldm_ordhold_probe u_ordhold_probe (
  .clk           (clk),
  .rst           (rst),
  .ord_hold      (ord_hold),
  .lane_hold     (lane_hold),
  .ingress_hold  (u_ingress.hold),
  .match_waiting (u_ingress.head_valid && u_ingress.kind == 2'd2 && !u_ingress.ing_valid),
  .match_issued  (u_ingress.ing_valid && u_ingress.ing_kind == 2'd2),
  .issue_beat    (u_ingress.ing_beat[11:0]),
  .sample_source (u_table.u_order.source_load_q),
  .distance      (u_table.u_order.guard_distance),
  .window_beat   (u_table.u_order.guard_beat_q),
  .offered       (|u_table.u_order.dsp_valid_q),
  .sample_t      (u_table.u_order.source_t_q)
);
