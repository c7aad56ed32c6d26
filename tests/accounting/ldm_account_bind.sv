// Accounting probes in the testbench
// Every design signal that the accounting reads is named here, and nowhere else. The lanes
// are listed high lane first, for LANES = 2.
bind ldm_tb ldm_account #(
  .LANES      (2),
  .HB_W       (12),
  .HOLD_LIMIT (512 - 8)
) u_account (
  .clk                 (clk),
  .rst_n               (rst_n),

  // ingress port
  .in_tvalid           (in_tvalid),
  .in_tready           (in_tready),
  .in_tlast            (in_tlast),
  .in_tuser            (in_tuser),
  .in_tkeep            (in_tkeep),

  // ingress head
  .head_valid          (dut.u_ingress.head_valid),
  .head_data           (dut.u_ingress.data_beat),
  .head_match          (dut.u_ingress.kind == 2'd2),
  .head_take           (dut.u_ingress.take),
  .head_issue_ready    (dut.u_ingress.issue_ready),
  .head_room           (dut.u_ingress.smp_room),
  .head_hold           (dut.u_ingress.hold),

  // sampler
  .smp_valid           (dut.u_sampler.current_valid),
  .smp_complete        (dut.u_sampler.complete),
  .smp_insert          (dut.u_sampler.current_insert),
  .smp_last            (dut.u_sampler.current_last),
  .smp_pending         (dut.u_sampler.current_pending),
  .smp_bank_room       (dut.u_sampler.room),
  .smp_block           (dut.u_sampler.u_pick.block),
  .smp_outstanding     (dut.u_sampler.outstanding),
  .smp_presented       (dut.u_sampler.presented),
  .smp_release         (dut.u_sampler.ord_release),

  // hit order and merger order FIFO
  .order_busy          (dut.u_table.u_order.head_busy),
  .order_end           (dut.u_table.u_order.head_end),
  .order_found         (dut.u_table.u_order.found),
  .order_hit           (dut.u_table.u_order.found_hit),
  .order_dispatch_free (dut.u_table.u_order.dsp_free),
  .order_lane_free     (dut.u_table.u_order.lane_free),
  .lane_rider_hold     ({dut.g_lane[1].u_lane.u_queue.park_valid && dut.g_lane[1].u_lane.u_queue.list_any,
                         dut.g_lane[0].u_lane.u_queue.park_valid && dut.g_lane[0].u_lane.u_queue.list_any}),
  .order_free          (dut.u_table.u_order.ord_free),
  .order_valid         (dut.u_table.u_order.ord_valid_q),
  .order_fifo_room     (dut.u_merger.order_claimed < dut.u_merger.ORDER_COUNT_W'(dut.u_merger.ORDER_DEPTH)),
  .order_hold          (dut.u_table.u_order.hold_q),
  .order_retire        (dut.u_table.u_order.retire),

  // lane history guard: hold and the registered distance of each source
  .lane_hold           ({dut.g_lane[1].u_lane.lane_hold, dut.g_lane[0].u_lane.lane_hold}),
  .far_front           ({dut.g_lane[1].u_lane.far_scan, dut.g_lane[0].u_lane.far_scan}),
  .far_wait            ({dut.g_lane[1].u_lane.far_wait, dut.g_lane[0].u_lane.far_wait}),
  .far_offer           ({dut.g_lane[1].u_lane.far_offer, dut.g_lane[0].u_lane.far_offer}),

  // lane samples and candidates
  .lane_start          ({dut.g_lane[1].u_lane.act_start, dut.g_lane[0].u_lane.act_start}),
  .lane_ride           ({dut.g_lane[1].u_lane.act_ride, dut.g_lane[0].u_lane.act_ride}),
  .lane_opened         ({dut.g_lane[1].u_lane.act_inherit, dut.g_lane[0].u_lane.act_inherit}),
  .lane_live           ({dut.g_lane[1].u_lane.cand_live, dut.g_lane[0].u_lane.cand_live}),
  .lane_running        ({dut.g_lane[1].u_lane.u_scan.running, dut.g_lane[0].u_lane.u_scan.running}),

  // lane compare reads and what they wait for
  .lane_compare        ({dut.g_lane[1].u_lane.u_scan.q_go, dut.g_lane[0].u_lane.u_scan.q_go}),
  .lane_line_read      ({dut.g_lane[1].u_lane.u_scan.word_missing, dut.g_lane[0].u_lane.u_scan.word_missing}),
  .lane_fill           ({dut.g_lane[1].u_lane.fill_we, dut.g_lane[0].u_lane.fill_we}),
  .lane_history_read   ({dut.g_lane[1].u_lane.hist_req, dut.g_lane[0].u_lane.hist_req}),
  .lane_history_busy   ({dut.g_lane[1].u_lane.hist_busy[dut.g_lane[1].u_lane.hist_beat[0]],
                         dut.g_lane[0].u_lane.hist_busy[dut.g_lane[0].u_lane.hist_beat[0]]}),
  .step_valid          ({dut.g_lane[1].u_lane.u_scan.i1_valid, dut.g_lane[0].u_lane.u_scan.i1_valid}),
  .step_dead           ({dut.g_lane[1].u_lane.u_scan.i1_dead, dut.g_lane[0].u_lane.u_scan.i1_dead}),
  .step_need           ({dut.g_lane[1].u_lane.u_scan.i1_need, dut.g_lane[0].u_lane.u_scan.i1_need}),
  .step_landed         ({dut.g_lane[1].u_lane.u_scan.i1_avail, dut.g_lane[0].u_lane.u_scan.i1_avail}),
  .step_target         ({dut.g_lane[1].u_lane.u_scan.i1_hist, dut.g_lane[0].u_lane.u_scan.i1_hist}),
  .step_written        ({dut.g_lane[1].u_lane.u_scan.i1_written, dut.g_lane[0].u_lane.u_scan.i1_written}),

  // testbench totals
  .tb_match_cycles     (match_cycles),
  .tb_match_bytes      (match_bytes)
);
