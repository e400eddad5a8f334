# targets of the flat timing check's bad case

set top case_top
set partition case_part
set cell_vts {RVT}
set partition_exceptions_heading "# crossings"
set crossing_groups {link {link_*}}
set endpoint_groups {outputs {data_out}}
set startpoint_groups {inputs {data_in}}

# Insertion and skew within a copy are set below what the case gives.
set target_insertion_ps {core_clk 20}
set target_partition_skew_ps 1
set target_level_skew_ps {core_clk 120}

set target_offset_ps 100
set offset_mode func
set offset_corner SS
set offset_tolerance_ps 5
