# flow settings of the bad case
set cell_vts {RVT}
set macro_lefs {}
set max_routing_layer M5
