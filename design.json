{
  "top": "raglan_einj",
  "files": [
    "rtl/einj_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/deskew_ram.sv",
    "rtl/pattern_ram.sv",
    "rtl/schedule_ram.sv",
    "rtl/lane_lock.sv",
    "rtl/deskew_pair.sv",
    "rtl/deskew_ctrl.sv",
    "rtl/lane_reorder.sv",
    "rtl/codeword_tracker.sv",
    "rtl/event_counter.sv",
    "rtl/group_map.sv",
    "rtl/event_fill.sv",
    "rtl/table_row.sv",
    "rtl/event_table.sv",
    "rtl/event_engine.sv",
    "rtl/symbol_steer.sv",
    "rtl/reg_bank.sv",
    "rtl/ring_node.sv",
    "rtl/raglan_einj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "raglan_einj_tb",
    "files": [
      "tb/einj_model.sv",
      "tb/einj_stimulus.sv",
      "tb/raglan_einj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=relock",
      "+test=interleave",
      "+test=offsets",
      "+test=stop",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=races",
      "+test=late_bound",
      "+test=table_rows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/einj_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
