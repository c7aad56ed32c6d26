// Bucket table
module ldm_bucket_table
  import ldm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // requests from the sampler
  input  logic [7:0]                    req_valid,
  input  logic [7:0]                    req_insert,
  input  logic [7:0][4:0]               req_bank,
  input  logic [7:0][7:0]               req_row,
  input  logic [7:0][CHECK_W-1:0]       req_check,
  input  logic [7:0][POS_W-1:0]         req_pos,
  input  logic [7:0][BEAT_W-1:0]        req_beat,
  input  logic [7:0][TAG_W-1:0]         req_tag,
  input  logic [7:0][1:0]               req_job,
  output logic [BANKS-1:0]              tbl_room,

  // job ends and scan progress
  input  logic                          smp_end_valid,
  input  logic [TAG_W-1:0]              smp_end_tag,
  input  logic [POS_W-1:0]              smp_end_len,
  input  logic [1:0]                    smp_end_job,
  input  logic                          smp_scan_valid,
  input  logic [POS_W-1:0]              smp_scan_pos,
  input  logic [1:0]                    smp_scan_job,
  output logic                          ord_release,

  // newest match beat of the ingress, and a hold for samples waiting here
  input  logic [BEAT_W-1:0]             ing_beat,
  output logic                          ord_hold,

  // clear
  input  logic                          table_clear,
  output logic                          table_clear_busy,

  // dispatch to the lanes
  output logic [LANES-1:0]              dsp_valid,
  input  logic [LANES-1:0]              dsp_ready,
  output logic [POS_W-1:0]              dsp_t,
  output logic [BEAT_W-1:0]             dsp_beat,
  output logic [1:0]                    dsp_job,
  output logic [SLOTS-1:0][REF_W-1:0]   dsp_ref,
  output logic [SLOTS-1:0]              dsp_mask,

  // order to the merger
  output logic                          ord_valid,
  input  logic                          ord_ready,
  output logic                          ord_end,
  output logic [1:0]                    ord_lane,
  output logic [POS_W-1:0]              ord_len,
  output logic [POS_W-1:0]              ord_t,
  output logic [1:0]                    ord_job,
  output logic                          ord_bound_valid,
  output logic [POS_W-1:0]              ord_bound,
  output logic [1:0]                    ord_bound_job,

  output logic                          tbl_idle
);

  localparam int REQUESTS = 8;

  logic [BANKS-1:0][REQUESTS-1:0]       bank_select;
  logic [REQUESTS-1:0][REF_W-1:0]       request_data;

  logic [BANKS-1:0]                     in_valid;
  logic [BANKS-1:0]                     in_insert;
  logic [BANKS-1:0][7:0]                in_row;
  logic [BANKS-1:0][CHECK_W-1:0]        in_check;
  logic [BANKS-1:0][REF_W-1:0]          in_data;

  logic                                 clear_start_q;
  logic                                 clear_write_q;
  logic [7:0]                           clear_row_q;
  logic                                 clear_hold;
  logic                                 clear_busy_q;

  logic [BANKS-1:0]                     ram_ce;
  logic [BANKS-1:0]                     ram_we;
  logic [BANKS-1:0][7:0]                ram_addr;
  logic [BANKS-1:0][127:0]              ram_wdata;
  logic [BANKS-1:0][127:0]              ram_rdata;

  logic [BANKS-1:0]                     res_valid;
  logic [BANKS-1:0]                     res_hit;
  logic [BANKS-1:0][TAG_W-1:0]          res_tag;
  logic [BANKS-1:0][SLOTS-1:0]          res_mask;
  logic [BANKS-1:0][SLOTS-1:0][REF_W-1:0] res_ref;
  logic [BANKS-1:0]                     res_take;
  logic [BANKS-1:0]                     bank_idle;
  logic                                 order_idle;
  logic                                 idle_q;

  // carry the position of an insert, or the tag of a lookup
  always_comb begin
    for (int slot = 0; slot < REQUESTS; slot++) begin
      request_data[slot] = req_pos[slot][REF_W-1:0];
      if (!req_insert[slot]) begin
        request_data[slot][TAG_W-1:0] = req_tag[slot];
      end
    end
  end

  // route each request to its bank queue
  // The sampler presents at most one request per bank in a cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < REQUESTS; slot++) begin
        bank_select[bank][slot] = req_valid[slot] && req_bank[slot] == 5'(bank);
      end
      in_valid[bank] = |bank_select[bank];
      in_insert[bank] = |(bank_select[bank] & req_insert);
      in_row[bank] = '0;
      in_check[bank] = '0;
      in_data[bank] = '0;
      for (int slot = 0; slot < REQUESTS; slot++) begin
        in_row[bank] |= {8{bank_select[bank][slot]}} & req_row[slot];
        in_check[bank] |= {CHECK_W{bank_select[bank][slot]}} & req_check[slot];
        in_data[bank] |= {REF_W{bank_select[bank][slot]}} & request_data[slot];
      end
    end
  end

  // sequence the clear
  // Banks stop issuing in the cycle after table_clear, so that an insert issued in that cycle
  // finishes its write before the first clear write.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_start_q <= 1'b0;
      clear_write_q <= 1'b0;
      clear_row_q <= '0;
      clear_busy_q <= 1'b0;
    end else begin
      clear_start_q <= table_clear;
      if (clear_start_q) begin
        clear_write_q <= 1'b1;
        clear_row_q <= '0;
      end else if (clear_write_q) begin
        clear_write_q <= clear_row_q != 8'(ROWS - 1);
        clear_row_q <= clear_row_q + 8'd1;
      end
      clear_busy_q <= table_clear || clear_start_q || (clear_write_q && clear_row_q != 8'(ROWS - 1));
    end
  end

  assign clear_hold = clear_start_q || clear_write_q;
  assign table_clear_busy = clear_busy_q;

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ldm_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .in_valid    (in_valid[bank]),
      .in_insert   (in_insert[bank]),
      .in_row      (in_row[bank]),
      .in_check    (in_check[bank]),
      .in_data     (in_data[bank]),
      .clear_hold  (clear_hold),
      .clear_write (clear_write_q),
      .clear_row   (clear_row_q),
      .ram_ce      (ram_ce[bank]),
      .ram_we      (ram_we[bank]),
      .ram_addr    (ram_addr[bank]),
      .ram_wdata   (ram_wdata[bank]),
      .ram_rdata   (ram_rdata[bank]),
      .res_valid   (res_valid[bank]),
      .res_hit     (res_hit[bank]),
      .res_tag     (res_tag[bank]),
      .res_mask    (res_mask[bank]),
      .res_take    (res_take[bank]),
      .room        (tbl_room[bank]),
      .idle        (bank_idle[bank])
    );

    ldm_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[bank]),
      .we    (ram_we[bank]),
      .addr  (ram_addr[bank]),
      .wdata (ram_wdata[bank]),
      .rdata (ram_rdata[bank])
    );

    // take a held hit's positions from the macro output
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign res_ref[bank][slot] = ram_rdata[bank][(CHECK_W+REF_W)*slot +: REF_W];
    end
  end

  // reorder and dispatch
  ldm_hit_order u_order (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (req_valid),
    .req_insert      (req_insert),
    .req_pos         (req_pos),
    .req_beat        (req_beat),
    .req_tag         (req_tag),
    .req_job         (req_job),
    .smp_end_valid   (smp_end_valid),
    .smp_end_tag     (smp_end_tag),
    .smp_end_len     (smp_end_len),
    .smp_end_job     (smp_end_job),
    .smp_scan_valid  (smp_scan_valid),
    .smp_scan_pos    (smp_scan_pos),
    .smp_scan_job    (smp_scan_job),
    .bank_valid      (res_valid),
    .bank_hit        (res_hit),
    .bank_tag        (res_tag),
    .bank_mask       (res_mask),
    .bank_ref        (res_ref),
    .bank_take       (res_take),
    .dsp_valid       (dsp_valid),
    .dsp_ready       (dsp_ready),
    .dsp_t           (dsp_t),
    .dsp_beat        (dsp_beat),
    .dsp_job         (dsp_job),
    .dsp_ref         (dsp_ref),
    .dsp_mask        (dsp_mask),
    .ord_valid       (ord_valid),
    .ord_ready       (ord_ready),
    .ord_end         (ord_end),
    .ord_lane        (ord_lane),
    .ord_len         (ord_len),
    .ord_t           (ord_t),
    .ord_job         (ord_job),
    .ord_bound_valid (ord_bound_valid),
    .ord_bound       (ord_bound),
    .ord_bound_job   (ord_bound_job),
    .ord_release     (ord_release),
    .ing_beat        (ing_beat),
    .ord_hold        (ord_hold),
    .idle            (order_idle)
  );

  // report idle
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= &bank_idle && order_idle && !clear_hold && !table_clear
             && !(|req_valid) && !smp_end_valid;
    end
  end

  assign tbl_idle = idle_q;

endmodule
