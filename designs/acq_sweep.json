{
  "top": "acq_sweep",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram.sv",
    "rtl/acq_farrow.sv",
    "rtl/acq_timing_nco.sv",
    "rtl/acq_gardner.sv",
    "rtl/acq_loop_filter.sv",
    "rtl/acq_snapshot.sv",
    "rtl/acq_lane_score.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_sweep_seq.sv",
    "rtl/acq_sweep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_acq_sweep",
    "files": [
      "tb/tb_acq_sweep.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=bist_port",
      "+test=bist_march",
      "+test=registers",
      "+test=capture",
      "+test=sweep",
      "+test=sweep_edges",
      "+test=abort",
      "+test=reset",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/acq_sweep_func.sdc"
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
