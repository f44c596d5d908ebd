# Constraints that miss the ring clock and name a port that does not exist

create_clock -name clk -period 8.333 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports tin_dta*]
