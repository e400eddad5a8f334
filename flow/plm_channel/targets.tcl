# plm_channel floorplan and scan targets

# utilization
# The die is sized so that the routed cells fill 68% of the core. Placement sees
# the cells before the clock trees, repair and hold buffers, which added 8.7%
# from the placed to the routed partition.
set target_utilization_pct 68
set target_growth_pct 9
set target_utilization_tolerance_pct 4

# keep-outs
set target_core_margin_um 0.54
set target_macro_halo_um 2
set target_macro_orientations {}

# pins
set target_pin_layer M5
set target_pin_sides {
    south {{^ch_} {^scan_(in|out)\[[67]\]$}}
    north {{^dn_} {^up_} {^cfg_} {^core_} {^scan_en$} {^scan_(in|out)\[[0-5]\]$}}
}
set target_clock_entries {core_clk north ch_clk south}
set target_clock_entry_um 5

# routing
set target_max_routing_layer M5

# scan
# Reset synchronizers keep their asynchronous flops, which have no scan twin.
set target_scan_enable scan_en
set target_unscanned_masters {^DFFASR}
set target_chains {core_clk {0 1 2 3 4 5} ch_clk {6 7}}
set target_chain_balance 1.1
