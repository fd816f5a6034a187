{
  "top": "humenne_l1d",
  "files": [
    "rtl/humenne_l1d_pkg.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/atomic_unit.sv",
    "rtl/data_sram.sv",
    "rtl/tag_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/core_port.sv",
    "rtl/req_xbar.sv",
    "rtl/rsp_xbar.sv",
    "rtl/bank_refill_buffer.sv",
    "rtl/bank_replay_queue.sv",
    "rtl/bank_response_queue.sv",
    "rtl/bank_victim_buffer.sv",
    "rtl/bank.sv",
    "rtl/axi_manager.sv",
    "rtl/reg_block.sv",
    "rtl/humenne_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "humenne_l1d_tb",
    "files": [
      "tb/humenne_l1d_ref.sv",
      "tb/axi_memory.sv",
      "tb/humenne_l1d_tb.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_32x46.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +interleave +wstall",
      "+test=latency",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min",
      "+test=flush",
      "+test=errors",
      "+test=review_refill,response_backlog",
      "+test=review_pipeline",
      "+test=review_queues,write_ack_data,atomic_chain,w_order,hits_under_misses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/humenne_l1d_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
