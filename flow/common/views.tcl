# views of a placed level for the level above: abstract and one corner's timing

source flow/common/setup.tcl
load_design place

# The corners' sessions run side by side, so each writes its own copy.
set corner [string tolower $corner]
set view_sdc $build/views/[file rootname [file tail $sdc_file]].nodriver.$corner.sdc
driverless_constraints $view_sdc
load_constraints
if {[llength [all_clocks]] == 0} {
    error "views: no clock in $sdc_file"
}
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {[info exists ::env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
