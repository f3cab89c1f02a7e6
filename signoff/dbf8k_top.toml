include = ["signoff/dbf8k_top.limits.toml", "signoff/dbf8k_top_common.toml"]

# Power window: the sustained 8K120 stream of workload_8k120
# Input lines 0 to 63 of the frame only fill the line buffer. From input line 64 on the buffer is
# full and every line gives output: output lines 0 to 15, each 176 beats, one line every 192
# cycles, while the input runs at one beat a cycle without a gap. tests/cases/8k120/
# workload_8k120.expect.hex gives the first output beat of these lines in cycle 12844 and the last
# in cycle 15899. The bench's cycle c lasts from c x 0.709 ns to the rising edge at (c + 1) x 0.709
# ns, so the window is 12844 x 0.709 = 9106.396 ns to 15900 x 0.709 = 11273.100 ns: 3,056 cycles,
# an input beat in each, 2,816 output beats. scripts/power_windows.py derives these bounds.
[power]
from_ns = 9106.396
to_ns = 11273.100

# Power at TT in the sustained window, the figure that the power recovery reached (release 2.0 gave
# 151.3 mW in this window; runs/dbf8k_power_recovery.rst)
[[goal]]
figure = "power_mw"
max = 135.3
