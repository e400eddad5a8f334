# cross-level timing and clock targets of litija_plm

# design
set top litija_plm
set partition plm_channel
set cell_vts {LVT RVT SLVT}

# The partition's SDC ends with its crossing exceptions, from this heading on.
# The flat session reads that part inside every copy of the partition.
set partition_exceptions_heading "# Gray-pointer FIFOs between core_clk and ch_clk"

# paths across the partition's edge, by the partition's pins
set crossing_groups {
    ch_req {ch_req_*}
    ch_rsp {ch_rsp_*}
    link   {dn_* up_* cfg_* core_sync_rst_n}
}

# output ports judged apart from the rest of the block: the channel ports and
# the chains on the channel clocks (12 to 27), whose registers sit on the
# partitions' trees
set channel_outputs {ch*_req_*}
for {set chain 12} {$chain < 28} {incr chain} {
    lappend channel_outputs "scan_out\[$chain\]"
}
set endpoint_groups [list channel_outputs $channel_outputs]

# input ports judged apart from the rest of the block, by the paths that
# start there: the fabric port's inputs, and in shift the scan inputs, which
# the functional mode holds off
set startpoint_groups {fabric_inputs {fab_*}}
if {$mode eq "shift"} {
    lappend startpoint_groups scan_inputs {scan_in*}
}

# clock insertion, from each clock port to the latest sink
set target_insertion_ps {
    core_clk 640
    ch*_clk  380
}

# skew within one copy of the partition, for every clock
set target_partition_skew_ps 60

# skew over both levels, for the clocks that the top distributes
set target_level_skew_ps {core_clk 120}

# intentional offsets
# An offset is measured in this mode and corner, and the record's achieved
# value must agree with the measured one within the tolerance.
set target_offset_ps 100
set offset_mode func
set offset_corner SS
set offset_tolerance_ps 5
