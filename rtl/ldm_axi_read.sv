// AXI4 read master shared by the lanes
module ldm_axi_read
  import ldm_pkg::*;
#(
  parameter int NLANES = LANES
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [NLANES-1:0]    lar_valid,
  output logic [NLANES-1:0]    lar_ready,
  input  logic [NLANES*40-1:0] lar_addr,
  input  logic [NLANES*2-1:0]  lar_len,

  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  output logic [39:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic [3:0]           m_axi_arid,

  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,
  input  logic [511:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic [3:0]           m_axi_rid,

  output logic [NLANES-1:0]    lr_next,
  output logic [NLANES-1:0]    lr_valid,
  output logic [511:0]         lr_data,
  output logic                 lr_last,
  output logic                 lr_err,

  output logic                 axi_init_done,
  output logic                 axi_idle
);

  localparam int LANE_W = (NLANES > 1) ? $clog2(NLANES) : 1;
  localparam int REQ_W = 34 + 2 + LANE_W;

  // round-robin grant while the skid entry is free
  logic              skid_valid;
  logic [REQ_W-1:0]  skid_req;
  logic [LANE_W-1:0] last_grant;
  logic [NLANES-1:0] grant;
  logic              granted;
  logic [LANE_W-1:0] grant_lane;

  always_comb begin
    grant = '0;
    grant_lane = '0;
    for (int step = 1; step <= NLANES; step++) begin
      logic [LANE_W-1:0] lane;
      lane = LANE_W'((int'(last_grant) + step) % NLANES);
      if (grant == '0 && lar_valid[lane] && !skid_valid) begin
        grant[lane] = 1'b1;
        grant_lane = lane;
      end
    end
  end

  assign granted = |grant;
  assign lar_ready = grant;

  logic [REQ_W-1:0] grant_req;
  assign grant_req = {grant_lane, lar_len[2*grant_lane +: 2], lar_addr[40*grant_lane + 6 +: 34]};

  // output register and skid entry
  logic [REQ_W-1:0] out_req;
  logic             out_take;

  assign out_take = !m_axi_arvalid || m_axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      skid_valid <= 1'b0;
      last_grant <= '0;
    end else begin
      if (granted) begin
        last_grant <= grant_lane;
      end
      if (out_take) begin
        m_axi_arvalid <= skid_valid || granted;
        skid_valid <= 1'b0;
      end else if (granted) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_req <= skid_valid ? skid_req : grant_req;
    end
    if (!out_take && granted) begin
      skid_req <= grant_req;
    end
  end

  assign m_axi_araddr = {out_req[33:0], 6'd0};
  assign m_axi_arlen = {6'd0, out_req[35:34]};
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arid = 4'(out_req[REQ_W-1 -: LANE_W]);

  // discard window after reset
  logic [10:0] init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      axi_init_done <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      if (!axi_init_done) begin
        init_count <= init_count + 11'd1;
      end
      if (init_count == 11'(READ_DRAIN_CYCLES - 1)) begin
        axi_init_done <= 1'b1;
      end
    end
  end

  // read beats at the edge
  // These registers have no reset, so that no gate stands between a pin and its register.
  // The beat is qualified after the edge by the ready of the cycle it arrived in.
  logic         edge_valid;
  logic         edge_ready;
  logic [3:0]   edge_id;
  logic         edge_err;
  logic         edge_last;
  logic [511:0] edge_data;

  always_ff @(posedge clk) begin
    edge_valid <= m_axi_rvalid;
    edge_id <= m_axi_rid;
    edge_err <= m_axi_rresp[1];
    edge_last <= m_axi_rlast;
    edge_data <= m_axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_ready <= 1'b0;
    end else begin
      edge_ready <= m_axi_rready;
    end
  end

  // decode the lane after the edge
  logic              edge_taken;
  logic [NLANES-1:0] edge_lane;

  assign edge_taken = edge_valid && edge_ready;

  always_comb begin
    for (int lane = 0; lane < NLANES; lane++) begin
      edge_lane[lane] = edge_taken && edge_id == 4'(lane);
    end
  end

  // read addresses at the edge
  // The handshake is registered like the read beats and counted a cycle later. A beat of the
  // lane's ID that arrives before its address is taken then finds no line outstanding and is
  // discarded, and a beat in the cycle after the handshake is judged once the count is made.
  logic              ar_seen;
  logic              ar_ready_seen;
  logic [LANE_W-1:0] ar_lane_seen;
  logic [1:0]        ar_len_seen;
  logic [NLANES-1:0] ar_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_seen <= 1'b0;
    end else begin
      ar_seen <= m_axi_arvalid;
    end
    ar_ready_seen <= m_axi_arready;
    ar_lane_seen <= out_req[REQ_W-1 -: LANE_W];
    ar_len_seen <= out_req[35:34];
  end

  always_comb begin
    for (int lane = 0; lane < NLANES; lane++) begin
      ar_lane[lane] = ar_seen && ar_ready_seen && ar_lane_seen == LANE_W'(lane);
    end
  end

  // lines outstanding per lane, counted from the address handshake
  // The sums are formed ahead of the handshake and keep, which then only select one.
  logic [7:0]        outstanding [NLANES];
  logic [7:0]        added [NLANES];
  logic [7:0]        added_less [NLANES];
  logic [NLANES-1:0] keep;

  always_comb begin
    for (int lane = 0; lane < NLANES; lane++) begin
      keep[lane] = edge_lane[lane] && axi_init_done && outstanding[lane] != '0;
      added[lane] = outstanding[lane] + 8'(ar_len_seen) + 8'd1;
      added_less[lane] = outstanding[lane] + 8'(ar_len_seen);
    end
  end

  assign lr_next = keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < NLANES; lane++) begin
        outstanding[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < NLANES; lane++) begin
        if (ar_lane[lane])
          outstanding[lane] <= keep[lane] ? added_less[lane] : added[lane];
        else if (keep[lane])
          outstanding[lane] <= outstanding[lane] - 8'd1;
      end
    end
  end

  // beat to the lanes one cycle after lr_next
  always_ff @(posedge clk) begin
    if (rst) begin
      lr_valid <= '0;
    end else begin
      lr_valid <= keep;
    end
    lr_data <= edge_data;
    lr_last <= edge_last;
    lr_err <= edge_err;
  end

  // idle when nothing is queued or owed
  logic owed;

  always_comb begin
    owed = 1'b0;
    for (int lane = 0; lane < NLANES; lane++) begin
      owed = owed | (outstanding[lane] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_idle <= 1'b0;
    end else begin
      axi_idle <= !owed && !ar_seen && !m_axi_arvalid && !skid_valid && !(|lar_valid) && !edge_taken && !(|lr_valid);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < NLANES; lane++) begin
        assert (!(ar_lane[lane] && outstanding[lane] > 8'd252))
          else $error("lane %0d has too many lines outstanding", lane);
      end
    end
  end

endmodule
