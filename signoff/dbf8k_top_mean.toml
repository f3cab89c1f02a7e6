include = ["signoff/dbf8k_top.limits.toml", "signoff/dbf8k_top_common.toml"]
name = "dbf8k_top-mean"

# Analysis only, never released: the 8K120 mean power, with video beats in 78% of the cycles
# The window starts where signoff/dbf8k_top.toml's does (cycle 12844) and runs on into the idle
# cycles after the frame's last line until input beats fill 78% of it: 3,056 input beats in 3,918
# cycles (77.999%), cycles 12844 to 16761, 9106.396 ns to 16762 x 0.709 = 11884.258 ns. The idle
# cycles stand for the horizontal and vertical blanking of a stripe. scripts/power_windows.py
# derives these bounds.
[power]
from_ns = 9106.396
to_ns = 11884.258
