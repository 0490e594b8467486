# Grade case whose constraints leave no path timed into or out of the groups (ps)

create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name lane_clk0 -period 1011 [get_ports lane_clk0]
set_clock_groups -asynchronous -group core_clk -group lane_clk0

set_false_path -from [all_clocks] -to [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
