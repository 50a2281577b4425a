{
  "top": "l1d_bank",
  "files": [
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_data.sv",
    "rtl/l1d_sram_tag.sv",
    "rtl/l1d_bank_lines.sv",
    "rtl/l1d_bank_miss.sv",
    "rtl/l1d_bank.sv"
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
    "sync": true
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "rtl/l1d_sram_hist.sv",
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
      "rtl/l1d_top.sv",
      "tb/l1d_model_pkg.sv",
      "tb/l1d_tb_l2.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=prefetch",
      "+test=conflicts",
      "+test=stores,store_starve,replay_hit",
      "+test=invalidate",
      "+test=config",
      "+test=l2slow",
      "+test=reset,reset_entry",
      "+test=r1",
      "+test=r3",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_bank/settings.tcl",
    "sdc": [
      "constraints/l1d_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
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
