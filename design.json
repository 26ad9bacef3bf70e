{
  "top": "rpa_top",
  "files": [
    "rtl/apb_core.sv",
    "rtl/apb_regs.sv",
    "rtl/event_counters.sv",
    "rtl/flow_table.sv",
    "rtl/hdr_parse.sv",
    "rtl/link_edge.sv",
    "rtl/link_out.sv",
    "rtl/lookup.sv",
    "rtl/merge.sv",
    "rtl/payload_align.sv",
    "rtl/residual_cache.sv",
    "rtl/residual_store.sv",
    "rtl/rpa_clock_gate.sv",
    "rtl/rpa_clock_mux.sv",
    "rtl/rpa_cluster.sv",
    "rtl/rpa_port.sv",
    "rtl/rpa_reset_sync.sv",
    "rtl/rpa_revision.sv",
    "rtl/rpa_sram_256x128.sv",
    "rtl/rpa_sram_256x34.sv",
    "rtl/rpa_sync.sv",
    "rtl/rpa_top.sv",
    "rtl/rx_fifo.sv",
    "rtl/seq_check.sv",
    "rtl/word_out.sv",
    "rtl/writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx1_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx2_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx3_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpa_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/rpa_ref_model.sv",
      "tb/rpa_tb_pkg.sv",
      "tb/rpa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=min_flows",
      "+test=headers",
      "+test=credit_starve",
      "+test=ip_alternate",
      "+test=tlast",
      "+test=restart",
      "+test=resets",
      "+test=reset_sweep",
      "+test=counters",
      "+test=table_collide",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rpa_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "rpa_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rpa_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_accept_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
