# litija_plm placement: scan chains by location, port buffers, repair

source flow/common/setup.tcl
source flow/common/scan.tcl
load_design floorplan
load_constraints
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# chains by a first placement
global_placement -density $place_density
stitch_scan_chains

# a buffer at every port, next to its pin
# The scan enable is held by case analysis in this mode, and the buffering
# passes over constant ports, so the case is lifted while the buffers go in.
unset_case_analysis [get_ports $scan_enable]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $scan_enable]

# timing-driven placement with the chains
global_placement -density $place_density -timing_driven

# repair
# The fan-out bound gives the scan enable and the other wide nets a buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
save_stage place
