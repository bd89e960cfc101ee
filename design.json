{
  "top": "crowbar_rsq",
  "files": [
    "rtl/rsq_pkg.sv",
    "rtl/crowbar_core.sv",
    "rtl/crowbar_rsq.sv",
    "rtl/rsq_async_fifo.sv",
    "rtl/rsq_bank_port.sv",
    "rtl/rsq_clock_gate.sv",
    "rtl/rsq_clock_mux.sv",
    "rtl/rsq_clocks.sv",
    "rtl/rsq_delay_line.sv",
    "rtl/rsq_egress.sv",
    "rtl/rsq_lane.sv",
    "rtl/rsq_meta_port.sv",
    "rtl/rsq_regs.sv",
    "rtl/rsq_release.sv",
    "rtl/rsq_release_decoder.sv",
    "rtl/rsq_release_history.sv",
    "rtl/rsq_reset_sync.sv",
    "rtl/rsq_rx_fragment.sv",
    "rtl/rsq_rx_framer.sv",
    "rtl/rsq_rx_packer.sv",
    "rtl/rsq_spi.sv",
    "rtl/rsq_sram_1024x16.sv",
    "rtl/rsq_sram_1024x64.sv",
    "rtl/rsq_sync.sv",
    "rtl/rsq_xbar.sv",
    "rtl/rsq_xbar_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx0_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx1_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx2_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx3_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "crowbar_rsq_tb",
    "files": [
      "model/rsq_model_pkg.sv",
      "tb/crowbar_rsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fast_carrier",
      "+test=idle_lag",
      "+test=ready",
      "+test=resets_midfragment",
      "+test=rst_midtraffic,crc_start,pointer_unset",
      "+test=spi",
      "+test=window_edges,late_lag",
      "+test=reset_min",
      "+test=protocol",
      "+test=framing",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/crowbar_rsq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_load_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
