# case_part, mode func (ps, fF)

create_clock -name core_clk -period 60 [get_ports core_clk]

# crossings
# The path into the last register is a multicycle path here, which the flat
# session must read inside each copy.
set_multicycle_path 2 -setup -to [get_pins late_reg/D]
set_multicycle_path 1 -hold -to [get_pins late_reg/D]
