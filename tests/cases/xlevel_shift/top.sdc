# case_shift_top, mode shift (ps, fF)

create_clock -name scan_clk -period 10000 [get_ports {core_clk ch0_clk}]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_load 1 [all_outputs]

# channel output from the clock ports, as in the block's shift constraints
set_output_delay -clock scan_clk -max 3000 [get_ports ch0_req_valid]
set_output_delay -clock scan_clk -min 0 [get_ports ch0_req_valid]
