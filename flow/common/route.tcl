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

# edge registers of the link inputs
# The link leaves these registers 175.7 ps at SS, and at FF their clock comes
# some 20 ps after the ports' reference, so a hold buffer there costs setup
# that they lack. The SLVT scan flop of the same footprint needs 9 ps less
# setup time at SS and 4 ps less hold time at FF than the RVT one, and goes in
# on the wires as they stand.
if {[info exists slvt_edge_inputs]} {
    set edge_inputs [get_ports -filter "direction == input" $slvt_edge_inputs]
    set edge_registers [get_cells -of_objects [get_fanout -from $edge_inputs -endpoints_only] -filter "is_sequential"]
    set block [ord::get_db_block]
    set swapped 0
    foreach cell $edge_registers {
        set inst [$block findInst [get_full_name $cell]]
        set slvt_name [regsub {_(R|L)$} [[$inst getMaster] getName] {_SL}]
        set slvt_master [[ord::get_db] findMaster $slvt_name]
        if {$slvt_master ne "NULL" && $slvt_name ne [[$inst getMaster] getName]} {
            $inst swapMaster $slvt_master
            incr swapped
        }
    }
    puts "route: $swapped of [llength $edge_registers] link input registers now SLVT"
}

# setup and hold on the extracted wires
# Fixed on global routes, a few scan and port paths still missed hold at FF by
# up to 5 ps once the wires were extracted, so we repair them here and route
# the changed nets again. The link inputs pay for each ps of hold at FF with
# about two of setup at SS, which their SLVT edge registers now leave room for.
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
