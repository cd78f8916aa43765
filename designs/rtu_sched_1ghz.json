{
  "top": "rtu_sched",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_sched_age.sv",
    "rtl/rtu_sched_credit.sv",
    "rtl/rtu_sched_read.sv",
    "rtl/rtu_sched_done.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_sched_entry.sv",
    "rtl/rtu_sched_picker.sv",
    "rtl/rtu_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "rtu_tb",
    "files": [
      "rtl/rtu_axi_regs.sv",
      "rtl/rtu_slice_credit.sv",
      "rtl/rtu_slice_load.sv",
      "rtl/rtu_sram.sv",
      "rtl/rtu_slice_memory.sv",
      "rtl/rtu_slice_queue.sv",
      "rtl/rtu_slice_readout.sv",
      "rtl/rtu_slice.sv",
      "rtl/rtu_top_channel.sv",
      "rtl/rtu_top_event_counter.sv",
      "rtl/rtu_top_counters.sv",
      "rtl/rtu_top_dispatch.sv",
      "rtl/rtu_top_done_queue.sv",
      "rtl/rtu_top_hit_stage.sv",
      "rtl/rtu_top_link_stage.sv",
      "rtl/rtu_top_load.sv",
      "rtl/rtu_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/rtu_tb_pkg.sv",
      "tb/rtu_tb_lane.sv",
      "tb/rtu_tb_axi.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_sched",
    "plusargs": [
      "+test=workload",
      "+test=octant",
      "+test=rules",
      "+test=limit",
      "+test=load",
      "+test=parent_stall",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi_phase +axi_phase=1",
      "+test=latency",
      "+test=stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/models/fakeram_256x128.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_sched_1ghz/config.mk",
    "sdc": [
      "constraints/1ghz/rtu_sched_func.sdc"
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
