{
  "top": "id_dict",
  "files": [
    "rtl/common/sram_256x128.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/clock_gate.sv",
    "rtl/bank/insert_write.sv",
    "rtl/bank/probe_issue.sv",
    "rtl/bank/req_queue.sv",
    "rtl/bank/row_compare.sv",
    "rtl/bank/rsp_queue.sv",
    "rtl/bank/stash.sv",
    "rtl/bank/table_clear.sv",
    "rtl/bank/tracker.sv",
    "rtl/bank/dict_bank.sv",
    "rtl/top/bank_port.sv",
    "rtl/top/bucket_buffer.sv",
    "rtl/top/id_hash.sv",
    "rtl/top/offset_sum.sv",
    "rtl/top/power_seq.sv",
    "rtl/top/repeat_queue.sv",
    "rtl/top/result_merge.sv",
    "rtl/top/scatter.sv",
    "rtl/top/stream_in.sv",
    "rtl/top/id_dict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "id_dict_tb",
    "files": [
      "tb/axis_rules.sv",
      "tb/power_rules.sv",
      "tb/id_dict_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=isolation",
      "+test=overflow",
      "+test=duplicates",
      "+test=two_windows",
      "+test=misses",
      "+test=sequence",
      "+test=backpressure",
      "+test=tracker"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dict_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "dict_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
