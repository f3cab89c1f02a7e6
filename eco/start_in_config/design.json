{
  "top": "dbf_top",
  "files": [
    "build/dbf_top/eco_src/rtl/dbf_pkg.sv",
    "build/dbf_top/eco_src/rtl/dbf_clock_gate.sv",
    "build/dbf_top/eco_src/rtl/dbf_sram_256x256.sv",
    "build/dbf_top/eco_src/rtl/dbf_sram_256x64.sv",
    "build/dbf_top/eco_src/rtl/dbf_reset.sv",
    "build/dbf_top/eco_src/rtl/dbf_input.sv",
    "build/dbf_top/eco_src/rtl/dbf_config.sv",
    "build/dbf_top/eco_src/rtl/dbf_frame_ctrl.sv",
    "build/dbf_top/eco_src/rtl/dbf_classify.sv",
    "build/dbf_top/eco_src/rtl/dbf_linebuf.sv",
    "build/dbf_top/eco_src/rtl/dbf_window.sv",
    "build/dbf_top/eco_src/rtl/dbf_recip.sv",
    "build/dbf_top/eco_src/rtl/dbf_lane.sv",
    "build/dbf_top/eco_src/rtl/dbf_dither.sv",
    "build/dbf_top/eco_src/rtl/dbf_output.sv",
    "build/dbf_top/eco_src/rtl/dbf_top.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbf_tb",
    "files": [
      "build/dbf_top/eco_src/tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dbf_top/eco_src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/dbf_top/eco_src/tests/cases",
      "+test=frames +cases=build/dbf_top/eco_src/tests/cases",
      "+test=errors +cases=build/dbf_top/eco_src/tests/cases",
      "+test=reset +cases=build/dbf_top/eco_src/tests/cases",
      "+test=gaps +cases=build/dbf_top/eco_src/tests/cases",
      "+test=noconfig +cases=build/dbf_top/eco_src/tests/cases",
      "+test=classes +cases=build/dbf_top/eco_src/tests/cases",
      "+test=start_config +cases=build/dbf_top/eco_src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dbf_top/eco_src/model/dbf_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/dbf_top/setup.tcl",
    "sdc": [
      "constraints/dbf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "stripe_line_lane_cycles",
    "claimed": 768
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}