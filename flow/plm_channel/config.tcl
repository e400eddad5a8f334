# plm_channel layout settings

set design plm_channel
set sdc_file constraints/plm_channel.func.sdc
set cell_vts {LVT RVT SLVT}
set macro_lefs {}
set macro_libs {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# floorplan
# The die is sized for the routed cell area at 68% of the core, and shaped so
# that the whole block comes out as a strip of 6 to 1. Across the strip the die
# is 8 w + 7 x 12 + 2 x 6.48 wide and 4.32 + h + 122 tall (south band,
# partition, top region). The netlist with the lent rebuild entry (45,121
# cells) routed at 11,198 um2 of cells and taps, so the core needs 16,468 um2, and width = 6 x height then
# gives w = 161 and h = 103 um. The width is rounded to 0.432 um (sites of
# 0.054, M5 tracks of 0.048) and the height to 2.16 um (row pairs of 0.54, M4
# tracks of 0.048): a die of 161.136 by 103.68 um, a core of 16,422 um2 (68.2%)
# and a block of 1,386.0 by 230.0 um (6.03 to 1).
set die_width  161.136
set die_height 103.68
set core_margin 0.54
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# pins
# The channel controller faces the south edge, the top's link band the north.
set pin_layer M5
set clock_pins {core_clk north ch_clk south}
set south_pins {ch_* scan_in[6] scan_in[7] scan_out[6] scan_out[7]}
set north_pins {dn_* up_* cfg_* core_sync_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# scan
# Chains by clock port and the scan ports that each chain takes, by index.
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {core_clk {0 1 2 3 4 5} ch_clk {6 7}}
set scan_swap {
    {DFFHQNx1_ASAP7_75t_(.)} {SDFHx1_ASAP7_75t_\1}
    {DFFHQNx2_ASAP7_75t_(.)} {SDFHx2_ASAP7_75t_\1}
    {DFFHQNx3_ASAP7_75t_(.)} {SDFHx3_ASAP7_75t_\1}
}

# placement
# The bands hold the link and channel port registers, about 370 at the north
# edge and 300 at the south, some 140 um2 each, in 16 rows.
set place_density 0.70
set edge_band 4.32
set north_band_ports {dn_* up_*}
set south_band_ports {ch_rsp_* ch_req_*}
set input_port_buffer BUFx4f_ASAP7_75t_L
set max_fanout 24

# clock trees
# SLVT buffers keep the insertion short: the partition's core_clk tree takes
# part of the 640 ps that both levels share, and every 10 ps of insertion costs
# a path 1 ps to the 5% derates.
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_max_skew 30

# registers at the link inputs' edge, SLVT after routing
set slvt_edge_inputs {dn_* up_* cfg_*}

# repair after the tree
set setup_margin 5
set hold_margin 5

# The flow times SS and FF in one session, where each port's reference is one
# register for both corners. At FF it lay 4.7 ps after the register that the
# sign-off picks in its FF session (plm_channel-signoff-7), so the routed
# repair keeps that much more hold in hand.
set routed_hold_margin 8

# Hold buffers are capped by count here. Most of them sit on the shift paths,
# and their area (under 7% of the cells') is reported at each stage.
set hold_buffer_percent 15

# fill
# A gap takes fill of its neighbours' threshold voltage, so each one in use has
# its own set.
set fill_cells {}
foreach vt $cell_vts {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_[string range $vt 0 end-2]
    }
}

# cells without logic, left out of the hand-off netlist
set physical_cells {TAPCELL_* FILLER* DECAP*}
