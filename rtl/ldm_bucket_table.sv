// Bucket table
module ldm_bucket_table
  import ldm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // requests from the sampler, one per beat position
  input  logic [REQUESTS-1:0]               req_valid,
  input  logic                              req_insert,
  input  logic [REQUESTS-1:0][4:0]          req_bank,
  input  logic [REQUESTS-1:0][7:0]          req_row,
  input  logic [REQUESTS-1:0][CHECK_W-1:0]  req_check,
  input  logic [REQUESTS-1:0][TAG_W-1:0]    req_tag,
  input  logic [BLOCK_W-1:0]                req_block,
  input  logic [BLOCK_W-1:0]                req_last_block,
  input  logic [BEAT_W-1:0]                 req_beat,
  input  logic [1:0]                        req_job,
  output logic [BANKS-1:0]              tbl_room,
  input  logic [7:0]                    cfg_min_match,

  // job ends and scan progress
  input  logic                          smp_end_valid,
  input  logic [TAG_W:0]                smp_end_tag,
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
  input  logic [LANES-1:0]              dsp_room,
  input  logic [LANES-1:0][$clog2(LANE_QUEUE):0] dsp_pending,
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

  output logic                          tbl_quiet,
  output logic                          tbl_idle
);

  localparam int GROUPS = 4;
  localparam int GROUP_BANKS = BANKS / GROUPS;
  localparam int PAIRS = BANKS / 2;
  localparam int GROUP_PAIRS = GROUP_BANKS / 2;
  localparam int SLOT_W = CHECK_W + REF_W;
  localparam int CLEAR_LEAD = 8;

  logic [BANKS-1:0][REQUESTS-1:0]       bank_select;
  logic [BANKS-1:0][7:0]                select_row;
  logic [BANKS-1:0][CHECK_W-1:0]        select_check;
  logic [BANKS-1:0][TAG_W-1:0]          select_tag;
  logic [BANKS-1:0][3:0]                select_offset;
  logic [BANKS-1:0][REF_W-1:0]          select_data;
  logic [BANKS-1:0]                     in_valid;
  logic [BANKS-1:0]                     in_insert;
  logic [BANKS-1:0][7:0]                in_row;
  logic [BANKS-1:0][CHECK_W-1:0]        in_check;
  logic [BANKS-1:0][REF_W-1:0]          in_data;

  logic                                 clear_start_q;
  logic                                 clear_write_q;
  logic [7:0]                           clear_row_q;
  logic                                 clear_hold;
  logic                                 clear_tail_q;
  logic                                 clear_busy_q;
  logic [GROUPS-1:0]                    group_clear_hold_q;
  logic [GROUPS-1:0]                    group_clear_write_q;
  logic [GROUPS-1:0][7:0]               group_clear_row_q;

  logic [BANKS-1:0]                     ram_ce;
  logic [BANKS-1:0]                     ram_we;
  logic [BANKS-1:0][7:0]                ram_addr;
  logic [BANKS-1:0][127:0]              ram_wdata;
  logic [BANKS-1:0][127:0]              ram_rdata;

  logic [TAG_W-1:0]                     look_tag;
  logic                                 take_valid;
  logic [TAG_W-1:0]                     take_tag;
  logic [PAIRS-1:0][TAG_W-1:0]          pair_look_q;
  logic [GROUPS-1:0]                    group_take_q;
  logic [GROUPS-1:0][TAG_W-1:0]         group_take_tag_q;
  logic [PAIRS-1:0]                     pair_take_q;
  logic [PAIRS-1:0][TAG_W-1:0]          pair_take_tag_q;

  logic [BANKS-1:0]                     own;
  logic [BANKS-1:0]                     own_hit;
  logic [BANKS-1:0][SLOTS-1:0]          own_mask;
  logic [PAIRS-1:0]                     pair_own_q;
  logic [PAIRS-1:0]                     pair_hit_q;
  logic [PAIRS-1:0][SLOTS-1:0]          pair_mask_q;
  logic [PAIRS-1:0][SLOTS-1:0][REF_W-1:0] pair_ref_q;
  logic [GROUPS-1:0]                    group_own_q;
  logic [GROUPS-1:0]                    group_hit_q;
  logic [GROUPS-1:0][SLOTS-1:0]         group_mask_q;
  logic [GROUPS-1:0][SLOTS-1:0][REF_W-1:0] group_ref_q;

  logic [BANKS-1:0]                     bank_idle;
  logic [BANKS-1:0]                     bank_free;
  logic [BANKS-1:0]                     room_q;
  logic [PAIRS-1:0]                     pair_idle_q;
  logic [GROUPS-1:0]                    group_idle_q;
  logic                                 quiet;
  logic                                 quiet_q;
  logic                                 quiet_late_q;
  logic                                 order_idle;
  logic                                 quiet_banks_q;
  logic                                 idle_q;

  // route each request to its bank
  // The sampler presents at most one request per bank in a cycle. The wires from the sampler
  // cross the table and end in a register per bank, so each bank's copy can be placed on the
  // way to its bank and only the queue's load lies behind it.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < REQUESTS; slot++) begin
        bank_select[bank][slot] = req_valid[slot] && req_bank[slot] == 5'(bank);
      end
      select_row[bank] = '0;
      select_check[bank] = '0;
      select_tag[bank] = '0;
      select_offset[bank] = '0;
      for (int slot = 0; slot < REQUESTS; slot++) begin
        select_row[bank] |= {8{bank_select[bank][slot]}} & req_row[slot];
        select_check[bank] |= {CHECK_W{bank_select[bank][slot]}} & req_check[slot];
        select_tag[bank] |= {TAG_W{bank_select[bank][slot]}} & req_tag[slot];
        select_offset[bank] |= {4{bank_select[bank][slot]}} & 4'(slot + 1);
      end
    end
  end

  // carry the position of an insert, or the tag of a lookup
  // Position 15's window start lies in the block after the others, at offset 0. A lookup's
  // upper data bits are never read.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      select_data[bank] = REF_W'({bank_select[bank][REQUESTS-1] ? req_last_block : req_block, select_offset[bank]});
      if (!req_insert) begin
        select_data[bank][TAG_W-1:0] = select_tag[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        in_valid[bank] <= |bank_select[bank];
      end
    end
  end

  // The data registers load in every cycle, so no clock-gate enable waits on the decode.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      in_insert[bank] <= req_insert && |bank_select[bank];
      in_row[bank] <= select_row[bank];
      in_check[bank] <= select_check[bank];
      in_data[bank] <= select_data[bank];
    end
  end

  // sequence the clear
  // The clear reaches the banks through a register per half row and a copy in each bank, so
  // banks stop issuing three cycles after table_clear. An insert issued in the cycle before
  // finishes its write ahead of the first clear write. The busy flag falls CLEAR_LEAD rows
  // before the end, so that a beat accepted when the port reopens sends its first request
  // to a bank one cycle after the bank's last clear write.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_start_q <= 1'b0;
      clear_write_q <= 1'b0;
      clear_row_q <= '0;
      clear_tail_q <= 1'b0;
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
      clear_tail_q <= clear_write_q;
      clear_busy_q <= table_clear || clear_start_q
                      || (clear_write_q && clear_row_q < 8'(ROWS - CLEAR_LEAD));
    end
  end

  assign clear_hold = clear_start_q || clear_write_q;
  assign table_clear_busy = clear_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_clear_hold_q <= '0;
      group_clear_write_q <= '0;
    end else begin
      group_clear_hold_q <= {GROUPS{clear_hold}};
      group_clear_write_q <= {GROUPS{clear_write_q}};
    end
    group_clear_row_q <= {GROUPS{clear_row_q}};
  end

  // copy the asked tag for each bank pair, and the taken tag for each half row
  // The asked tag crosses the table without logic and ends in a register beside each pair,
  // where each bank compares it with its held tag.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_take_q <= '0;
    end else begin
      group_take_q <= {GROUPS{take_valid}};
    end
    pair_look_q <= {PAIRS{look_tag}};
    group_take_tag_q <= {GROUPS{take_tag}};
  end

  // copy the taken tag again for each bank pair
  // The take compare and the queue's pop follow it in the bank, so it leaves a register beside
  // the pair. A result stays in its bank for these cycles, which delays only its bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_take_q <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_take_q[pair] <= group_take_q[pair / GROUP_PAIRS];
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_take_tag_q[pair] <= group_take_tag_q[pair / GROUP_PAIRS];
    end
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
      .clear_hold  (group_clear_hold_q[bank / GROUP_BANKS]),
      .clear_write (group_clear_write_q[bank / GROUP_BANKS]),
      .clear_row   (group_clear_row_q[bank / GROUP_BANKS]),
      .look_tag    (pair_look_q[bank / 2]),
      .take_valid  (pair_take_q[bank / 2]),
      .take_tag    (pair_take_tag_q[bank / 2]),
      .ram_ce      (ram_ce[bank]),
      .ram_we      (ram_we[bank]),
      .ram_addr    (ram_addr[bank]),
      .ram_wdata   (ram_wdata[bank]),
      .ram_rdata   (ram_rdata[bank]),
      .own         (own[bank]),
      .own_hit     (own_hit[bank]),
      .own_mask    (own_mask[bank]),
      .free        (bank_free[bank]),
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

  // pass the freed queue entries to the sampler
  // A second register on the way halves the wire from the far banks; the sampler only counts
  // the returns later.
  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= '0;
    end else begin
      room_q <= bank_free;
    end
  end

  assign tbl_room = room_q;

  // register each bank pair's claimed result
  // The two banks of a pair face each other across their channel, so the positions leave the
  // macro outputs into a register there. At most one bank claims a tag.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_own_q <= '0;
      pair_hit_q <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_own_q[pair] <= own[2*pair] || own[2*pair+1];
        pair_hit_q[pair] <= own_hit[2*pair] || own_hit[2*pair+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_mask_q[pair] <= own_mask[2*pair] | own_mask[2*pair+1];
      if (own_hit[2*pair] || own_hit[2*pair+1]) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (own_hit[2*pair]) begin
            pair_ref_q[pair][slot] <= ram_rdata[2*pair][SLOT_W*slot +: REF_W];
          end else begin
            pair_ref_q[pair][slot] <= ram_rdata[2*pair+1][SLOT_W*slot +: REF_W];
          end
        end
      end
    end
  end

  // gather each half row's claimed result
  always_ff @(posedge clk) begin
    if (rst) begin
      group_own_q <= '0;
      group_hit_q <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_own_q[group] <= |pair_own_q[GROUP_PAIRS*group +: GROUP_PAIRS];
        group_hit_q[group] <= |pair_hit_q[GROUP_PAIRS*group +: GROUP_PAIRS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [SLOTS-1:0]            mask;
      logic [SLOTS-1:0][REF_W-1:0] refs;
      mask = '0;
      refs = '0;
      for (int member = 0; member < GROUP_PAIRS; member++) begin
        mask |= pair_mask_q[GROUP_PAIRS*group + member];
        if (pair_hit_q[GROUP_PAIRS*group + member]) begin
          refs |= pair_ref_q[GROUP_PAIRS*group + member];
        end
      end
      group_mask_q[group] <= mask;
      group_ref_q[group] <= refs;
    end
  end

  // reorder and dispatch
  ldm_hit_order #(
    .GROUPS(GROUPS)
  ) u_order (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (req_valid),
    .req_insert      (req_insert),
    .req_tag         (req_tag),
    .req_block       (req_block),
    .req_last_block  (req_last_block),
    .req_beat        (req_beat),
    .req_job         (req_job),
    .cfg_min_match   (cfg_min_match),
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
    .dsp_room        (dsp_room),
    .dsp_pending     (dsp_pending),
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
  // The banks are gathered per pair and then per half row, so the flag reports the banks'
  // state of three cycles before. The inputs and the clear are checked in each of the last
  // three cycles, so no request can be between the samples unseen. The quiet flag leaves out
  // the hit order, whose dispatch and order registers no longer read the banks.
  assign quiet = !clear_hold && !clear_tail_q && !table_clear && !(|req_valid) && !smp_end_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_idle_q <= '0;
      group_idle_q <= '0;
      quiet_q <= 1'b0;
      quiet_late_q <= 1'b0;
      quiet_banks_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_idle_q[pair] <= bank_idle[2*pair] && bank_idle[2*pair+1]
                          && !in_valid[2*pair] && !in_valid[2*pair+1];
      end
      for (int group = 0; group < GROUPS; group++) begin
        group_idle_q[group] <= &pair_idle_q[GROUP_PAIRS*group +: GROUP_PAIRS];
      end
      quiet_q <= quiet;
      quiet_late_q <= quiet_q;
      quiet_banks_q <= &group_idle_q && quiet_late_q && quiet_q && quiet;
      idle_q <= &group_idle_q && quiet_late_q && quiet_q && quiet && order_idle;
    end
  end

  assign tbl_quiet = quiet_banks_q;
  assign tbl_idle = idle_q;

endmodule
