{
  "top": "txsched",
  "files": [
    "rtl/txsched_pkg.sv",
    "rtl/txsched_bist_pkg.sv",
    "rtl/txsched.sv",
    "rtl/txsched_arb.sv",
    "rtl/txsched_arb_append.sv",
    "rtl/txsched_arb_drr.sv",
    "rtl/txsched_arb_pick.sv",
    "rtl/txsched_bank.sv",
    "rtl/txsched_bank_eval.sv",
    "rtl/txsched_bist.sv",
    "rtl/txsched_bist_collar.sv",
    "rtl/txsched_clock_gate.sv",
    "rtl/txsched_enq.sv",
    "rtl/txsched_grant.sv",
    "rtl/txsched_rate.sv",
    "rtl/txsched_reset_sync.sv",
    "rtl/txsched_ring.sv",
    "rtl/txsched_ring_master.sv",
    "rtl/txsched_ring_node.sv",
    "rtl/txsched_sram_conn.sv",
    "rtl/txsched_sram_group.sv",
    "rtl/txsched_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txsched_tb",
    "files": [
      "models/txsched_sram_fault_pkg.sv",
      "tb/txsched_tb_pkg.sv",
      "tb/txsched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist +also=bist_held",
      "+test=reset +also=head_stale",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=rate +also=rate_refresh,rate_idle",
      "+test=order +also=owed_doorbells,doorbell_before_grant",
      "+test=lists +also=owed_many,owed_merge",
      "+test=latency +also=single_connection",
      "+test=drr +also=sustained_updates,sustained_turns",
      "+test=skew +also=skew_rows,one_bank,one_bank_busy",
      "+test=ring +also=init_word"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txsched_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
