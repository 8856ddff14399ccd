{
  "top": "cocoa_trb",
  "files": [
    "rtl/trb_pkg.sv",
    "rtl/trb_sync.sv",
    "rtl/trb_reset_sync.sv",
    "rtl/trb_clock_gate.sv",
    "rtl/trb_clock_mux.sv",
    "rtl/trb_sram.sv",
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
    "rtl/trb_port.sv",
    "rtl/trb_top_ahb.sv",
    "rtl/trb_top_arbiter.sv",
    "rtl/trb_top_bank.sv",
    "rtl/trb_top_buffer.sv",
    "rtl/trb_top_control.sv",
    "rtl/trb_top_drain.sv",
    "rtl/trb_top_drain_output.sv",
    "rtl/trb_top_flush.sv",
    "rtl/trb_top_landing.sv",
    "rtl/trb_top_lanes.sv",
    "rtl/trb_top_pair.sv",
    "rtl/trb_top_time_sample.sv",
    "rtl/trb_top_timestamp.sv",
    "rtl/trb_top_write_pointer.sv",
    "rtl/cocoa_trb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trc_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "src_clk0",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "src_clk1",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "src_clk2",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "src_clk3",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "src_clk4",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "src_clk5",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "src_clk6",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "src_clk7",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ts_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "trc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "src_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cocoa_trb_tb",
    "files": [
      "tb/cocoa_trb_tb.sv",
      "sim/fakeram_256x64.sv"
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
      "+test=cases",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=wrap",
      "+test=gap_count",
      "+test=flush",
      "+test=ahb",
      "+test=stop",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "trb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cocoa_trb/config.mk",
    "sdc": [
      "constraints/cocoa_trb.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
