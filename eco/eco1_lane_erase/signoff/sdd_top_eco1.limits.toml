# Top level after its first ECO: the same limits as the top
kind = "block"
kit = "asap7"

# Ceiling at twice the top's own estimate of 16,000 instances
cells = 32000

# The top's share of the 3% static drop
[limits]
ir_drop_pct = 2.5

# Signals up to M7, power up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Core clock at 1.0625 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9411
uncertainty_ns = [0.008, 0.028]

# Lane clocks at 933.84 MHz
[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 1.0708
uncertainty_ns = [0.008, 0.032]

# Register ring at 100 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Lane inputs
[[timing.port]]
name = ["lane*_symbols", "lane*_valid", "lane*_frame_start"]
modes = ["func"]
input_ns = [0.05, 0.48]

# LLR bus
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.38]

# Register ring ports
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads of neighbouring blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Outline around the four partitions and the bank columns, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 55900

# Symbols a core cycle in the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 25.0
