{
  "top": "sched_top",
  "files": [
    "rtl/sched_sizes.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/regfile_128x64.sv",
    "rtl/slice_first_set.sv",
    "rtl/slice_round_robin.sv",
    "rtl/slice_picker.sv",
    "rtl/slice_pick_fields.sv",
    "rtl/slice_crosspick.sv",
    "rtl/slice_queues.sv",
    "rtl/slice_grant_select.sv",
    "rtl/slice_lists.sv",
    "rtl/slice_freelist.sv",
    "rtl/slice_credit.sv",
    "rtl/slice_config.sv",
    "rtl/slice_summary.sv",
    "rtl/slice_reset.sv",
    "rtl/sched_slice.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/top_reset.sv",
    "rtl/top_write_queue.sv",
    "rtl/top_enqueue.sv",
    "rtl/top_store.sv",
    "rtl/top_steering.sv",
    "rtl/top_steering_view.sv",
    "rtl/top_return.sv",
    "rtl/top_apb_bridge.sv",
    "rtl/top_registers.sv",
    "rtl/sched_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sched_tb",
    "files": [
      "tb/sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=backlog",
      "+test=latency",
      "+test=concentrated",
      "+test=stream",
      "+test=starve",
      "+test=newround",
      "+test=mixed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sched_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "sched_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/sched_top.tcl",
    "sdc": [
      "constraints/sched_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
