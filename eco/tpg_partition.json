{
  "top": "tpg_partition",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/tpg_lane_correct.v",
    "build/eco/src/rtl/tpg_lane_filter.v",
    "build/eco/src/rtl/tpg_lane_regs.v",
    "build/eco/src/rtl/tail_ram.v",
    "build/eco/src/rtl/tpg_lane_tail.v",
    "build/eco/src/rtl/tpg_lane.v",
    "build/eco/src/rtl/tpg_partition.v"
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
      "build/eco/src/rtl/accept_queue.v",
      "build/eco/src/rtl/sync2.v",
      "build/eco/src/rtl/cmd_fifo.v",
      "build/eco/src/rtl/dl_decoder.v",
      "build/eco/src/rtl/event_counter.v",
      "build/eco/src/rtl/frame_ram_32.v",
      "build/eco/src/rtl/frame_ram_64.v",
      "build/eco/src/rtl/frame_buffer.v",
      "build/eco/src/rtl/frame_command_align.v",
      "build/eco/src/rtl/frame_formatter.v",
      "build/eco/src/rtl/frame_input_stage.v",
      "build/eco/src/rtl/frame_merge4.v",
      "build/eco/src/rtl/frame_sort4.v",
      "build/eco/src/rtl/frame_sorter.v",
      "build/eco/src/rtl/reg_map.v",
      "build/eco/src/rtl/reset_sync.v",
      "build/eco/src/rtl/readout_builder.v",
      "build/eco/src/rtl/tpg_frame_path.v",
      "build/eco/src/rtl/laholm_tpg.v",
      "build/eco/src/tb/laholm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/hit_counter",
      "build/eco/cases/regress",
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
      "+cases=../../build/eco/cases/regress +test=lane_restart,lane_registers,fast_bytes,sort_slots,threshold_writes",
      "+cases=mark_errors +test=mark_errors",
      "+cases=channel_mask +test=mask_alone,mask_slots,mask_timing,mask_hits,mask_all,mask_readback,mask_reset"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/tpg_model",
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
