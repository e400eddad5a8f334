# a clock far too fast, an output without a delay and a port that is not there
create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 5 [get_ports a]
set_input_delay -clock clk 5 [get_ports b]
# a channel output and a fabric output, both missing setup at this clock
set_output_delay -clock clk 0 [get_ports {ch_out fab_out}]
