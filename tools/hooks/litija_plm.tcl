# laypnr settings for the top, sourced by every layout stage of litija_plm

# laypnr buffers nets into and over hardened blocks, resets and block inputs
# against switching neighbours even without set_signoff_aim. No limit of the
# top asks for that, and on global routes it added tens of thousands of buffers
# over the partitions, so the cures are turned off. The setting is kept in the
# database.
set_signoff_parts -noise_cures 0

# Layers for a list of nets, which the global router and later repairs keep to.
proc keep_nets_on_layers {nets layers} {
    if {[llength $nets] > 0} {
        set_net_routing -layers $layers $nets
    }
}

# Even out the clock tree on the wires at hand, skew bounded and data paths
# watched.
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -judge_by worst_slack
}
