# flow settings of the gate's bad case
set cell_vts {RVT}
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib]
