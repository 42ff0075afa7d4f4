{
  "top": "dte",
  "files": [
    "rtl/dte_pkg.sv",
    "rtl/dte.sv",
    "rtl/encoder.sv",
    "rtl/lane.sv",
    "rtl/lane_compare.sv",
    "rtl/lane_message.sv",
    "rtl/lane_queue.sv",
    "rtl/merge_arbiter.sv",
    "rtl/merge_crossbar.sv",
    "rtl/stop_control.sv",
    "rtl/trace_buffer.sv",
    "rtl/packer.sv",
    "rtl/burst_fifo.sv",
    "rtl/sram_128x64.sv",
    "rtl/async_fifo.sv",
    "rtl/atb_master.sv",
    "rtl/axil_slave.sv",
    "rtl/config_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "clk_atb",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "atb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dte_tb",
    "files": [
      "tb/dte_tb_pkg.sv",
      "tb/record_driver.sv",
      "tb/axi_driver.sv",
      "tb/atb_sink.sv",
      "tb/dte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=one_hart",
      "+test=sync",
      "+test=flush_stop,stop_again",
      "+test=stall_idle",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_atb,flush_atb_reset,flush_atb_traffic,stop_atb_reset,marked_atb_reset",
      "+test=reset_all",
      "+test=config",
      "+test=pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dte_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
