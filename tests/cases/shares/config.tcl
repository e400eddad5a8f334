# flow settings of the bad case
set cell_vts {RVT SLVT}
set macro_lefs {}
