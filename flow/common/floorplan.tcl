# floorplan: outline, rows, tracks, pins, taps, power grid and scan flops

source flow/common/setup.tcl
source flow/common/scan.tcl
load_design netlist
load_constraints
run_hook

# outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# pins
source flow/common/pins.tcl
place_clock_pins
place_edge_pins

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid
source flow/common/pdn.tcl

# scan flops
swap_scan_flops

save_stage floorplan
report_design_area
