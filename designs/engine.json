{
  "top": "engine",
  "files": [
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/merge/event_first.sv",
    "rtl/merge/merge.sv",
    "rtl/merge/merge_arbiter.sv",
    "rtl/merge/merge_carry_save.sv",
    "rtl/merge/merge_dispatch.sv",
    "rtl/merge/merge_hash.sv",
    "rtl/merge/merge_queue.sv",
    "rtl/merge/merge_stream.sv",
    "rtl/bank/bank.sv",
    "rtl/bank/bank_credit.sv",
    "rtl/bank/bank_decide.sv",
    "rtl/bank/bank_lookup.sv",
    "rtl/bank/bank_window.sv",
    "rtl/bank/update_wins.sv",
    "rtl/engine/clear_counter.sv",
    "rtl/engine/egress_buffer.sv",
    "rtl/engine/egress_output.sv",
    "rtl/engine/engine.sv",
    "rtl/engine/register_file.sv",
    "rtl/engine/register_port.sv",
    "rtl/engine/result_capture.sv",
    "rtl/engine/result_check.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ties",
      "+test=hot_bank",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=resets",
      "+test=registers",
      "+test=backpressure",
      "+test=forwarding",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "merge",
    "bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ]
}
