# litija_plm floorplan and scan targets

# utilization
# The top has no utilization target of its own, because its die follows from
# the partitions' row and the bank row, so we hold it to the plan instead.
# 133,652 um2 of partitions, 12,681 um2 of SRAMs and about 18,400 um2 of the
# top's own placed cells and taps fill 44% of the 376,598 um2 core (1,383.696
# by 272.16 um, with the 80 um link band), and the check applies its 12% of
# growth to the whole figure, which gives 49%. The macros dominate, so this
# mostly guards the outline and what stands in it.
set target_utilization_pct 49
set target_growth_pct 12
set target_utilization_tolerance_pct 5

# keep-outs
# Rows stop 1 um from every partition and SRAM, and the core is the die.
set target_core_margin_um 0
set target_macro_halo_um 1
set target_macro_orientations {
    {^u_channel[0-7]$} {R0}
    {data\W{0,3}0\W} {MY}
    {data\W{0,3}1\W} {R0}
    {tag} {R0}
}

# pins
set target_pin_layer M5
set target_pin_sides {
    south {{^ch[0-7]_} {^scan_(in|out)\[(1[2-9]|2[0-7])\]$}}
    north {{^fab_} {^core_} {^scan_en$} {^scan_(in|out)\[([0-9]|1[01])\]$}}
}
set target_clock_entries {core_clk north}
set target_clock_entry_um 5

# routing
set target_max_routing_layer M7

# scan
# Chains 0 to 5 pass through the partitions, whose flops the check cannot see
# at this level, so only the top's own chains are traced here.
set target_scan_enable scan_en
set target_unscanned_masters {^DFFASR}
set target_chains {core_clk {6 7 8 9 10 11}}
set target_chain_balance 1.1
