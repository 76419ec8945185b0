{
  "top": "phasemeter",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x16.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/quadrant/cic_decimator.sv",
    "rtl/quadrant/config_registers.sv",
    "rtl/quadrant/despreader.sv",
    "rtl/quadrant/lock_detect.sv",
    "rtl/quadrant/loop_filter.sv",
    "rtl/quadrant/lowpass_filter.sv",
    "rtl/quadrant/mixer.sv",
    "rtl/quadrant/nco.sv",
    "rtl/quadrant/phase_detector.sv",
    "rtl/quadrant/quadrant.sv",
    "rtl/quadrant/readout_port.sv",
    "rtl/quadrant/sine_lookup.sv",
    "rtl/phasemeter/async_fifo.sv",
    "rtl/phasemeter/config_bus.sv",
    "rtl/phasemeter/config_regs.sv",
    "rtl/phasemeter/control.sv",
    "rtl/phasemeter/crc16_update.sv",
    "rtl/phasemeter/datapath.sv",
    "rtl/phasemeter/fir.sv",
    "rtl/phasemeter/fir_mac.sv",
    "rtl/phasemeter/frame_reader.sv",
    "rtl/phasemeter/framer.sv",
    "rtl/phasemeter/link_rx.sv",
    "rtl/phasemeter/link_tx.sv",
    "rtl/phasemeter/lock_sum.sv",
    "rtl/phasemeter/packet_parser.sv",
    "rtl/phasemeter/pilot_correction.sv",
    "rtl/phasemeter/readout_collect.sv",
    "rtl/phasemeter/readout_timer.sv",
    "rtl/phasemeter/response_builder.sv",
    "rtl/phasemeter/sample_distribution.sv",
    "rtl/phasemeter/sample_input.sv",
    "rtl/phasemeter/tx_packer.sv",
    "rtl/phasemeter/wavefront.sv",
    "rtl/phasemeter/phasemeter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "clk_link",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "phasemeter_tb",
    "files": [
      "tb/phasemeter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_response,response_wait",
      "+test=config",
      "+test=backpressure",
      "+test=ratio",
      "+test=frame_align",
      "+test=open_loop",
      "+test=frame_data",
      "+test=code_reads",
      "+test=wide_registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/phasemeter.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/phasemeter.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lock_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}