{
  "top": "l1d_top",
  "files": [
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_data.sv",
    "rtl/l1d_sram_tag.sv",
    "rtl/l1d_sram_hist.sv",
    "rtl/l1d_bank_lines.sv",
    "rtl/l1d_bank_miss.sv",
    "rtl/l1d_bank.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_reset_reg.sv",
    "rtl/l1d_ingress.sv",
    "rtl/l1d_xbar_alloc.sv",
    "rtl/l1d_return_mux.sv",
    "rtl/l1d_l2_req.sv",
    "rtl/l1d_fill.sv",
    "rtl/l1d_config.sv",
    "rtl/l1d_art_evict.sv",
    "rtl/l1d_art.sv",
    "rtl/l1d_hist_train_queue.sv",
    "rtl/l1d_hist.sv",
    "rtl/l1d_prefetch.sv",
    "rtl/l1d_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "tb/l1d_model_pkg.sv",
      "tb/l1d_tb_l2.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=prefetch",
      "+test=conflicts",
      "+test=stores,store_starve,replay_hit",
      "+test=invalidate",
      "+test=config",
      "+test=l2slow",
      "+test=reset,reset_entry,reset_fetch",
      "+test=r1",
      "+test=r3",
      "+test=returns",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l1d_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "l1d_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_top/settings.tcl",
    "sdc": [
      "constraints/l1d_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
