{
  "top": "dbf_lane_block",
  "files": [
    "rtl/dbf_recip.sv",
    "rtl/dbf8k/dbf_lane_block.sv"
  ],
  "inc": [],
  "macros": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": null,
  "bench": {
    "top": "dbf8k_tb",
    "files": [
      "rtl/dbf8k/dbf_pkg.sv",
      "rtl/dbf_clock_gate.sv",
      "rtl/dbf_sram_256x256.sv",
      "rtl/dbf_sram_256x64.sv",
      "rtl/dbf_reset.sv",
      "rtl/dbf_input.sv",
      "rtl/dbf_config.sv",
      "rtl/dbf_frame_ctrl.sv",
      "rtl/dbf_classify.sv",
      "rtl/dbf8k/dbf_linebuf.sv",
      "rtl/dbf8k/dbf_window.sv",
      "rtl/dbf_dither.sv",
      "rtl/dbf_output.sv",
      "rtl/dbf8k/dbf8k_top.sv",
      "tb/dbf8k_memory_models.sv",
      "tb/dbf8k_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/8k120"
    ],
    "seconds": 40,
    "instance": "dut.u_chroma_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=errors",
      "+test=reset",
      "+test=gaps",
      "+test=noconfig",
      "+test=classes",
      "+test=start_config",
      "+test=workload_8k120",
      "+test=short_line_c10",
      "+test=short_lines_write",
      "+test=short_lines_random"
    ]
  },
  "spec": "doc/specification_8k120.rst",
  "model": "model/dbf_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/dbf_lane_block/setup.tcl",
    "sdc": [
      "constraints/dbf_lane_block_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
