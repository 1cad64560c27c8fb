{
  "top": "tpg_partition",
  "files": [
    "rtl/clock_gate.v",
    "rtl/tpg_lane_correct.v",
    "rtl/tpg_lane_filter.v",
    "rtl/tpg_lane_regs.v",
    "rtl/tail_ram.v",
    "rtl/tpg_lane_tail.v",
    "rtl/tpg_lane.v",
    "rtl/reset_stage.v",
    "rtl/tpg_partition.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "laholm_tb",
    "files": [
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
      "rtl/readout_builder.v",
      "rtl/tpg_frame_path.v",
      "rtl/laholm_tpg.v",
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
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/tpg_model",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tpg_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "size",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "XFT Upgrade Options and Studies, section 4.1"
    ]
  }
}
