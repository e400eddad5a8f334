# a clock far too fast, an output without a delay and a port that is not there
create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 5 [get_ports a]
set_input_delay -clock clk 5 [get_ports b]
