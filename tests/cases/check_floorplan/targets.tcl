# targets of the bad case, as for a partition
set target_utilization_pct 68
set target_growth_pct 12
set target_utilization_tolerance_pct 4
set target_core_margin_um 0.54
set target_macro_halo_um 2
set target_macro_orientations {}
set target_pin_layer M5
set target_pin_sides {
    north {{^clk$} {^scan_} {^data_in$}}
}
set target_clock_entries {clk north}
set target_clock_entry_um 5
set target_max_routing_layer M5
set target_scan_enable scan_en
set target_unscanned_masters {^DFFASR}
set target_chains {clk {0}}
set target_chain_balance 1.1
