# litija_plm hand-off from the routed layout after its hold ECO, one corner a session

source flow/common/setup.tcl
source flow/common/parasitics.tcl
source flow/common/report.tcl
source flow/litija_plm/clocks.tcl
load_design hold
set final $build/final
set view [string tolower $corner]
file mkdir $final

# constraints
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
run_hook

# parasitics
# One set of extraction rules serves every corner, so the corners' files hold
# the same wires, and each session times them with its own libraries.
# The routes still hold the router's shorts, which stop a full extraction, so
# the wires are extracted for timing alone, without coupling capacitance, and
# each short is only a warning.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
time_extracted $final/${design}_$view.spef

# timing on the extracted wires
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_core_clock final_$view

# netlist and layout, once
if {[info exists ::env(FLOW_WRITE_LAYOUT)]} {
    write_verilog -remove_cells $physical_cells $final/$design.v
    write_def $final/$design.def
}
