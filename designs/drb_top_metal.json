{
  "top": "drb_top",
  "files": [
    "build/metal/source/rtl/drb_sync.sv",
    "build/metal/source/rtl/drb_reset_sync.sv",
    "build/metal/source/rtl/drb_clock_mux.sv",
    "build/metal/source/rtl/drb_clock_gate.sv",
    "build/metal/source/rtl/drb_dfi_capture.sv",
    "build/metal/source/rtl/drb_stamp_sync.sv",
    "build/metal/source/rtl/drb_elastic_buffer.sv",
    "build/metal/source/rtl/drb_line_assembler.sv",
    "build/metal/source/rtl/drb_issue_queue.sv",
    "build/metal/source/rtl/drb_subch.sv",
    "build/metal/source/rtl/drb_sram_256x128.sv",
    "build/metal/source/rtl/drb_sram_256x32.sv",
    "build/metal/source/rtl/drb_slot_ctrl.sv",
    "build/metal/source/rtl/drb_line_store.sv",
    "build/metal/source/rtl/drb_return_port.sv",
    "build/metal/source/rtl/drb_sched_if.sv",
    "build/metal/source/rtl/drb_timestamp.sv",
    "build/metal/source/rtl/drb_ahb_regs.sv",
    "build/metal/source/rtl/drb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "rd_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rd_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rd_clk2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rd_clk3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drb_tb",
    "files": [
      "build/metal/source/tb/models/fakeram_256x128.sv",
      "build/metal/source/tb/models/fakeram7_256x32.sv",
      "build/metal/source/tb/drb_ref_model.sv",
      "build/metal/source/tb/drb_phy_model.sv",
      "build/metal/source/tb/drb_scheduler.sv",
      "build/metal/source/tb/drb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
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
  "model": "build/metal/source/tb/drb_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "build/metal/source/tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "build/metal/source/tb/models/fakeram7_256x32.sv"
    },
    {
      "name": "drb_subch",
      "model": "build/metal/source/rtl/drb_subch.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/drb_top.tcl",
    "sdc": [
      "sdc/drb_top_func.sdc",
      "sdc/drb_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
