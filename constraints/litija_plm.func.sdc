# litija_plm, mode func (ps, fF)

set channels {0 1 2 3 4 5 6 7}

# core_clk
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ch0_clk to ch7_clk
foreach n $channels {
    create_clock -name ch${n}_clk -period 1250 [get_ports ch${n}_clk]
    set_clock_uncertainty -setup 40 [get_clocks ch${n}_clk]
    set_clock_uncertainty -hold 8 [get_clocks ch${n}_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# scan shift held off in this mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# mean clock arrivals
# Each clock's reference register is found once, before any port delay is
# set: every search times the whole layout, and a delay set in between makes
# the next search time it afresh. Port delays do not move clock arrivals, so
# the references are those that a search beside each port group would find.
set core_outside [at_mean_arrival core_clk]
foreach n $channels {
    set channel_outside($n) [at_mean_arrival ch${n}_clk]
}

# fabric ports
set fabric_inputs [get_ports {fab_wr_valid fab_wr_op[*] fab_wr_addr[*] fab_wr_data[*] fab_wr_mask[*] fab_wr_tag[*] fab_rd_ready}]
set fabric_outputs [get_ports {fab_wr_ready fab_rd_valid fab_rd_data[*] fab_rd_tag[*] fab_rd_last fab_rd_error fab_error_irq}]
set_input_delay {*}$core_outside -max 300 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 300 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# controller ports
foreach n $channels {
    set inputs [get_ports "ch${n}_req_ready ch${n}_rsp_*"]
    set outputs [get_ports "ch${n}_req_valid ch${n}_req_write ch${n}_req_tag[*] ch${n}_req_addr[*] ch${n}_req_data[*] ch${n}_req_mask[*] ch${n}_req_last"]
    set_input_delay {*}$channel_outside($n) -max 440 $inputs
    set_input_delay {*}$channel_outside($n) -min 0 $inputs
    set_output_delay {*}$channel_outside($n) -max 440 $outputs
    set_output_delay {*}$channel_outside($n) -min 0 $outputs
}

# Inside each partition the request FIFO's slots are written on core_clk and
# reach the chN_req ports through the read multiplexer. A slot holds still from
# its write until the read pointer has passed its synchronizer, at least two
# chN_clk cycles, so these paths are bounded to one core_clk period and have no
# hold check, as the partition bounds them inside.
set request_ports [get_ports -filter "direction == output" ch*_req_*]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to $request_ports
set_false_path -hold -from [get_clocks core_clk] -to $request_ports

# scan ports
# Chains 0 to 11 are clocked by core_clk, and chains 12 + 2N and 13 + 2N by chN_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

foreach n $channels {
    set low [expr {12 + 2 * $n}]
    set high [expr {$low + 1}]
    set_input_delay {*}$channel_outside($n) -max 440 [get_ports "scan_in\[$low\] scan_in\[$high\]"]
    set_input_delay {*}$channel_outside($n) -min 0 [get_ports "scan_in\[$low\] scan_in\[$high\]"]
    set_output_delay {*}$channel_outside($n) -max 440 [get_ports "scan_out\[$low\] scan_out\[$high\]"]
    set_output_delay {*}$channel_outside($n) -min 0 [get_ports "scan_out\[$low\] scan_out\[$high\]"]
}

# resets
# core_rst_n is asynchronous and only reaches the reset synchronizer's
# asynchronous pins. Bound it to one core period and drop the removal check,
# because the synchronizer resolves the release.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Each chN_rst_n goes straight to its partition, which synchronizes it.
# Bound the wire to one channel period and drop hold for the same reason.
# The controller launches it on chN_clk, and without that clock the
# partition's check at its pin would be left untimed.
foreach n $channels {
    set_input_delay -clock ch${n}_clk 0 [get_ports ch${n}_rst_n]
    set_max_delay 1250 -ignore_clock_latency -from [get_ports ch${n}_rst_n]
    set_false_path -hold -from [get_ports ch${n}_rst_n]
}
