{
  "top": "sched_slice",
  "files": [
    "build/eco/rtl/sched_sizes.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/regfile_128x64.sv",
    "build/eco/rtl/slice_first_set.sv",
    "build/eco/rtl/slice_round_robin.sv",
    "build/eco/rtl/slice_picker.sv",
    "build/eco/rtl/slice_pick_fields.sv",
    "build/eco/rtl/slice_crosspick.sv",
    "build/eco/rtl/slice_queues.sv",
    "build/eco/rtl/slice_grant_select.sv",
    "build/eco/rtl/slice_lists.sv",
    "build/eco/rtl/slice_freelist.sv",
    "build/eco/rtl/slice_credit.sv",
    "build/eco/rtl/slice_config.sv",
    "build/eco/rtl/slice_summary.sv",
    "build/eco/rtl/slice_reset.sv",
    "build/eco/rtl/sched_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sched_tb",
    "files": [
      "build/eco/rtl/sync_2ff.sv",
      "build/eco/rtl/sram_256x128.sv",
      "build/eco/rtl/top_reset.sv",
      "build/eco/rtl/top_write_queue.sv",
      "build/eco/rtl/top_enqueue.sv",
      "build/eco/rtl/top_store.sv",
      "build/eco/rtl/top_steering.sv",
      "build/eco/rtl/top_steering_view.sv",
      "build/eco/rtl/top_return.sv",
      "build/eco/rtl/top_apb_bridge.sv",
      "build/eco/rtl/top_registers.sv",
      "build/eco/rtl/sched_top.sv",
      "tb/sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=sustained +revision=eco",
      "+test=backlog +revision=eco",
      "+test=latency +revision=eco",
      "+test=concentrated +revision=eco",
      "+test=stream +revision=eco",
      "+test=starve +revision=eco",
      "+test=newround +revision=eco",
      "+test=mixed +revision=eco",
      "+test=core_reset +revision=eco",
      "+test=apb_reset +revision=eco",
      "+test=config +revision=eco",
      "+test=registers +revision=eco"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sched_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/sched_slice.tcl",
    "sdc": [
      "constraints/sched_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
