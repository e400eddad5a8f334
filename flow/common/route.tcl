# detailed route, fill and the router's own checks

source flow/common/setup.tcl
source flow/common/parasitics.tcl
source flow/common/report.tcl
load_design grt
set ::clock_tree_built 1
load_constraints
free_scan_enable
set_propagated_clock [all_clocks]
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# routes
detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# setup and hold on the extracted wires
# Fixed on global routes, a few scan and port paths still missed hold at FF by
# up to 5 ps once the wires were extracted, so we repair them here and route
# the changed nets again. The margin is smaller than before routing, because
# the link inputs pay for each ps of hold at FF with about two of setup at SS.
# The repair times the nets that it changes on estimates, and its first round
# here can end with its setup changes taken back, so a second round on the new
# wires takes up what the first one left.
foreach round {1 2} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    time_extracted $build/route_extracted.spef
    report_worst_slack -max
    report_worst_slack -min
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing; it
# runs to show that.
check_antennas

# fill: every gap in the rows, so that wells and rails run through
filler_placement $fill_cells
global_connect
check_placement -verbose

# reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
time_extracted $build/route_extracted.spef
report_worst_slack -max
report_worst_slack -min
report_figures route
save_stage route
