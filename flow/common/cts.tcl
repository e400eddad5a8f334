# clock trees, then setup and hold repair against them

source flow/common/setup.tcl
source flow/common/report.tcl
load_design place
load_constraints
free_scan_enable
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# trees
# Each clock is built from its own edge pin. The skew bound keeps the builder
# from spending skew on data paths, which would count against the partition's
# 60 ps.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# port budgets against the mean arrival of the built trees
set ::clock_tree_built 1
load_constraints
free_scan_enable
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
report_clock_latency
report_clock_skew
# Hold waits for the global routes. Fixed on placement wires, the link inputs
# came out some 15 ps over at FF, which cost them twice that in setup at SS,
# where they have little of the cycle.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_figures cts
save_stage cts
