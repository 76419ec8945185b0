{
  "top": "quadrant",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x16.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/quadrant/cic_decimator.sv",
    "rtl/quadrant/config_registers.sv",
    "rtl/quadrant/despreader.sv",
    "rtl/quadrant/lock_detect.sv",
    "rtl/quadrant/loop_filter.sv",
    "rtl/quadrant/lowpass_filter.sv",
    "rtl/quadrant/mixer.sv",
    "rtl/quadrant/nco.sv",
    "rtl/quadrant/phase_detector.sv",
    "rtl/quadrant/readout_port.sv",
    "rtl/quadrant/sine_lookup.sv",
    "rtl/quadrant/quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quadrant_tb",
    "files": [
      "tb/quadrant_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=lock",
      "+test=ratio",
      "+test=high_ratio"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/quadrant.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quadrant.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}