# Lane partition, speed grade 2: lanes at 28.125 GBd
kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 26,000 instances
cells = 52000

# The partition's share of the 3% static drop
[limits]
ir_drop_pct = 0.5

# Signal and supply layers up to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Lane clock at 988.77 MHz, setup uncertainty 3% of the period rounded up
[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 1.0113
uncertainty_ns = [0.008, 0.031]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline of release 1.1, kept
[[goal]]
figure = "die_area_um2"
max = 7150
