# views of a placed level for the level above: abstract and one corner's timing

source flow/common/setup.tcl
load_design place

set view_sdc $build/views/[file rootname [file tail $sdc_file]].nodriver.sdc
driverless_constraints $view_sdc
load_constraints
estimate_parasitics -placement

set corner [string tolower $corner]
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {[info exists ::env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
