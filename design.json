{
  "top": "cobh_dte",
  "files": [
    "rtl/dte_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_128x64.sv",
    "rtl/dte_clocks.sv",
    "rtl/dte_ingress.sv",
    "rtl/dte_dict.sv",
    "rtl/dte_queue.sv",
    "rtl/dte_format.sv",
    "rtl/dte_packer.sv",
    "rtl/dte_lane.sv",
    "rtl/dte_fifo.sv",
    "rtl/dte_out.sv",
    "rtl/dte_debug.sv",
    "rtl/cobh_dte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "port": "trace_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dbg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cobh_dte_tb",
    "files": [
      "tb/dte_tb_pkg.sv",
      "tb/cobh_dte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=issue_rate,byte_ranks",
      "+test=stall",
      "+test=overflow",
      "+test=filters",
      "+test=enable",
      "+test=disable_skid",
      "+test=sequences",
      "+test=resets",
      "+test=reset_together",
      "+test=div_sync",
      "+test=ahb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dte_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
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
