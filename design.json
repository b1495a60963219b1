{
  "top": "liger_rfi",
  "files": [
    "rtl/liger_rfi_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/bin_reorder.sv",
    "rtl/clock_gate.sv",
    "rtl/compare_exchange.sv",
    "rtl/config_sync.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_circular_delay.sv",
    "rtl/fft_delay_line.sv",
    "rtl/fft_sdf.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle8.sv",
    "rtl/fft_twiddle_rom128.sv",
    "rtl/fft_twiddle_rom32.sv",
    "rtl/fft_twiddle_rom512.sv",
    "rtl/fft_twiddle_rom8.sv",
    "rtl/flagger.sv",
    "rtl/history_banks.sv",
    "rtl/input_framer.sv",
    "rtl/liger_rfi.sv",
    "rtl/log_fraction_table.sv",
    "rtl/log_power.sv",
    "rtl/median25.sv",
    "rtl/median25_stage.sv",
    "rtl/overlap_add.sv",
    "rtl/reset_sync.sv",
    "rtl/south_frame_control.sv",
    "rtl/south_window.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/status_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/window_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "liger_rfi_tb",
    "files": [
      "tb/liger_rfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=bursts",
      "+test=edges",
      "+test=toggle",
      "+test=interval",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_min",
      "+test=ahb",
      "+test=cadence"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/liger_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
