`verilator_config
// the clock-gate cell's model carries the kit's module name
lint_off -rule DECLFILENAME -file "*/icg_model.sv"
