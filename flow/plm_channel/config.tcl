# plm_channel layout settings

set design plm_channel
set sdc_file constraints/plm_channel.func.sdc
set cell_vts {LVT RVT}
set macro_lefs {}
set macro_libs {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# floorplan
# The die is sized for the routed cell area at 68% of the core. The first full
# synthesis gave 8,253 um2, about 9,490 um2 with scan flops and 10,630 um2 after
# 12% growth to routing, so the core needs about 15,640 um2. The width stays that
# of one partition's slot in the strip (eight partitions with 12 um channels),
# and 418 rows give a core of 15,646 um2.
set die_width  141.048
set die_height 112.86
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
set place_density 0.70
set max_fanout 24
