{
  "top": "rob_bank",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_bank.sv",
    "rtl/rob_bank_out.sv",
    "rtl/rob_bank_write.sv",
    "rtl/rob_window.sv",
    "rtl/rob_readahead.sv",
    "rtl/rob_lane.sv",
    "rtl/rob_fp32_add.sv",
    "rtl/rob_bf16_round.sv",
    "rtl/rob_sram.sv",
    "rtl/rob_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_engine_tb",
    "files": [
      "rtl/rob_alloc.sv",
      "rtl/rob_csr.sv",
      "rtl/rob_csr_counter.sv",
      "rtl/rob_egress.sv",
      "rtl/rob_engine.sv",
      "rtl/rob_ingress.sv",
      "rtl/rob_reset_sync.sv",
      "rtl/rob_rtx.sv",
      "rtl/rob_seen.sv",
      "rtl/rob_spine_merge.sv",
      "rtl/rob_spine_pipe.sv",
      "rtl/rob_xbar_check.sv",
      "rtl/rob_xbar_west.sv",
      "rtl/rob_xbar_repeater.sv",
      "rtl/rob_xbar_east.sv",
      "rtl/rob_xbar.sv",
      "tb/rob_tb_reference.sv",
      "tb/rob_tb_common.sv",
      "tb/rob_tb_sender.sv",
      "tb/rob_tb_replication.sv",
      "tb/rob_tb_scoreboard.sv",
      "tb/rob_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=n8",
      "+test=onebank",
      "+test=loss",
      "+test=edges",
      "+test=fp",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=reset_handshake",
      "+test=config",
      "+test=rtx_backpressure",
      "+test=credit_wait +with_egress_pause +with_far_timers +with_seen_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/rob_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
