# case_top, mode func (ps, fF)

# The period is far below the paths' delay, so that setup fails across the
# partitions' edges.
create_clock -name core_clk -period 60 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_load 1 [all_outputs]
set_input_delay -clock core_clk 0 [get_ports data_in]
set_output_delay -clock core_clk 0 [get_ports data_out]
