# picture of a stage's layout

set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/$::env(FLOW_STAGE).def

# cells and pins over a faint grid, without the routing layers' tracks
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
file mkdir [file dirname $::env(FLOW_IMAGE)]
save_image -resolution 0.1 $::env(FLOW_IMAGE)
