# Pair constraints at the core period

create_clock -name clk -period 941 [get_ports clk]
