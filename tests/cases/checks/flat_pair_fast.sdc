# Pair constraints with a clock far too fast for its paths

create_clock -name clk -period 30 [get_ports clk]
set_input_delay -clock clk -max 5 [get_ports d]
set_input_delay -clock clk -min 25 [get_ports d]
set_output_delay -clock clk -max 5 [get_ports q]
set_output_delay -clock clk -min -25 [get_ports q]
