# power grid: M1 rails, M2 over them, upright straps that are the block's supply pins
# The straps end at the core, so that signal pins on the same layer keep the die's edge.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name block -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid block -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid block -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid block -layers [list M1 M2]
add_pdn_connect -grid block -layers [list M2 $strap_layer]
pdngen
