# Bank partition of the hash ID dictionary: the specification's limits.
kind = "block"
kit = "asap7"

# Twice the 21,000 estimate at 16 tracker entries.
cells = 42000

[limits]
# The partition's share of the 2.4% drop at the peak workload.
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
