{
  "top": "rpa_port",
  "files": [
    "rtl/rpa_sync.sv",
    "rtl/rpa_reset_sync.sv",
    "rtl/rpa_clock_gate.sv",
    "rtl/rpa_clock_mux.sv",
    "rtl/rx_fifo.sv",
    "rtl/hdr_parse.sv",
    "rtl/lookup.sv",
    "rtl/payload_align.sv",
    "rtl/residual_cache.sv",
    "rtl/merge.sv",
    "rtl/writeback.sv",
    "rtl/word_out.sv",
    "rtl/rpa_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpa_tb",
    "files": [
      "rtl/apb_core.sv",
      "rtl/apb_regs.sv",
      "rtl/event_counters.sv",
      "rtl/flow_table.sv",
      "rtl/link_edge.sv",
      "rtl/link_out.sv",
      "rtl/residual_store.sv",
      "rtl/rpa_cluster.sv",
      "rtl/rpa_sram_256x128.sv",
      "rtl/rpa_sram_256x34.sv",
      "rtl/rpa_top.sv",
      "rtl/seq_check.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/rpa_ref_model.sv",
      "tb/rpa_tb_pkg.sv",
      "tb/rpa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rpa_port/func.sdc"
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
