{
  "top": "ldm_top",
  "files": [
    "rtl/ldm_pkg.sv",
    "rtl/ldm_axi_read.sv",
    "rtl/ldm_bank.sv",
    "rtl/ldm_bucket_table.sv",
    "rtl/ldm_clock_gate.sv",
    "rtl/ldm_clock_reset.sv",
    "rtl/ldm_gear_hash.sv",
    "rtl/ldm_hit_order.sv",
    "rtl/ldm_ingress.sv",
    "rtl/ldm_lane.sv",
    "rtl/ldm_lane_fetch.sv",
    "rtl/ldm_lane_history.sv",
    "rtl/ldm_lane_queue.sv",
    "rtl/ldm_lane_scan.sv",
    "rtl/ldm_merge_fifo.sv",
    "rtl/ldm_merger.sv",
    "rtl/ldm_sample_pick.sv",
    "rtl/ldm_sampler.sv",
    "rtl/ldm_sensor_ctrl.sv",
    "rtl/ldm_sram_256x128.sv",
    "rtl/ldm_sram_64x256.sv",
    "rtl/ldm_sync.sv",
    "rtl/ldm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ldm_tb",
    "files": [
      "tb/ldm_tb_noc.sv",
      "tb/ldm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=idle +cases=idle",
      "+test=reset_midtraffic +cases=reset_midtraffic,reset_prefetch",
      "+test=reset_min_random +cases=reset_min_random",
      "+test=dense +cases=dense_records",
      "+test=stalls +cases=errors,records_ties,config_midstream",
      "+test=cases +cases=finding1_long_match,bucket_slots,short_of_min_match,record_chain,tag_pressure,tag_pressure_rounds,riders_mismatches,opening_while_stream,riders_fill_list,stream_alignments,held_opening_moved,ride_bursts_in_flight",
      "+test=cases +cases=finding2_two_offsets,finding4_below_base,finding4_base_256,copy_ends,lane_job_boundary,dense_pairs_255,dense_pairs_32,dense_quads_255,dense_quads_32,dense_pairs_copy,dense_quads_copy,bank24_hit_then_miss,record_behind_job_end,rider_job_reuse,rider_list_job_reuse,first_rider_lane",
      "+test=cases +cases=finding5_trim,finding12_last_byte,offset_prefix,clear_table,crowded_job_ends,job_end_zeros,bank_pressure,config_behind_match,prefetch_slverr,lane_one_job_ends,setup_behind_insert,setup_behind_insert_end,trail_other_job,ride_error_lines",
      "+test=cases +cases=four_copies,edits_1024,read_ahead,ride_along_edits,ride_along_pending,split_candidates,opening_slots,lane_queue_depth,rider_chain,inside_rider_wins,ord_hold_limit,order_fills_first,resumed_rounds,held_opening_stop",
      "+test=cases +cases=workload +noc_latency=600",
      "+test=cases +cases=workload,ride_along_pending,ord_hold_limit,dense_pairs_255,dense_pairs_32,dense_quads_255,dense_quads_32,dense_pairs_copy,dense_quads_copy,riders_mismatches,riders_fill_list,opening_while_stream,order_fills_first,stream_alignments +noc_latency=1024"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ldm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "pvt_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ldm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_match_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
