{
  "top": "ppmd_chip",
  "files": [
    "rtl/ppmd_pkg.sv",
    "rtl/ppmd_sram.sv",
    "rtl/ppmd_clock_gate.sv",
    "rtl/ppmd_clock_mux.sv",
    "rtl/ppmd_reset_mux.sv",
    "rtl/ppmd_reset_sync.sv",
    "rtl/ppmd_sync.sv",
    "rtl/hyp_window.sv",
    "rtl/hyp_multiplier.sv",
    "rtl/hyp_bank.sv",
    "rtl/hyp_lane.sv",
    "rtl/hyp_control.sv",
    "rtl/hyp_scorer.sv",
    "rtl/hyp_bist.sv",
    "rtl/hyp_partition.sv",
    "rtl/ppmd_link_rx.sv",
    "rtl/ppmd_link_fifo.sv",
    "rtl/ppmd_event_fifo.sv",
    "rtl/ppmd_registers.sv",
    "rtl/ppmd_spine_head.sv",
    "rtl/ppmd_spine_branch.sv",
    "rtl/ppmd_seed_table.sv",
    "rtl/ppmd_arbiter.sv",
    "rtl/ppmd_track_multiplier.sv",
    "rtl/ppmd_symbol_decision.sv",
    "rtl/ppmd_tracking.sv",
    "rtl/ppmd_symbol_buffers.sv",
    "rtl/ppmd_frame_builder.sv",
    "rtl/ppmd_output_link.sv",
    "rtl/ppmd_power_control.sv",
    "rtl/ppmd_bist_engine.sv",
    "rtl/ppmd_bist_control.sv",
    "rtl/ppmd_jtag_tap.sv",
    "rtl/ppmd_core.sv",
    "rtl/ppmd_chip.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "ev_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ppmd_tb",
    "files": [
      "tb/ppmd_sram_faults.sv",
      "tb/ppmd_model.sv",
      "tb/ppmd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=resets +seed=1",
      "+test=forwarding +seed=1",
      "+test=overflow +seed=1",
      "+test=intake +seed=1",
      "+test=decisions +seed=1",
      "+test=parameters +seed=1",
      "+test=bist +seed=1",
      "+test=frames +seed=1",
      "+test=restarts +seed=1",
      "+test=virus +seed=1"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "hyp_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ppmd_chip/setup.tcl",
    "sdc": [
      "constraints/ppmd_chip_func.sdc"
    ]
  },
  "inc": [],
  "more_resets": [
    {
      "port": "ev_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/interface.rst",
  "model": "tb/ppmd_model.sv",
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
