{
  "top": "trb_port",
  "files": [
    "rtl/trb_pkg.sv",
    "rtl/trb_sync.sv",
    "rtl/trb_reset_sync.sv",
    "rtl/trb_clock_gate.sv",
    "rtl/trb_clock_mux.sv",
    "rtl/trb_port_compress.sv",
    "rtl/trb_port_config.sv",
    "rtl/trb_port_counter.sv",
    "rtl/trb_port_fifo.sv",
    "rtl/trb_port_filter.sv",
    "rtl/trb_port_flush.sv",
    "rtl/trb_port_framing.sv",
    "rtl/trb_port_input.sv",
    "rtl/trb_port_packer.sv",
    "rtl/trb_port_packet.sv",
    "rtl/trb_port_restart.sv",
    "rtl/trb_port_timestamp.sv",
    "rtl/trb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "src_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "trc_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "src_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trb_port_tb",
    "files": [
      "tb/trb_port_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packer",
      "+test=compress",
      "+test=sync",
      "+test=filter",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=cfg",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/port.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/trb_port/config.mk",
    "sdc": [
      "constraints/trb_port.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
