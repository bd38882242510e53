{
  "top": "trk_part",
  "files": [
    "build/lp/src/rtl/trk_pkg.sv",
    "build/lp/src/rtl/trk_filter_pkg.sv",
    "build/lp/src/rtl/trk_mem_1024x64.sv",
    "build/lp/src/rtl/trk_sram_512x64.sv",
    "build/lp/src/rtl/trk_clock_gate.sv",
    "build/lp/src/rtl/trk_sync.sv",
    "build/lp/src/rtl/trk_reset_sync.sv",
    "build/lp/src/rtl/trk_filter.sv",
    "build/lp/src/rtl/trk_filter_stage_reg.sv",
    "build/lp/src/rtl/trk_mac_lane.sv",
    "build/lp/src/rtl/trk_part.sv",
    "build/lp/src/rtl/trk_part_cfg.sv",
    "build/lp/src/rtl/trk_part_fifo.sv",
    "build/lp/src/rtl/trk_part_memport.sv",
    "build/lp/src/rtl/trk_part_queue.sv",
    "build/lp/src/rtl/trk_part_seq.sv",
    "build/lp/src/rtl/trk_recip_seed.sv",
    "build/lp/src/rtl/trk_trig_table.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trk_tb",
    "files": [
      "build/lp/src/rtl/trk_apb_bridge.sv",
      "build/lp/src/rtl/trk_apb_target.sv",
      "build/lp/src/rtl/trk_axi_read.sv",
      "build/lp/src/rtl/trk_chan_access.sv",
      "build/lp/src/rtl/trk_merge.sv",
      "build/lp/src/rtl/trk_obs_buffers.sv",
      "build/lp/src/rtl/trk_obs_writer.sv",
      "build/lp/src/rtl/trk_profiles.sv",
      "build/lp/src/rtl/trk_regs.sv",
      "build/lp/src/rtl/trk_router.sv",
      "build/lp/src/rtl/trk_top.sv",
      "build/lp/src/tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 120,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=epoch"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/trk_part.mk",
    "sdc": [
      "constraints/trk_part.func.sdc",
      "constraints/trk_part.shift.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/trk_model.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
