# hand-off views of a routed level, one corner a session

source flow/common/setup.tcl
source flow/common/parasitics.tcl
load_design route
set final $build/final
set view [string tolower $corner]

# constraints as the level above sees the block
# The corners' sessions run side by side, so each writes its own copy.
driverless_constraints $final/[file rootname [file tail $sdc_file]].nodriver.$view.sdc
set ::clock_tree_built 1
load_constraints
if {[llength [all_clocks]] == 0} {
    error "final: no clock in $sdc_file"
}
set_propagated_clock [all_clocks]

# parasitics
# The kit has one set of extraction rules, so the corners' files differ only
# by the timing that each session's libraries give the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
time_extracted $final/${design}_$view.spef

# timing view
write_timing_model -library_name ${design}_$view $final/${design}_$view.lib
report_worst_slack -max
report_worst_slack -min
report_clock_latency
report_clock_skew

# abstract, netlist and layout, once
if {[info exists ::env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $final/$design.lef
    write_verilog -remove_cells $physical_cells $final/$design.v
    write_def $final/$design.def
}
