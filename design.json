{
  "top": "dbf_top",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_sram_256x256.sv",
    "rtl/dbf_sram_256x64.sv",
    "rtl/dbf_reset.sv",
    "rtl/dbf_input.sv",
    "rtl/dbf_config.sv",
    "rtl/dbf_frame_ctrl.sv",
    "rtl/dbf_classify.sv",
    "rtl/dbf_linebuf.sv",
    "rtl/dbf_window.sv",
    "rtl/dbf_recip.sv",
    "rtl/dbf_lane.sv",
    "rtl/dbf_dither.sv",
    "rtl/dbf_output.sv",
    "rtl/dbf_top.sv"
  ],
  "inc": [],
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "clocks": [{"port": "core_clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dbf_tb",
    "files": ["tb/dbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=frames", "+test=errors", "+test=reset", "+test=gaps", "+test=noconfig", "+test=classes",
      "+test=start_config"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "platform": "asap7",
  "flow": {"config": "flow/dbf_top/setup.tcl", "sdc": ["constraints/dbf_top_func.sdc"]},
  "goal": {"figure": "stripe_line_lane_cycles", "claimed": 768},
  "lineage": {"kind": "own", "documents": []}
}
