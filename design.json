{
  "top": "cib",
  "files": [
    "rtl/cib_pkg.sv",
    "rtl/cib_ecc_pkg.sv",
    "rtl/cib_clock_gate.sv",
    "rtl/cib_ram.sv",
    "rtl/cib_ecc_encoder.sv",
    "rtl/cib_ecc_decoder.sv",
    "rtl/cib_lane_decoder.sv",
    "rtl/cib_lane_framer.sv",
    "rtl/cib_lane_packer.sv",
    "rtl/cib_packet_buffer.sv",
    "rtl/cib_record_fifo.sv",
    "rtl/cib_lane_read.sv",
    "rtl/cib_lane.sv",
    "rtl/cib_sync.sv",
    "rtl/cib_tie_low.sv",
    "rtl/cib_reset.sv",
    "rtl/cib_axil_slave.sv",
    "rtl/cib_registers.sv",
    "rtl/cib_control.sv",
    "rtl/cib_order_queue.sv",
    "rtl/cib_record_prefetch.sv",
    "rtl/cib_read_engine.sv",
    "rtl/cib_crossbar.sv",
    "rtl/cib_stream_fifo.sv",
    "rtl/cib_output_stage.sv",
    "rtl/cib_egress_fifo.sv",
    "rtl/cib.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lite_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cib_tb",
    "files": [
      "tb/cib_model_pkg.sv",
      "tb/cib_stimulus_pkg.sv",
      "tb/cib_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=latency",
      "+test=mixed",
      "+test=rules",
      "+test=admission",
      "+test=ecc",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=stalls",
      "+test=zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cib_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "cib_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cib/config.mk",
    "sdc": [
      "constraints/cib.sdc"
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
