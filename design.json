{
  "top": "lme_slice",
  "files": [
    "rtl/lme_pkg.sv",
    "rtl/lme_ahb_if.sv",
    "rtl/lme_allocator.sv",
    "rtl/lme_axi_manager.sv",
    "rtl/lme_bist_collar.sv",
    "rtl/lme_bist_stage.sv",
    "rtl/lme_clock_gate.sv",
    "rtl/lme_directory.sv",
    "rtl/lme_inflight.sv",
    "rtl/lme_line_buffer.sv",
    "rtl/lme_lookup.sv",
    "rtl/lme_mbist.sv",
    "rtl/lme_outq.sv",
    "rtl/lme_regs.sv",
    "rtl/lme_reset_sync.sv",
    "rtl/lme_scheduler.sv",
    "rtl/lme_slice.sv",
    "rtl/lme_sram_256x128.sv",
    "rtl/lme_sram_256x64.sv",
    "rtl/lme_sram_64x256.sv",
    "rtl/lme_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ahb_hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lme_tb",
    "files": [
      "tb/lme_ref.sv",
      "tb/lme_tier_model.sv",
      "tb/lme_ahb_master.sv",
      "tb/lme_host_driver.sv",
      "tb/lme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=evict",
      "+test=hold",
      "+test=errors",
      "+test=mbist +fault_macro=8 +fault_word=255 +fault_bit=77 +fault_from_ns=12000",
      "+test=resets",
      "+test=regs",
      "+test=victims",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lme_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
