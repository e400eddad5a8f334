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

# Gray-pointer FIFOs between core_clk and ch_clk
# While shifting, both trees carry scan_clk, so these crossings become paths of
# one clock. They all end on data pins of scan flops (or on ch_req ports, which
# the tester ignores while shifting), and with scan_en at 1 a scan flop loads its
# scan input, never its data pin, so no value travels on them in this mode.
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
# into the reading domain's registers are bounded to one core_clk period and
# have no hold check. Slots are read by no register of their own clock, and the
# scan paths out of them end on scan inputs or scan_out, which keep their checks.
# The request FIFO's paths to the ch_req ports keep the ports' own budget here,
# since a bound of one core_clk period would sit under their output delay.
set fifo_slots [get_cells {u_req_fifo.slot_write*value* u_rsp_fifo.slot_write*value*}]
set slot_readers [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"]
set_max_delay 740.7 -ignore_clock_latency -from $fifo_slots -to $slot_readers
set_false_path -hold -from $fifo_slots -to $slot_readers
