# Lammergeier-DBF filter lane limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the lane's estimate of 12,000 synthesized cells
cells = 24000

# The lane's share of the 3% static IR drop, from its supply pins to its cells
[limits]
ir_drop_pct = 1.0

# M8 and M9 carry the chip's power grid
[routing]
top_layer = "M7"

# Core clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Core clock, scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]
