{
  "top": "rpa_top",
  "files": [
    "build/r02/src/rtl/apb_core.sv",
    "build/r02/src/rtl/apb_regs.sv",
    "build/r02/src/rtl/event_counters.sv",
    "build/r02/src/rtl/flow_table.sv",
    "build/r02/src/rtl/hdr_parse.sv",
    "build/r02/src/rtl/link_edge.sv",
    "build/r02/src/rtl/link_out.sv",
    "build/r02/src/rtl/lookup.sv",
    "build/r02/src/rtl/merge.sv",
    "build/r02/src/rtl/payload_align.sv",
    "build/r02/src/rtl/residual_cache.sv",
    "build/r02/src/rtl/residual_store.sv",
    "build/r02/src/rtl/rpa_clock_gate.sv",
    "build/r02/src/rtl/rpa_clock_mux.sv",
    "build/r02/src/rtl/rpa_cluster.sv",
    "build/r02/src/rtl/rpa_port.sv",
    "build/r02/src/rtl/rpa_reset_sync.sv",
    "build/r02/src/rtl/rpa_revision.sv",
    "build/r02/src/rtl/rpa_sram_256x128.sv",
    "build/r02/src/rtl/rpa_sram_256x34.sv",
    "build/r02/src/rtl/rpa_sync.sv",
    "build/r02/src/rtl/rpa_top.sv",
    "build/r02/src/rtl/rx_fifo.sv",
    "build/r02/src/rtl/seq_check.sv",
    "build/r02/src/rtl/word_out.sv",
    "build/r02/src/rtl/writeback.sv"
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
      "build/r02/src/tb/models/fakeram_256x128.sv",
      "build/r02/src/tb/models/fakeram7_256x34.sv",
      "build/r02/src/tb/rpa_ref_model.sv",
      "build/r02/src/tb/rpa_tb_pkg.sv",
      "build/r02/src/tb/rpa_tb.sv"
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
  "model": "build/r02/src/tb/rpa_ref_model.sv",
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
