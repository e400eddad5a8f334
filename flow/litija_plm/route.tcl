# litija_plm detailed route to M7, fill and the router's own checks

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/litija_plm/clocks.tcl
load_design grt
read_partition_corners
set ::clock_tree_built 1
load_constraints
free_scan_enable
set_propagated_clock [all_clocks]
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# routes
detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_core_clock route
report_worst_slack -max
report_worst_slack -min
report_figures route
report_hold_share route
save_stage route
