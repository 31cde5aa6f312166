{
  "top": "isar_sbuf",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/slot_counter.sv",
    "build/eco/src/rtl/ingress_port.sv",
    "build/eco/src/rtl/egress_port.sv",
    "build/eco/src/rtl/bank_wrapper.sv",
    "build/eco/src/rtl/regfile_wrapper.sv",
    "build/eco/src/rtl/group_table.sv",
    "build/eco/src/rtl/cell_allocator.sv",
    "build/eco/src/rtl/unicast_lists.sv",
    "build/eco/src/rtl/multicast_queue.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/queue_manager.sv",
    "build/eco/src/rtl/core_responder.sv",
    "build/eco/src/rtl/apb_requester.sv",
    "build/eco/src/rtl/apb_slave.sv",
    "build/eco/src/rtl/core_regs.sv",
    "build/eco/src/rtl/counters.sv",
    "build/eco/src/rtl/tap_requester.sv",
    "build/eco/src/rtl/tap_controller.sv",
    "build/eco/src/rtl/control.sv",
    "build/eco/src/rtl/mbist_controller.sv",
    "build/eco/src/rtl/isar_sbuf.sv"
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
      "build/eco/src/tb/isar_sbuf_fault_pkg.sv",
      "build/eco/src/tb/isar_sbuf_ref.sv",
      "build/eco/src/tb/isar_sbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=permutation",
      "+test=latency",
      "+test=mcast_order",
      "+test=drops",
      "+test=ingress_errors",
      "+test=core_reset",
      "+test=apb_tap_reset",
      "+test=apb",
      "+test=tap_mbist",
      "+test=model_cases",
      "+test=mbist_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/isar_sbuf_ref.sv",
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
