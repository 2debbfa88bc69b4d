{
  "top": "l2p_merger",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/ecc_decode.v",
    "rtl/common/ram_256x128.v",
    "rtl/merger/l2p_merger.v",
    "rtl/merger/l2p_merger_axi.v",
    "rtl/merger/l2p_merger_bucket.v",
    "rtl/merger/l2p_merger_miss.v",
    "rtl/merger/l2p_merger_page.v",
    "rtl/merger/l2p_merger_ring.v",
    "rtl/merger/l2p_merger_scan.v",
    "rtl/merger/l2p_merger_slot.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2p_top_tb",
    "files": [
      "rtl/common/ecc_encode.v",
      "rtl/common/ram_64x256.v",
      "rtl/bank/l2p_bank.v",
      "rtl/bank/l2p_bank_match.v",
      "rtl/bank/l2p_bank_queue.v",
      "rtl/bank/l2p_bank_row.v",
      "rtl/bank/l2p_bank_table.v",
      "rtl/top/l2p_clock_unit.v",
      "rtl/top/l2p_counters.v",
      "rtl/top/l2p_crossbar.v",
      "rtl/top/l2p_csr.v",
      "rtl/top/l2p_front_end.v",
      "rtl/top/l2p_merge_relay.v",
      "rtl/top/l2p_passthrough.v",
      "rtl/top/l2p_top.v",
      "tb/bench_log.sv",
      "model/l2p_model.sv",
      "tb/l2p_scoreboard.sv",
      "tb/dram_slave.sv",
      "tb/csr_master.sv",
      "tb/request_driver.sv",
      "tb/response_monitor.sv",
      "tb/pass_through_checker.sv",
      "tb/l2p_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_merger",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=merge_flush",
      "+test=park",
      "+test=ecc",
      "+test=dram_error",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=counters",
      "+test=threshold",
      "+test=model_traces"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/l2p_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2p_merger/setup.tcl",
    "sdc": [
      "constraints/l2p_merger.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
