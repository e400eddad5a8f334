# litija_plm netlist and layout from the routed layout after its hold ECO

source flow/common/setup.tcl
load_design hold
set final $build/final
file mkdir $final

write_verilog -remove_cells $physical_cells $final/$design.v
write_def $final/$design.def
