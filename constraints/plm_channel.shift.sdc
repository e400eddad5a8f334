# plm_channel, mode shift (ps, fF)

# scan_clk on both clock ports
# The chip's clock controller drives scan_clk into core_clk and ch_clk alike. The
# chains never cross between the two trees.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ch_clk}]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {dn_* up_* scan_out*}]
set_load 6 [get_ports {ch_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$outside -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, held by the tester while shifting
set_input_delay {*}$outside -max 4000 [get_ports -filter "direction == input" {dn_* up_* cfg_* core_sync_rst_n ch_req_* ch_rsp_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {dn_* up_* cfg_* core_sync_rst_n ch_req_* ch_rsp_*}]
set_output_delay {*}$outside -max 4000 [get_ports -filter "direction == output" {dn_* up_* ch_req_* ch_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {dn_* up_* ch_req_* ch_rsp_*}]

# channel reset
# ch_rst_n is the controller's raw reset and reaches only the reset synchronizer's
# asynchronous pins; it is bounded to one ch_clk period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports ch_rst_n]
set_false_path -hold -from [get_ports ch_rst_n]
