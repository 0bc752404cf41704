{
  "top": "rmsc",
  "files": [
    "build/rmsc_metal2/src/rtl/rmsc_clock_gate.sv",
    "build/rmsc_metal2/src/rtl/rmsc_sync.sv",
    "build/rmsc_metal2/src/rtl/rmsc_reset_sync.sv",
    "build/rmsc_metal2/src/rtl/rmsc_lb_ram.sv",
    "build/rmsc_metal2/src/rtl/rmsc_weight_ram.sv",
    "build/rmsc_metal2/src/rtl/rmsc_pdaf_ram.sv",
    "build/rmsc_metal2/src/rtl/rmsc_frame_control.sv",
    "build/rmsc_metal2/src/rtl/rmsc_line_buffer.sv",
    "build/rmsc_metal2/src/rtl/rmsc_window.sv",
    "build/rmsc_metal2/src/rtl/rmsc_pdaf_map.sv",
    "build/rmsc_metal2/src/rtl/rmsc_gradient.sv",
    "build/rmsc_metal2/src/rtl/rmsc_estimate.sv",
    "build/rmsc_metal2/src/rtl/rmsc_classifier.sv",
    "build/rmsc_metal2/src/rtl/rmsc_cnn.sv",
    "build/rmsc_metal2/src/rtl/rmsc_ring_client.sv",
    "build/rmsc_metal2/src/rtl/rmsc_config.sv",
    "build/rmsc_metal2/src/rtl/rmsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmsc_tb",
    "files": [
      "build/rmsc_metal2/src/tb/macros/fakeram_256x128.sv",
      "build/rmsc_metal2/src/tb/macros/fakeram7_64x256.sv",
      "build/rmsc_metal2/src/tb/macros/fakeram7_128x64.sv",
      "build/rmsc_metal2/src/tb/rmsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rmsc_metal2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=flags",
      "+test=pix_reset,metal_phase +ring_ns=4.021",
      "+test=ring_reset,metal_phase +ring_ns=3.987",
      "+test=stream_load",
      "+test=commit +ring_ns=4.013",
      "+test=defaults,metal_phase",
      "+test=framing",
      "+test=ring",
      "+test=random,metal_phase +seed=1 +ring_ns=3.993",
      "+test=eco2_cnn_off,eco2_ring_off,eco2_cnn_on_next,eco2_commit_wait,eco2_reset_wait,metal_next_access,metal_phase,metal_reset_wait,metal2_status_clear,metal2_ring_reset_clear,metal2_reset_clear +ring_ns=4.013 +cases=build/rmsc_metal2/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rmsc_metal2/src/model/rmsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "blocks/rmsc/setup.tcl",
    "sdc": [
      "constraints/rmsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Advanced Bayer interpolation on FPGA: higher-order interpolation with a weighted median classifier"
    ]
  }
}