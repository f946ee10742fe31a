{
  "top": "psr_top",
  "files": [
    "rtl/psr_pkg.sv",
    "rtl/psr_fifo.sv",
    "rtl/psr_sram_256x128.sv",
    "rtl/psr_sram_256x256.sv",
    "rtl/psr_clock_gate.sv",
    "rtl/psr_sync.sv",
    "rtl/psr_ingress.sv",
    "rtl/psr_edge.sv",
    "rtl/psr_product.sv",
    "rtl/psr_align.sv",
    "rtl/psr_accum.sv",
    "rtl/psr_record.sv",
    "rtl/psr_ring.sv",
    "rtl/psr_normalize.sv",
    "rtl/psr_link.sv",
    "rtl/psr_config.sv",
    "rtl/psr_timestamp.sv",
    "rtl/psr_channel.sv",
    "rtl/psr_clock_reset.sv",
    "rtl/psr_axi_slave.sv",
    "rtl/psr_access.sv",
    "rtl/psr_merge.sv",
    "rtl/psr_hist_channel.sv",
    "rtl/psr_percentile.sv",
    "rtl/psr_hist.sv",
    "rtl/psr_trend.sv",
    "rtl/psr_relay.sv",
    "rtl/psr_irq.sv",
    "rtl/psr_timebase.sv",
    "rtl/psr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psr_tb",
    "files": [
      "tb/psr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=sync",
      "+test=pct,clear_order",
      "+test=reset",
      "+test=reset +shift=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ring",
      "+test=gaps",
      "+test=regs",
      "+test=peaks",
      "+test=order,trend_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "psr_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psr_top/config.mk",
    "sdc": [
      "constraints/psr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
