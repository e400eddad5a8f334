# groups of ends of the gate's bad case: the fabric output's miss must fail
# beside the listed miss of the channel output, and a group that matches
# nothing must fail
set gate_end_groups {
    channel_outputs {ch_out}
    fabric_outputs  {fab_*}
    empty_group     {no_such_port}
}
