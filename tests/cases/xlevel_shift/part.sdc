# case_shift_part, mode shift (ps, fF)

create_clock -name scan_clk -period 10000 [get_ports {core_clk ch_clk}]

# crossings
# The case has none, so the flat session reads nothing inside the copy.
