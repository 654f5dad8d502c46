{
  "top": "btb_hist",
  "files": [
    "rtl/btb_hist.v",
    "rtl/clock_gate.v",
    "rtl/hist_buffer.v",
    "rtl/hist_chain.v",
    "rtl/hist_fold.v",
    "rtl/hist_insert.v",
    "rtl/hist_lanes.v",
    "rtl/hist_loop.v",
    "rtl/hist_window.v",
    "rtl/sram_64x64_2p.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "longbill_btb_tb",
    "files": [
      "rtl/bank_enqueue_match.v",
      "rtl/bank_port_arbiter.v",
      "rtl/bank_recent_writes.v",
      "rtl/bank_valid_array.v",
      "rtl/bank_way_select.v",
      "rtl/bank_write_queue.v",
      "rtl/btb_bank.v",
      "rtl/longbill_btb.v",
      "rtl/sram_256x64.v",
      "rtl/top_config.v",
      "rtl/top_fold.v",
      "rtl/top_history.v",
      "rtl/top_intake.v",
      "rtl/top_lookup.v",
      "rtl/top_router.v",
      "model/btb_model.sv",
      "tb/longbill_btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset",
      "+test=drain",
      "+test=chain",
      "+test=rebuild",
      "+test=dup",
      "+test=config",
      "+test=replace",
      "+test=latency"
    ],
    "instance": "dut.u_hist"
  },
  "spec": "doc/interface.rst",
  "model": "model/btb_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/btb_hist.1ghz.func.sdc"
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