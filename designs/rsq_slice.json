{
  "top": "rsq_slice",
  "files": [
    "rtl/rsq_pkg.sv",
    "rtl/rsq_slice.sv",
    "rtl/rsq_slice_config.sv",
    "rtl/rsq_slice_pick.sv",
    "rtl/rsq_slice_queues.sv",
    "rtl/rsq_slice_receive.sv",
    "rtl/rsq_slice_release.sv",
    "rtl/rsq_slice_term.sv",
    "rtl/rsq_bank.sv",
    "rtl/rsq_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsq_tb",
    "files": [
      "rtl/rsq_config.sv",
      "rtl/rsq_crossbar.sv",
      "rtl/rsq_merge.sv",
      "rtl/rsq_seq_ram.sv",
      "rtl/rsq_sprayer.sv",
      "rtl/rsq_store_ram.sv",
      "rtl/rsq_top.sv",
      "rtl/rsq_tx_store.sv",
      "tb/rsq_ref.sv",
      "tb/rsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=uneven",
      "+test=reorder",
      "+test=loss",
      "+test=idle",
      "+test=resync",
      "+test=timers",
      "+test=misroute",
      "+test=credits",
      "+test=config",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rsq_ref.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsq_slice/config.mk",
    "sdc": [
      "flow/rsq_slice/rsq_slice.sdc"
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
