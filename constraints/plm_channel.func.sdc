# plm_channel, mode func (ps, fF)

# core_clk
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ch_clk
create_clock -name ch_clk -period 1250 [get_ports ch_clk]
set_clock_uncertainty -setup 40 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [get_clocks ch_clk]

# scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# link to the top, core_clk
# Every link input is registered at the partition's edge and every link output
# comes straight from a register, so a link path is one register-to-register
# cycle that the two levels share. Of 740.7 - 25 = 715.7 ps, the top's long wire
# (up to 535 um from the hub, with its repeaters and the far register's setup) is
# planned at about 555 ps; we give it 560 ps as the outside delay, and the
# partition keeps 155.7 ps for clock-to-output and its short run to the north
# pins, or for the run from the pins to its edge register with setup.
# Routed, the links across both levels kept 41.8 ps of setup at SS in flat
# timing, while the partition's edge registers could not meet hold at FF
# within their share, so the inputs give 20 ps of that to the partition.
set core_outside [at_mean_arrival core_clk]
set link_inputs [get_ports -filter "direction == input" {dn_* up_* cfg_*}]
set link_outputs [get_ports -filter "direction == output" {dn_* up_*}]
set_input_delay {*}$core_outside -max 540 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 560 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# core reset, core_clk
# core_sync_rst_n reaches the partition's synchronous resets unregistered and fans
# out over the whole core side, so its budget is split the other way: the top's
# last reset pipeline register for each partition sits at that partition's north
# edge and keeps 150 ps for clock-to-output and the short wire, and the partition
# has the remaining 565.7 ps for its reset tree and the reset logic.
set_input_delay {*}$core_outside -max 150 [get_ports core_sync_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_sync_rst_n]

# channel controller, ch_clk
set ch_outside [at_mean_arrival ch_clk]
set channel_inputs [get_ports -filter "direction == input" {ch_req_* ch_rsp_*}]
set channel_outputs [get_ports -filter "direction == output" {ch_req_* ch_rsp_*}]
set_input_delay {*}$ch_outside -max 440 $channel_inputs
set_input_delay {*}$ch_outside -min 0 $channel_inputs
set_output_delay {*}$ch_outside -max 440 $channel_outputs
set_output_delay {*}$ch_outside -min 0 $channel_outputs

# scan ports, half a period each side in this mode
set_input_delay {*}$core_outside -max 370 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en}]
set_output_delay {*}$core_outside -max 370 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$ch_outside -max 625 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$ch_outside -min 0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$ch_outside -max 625 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$ch_outside -min 0 [get_ports {scan_out[6] scan_out[7]}]

# channel reset
# ch_rst_n is the controller's raw reset and reaches only the reset synchronizer's
# asynchronous pins; it is bounded to one ch_clk period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports ch_rst_n]
set_false_path -hold -from [get_ports ch_rst_n]

# Gray-pointer FIFOs between core_clk and ch_clk
# A pointer crosses in Gray code into a two-flop synchronizer, so one bit moves
# at a time and a late bit only delays the count by a cycle. Each path into a
# pointer synchronizer's first stage is bounded to one core_clk period, which
# keeps the Gray code's skew under a cycle of either clock, and has no hold check.
# The exceptions name data pins, so that scan paths into the same flops keep
# their hold checks.
set pointer_syncs [get_pins {u_req_fifo.u_*ptr_sync.first_stage*/D u_rsp_fifo.u_*ptr_sync.first_stage*/D}]
set_max_delay 740.7 -ignore_clock_latency -to $pointer_syncs
set_false_path -hold -to $pointer_syncs

# The reset handshake of each FIFO crosses as levels that hold for at least eight
# cycles of the sending clock, through two-flop synchronizers. Bounded and cut
# for hold like the pointers.
set handshake_syncs [get_pins {u_req_fifo.u_*_handshake.first_stage*/D u_rsp_fifo.u_*_handshake.first_stage*/D}]
set_max_delay 740.7 -ignore_clock_latency -to $handshake_syncs
set_false_path -hold -to $handshake_syncs

# FIFO slots are written on the writing clock and read through the read side's
# multiplexer. A slot holds still from its write until the read pointer has
# passed the pointer synchronizer, at least two reading cycles later, so its paths
# into the reading domain's registers (and the request FIFO's to the ch_req
# ports) are bounded to one core_clk period and have no hold check. Slots are
# read by no register of their own clock, and the scan paths out of them end on
# scan inputs or scan_out, which keep their checks.
set fifo_slots [get_cells {u_req_fifo.slot_write*value* u_rsp_fifo.slot_write*value*}]
set slot_readers [concat [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"] [get_ports -filter "direction == output" ch_req_*]]
set_max_delay 740.7 -ignore_clock_latency -from $fifo_slots -to $slot_readers
set_false_path -hold -from $fifo_slots -to $slot_readers
