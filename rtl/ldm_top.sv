// Buchu-LDM top
module ldm_top
  import ldm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [1:0]   in_tuser,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arid,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic [3:0]   m_axi_rid,

  output logic         seq_tvalid,
  input  logic         seq_tready,
  output logic [127:0] seq_tdata,
  output logic         seq_tlast,

  input  logic         sw_tvalid,
  output logic         sw_tready,
  input  logic [63:0]  sw_tdata,
  input  logic         sw_tlast,

  output logic         pm_clk,
  output logic [11:0]  pm_temp,
  output logic [11:0]  pm_volt,
  output logic         pm_alarm,
  output logic         pm_valid,

  // Scan ports are connected only when the chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode
);

  // clocks and resets
  logic             rst;
  logic             sns_rst;
  logic             clk_hash;
  logic             clk_table;
  logic [LANES-1:0] clk_lane;
  logic             clk_merge;
  logic             clk_sns;

  // unit activity
  logic             ingress_active;
  logic             hsh_idle;
  logic             smp_idle;
  logic             tbl_idle;
  logic             tbl_quiet;
  logic [LANES-1:0] lane_idle;
  logic             axi_idle;
  logic             mrg_idle;
  logic             mrg_active;
  logic             merge_busy;

  // ingress beat stream and config
  logic               ing_valid;
  logic [127:0]       ing_data;
  logic [4:0]         ing_count;
  logic [1:0]         ing_kind;
  logic               ing_first;
  logic               ing_last;
  logic [POS_W-1:0]   ing_pos;
  logic [BEAT_W-1:0]  ing_beat;
  logic               ing_init_done;
  logic [ADDR_W-1:0]  cfg_ref_base;
  logic [POS_W-1:0]   cfg_ref_len;
  logic [3:0]         cfg_rate_log;
  logic [7:0]         cfg_min_match;
  logic               smp_room;
  logic [LANES-1:0]   lane_hold;
  logic               ord_hold;
  logic               table_clear;
  logic               table_clear_busy;
  logic               axi_init_done;
  logic               mrg_job_done;

  // hash to sampler
  logic               hsh_valid;
  logic [16*32-1:0]   hsh_hash;
  logic [15:0]        hsh_sample;
  logic [1:0]         hsh_kind;
  logic               hsh_first;
  logic               hsh_last;
  logic [POS_W-1:0]   hsh_pos;
  logic [4:0]         hsh_count;
  logic [BEAT_W-1:0]  hsh_beat;

  // sampler to table
  logic [REQUESTS-1:0]              req_valid;
  logic                             req_insert;
  logic [REQUESTS-1:0][4:0]         req_bank;
  logic [REQUESTS-1:0][7:0]         req_row;
  logic [REQUESTS-1:0][CHECK_W-1:0] req_check;
  logic [REQUESTS-1:0][TAG_W-1:0]   req_tag;
  logic [BLOCK_W-1:0]               req_block;
  logic [BLOCK_W-1:0]               req_last_block;
  logic [BEAT_W-1:0]                req_beat;
  logic [1:0]                       req_job;
  logic [BANKS-1:0]         tbl_room;
  logic                     smp_end_valid;
  logic [TAG_W:0]           smp_end_tag;
  logic [POS_W-1:0]         smp_end_len;
  logic [1:0]               smp_end_job;
  logic                     smp_scan_valid;
  logic [POS_W-1:0]         smp_scan_pos;
  logic [1:0]               smp_scan_job;
  logic                     ord_release;

  // table to lanes
  logic [LANES-1:0]             dsp_valid;
  logic [LANES-1:0]             dsp_ready;
  logic [LANES-1:0]             dsp_room;
  logic [LANES-1:0][$clog2(LANE_QUEUE):0] dsp_pending;
  logic [POS_W-1:0]             dsp_t;
  logic [BEAT_W-1:0]            dsp_beat;
  logic [1:0]                   dsp_job;
  logic [SLOTS-1:0][REF_W-1:0]  dsp_ref;
  logic [SLOTS-1:0]             dsp_mask;

  // table to merger
  logic               ord_valid;
  logic               ord_ready;
  logic               ord_end;
  logic [1:0]         ord_lane;
  logic [POS_W-1:0]   ord_len;
  logic [POS_W-1:0]   ord_t;
  logic [1:0]         ord_job;
  logic               ord_bound_valid;
  logic [POS_W-1:0]   ord_bound;
  logic [1:0]         ord_bound_job;

  // lanes to merger
  logic [LANES-1:0]         res_valid;
  logic [LANES-1:0]         res_ready;
  logic [LANES*2-1:0]       res_kind;
  logic [LANES*POS_W-1:0]   res_start;
  logic [LANES*POS_W-1:0]   res_end;
  logic [LANES*REF_W-1:0]   res_ref_start;
  logic [LANES-1:0]         sure_valid;
  logic [LANES*POS_W-1:0]   sure_end;
  logic [LANES*POS_W-1:0]   sure_t;
  logic [LANES*POS_W-1:0]   res_t;
  logic                     frontier_valid;
  logic [POS_W-1:0]         frontier;
  logic [1:0]               frontier_job;
  logic                     frontier_sure;
  logic [1:0]               frontier_lane;

  // lanes and read master
  logic [LANES-1:0]         lar_valid;
  logic [LANES-1:0]         lar_ready;
  logic [LANES*ADDR_W-1:0]  lar_addr;
  logic [LANES*2-1:0]       lar_len;
  logic [LANES-1:0]         lr_next;
  logic [LANES-1:0]         lr_valid;
  logic [511:0]             lr_data;
  logic                     lr_last;
  logic                     lr_err;

  // sensor
  logic        sns_start;
  logic [1:0]  sns_mode;
  logic [11:0] sns_code;
  logic        sns_done;

  // The merger must see a clock edge for every valid that arrives while
  // it is idle, because its ready outputs rise only after it sees valid.
  assign merge_busy = mrg_active | sw_tvalid | ord_valid | (|res_valid);

  ldm_clock_reset u_clock_reset (
    .clk,
    .rst_n,
    .test_mode,
    .ingress_active,
    .hash_busy(~hsh_idle | ~smp_idle),
    .table_busy(~tbl_idle),
    .lane_busy(~lane_idle),
    .merge_busy,
    .rst,
    .sns_rst,
    .clk_hash,
    .clk_table,
    .clk_lane,
    .clk_merge,
    .clk_sns
  );

  ldm_ingress u_ingress (
    .clk,
    .rst,
    .in_tvalid,
    .in_tready,
    .in_tdata,
    .in_tkeep,
    .in_tlast,
    .in_tuser,
    .ing_valid,
    .ing_data,
    .ing_count,
    .ing_kind,
    .ing_first,
    .ing_last,
    .ing_pos,
    .ing_beat,
    .cfg_ref_base,
    .cfg_ref_len,
    .cfg_rate_log,
    .cfg_min_match,
    .smp_room,
    .lane_hold(lane_hold | {LANES{ord_hold}}),
    .table_clear,
    .table_clear_busy,
    .axi_init_done,
    .mrg_job_done,
    .hsh_idle,
    .smp_idle,
    // The ingress waits on the banks alone, not on the hit order.
    .tbl_idle(tbl_quiet),
    .lane_idle,
    .axi_idle,
    .mrg_idle,
    .ingress_active,
    // The ingress clock is never gated, so its idle flag has no load here.
    /* verilator lint_off PINCONNECTEMPTY */
    .ing_idle(),
    /* verilator lint_on PINCONNECTEMPTY */
    .ing_init_done
  );

  ldm_gear_hash u_hash (
    .clk(clk_hash),
    .rst,
    .ing_valid,
    .ing_data,
    .ing_count,
    .ing_kind,
    .ing_first,
    .ing_last,
    .ing_pos,
    .ing_beat,
    .cfg_rate_log,
    .hsh_valid,
    .hsh_hash,
    .hsh_sample,
    .hsh_kind,
    .hsh_first,
    .hsh_last,
    .hsh_pos,
    .hsh_count,
    .hsh_beat,
    .hsh_idle
  );

  ldm_sampler u_sampler (
    .clk(clk_hash),
    .rst,
    .ing_valid,
    .hsh_valid,
    .hsh_hash,
    .hsh_sample,
    .hsh_kind,
    .hsh_first,
    .hsh_last,
    .hsh_pos,
    .hsh_count,
    .hsh_beat,
    .smp_room,
    .req_valid,
    .req_insert,
    .req_bank,
    .req_row,
    .req_check,
    .req_tag,
    .req_block,
    .req_last_block,
    .req_beat,
    .req_job,
    .tbl_room,
    .smp_end_valid,
    .smp_end_tag,
    .smp_end_len,
    .smp_end_job,
    .ord_release,
    .smp_scan_valid,
    .smp_scan_pos,
    .smp_scan_job,
    .smp_idle
  );

  ldm_bucket_table u_table (
    .clk(clk_table),
    .rst,
    .ing_beat,
    .ord_hold,
    .req_valid,
    .req_insert,
    .req_bank,
    .req_row,
    .req_check,
    .req_tag,
    .req_block,
    .req_last_block,
    .req_beat,
    .req_job,
    .tbl_room,
    .cfg_min_match,
    .smp_end_valid,
    .smp_end_tag,
    .smp_end_len,
    .smp_end_job,
    .smp_scan_valid,
    .smp_scan_pos,
    .smp_scan_job,
    .ord_release,
    .table_clear,
    .table_clear_busy,
    .dsp_valid,
    .dsp_ready,
    .dsp_room,
    .dsp_pending,
    .dsp_t,
    .dsp_beat,
    .dsp_job,
    .dsp_ref,
    .dsp_mask,
    .ord_valid,
    .ord_ready,
    .ord_end,
    .ord_lane,
    .ord_len,
    .ord_t,
    .ord_job,
    .ord_bound_valid,
    .ord_bound,
    .ord_bound_job,
    .tbl_quiet,
    .tbl_idle
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ldm_lane #(
      .LANE(k)
    ) u_lane (
      .clk(clk_lane[k]),
      .rst,
      .cfg_ref_base,
      .cfg_ref_len,
      .cfg_min_match,
      .ing_valid,
      .ing_data,
      .ing_count,
      .ing_kind,
      .ing_first,
      .ing_last,
      .ing_pos,
      .ing_beat,
      .dsp_valid(dsp_valid[k]),
      .dsp_ready(dsp_ready[k]),
      .dsp_room(dsp_room[k]),
      .dsp_pending(dsp_pending[k]),
      .dsp_t,
      .dsp_beat,
      .dsp_job,
      .dsp_ref,
      .dsp_mask,
      .frontier_valid,
      .frontier,
      .frontier_job,
      .frontier_sure,
      .frontier_lane,
      .res_valid(res_valid[k]),
      .res_ready(res_ready[k]),
      .res_kind(res_kind[2*k +: 2]),
      .res_start(res_start[POS_W*k +: POS_W]),
      .res_end(res_end[POS_W*k +: POS_W]),
      .res_ref_start(res_ref_start[REF_W*k +: REF_W]),
      .sure_valid(sure_valid[k]),
      .sure_end(sure_end[POS_W*k +: POS_W]),
      .sure_t(sure_t[POS_W*k +: POS_W]),
      .res_t(res_t[POS_W*k +: POS_W]),
      .lane_hold(lane_hold[k]),
      .lar_valid(lar_valid[k]),
      .lar_ready(lar_ready[k]),
      .lar_addr(lar_addr[ADDR_W*k +: ADDR_W]),
      .lar_len(lar_len[2*k +: 2]),
      .lr_next(lr_next[k]),
      .lr_valid(lr_valid[k]),
      .lr_data,
      .lr_last,
      .lr_err,
      .lane_idle(lane_idle[k])
    );
  end

  ldm_axi_read u_axi_read (
    .clk,
    .rst,
    .lar_valid,
    .lar_ready,
    .lar_addr,
    .lar_len,
    .m_axi_arvalid,
    .m_axi_arready,
    .m_axi_araddr,
    .m_axi_arlen,
    .m_axi_arsize,
    .m_axi_arburst,
    .m_axi_arid,
    .m_axi_rvalid,
    .m_axi_rready,
    .m_axi_rdata,
    .m_axi_rresp,
    .m_axi_rlast,
    .m_axi_rid,
    .lr_next,
    .lr_valid,
    .lr_data,
    .lr_last,
    .lr_err,
    .axi_init_done,
    .axi_idle
  );

  ldm_merger u_merger (
    .clk(clk_merge),
    .rst,
    .init_done(ing_init_done),
    .cfg_ref_len,
    .cfg_min_match,
    .ord_valid,
    .ord_ready,
    .ord_end,
    .ord_lane,
    .ord_len,
    .ord_t,
    .ord_job,
    .ord_bound_valid,
    .ord_bound,
    .ord_bound_job,
    .res_valid,
    .res_ready,
    .res_kind,
    .res_start,
    .res_end,
    .res_ref_start,
    .sure_valid,
    .sure_end,
    .sure_t,
    .res_t,
    .frontier_valid,
    .frontier,
    .frontier_job,
    .frontier_sure,
    .frontier_lane,
    .sw_tvalid,
    .sw_tready,
    .sw_tdata,
    .sw_tlast,
    .seq_tvalid,
    .seq_tready,
    .seq_tdata,
    .seq_tlast,
    .mrg_job_done,
    .mrg_idle,
    .mrg_active
  );

  ldm_sensor_ctrl u_sensor_ctrl (
    .clk(clk_sns),
    .rst(sns_rst),
    .sns_start,
    .sns_mode,
    .sns_code,
    .sns_done,
    .pm_temp,
    .pm_volt,
    .pm_alarm,
    .pm_valid
  );

  pvt_sensor u_sensor (
    .clk(clk_sns),
    .start(sns_start),
    .mode(sns_mode),
    .code(sns_code),
    .done(sns_done)
  );

  // Forward the sensor clock
  assign pm_clk = clk_sns;

  // Tie off the scan outputs
  assign scan_out = '0;

endmodule
