# picture of a stage's layout

set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/$::env(FLOW_STAGE).def

# cells and macros without wiring; cells need 0.25 um a pixel or less to
# show, and the picture is shrunk four times afterwards
file mkdir [file dirname $::env(FLOW_IMAGE)]
save_image -resolution 0.2125 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} \
    $::env(FLOW_IMAGE)
