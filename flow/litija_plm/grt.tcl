# litija_plm global route after the clock tree, then repair on the routes' parasitics

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/litija_plm/clocks.tcl
load_design cts
read_partition_corners
set ::clock_tree_built 1
load_constraints
free_scan_enable
set_propagated_clock [all_clocks]
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment
set_wire_rc -clock -layer $clock_trunk_estimate_layer

# clock trunk on the thick layers
set block [ord::get_db_block]
set trunk [clock_trunk_nets [[$block findBTerm core_clk] getNet] $clock_trunk_min_span]
if {[llength [info commands keep_nets_on_layers]]} {
    keep_nets_on_layers [lmap net $trunk {$net getName}] $clock_trunk_layers
}

# routes
global_route -congestion_report_file $build/grt_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -digits 1
report_core_clock grt_routed

# repair, with the routes of changed nets redone
# The tree is evened out on its routes first, within the builder's skew bound.
global_route -start_incremental
if {[llength [info commands even_clock_tree]]} {
    even_clock_tree $cts_max_skew
}
repair_design
repair_timing -setup -setup_margin $setup_margin
# The partitions' channel inputs come straight from the top's ports. The hold
# that the partition's view asks there is met inside the partition, so hold
# repair passes over these pins, and the reports count them again.
set channel_inputs [get_pins {u_channel*/ch_rsp* u_channel*/ch_req_ready}]
set_false_path -hold -to $channel_inputs
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
unset_path_exceptions -hold -to $channel_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion.rpt

# The nets that the repair changed can come back from the router with long
# detours, so setup is repaired once more on the new routes. On one placement
# this took the worst end from -624 to -449 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion.rpt
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_core_clock grt
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_figures grt
report_hold_share grt
save_stage grt
