# litija_plm views for the level above, one corner a session: timing model and abstract

source flow/common/setup.tcl
source flow/litija_plm/clocks.tcl
set final $build/final
set view [string tolower $corner]
read_def $final/$design.def

# constraints as the level above sees the block
# The corners' sessions run side by side, so each writes its own copy.
driverless_constraints $final/[file rootname [file tail $sdc_file]].nodriver.$view.sdc
set ::clock_tree_built 1
load_constraints
if {[llength [all_clocks]] == 0} {
    error "views: no clock in $sdc_file"
}
set_propagated_clock [all_clocks]

# The hand-off's parasitics are the sign-off's extraction of this DEF. The kit
# has one set of extraction rules, so one file serves every corner.
read_spef $final/$design.spef

# timing view, and the timing that it stands for
write_timing_model -library_name ${design}_$view $final/${design}_$view.lib
report_worst_slack -max
report_worst_slack -min
report_tns
report_core_clock views_$view

# abstract, once
if {[info exists ::env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $final/$design.lef
}
