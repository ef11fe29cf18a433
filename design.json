{
  "top": "dfs",
  "files": [
    "rtl/dfs_pkg.sv",
    "rtl/fft_twiddle_constants.sv",
    "rtl/burst_correlator.sv",
    "rtl/burst_log.sv",
    "rtl/burst_log_counter.sv",
    "rtl/channelizer.sv",
    "rtl/channelizer_booth_encode.sv",
    "rtl/channelizer_compress.sv",
    "rtl/channelizer_memory_window.sv",
    "rtl/channelizer_product_sum.sv",
    "rtl/channelizer_round.sv",
    "rtl/clock_gate.sv",
    "rtl/control_registers.sv",
    "rtl/dfs.sv",
    "rtl/fft.sv",
    "rtl/fft_stage_first.sv",
    "rtl/fft_stage_memory.sv",
    "rtl/fft_stage_shift.sv",
    "rtl/fft_twiddle_eighth.sv",
    "rtl/fft_twiddle_eighth_rows.sv",
    "rtl/fft_twiddle_fetch.sv",
    "rtl/fft_twiddle_multiplier.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/output_pipeline.sv",
    "rtl/polyphase_filter.sv",
    "rtl/pulse_detector.sv",
    "rtl/register_bridge.sv",
    "rtl/register_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/track_best.sv",
    "rtl/track_matcher.sv",
    "rtl/track_slot.sv",
    "rtl/window_confirmer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfs_tb",
    "files": [
      "tb/dfs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=blanking",
      "+test=overflow",
      "+test=confirmer",
      "+test=startup",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=spectrum",
      "+test=matcher"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 2140
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
