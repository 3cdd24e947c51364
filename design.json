{
  "top": "jrx_chip",
  "files": [
    "rtl/jrx_adc.sv",
    "rtl/jrx_bist_check.sv",
    "rtl/jrx_cfg.sv",
    "rtl/jrx_chip.sv",
    "rtl/jrx_clkgate.sv",
    "rtl/jrx_clkmux.sv",
    "rtl/jrx_clkmux_gf.sv",
    "rtl/jrx_clkrst.sv",
    "rtl/jrx_cmul.sv",
    "rtl/jrx_core.sv",
    "rtl/jrx_corr.sv",
    "rtl/jrx_corr_lane.sv",
    "rtl/jrx_det.sv",
    "rtl/jrx_dmd.sv",
    "rtl/jrx_fft.sv",
    "rtl/jrx_mbist.sv",
    "rtl/jrx_ofifo.sv",
    "rtl/jrx_ppf.sv",
    "rtl/jrx_pwr.sv",
    "rtl/jrx_seq.sv",
    "rtl/jrx_spi.sv",
    "rtl/jrx_sram_256x48.sv",
    "rtl/jrx_sram_256x64.sv",
    "rtl/jrx_sram_2p_512x16.sv",
    "rtl/jrx_sram_512x32.sv",
    "rtl/jrx_sram_512x64.sv",
    "rtl/jrx_sync2.sv",
    "rtl/jrx_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jrx_tb",
    "files": [
      "tb/jrx_spi_master.sv",
      "tb/jrx_adc_model.sv",
      "tb/jrx_host_reader.sv",
      "tb/jrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=spi",
      "+test=resets",
      "+test=bist",
      "+test=bist_nohost",
      "+test=disable",
      "+test=detect",
      "+test=bist_stop",
      "+test=rx_restart",
      "+test=bist_reset",
      "+test=bist_host_reset",
      "+test=det_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/jrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
