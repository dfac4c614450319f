{
  "top": "hilsar_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync2.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sram.sv",
    "rtl/acq_live_in.sv",
    "rtl/acq_coef_bank.sv",
    "rtl/acq_farrow.sv",
    "rtl/acq_timing_nco.sv",
    "rtl/acq_derotator.sv",
    "rtl/acq_gardner.sv",
    "rtl/acq_loop_filter.sv",
    "rtl/acq_fll.sv",
    "rtl/acq_live_out.sv",
    "rtl/acq_snapshot.sv",
    "rtl/acq_lane_score.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_sweep_seq.sv",
    "rtl/acq_sweep.sv",
    "rtl/acq_apb.sv",
    "rtl/acq_regfile.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_clamp.sv",
    "rtl/acq_rail.sv",
    "rtl/hilsar_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_hilsar_acq",
    "files": [
      "tb/tb_hilsar_acq.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=rail",
      "+test=bist",
      "+test=sweep",
      "+test=sweep_edges",
      "+test=live_events",
      "+test=rail_off_live",
      "+test=workload",
      "+test=lock_hysteresis",
      "+test=lock_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "acq_sweep"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hilsar_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
