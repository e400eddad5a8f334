# views of a placed level for the level above: abstract and one corner's timing

source flow/common/setup.tcl
load_design place

# The timing view is written from the constraints without their drivers, since
# the model would count the clock port's driver into every arc.
set view_sdc $build/views/[file rootname [file tail $sdc_file]].nodriver.sdc
file mkdir $build/views
set in [open $sdc_file]
set out [open $view_sdc w]
foreach line [split [read $in] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $out $line
    }
}
close $in
close $out
set sdc_file $view_sdc
load_constraints
estimate_parasitics -placement

set corner [string tolower $corner]
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {[info exists ::env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
