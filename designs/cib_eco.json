{
  "top": "cib",
  "files": [
    "build/eco/source/rtl/cib_pkg.sv",
    "build/eco/source/rtl/cib_ecc_pkg.sv",
    "build/eco/source/rtl/cib_clock_gate.sv",
    "build/eco/source/rtl/cib_ram.sv",
    "build/eco/source/rtl/cib_ecc_encoder.sv",
    "build/eco/source/rtl/cib_ecc_decoder.sv",
    "build/eco/source/rtl/cib_lane_decoder.sv",
    "build/eco/source/rtl/cib_lane_framer.sv",
    "build/eco/source/rtl/cib_lane_packer.sv",
    "build/eco/source/rtl/cib_packet_buffer.sv",
    "build/eco/source/rtl/cib_record_fifo.sv",
    "build/eco/source/rtl/cib_lane_read.sv",
    "build/eco/source/rtl/cib_lane.sv",
    "build/eco/source/rtl/cib_sync.sv",
    "build/eco/source/rtl/cib_reset.sv",
    "build/eco/source/rtl/cib_axil_slave.sv",
    "build/eco/source/rtl/cib_registers.sv",
    "build/eco/source/rtl/cib_control.sv",
    "build/eco/source/rtl/cib_order_queue.sv",
    "build/eco/source/rtl/cib_record_prefetch.sv",
    "build/eco/source/rtl/cib_read_engine.sv",
    "build/eco/source/rtl/cib_crossbar.sv",
    "build/eco/source/rtl/cib_stream_fifo.sv",
    "build/eco/source/rtl/cib_output_stage.sv",
    "build/eco/source/rtl/cib_egress_fifo.sv",
    "build/eco/source/rtl/cib.sv"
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
      "build/eco/source/tb/cib_model_pkg.sv",
      "build/eco/source/tb/cib_stimulus_pkg.sv",
      "build/eco/source/tb/cib_tb.sv"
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
  "model": "build/eco/source/tb/cib_model_pkg.sv",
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
