{
  "top": "rss_chip",
  "files": [
    "rtl/rss_synchronizer.sv",
    "rtl/rss_reset_synchronizer.sv",
    "rtl/rss_clock_gate.sv",
    "rtl/rss_clock_mux.sv",
    "rtl/rss_bist_collar.sv",
    "rtl/rss_sram_512x64.sv",
    "rtl/rss_sram_512x32.sv",
    "rtl/rss_clock_reset.sv",
    "rtl/rss_spi_slave.sv",
    "rtl/rss_register_file.sv",
    "rtl/rss_bist_sequencer.sv",
    "rtl/rss_figure_port.sv",
    "rtl/rss_trapezoid_assembler.sv",
    "rtl/rss_binner.sv",
    "rtl/rss_edge_store.sv",
    "rtl/rss_bucket_heads.sv",
    "rtl/rss_stitch_list.sv",
    "rtl/rss_bucket_walker.sv",
    "rtl/rss_line_control.sv",
    "rtl/rss_sort_network.sv",
    "rtl/rss_group_buffer.sv",
    "rtl/rss_merge.sv",
    "rtl/rss_active_list.sv",
    "rtl/rss_stepper.sv",
    "rtl/rss_span_emitter.sv",
    "rtl/rss_span_port.sv",
    "rtl/rss_core.sv",
    "rtl/rss_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "fig_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rss_chip_tb",
    "files": [
      "model/rss_model_pkg.sv",
      "tb/rss_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=bands",
      "+test=limits",
      "+test=spi",
      "+test=resets",
      "+test=span_reset",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=same_cycle",
      "+test=bist_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rss_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/rss_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}