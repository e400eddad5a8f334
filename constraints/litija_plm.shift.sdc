# litija_plm, mode shift (ps, fF)

set channels {0 1 2 3 4 5 6 7}

# scan_clk on every clock port
create_clock -name scan_clk -period 10000 [get_ports {core_clk ch0_clk ch1_clk ch2_clk ch3_clk ch4_clk ch5_clk ch6_clk ch7_clk}]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# data ports
set data_inputs [get_ports {fab_wr_valid fab_wr_op[*] fab_wr_addr[*] fab_wr_data[*] fab_wr_mask[*] fab_wr_tag[*] fab_rd_ready ch*_req_ready ch*_rsp_* scan_in[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# core_rst_n is asynchronous and only reaches the reset synchronizer's
# asynchronous pins. Bound it to one scan period and drop the removal check,
# because the synchronizer resolves the release.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Each chN_rst_n goes straight to its partition, which synchronizes it.
# Bound the wire to one scan period and drop hold for the same reason. The
# tester launches it on scan_clk, which keeps the partition's check timed.
foreach n $channels {
    set_input_delay -clock scan_clk 0 [get_ports ch${n}_rst_n]
    set_max_delay 10000 -ignore_clock_latency -from [get_ports ch${n}_rst_n]
    set_false_path -hold -from [get_ports ch${n}_rst_n]
}
