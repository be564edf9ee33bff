# Clocks of the two-clock case, asynchronous to each other
create_clock -name clk_core -period 7.3 [get_ports clk]
create_clock -name clk_fe -period 9.7656 [get_ports clk_fe]
set_clock_groups -asynchronous -group clk_core -group clk_fe
set_input_delay 1.0 -clock clk_core [get_ports d]
set_output_delay 1.0 -clock clk_core [get_ports q]
