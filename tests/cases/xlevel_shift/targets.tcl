# targets of the flat timing check's shift-mode bad case

set top case_shift_top
set partition case_shift_part
set cell_vts {RVT}
set partition_exceptions_heading "# crossings"
set crossing_groups {}

# The copy's channel tree is three buffers deep, so its registers are clocked
# after the output has already changed.
set shift_tree_clock_pin ch_clk
set shift_tree_outputs {ch_req_*}
