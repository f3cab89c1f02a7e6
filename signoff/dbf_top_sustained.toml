include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top_common.toml"]
design = "design.json"
name = "dbf_top-sustained"
patience = 3

# Analysis only, never released: the 8K60 part's sign-off layout at its sustained rate, for power
# and IR drop (--only power,ir). Its sign-off configuration and power goal stay as released; the
# goal of 96 mW is judged here on a window that the goal was not set for.
# Power window: the workload's output lines 0 to 71, each 176 beats over 351 cycles, one line
# every 384 cycles, while the line buffer is full and every line gives output. tests/cases/
# workload.expect.hex gives the first output beat in cycle 25148 and the last of those lines in
# cycle 52762, so the window is 25148 x 0.709 = 17829.932 ns to 52763 x 0.709 = 37408.967 ns
# (27,615 cycles, an input beat in every second one). scripts/power_windows.py derives these
# bounds.
[files]
synth = "build/dbf_top/synth/dbf_top.v"
def = "build/dbf_top/final/dbf_top.def"
gds = "build/dbf_top/final/dbf_top.gds"

[power]
from_ns = 17829.932
to_ns = 37408.967
