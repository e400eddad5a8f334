# litija_plm clock tree: one core_clk tree over both levels, then repair at SS and FF

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/litija_plm/clocks.tcl
load_design place
read_partition_corners
load_constraints
free_scan_enable
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_trunk_estimate_layer

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# SRAM clock pins off the tree
# The builder would put the twelve SRAMs on a macro branch of their own and
# clock them well before the bank registers, which costs hold buffers on every
# macro input. They are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        dict set sram_pins [$inst getName] [$pin getNet]
        $pin disconnect
    }
}

# core_clk tree
# The partitions' clock pins are sinks with the insertion that their timing
# view reports, so the trunk is balanced against the tree inside them. The
# channel clocks only cross the south band into their partition.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# SRAMs onto the tree, each beside the nearest leaf
set root [[$block findBTerm core_clk] getNet]
foreach name [dict keys $sram_pins] {
    hang_on_tree $root [$block findInst $name] clk
}
detailed_placement
global_connect

# The trunk, every long clock net that feeds no register or SRAM, is kept on
# the thick layers, whose resistance is about 60% of M4 and M5.
set trunk [clock_trunk_nets $root $clock_trunk_min_span]
puts "clock: [llength $trunk] trunk nets on $clock_trunk_layers"
if {[llength [info commands keep_nets_on_layers]]} {
    keep_nets_on_layers [lmap net $trunk {$net getName}] $clock_trunk_layers
}

# port budgets against the mean arrival of the built tree
set ::clock_tree_built 1
load_constraints
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_trunk_estimate_layer
estimate_parasitics -placement
report_core_clock cts_built

# repair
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
check_placement -verbose

# reports
estimate_parasitics -placement
report_core_clock cts
report_design_area
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_figures cts
report_hold_share cts
save_stage cts
