{
  "top": "isar_sbuf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_counter.sv",
    "rtl/ingress_port.sv",
    "rtl/egress_port.sv",
    "rtl/bank_wrapper.sv",
    "rtl/regfile_wrapper.sv",
    "rtl/group_table.sv",
    "rtl/cell_allocator.sv",
    "rtl/unicast_lists.sv",
    "rtl/multicast_queue.sv",
    "rtl/scheduler.sv",
    "rtl/queue_manager.sv",
    "rtl/core_responder.sv",
    "rtl/apb_requester.sv",
    "rtl/apb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/counters.sv",
    "rtl/tap_requester.sv",
    "rtl/tap_controller.sv",
    "rtl/control.sv",
    "rtl/mbist_controller.sv",
    "rtl/isar_sbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isar_sbuf_tb",
    "files": [
      "tb/isar_sbuf_fault_pkg.sv",
      "tb/isar_sbuf_ref.sv",
      "tb/isar_sbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=permutation",
      "+test=latency",
      "+test=mcast_order",
      "+test=drops,unicast_share",
      "+test=ingress_errors,drop_counters_wrap",
      "+test=core_reset,misaligned_wrap",
      "+test=apb_tap_reset",
      "+test=apb",
      "+test=tap_mbist,mbist_share",
      "+test=model_cases",
      "+test=mbist_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/isar_sbuf_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a Multicast-Buffer ATM Switch, sections 3.2 and 5.3"
    ]
  }
}