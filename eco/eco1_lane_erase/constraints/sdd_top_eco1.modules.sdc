# The ECO's new modules, synthesized on their own (ps)

create_clock -name core_clk -period 941 [get_ports -quiet clk]
create_clock -name ring_clk -period 10000 [get_ports -quiet ring_clk]
