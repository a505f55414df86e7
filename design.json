{
  "top": "genoa_lre",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_1024x8.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/pixel_fifo.v",
    "rtl/line_buffers.v",
    "rtl/hessian.v",
    "rtl/detector.v",
    "rtl/frame_control.v",
    "rtl/keypoint_table.v",
    "rtl/reference_map.v",
    "rtl/match_lane.v",
    "rtl/matcher.v",
    "rtl/booth_multiplier.v",
    "rtl/match_sampler.v",
    "rtl/affine_solver.v",
    "rtl/verify_lane.v",
    "rtl/ransac.v",
    "rtl/transform_port.v",
    "rtl/core_registers.v",
    "rtl/register_file.v",
    "rtl/ahb_slave.v",
    "rtl/genoa_lre.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pix_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "genoa_lre_tb",
    "files": [
      "tb/genoa_lre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": {
      "LANES": "16"
    },
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=draws",
      "+test=degenerate",
      "+test=bad",
      "+test=overrun",
      "+test=reset_core",
      "+test=reset_pixel",
      "+test=reset_bus",
      "+test=bus",
      "+test=output",
      "+test=bounds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/genoa_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/genoa_lre/setup.tcl",
    "sdc": [
      "constraints/genoa_lre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_post_match_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
