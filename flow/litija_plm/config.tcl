# litija_plm layout settings

set design litija_plm
set sdc_file constraints/litija_plm.func.sdc
set cell_vts {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# the partition's views from its routed layout, one corner a file
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
    set partition_views $::env(FLOW_PARTITION_VIEWS)
} else {
    set partition_views [file dirname $::env(FLOW_BUILD)]/plm_channel/final
}
set partition_lef $partition_views/plm_channel.lef
set view_corner [string tolower [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]]
set partition_lib $partition_views/plm_channel_$view_corner.lib

# SRAMs and partitions
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef $partition_lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib]
if {![info exists ::env(FLOW_CORNERS)] && [file exists $partition_lib]} {
    lappend macro_libs $partition_lib
}

# floorplan
# See the floorplan section of the specification. The die follows from the
# partition's outline, and the bank row from the SRAMs' size.
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set end_margin 6.48
set south_band 4.32
# The link band was 38 um tall on the first pass, where detailed routing stopped
# with 6,486 violations in the hub and link band (run litija_plm-route-1), and
# global routing with a quarter of each layer held back overflowed 30,900
# tracks. At 64 um it overflowed 3,800 and at 80 um 290 (runs
# litija_plm-place-5).
set link_band 80.0
set bank_height 84.0
set bank_logic_width 56.0
set bank_gap 2.0
set centre_column 136.0
set macro_halo 1.0
set pin_strip 3.0
set fabric_pin_span 120.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set pin_layer M5
# Global routing holds back a quarter of each layer's tracks, as the kit's own
# flow does, so that its guides leave the detailed router room for vias and
# end-of-line rules. With none held back it reported no overflow where the
# detailed router later stopped with 6,486 violations.
set grt_layer_adjustment 0.25

# scan
# Chains 0 to 5 run through the partitions' core chains and are stitched there,
# chains 6 to 11 take the top's own core_clk flops.
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {core_clk {6 7 8 9 10 11}}
set scan_swap {
    {DFFHQNx1_ASAP7_75t_(.)} {SDFHx1_ASAP7_75t_\1}
    {DFFHQNx2_ASAP7_75t_(.)} {SDFHx2_ASAP7_75t_\1}
    {DFFHQNx3_ASAP7_75t_(.)} {SDFHx3_ASAP7_75t_\1}
}

# placement
# At 0.65 the hub packed under the fabric pins, where global routing asked
# for up to 136% of the tracks and sent two-pin nets of 30 um on 400 um
# detours. At 0.45 the hub spreads into the link band.
set place_density 0.45
set max_fanout 24

# link repeaters
# A partition further than this from the middle of the strip gets its repeater
# stage midway, in a box of this size. Nearer ones keep it over their own edge.
set repeater_midway_um 300
set repeater_width 60
set repeater_height 10

# clock tree
# The trunk to the end partitions is about 800 um, so it takes the strongest
# buffers, and SLVT ones, because the insertion of 640 ps is shared with the
# partition's own tree. Leaves of up to 24 registers within 40 um keep the
# clock slew at the pins well under the 60 ps that sign-off allows.
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 24
set cts_cluster_diameter 40

# The builder would spend skew on the top's own paths, which the skew of
# 120 ps across the levels does not leave room for.
set cts_max_skew 80

# The trunk goes on M6 and M7 and is estimated on M6. On M5 its estimate
# came out about 100 ps short of the global routes. Nets under 80 um stay on
# the lower layers, because a gate's 50 um net held to M6 and M7 beside the
# hub came out with an 845 ps slew on the global routes.
set clock_trunk_layers M6-M7
set clock_trunk_estimate_layer M6
set clock_trunk_min_span 80

# repair after the tree
set setup_margin 5
set hold_margin 0
set hold_buffer_percent 6

# fill, and the cells that the netlist leaves out
set physical_cells {TAPCELL_* FILLER* DECAP*}
# A gap takes fill of its neighbours' threshold voltage, so each one in use has
# its own set.
set fill_cells {}
foreach vt $cell_vts {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_[string range $vt 0 end-2]
    }
}
