# groups of ends that the flow gate judges apart on the top, each under an
# item of its own (see the flow gate's slack section)

# the channel ports and the chains on the channel clocks (12 to 27), whose
# registers sit on the partitions' trees, as flat timing groups them
set channel_outputs {ch*_req_*}
for {set chain 12} {$chain < 28} {incr chain} {
    lappend channel_outputs "scan_out\[$chain\]"
}

# the controller's inputs where they enter the partitions, whose hold checks
# the partition's timing view holds
set gate_end_groups [list \
    channel_outputs $channel_outputs \
    fabric_outputs {fab_*} \
    channel_inputs {u_channel*/ch_rsp_* u_channel*/ch_req_ready}]
