{
  "top": "laholm_tpg",
  "files": [
    "rtl/clock_gate.v",
    "rtl/accept_queue.v",
    "rtl/sync2.v",
    "rtl/cmd_fifo.v",
    "rtl/dl_decoder.v",
    "rtl/event_counter.v",
    "rtl/frame_ram_32.v",
    "rtl/frame_ram_64.v",
    "rtl/frame_buffer.v",
    "rtl/frame_command_align.v",
    "rtl/frame_formatter.v",
    "rtl/frame_input_stage.v",
    "rtl/frame_merge4.v",
    "rtl/frame_sort4.v",
    "rtl/frame_sorter.v",
    "rtl/reg_map.v",
    "rtl/reset_sync.v",
    "rtl/reset_stage.v",
    "rtl/readout_builder.v",
    "rtl/tpg_frame_path.v",
    "rtl/tpg_lane_correct.v",
    "rtl/tpg_lane_filter.v",
    "rtl/tpg_lane_regs.v",
    "rtl/tail_ram.v",
    "rtl/tpg_lane_tail.v",
    "rtl/tpg_lane.v",
    "rtl/tpg_partition.v",
    "rtl/laholm_tpg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "clk_dl",
      "period_ns": 24.9501,
      "target_ns": 24.9501
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laholm_tb",
    "files": [
      "tb/laholm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/hit_counter",
      "tests/cases/regress",
      "tests/cases/mark_errors",
      "tests/cases/channel_mask"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rejected",
      "+test=readout_full",
      "+test=reset_core",
      "+test=reset_dl",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+2032",
      "+test=counter_reset,cmd_offset,lane_stop",
      "+test=close_pulses,counters",
      "+cases=hit_counter +test=config,hit_counting,hit_resets,hit_saturation",
      "+cases=regress +test=lane_restart,lane_registers,fast_bytes,sort_slots,threshold_writes",
      "+cases=mark_errors +test=mark_errors",
      "+cases=channel_mask +test=mask_alone,mask_slots,mask_timing,mask_hits,mask_all,mask_readback,mask_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpg_model",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tpg_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/laholm_tpg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "XFT Upgrade Options and Studies, section 4.1"
    ]
  }
}
