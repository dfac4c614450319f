{
  "top": "hilsar_acq",
  "files": [
    "build/eco1/src/rtl/acq_pkg.sv",
    "build/eco1/src/rtl/acq_clock_gate.sv",
    "build/eco1/src/rtl/acq_sync2.sv",
    "build/eco1/src/rtl/acq_reset_sync.sv",
    "build/eco1/src/rtl/acq_sram.sv",
    "build/eco1/src/rtl/acq_live_in.sv",
    "build/eco1/src/rtl/acq_coef_bank.sv",
    "build/eco1/src/rtl/acq_farrow.sv",
    "build/eco1/src/rtl/acq_timing_nco.sv",
    "build/eco1/src/rtl/acq_derotator.sv",
    "build/eco1/src/rtl/acq_gardner.sv",
    "build/eco1/src/rtl/acq_loop_filter.sv",
    "build/eco1/src/rtl/acq_fll.sv",
    "build/eco1/src/rtl/acq_live_out.sv",
    "build/eco1/src/rtl/acq_snapshot.sv",
    "build/eco1/src/rtl/acq_lane_score.sv",
    "build/eco1/src/rtl/acq_lane.sv",
    "build/eco1/src/rtl/acq_sweep_seq.sv",
    "build/eco1/src/rtl/acq_sweep.sv",
    "build/eco1/src/rtl/acq_apb.sv",
    "build/eco1/src/rtl/acq_regfile.sv",
    "build/eco1/src/rtl/acq_mbist.sv",
    "build/eco1/src/rtl/acq_clamp.sv",
    "build/eco1/src/rtl/acq_rail.sv",
    "build/eco1/src/rtl/hilsar_acq.sv"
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
      "build/eco1/src/tb/tb_hilsar_acq.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/acq_model.py",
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
