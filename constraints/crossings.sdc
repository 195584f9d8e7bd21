# Crossings between pclk and clk

# The configuration and status handshakes carry held data under a four-phase
# request and acknowledge, so a bound of one core period replaces the timing
# between the asynchronous clocks, and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The core reset is an asynchronous input that enters a two-flop synchronizer,
# so it gets a bound instead of a budget against either clock.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
