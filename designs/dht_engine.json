{
  "top": "dht_engine",
  "files": [
    "rtl/common/dht_pkg.sv",
    "rtl/bank/dht_bank_pkg.sv",
    "rtl/common/dht_clock_gate.sv",
    "rtl/common/dht_sram_256x128.sv",
    "rtl/common/dht_sram_256x256.sv",
    "rtl/bank/dht_bank.sv",
    "rtl/bank/dht_bank_csr.sv",
    "rtl/bank/dht_bank_ingress.sv",
    "rtl/bank/dht_bank_input_queue.sv",
    "rtl/bank/dht_bank_queue.sv",
    "rtl/bank/dht_bank_rsp.sv",
    "rtl/bank/dht_claim.sv",
    "rtl/bank/dht_inflight.sv",
    "rtl/bank/dht_issue.sv",
    "rtl/bank/dht_pool_port.sv",
    "rtl/bank/dht_ring_rx.sv",
    "rtl/bank/dht_ring_tx.sv",
    "rtl/bank/dht_subbank.sv",
    "rtl/top/dht_collect.sv",
    "rtl/top/dht_csr.sv",
    "rtl/top/dht_dispatch.sv",
    "rtl/top/dht_engine.sv",
    "rtl/top/dht_hash.sv",
    "rtl/top/dht_ingress.sv",
    "rtl/top/dht_passthru.sv",
    "rtl/top/dht_pool.sv",
    "rtl/top/dht_reset.sv"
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
    "top": "dht_engine_tb",
    "files": [
      "tb/dht_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hot_bucket",
      "+test=reset",
      "+test=order",
      "+test=overflow",
      "+test=barrier",
      "+test=pool",
      "+test=probe_limit",
      "+test=config",
      "+test=backpressure",
      "+test=ring_wait"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dht_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "dht_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dht_engine/config.mk",
    "sdc": [
      "constraints/dht_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
