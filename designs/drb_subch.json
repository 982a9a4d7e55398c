{
  "top": "drb_subch",
  "files": [
    "rtl/drb_sync.sv",
    "rtl/drb_reset_sync.sv",
    "rtl/drb_clock_mux.sv",
    "rtl/drb_clock_gate.sv",
    "rtl/drb_dfi_capture.sv",
    "rtl/drb_stamp_sync.sv",
    "rtl/drb_elastic_buffer.sv",
    "rtl/drb_line_assembler.sv",
    "rtl/drb_issue_queue.sv",
    "rtl/drb_subch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drb_tb",
    "files": [
      "rtl/drb_sram_256x128.sv",
      "rtl/drb_sram_256x32.sv",
      "rtl/drb_slot_ctrl.sv",
      "rtl/drb_line_store.sv",
      "rtl/drb_return_port.sv",
      "rtl/drb_sched_if.sv",
      "rtl/drb_timestamp.sv",
      "rtl/drb_ahb_regs.sv",
      "rtl/drb_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/drb_ref_model.sv",
      "tb/drb_phy_model.sv",
      "tb/drb_scheduler.sv",
      "tb/drb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_subch0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=training",
      "+test=latency_bound",
      "+test=errors",
      "+test=rst_core",
      "+test=rst_rd",
      "+test=rst_fab",
      "+test=config",
      "+test=late_reuse",
      "+test=burst",
      "+test=overrun_probe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/drb_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/drb_subch.tcl",
    "sdc": [
      "sdc/drb_subch_func.sdc",
      "sdc/drb_subch_shift.sdc"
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
