// Hash, sampler and table path of release 1.3
module lookup_path
  import ldm_pkg::*;
#(
  parameter int CONSTRUCT_POS = -1
) (
  input  logic                        clk,
  input  logic                        rst,

  // ingress port
  input  logic                        in_tvalid,
  output logic                        in_tready,
  input  logic [127:0]                in_tdata,
  input  logic [15:0]                 in_tkeep,
  input  logic                        in_tlast,
  input  logic [1:0]                  in_tuser,
  output logic                        ing_init_done,

  // hashes and flags put in place of the beat at CONSTRUCT_POS
  input  logic [16*32-1:0]            construct_hash,

  // requests, one place per beat position
  output logic [15:0]                 mon_valid,
  output logic [15:0]                 mon_insert,
  output logic [15:0][4:0]            mon_bank,
  output logic [15:0][POS_W-1:0]      mon_t,
  output logic [15:0][7:0]            mon_tag,
  output logic                        mon_end,

  // bank state
  output logic [BANKS-1:0]            bank_result,
  output logic [BANKS-1:0]            bank_hit,
  output logic [BANKS-1:0][7:0]       bank_tag,
  output logic [BANKS-1:0]            bank_take,
  output logic [BANKS-1:0]            bank_write,

  // dispatch
  output logic [LANES-1:0]            dsp_valid,
  output logic [POS_W-1:0]            dsp_t,
  output logic [SLOTS-1:0][REF_W-1:0] dsp_ref,
  output logic [SLOTS-1:0]            dsp_mask
);

  logic                 ing_valid;
  logic [127:0]         ing_data;
  logic [4:0]           ing_count;
  logic [1:0]           ing_kind;
  logic                 ing_first;
  logic                 ing_last;
  logic [POS_W-1:0]     ing_pos;
  logic [BEAT_W-1:0]    ing_beat;
  logic [ADDR_W-1:0]    cfg_ref_base;
  logic [POS_W-1:0]     cfg_ref_len;
  logic [3:0]           cfg_rate_log;
  logic [7:0]           cfg_min_match;
  logic                 smp_room;
  logic                 table_clear;
  logic                 table_clear_busy;
  logic                 mrg_job_done;
  logic                 hsh_idle;
  logic                 smp_idle;
  logic                 tbl_idle;
  logic                 tbl_quiet;
  logic                 ingress_active;
  logic                 ing_idle;

  logic                 hsh_valid;
  logic [16*32-1:0]     hsh_hash;
  logic [15:0]          hsh_sample;
  logic [1:0]           hsh_kind;
  logic                 hsh_first;
  logic                 hsh_last;
  logic [POS_W-1:0]     hsh_pos;
  logic [4:0]           hsh_count;
  logic [BEAT_W-1:0]    hsh_beat;
  logic                 construct;
  logic [16*32-1:0]     sampler_hash;
  logic [15:0]          sampler_sample;

  logic [7:0]                       req_valid;
  logic [7:0]                       req_insert;
  logic [7:0][4:0]                  req_bank;
  logic [7:0][7:0]                  req_row;
  logic [7:0][CHECK_W-1:0]          req_check;
  logic [7:0][POS_W-1:0]            req_pos;
  logic [7:0][BEAT_W-1:0]           req_beat;
  logic [7:0][TAG_W-1:0]            req_tag;
  logic [7:0][1:0]                  req_job;
  logic [BANKS-1:0]                 tbl_room;
  logic                             smp_end_valid;
  logic [TAG_W-1:0]                 smp_end_tag;
  logic [POS_W-1:0]                 smp_end_len;
  logic [1:0]                       smp_end_job;
  logic                             ord_release;
  logic                             ord_hold;
  logic                             smp_scan_valid;
  logic [POS_W-1:0]                 smp_scan_pos;
  logic [1:0]                       smp_scan_job;

  logic [BEAT_W-1:0]    dsp_beat;
  logic [1:0]           dsp_job;
  logic                 ord_valid;
  logic                 ord_end;
  logic [1:0]           ord_lane;
  logic [POS_W-1:0]     ord_len;
  logic [POS_W-1:0]     ord_t;
  logic [1:0]           ord_job;
  logic                 ord_bound_valid;
  logic [POS_W-1:0]     ord_bound;
  logic [1:0]           ord_bound_job;

  ldm_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tlast         (in_tlast),
    .in_tuser         (in_tuser),
    .ing_valid        (ing_valid),
    .ing_data         (ing_data),
    .ing_count        (ing_count),
    .ing_kind         (ing_kind),
    .ing_first        (ing_first),
    .ing_last         (ing_last),
    .ing_pos          (ing_pos),
    .ing_beat         (ing_beat),
    .cfg_ref_base     (cfg_ref_base),
    .cfg_ref_len      (cfg_ref_len),
    .cfg_rate_log     (cfg_rate_log),
    .cfg_min_match    (cfg_min_match),
    .smp_room         (smp_room),
    .lane_hold        ({LANES{ord_hold}}),
    .table_clear      (table_clear),
    .table_clear_busy (table_clear_busy),
    .axi_init_done    (1'b1),
    .mrg_job_done     (mrg_job_done),
    .hsh_idle         (hsh_idle),
    .smp_idle         (smp_idle),
    .tbl_idle         (tbl_idle),
    .lane_idle        ('1),
    .axi_idle         (1'b1),
    .mrg_idle         (1'b1),
    .ingress_active   (ingress_active),
    .ing_idle         (ing_idle),
    .ing_init_done    (ing_init_done)
  );

  ldm_gear_hash u_hash (
    .clk          (clk),
    .rst          (rst),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_count    (ing_count),
    .ing_kind     (ing_kind),
    .ing_first    (ing_first),
    .ing_last     (ing_last),
    .ing_pos      (ing_pos),
    .ing_beat     (ing_beat),
    .cfg_rate_log (cfg_rate_log),
    .hsh_valid    (hsh_valid),
    .hsh_hash     (hsh_hash),
    .hsh_sample   (hsh_sample),
    .hsh_kind     (hsh_kind),
    .hsh_first    (hsh_first),
    .hsh_last     (hsh_last),
    .hsh_pos      (hsh_pos),
    .hsh_count    (hsh_count),
    .hsh_beat     (hsh_beat),
    .hsh_idle     (hsh_idle)
  );

  // Replace one beat's hashes and flags as it leaves the hash
  assign construct = CONSTRUCT_POS >= 0 && hsh_valid && hsh_pos == POS_W'(CONSTRUCT_POS);
  assign sampler_hash = construct ? construct_hash : hsh_hash;
  assign sampler_sample = construct ? '1 : hsh_sample;

  ldm_sampler u_sampler (
    .clk            (clk),
    .rst            (rst),
    .ing_valid      (ing_valid),
    .hsh_valid      (hsh_valid),
    .hsh_hash       (sampler_hash),
    .hsh_sample     (sampler_sample),
    .hsh_kind       (hsh_kind),
    .hsh_first      (hsh_first),
    .hsh_last       (hsh_last),
    .hsh_pos        (hsh_pos),
    .hsh_count      (hsh_count),
    .hsh_beat       (hsh_beat),
    .smp_room       (smp_room),
    .req_valid      (req_valid),
    .req_insert     (req_insert),
    .req_bank       (req_bank),
    .req_row        (req_row),
    .req_check      (req_check),
    .req_pos        (req_pos),
    .req_beat       (req_beat),
    .req_tag        (req_tag),
    .req_job        (req_job),
    .tbl_room       (tbl_room),
    .smp_end_valid  (smp_end_valid),
    .smp_end_tag    (smp_end_tag),
    .smp_end_len    (smp_end_len),
    .smp_end_job    (smp_end_job),
    .ord_release    (ord_release),
    .smp_scan_valid (smp_scan_valid),
    .smp_scan_pos   (smp_scan_pos),
    .smp_scan_job   (smp_scan_job),
    .smp_idle       (smp_idle)
  );

  ldm_bucket_table u_table (
    .clk              (clk),
    .rst              (rst),
    .req_valid        (req_valid),
    .req_insert       (req_insert),
    .req_bank         (req_bank),
    .req_row          (req_row),
    .req_check        (req_check),
    .req_pos          (req_pos),
    .req_beat         (req_beat),
    .req_tag          (req_tag),
    .req_job          (req_job),
    .tbl_room         (tbl_room),
    .cfg_min_match    (cfg_min_match),
    .smp_end_valid    (smp_end_valid),
    .smp_end_tag      (smp_end_tag),
    .smp_end_len      (smp_end_len),
    .smp_end_job      (smp_end_job),
    .smp_scan_valid   (smp_scan_valid),
    .smp_scan_pos     (smp_scan_pos),
    .smp_scan_job     (smp_scan_job),
    .ord_release      (ord_release),
    .ing_beat         (ing_beat),
    .ord_hold         (ord_hold),
    .table_clear      (table_clear),
    .table_clear_busy (table_clear_busy),
    .dsp_valid        (dsp_valid),
    .dsp_ready        ('1),
    .dsp_room         ('1),
    .dsp_pending      ('0),
    .dsp_t            (dsp_t),
    .dsp_beat         (dsp_beat),
    .dsp_job          (dsp_job),
    .dsp_ref          (dsp_ref),
    .dsp_mask         (dsp_mask),
    .ord_valid        (ord_valid),
    .ord_ready        (1'b1),
    .ord_end          (ord_end),
    .ord_lane         (ord_lane),
    .ord_len          (ord_len),
    .ord_t            (ord_t),
    .ord_job          (ord_job),
    .ord_bound_valid  (ord_bound_valid),
    .ord_bound        (ord_bound),
    .ord_bound_job    (ord_bound_job),
    .tbl_quiet        (tbl_quiet),
    .tbl_idle         (tbl_idle)
  );

  // Retire a match job when its end entry leaves the order queue
  always @(posedge clk)
    mrg_job_done <= ord_valid && ord_end;

  // Spread the eight request slots over the sixteen places
  // Slot k carries position k or k + 8, with its window start on req_pos.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      mon_valid[k] = k < 8 ? req_valid[k % 8] : 1'b0;
      mon_insert[k] = req_insert[k % 8];
      mon_bank[k] = req_bank[k % 8];
      mon_tag[k] = 8'(req_tag[k % 8]);
      mon_t[k] = req_pos[k % 8];
    end
  end

  assign mon_end = smp_end_valid;

  // Read each bank's held result, its take and its insert write
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    assign bank_result[bank] = u_table.g_bank[bank].u_bank.res_valid;
    assign bank_hit[bank] = u_table.g_bank[bank].u_bank.res_hit;
    assign bank_tag[bank] = 8'(u_table.g_bank[bank].u_bank.res_tag);
    assign bank_take[bank] = u_table.g_bank[bank].u_bank.res_take;
    assign bank_write[bank] = u_table.g_bank[bank].u_bank.insert_write;
  end

endmodule
