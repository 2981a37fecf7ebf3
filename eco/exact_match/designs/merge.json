{
  "top": "merge",
  "files": [
    "build/eco/exact_match/src/rtl/common/clock_gate.sv",
    "build/eco/exact_match/src/rtl/common/regfile_64x64.sv",
    "build/eco/exact_match/src/rtl/merge/event_first.sv",
    "build/eco/exact_match/src/rtl/merge/merge.sv",
    "build/eco/exact_match/src/rtl/merge/merge_arbiter.sv",
    "build/eco/exact_match/src/rtl/merge/merge_carry_save.sv",
    "build/eco/exact_match/src/rtl/merge/merge_dispatch.sv",
    "build/eco/exact_match/src/rtl/merge/merge_hash.sv",
    "build/eco/exact_match/src/rtl/merge/merge_queue.sv",
    "build/eco/exact_match/src/rtl/merge/merge_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "build/eco/exact_match/src/rtl/common/sync_bit.sv",
      "build/eco/exact_match/src/rtl/common/reset_sync.sv",
      "build/eco/exact_match/src/rtl/common/sram_256x64.sv",
      "build/eco/exact_match/src/rtl/common/sram_256x128.sv",
      "build/eco/exact_match/src/rtl/bank/bank.sv",
      "build/eco/exact_match/src/rtl/bank/bank_credit.sv",
      "build/eco/exact_match/src/rtl/bank/bank_decide.sv",
      "build/eco/exact_match/src/rtl/bank/bank_lookup.sv",
      "build/eco/exact_match/src/rtl/bank/bank_window.sv",
      "build/eco/exact_match/src/rtl/bank/update_wins.sv",
      "build/eco/exact_match/src/rtl/engine/clear_counter.sv",
      "build/eco/exact_match/src/rtl/engine/egress_buffer.sv",
      "build/eco/exact_match/src/rtl/engine/egress_output.sv",
      "build/eco/exact_match/src/rtl/engine/engine.sv",
      "build/eco/exact_match/src/rtl/engine/register_file.sv",
      "build/eco/exact_match/src/rtl/engine/register_port.sv",
      "build/eco/exact_match/src/rtl/engine/result_capture.sv",
      "build/eco/exact_match/src/rtl/engine/result_check.sv",
      "build/eco/exact_match/src/tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/exact_match/src/tests/cases"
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
      "+test=exact_match"
    ],
    "instance": "dut.u_merge"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/exact_match/src/model/engine_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/merge/config.mk",
    "sdc": [
      "constraints/merge/func.sdc"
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
