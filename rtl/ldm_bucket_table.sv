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
  localparam int GROUPS = 4;
  localparam int GROUP_BANKS = BANKS / GROUPS;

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

  logic [TAG_W-1:0]                     look_tag;
  logic                                 take_valid;
  logic [TAG_W-1:0]                     take_tag;
  logic [GROUPS-1:0][TAG_W-1:0]         group_look_q;
  logic [GROUPS-1:0]                    group_take_q;
  logic [GROUPS-1:0][TAG_W-1:0]         group_take_tag_q;

  logic [BANKS-1:0]                     own;
  logic [BANKS-1:0]                     own_hit;
  logic [BANKS-1:0][SLOTS-1:0]          own_mask;
  logic [BANKS-1:0][SLOTS-1:0][REF_W-1:0] own_ref;
  logic [GROUPS-1:0]                    group_own;
  logic [GROUPS-1:0]                    group_hit;
  logic [GROUPS-1:0][SLOTS-1:0]         group_mask;
  logic [GROUPS-1:0][SLOTS-1:0][REF_W-1:0] group_ref;
  logic [GROUPS-1:0]                    group_own_q;
  logic [GROUPS-1:0]                    group_hit_q;
  logic [GROUPS-1:0][SLOTS-1:0]         group_mask_q;
  logic [GROUPS-1:0][SLOTS-1:0][REF_W-1:0] group_ref_q;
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
  // Banks copy these registers and so stop issuing two cycles after table_clear. An insert
  // issued in the cycle before finishes its write ahead of the first clear write, and the busy
  // flag covers the copy's last write.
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
      clear_busy_q <= table_clear || clear_start_q || clear_write_q;
    end
  end

  assign clear_hold = clear_start_q || clear_write_q;
  assign table_clear_busy = clear_busy_q;

  // copy the asked and taken tags for each half row
  always_ff @(posedge clk) begin
    if (rst) begin
      group_take_q <= '0;
    end else begin
      group_take_q <= {GROUPS{take_valid}};
    end
    group_look_q <= {GROUPS{look_tag}};
    group_take_tag_q <= {GROUPS{take_tag}};
  end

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
      .look_tag    (group_look_q[bank / GROUP_BANKS]),
      .take_valid  (group_take_q[bank / GROUP_BANKS]),
      .take_tag    (group_take_tag_q[bank / GROUP_BANKS]),
      .ram_ce      (ram_ce[bank]),
      .ram_we      (ram_we[bank]),
      .ram_addr    (ram_addr[bank]),
      .ram_wdata   (ram_wdata[bank]),
      .ram_rdata   (ram_rdata[bank]),
      .own         (own[bank]),
      .own_hit     (own_hit[bank]),
      .own_mask    (own_mask[bank]),
      .own_ref     (own_ref[bank]),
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
  end

  // gather each half row's claimed result
  // At most one bank claims a tag, so an OR selects it. The register sits in the row channel,
  // between the half row and the hit order.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_own[group] = 1'b0;
      group_hit[group] = 1'b0;
      group_mask[group] = '0;
      group_ref[group] = '0;
      for (int member = 0; member < GROUP_BANKS; member++) begin
        group_own[group] |= own[GROUP_BANKS*group + member];
        group_hit[group] |= own_hit[GROUP_BANKS*group + member];
        group_mask[group] |= own_mask[GROUP_BANKS*group + member];
        group_ref[group] |= own_ref[GROUP_BANKS*group + member];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_own_q <= '0;
      group_hit_q <= '0;
    end else begin
      group_own_q <= group_own;
      group_hit_q <= group_hit;
    end
    group_mask_q <= group_mask;
    group_ref_q <= group_ref;
  end

  // reorder and dispatch
  ldm_hit_order #(
    .GROUPS(GROUPS)
  ) u_order (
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
    .look_tag        (look_tag),
    .take_valid      (take_valid),
    .take_tag        (take_tag),
    .group_own       (group_own_q),
    .group_hit       (group_hit_q),
    .group_mask      (group_mask_q),
    .group_ref       (group_ref_q),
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
  // A request on the ports counts here rather than in its bank, to keep the crossbar's
  // decode off this path.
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
