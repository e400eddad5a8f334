litija_plm-route-4: the top after the three mends, and its fabric margins
==========================================================================

The top rebuilt from synthesis, with the partition of ``plm_channel-route-4``,
for the RTL of the three mends (the FIX order, the bounded recompute queue and
errors counted in queue order), with ``make handoff`` at eight threads. Each
build below redid only the stages whose inputs changed, and was judged by the
flow gate and by flat timing of both levels on the sign-off's extraction
(``make gate-litija_plm flat-timing``).

The recompute queue's head
--------------------------

The first build (RTL of commit ea5b1b2) missed setup at SS on the top's own
registers by 72 ps after placement and 30.1 ps after the ECO, at the lookup
operand (``u_sequencer.look_stripe_copy``). Its recompute side read the head
of the recompute queue, now 88 places, through one multiplexer in the lookup
operand's cycle. Commit 9e07294 copies the head into a register, and the next
build's ECO ended with the top's own setup at +17.2 ps on the layout tool's
extraction, and the flow gate passed its own registers.

The fabric margins
------------------

Flat timing of that build then missed in func at two places, both on the
fabric ports, whose budgets count from the mean clock arrival over both
levels. The top alone counts them from its own mean, which the sign-off's
extraction puts at 488.5 ps at SS, while the mean over both levels lies at
562.7 ps, 74.2 ps later, because the partitions' registers outnumber the
top's and sit at the end of a longer tree.

- Hold at FF on 49 ``fab_rd_data`` outputs and one ``scan_out``, -7.8 ps.
  The hold ECO repaired these outputs against a 56 ps larger outside hold
  time. The margin is now 70 ps.
- Setup at SS from ``fab_wr_addr[4]`` to ``u_fabric_port.entry_used[3]``,
  -0.9 ps. The fabric port's registers sit about 111 ps before the block's
  mean on the tree. The ECO repairs these inputs against a 40 ps larger
  outside delay, now 60 ps.

Two other tries were taken back. A 20 ps larger outside hold time at the
fabric inputs in the hold ECO, for the shift miss below, put hold buffers on
inputs whose paths are long as well, and flat setup at SS fell to -47.9 ps
(``u_fabric_port.head_tag[2]``). An 80 ps setup margin in the ECO made the
repair stop at -32 ps with 1,109 ends left, and the top's own setup at SS
ended at -24.8 ps.

Results
-------

=========================================  ===============  ===============  ===============
figure (ps)                                first build      head register    margins 60, 70
=========================================  ===============  ===============  ===============
own setup at SS after the ECO (tool)       -30.1            +17.2            +4.1
flow gate, own registers                   fails setup      passes           passes
flat, func setup at SS, rest of the block  not run          -0.9             -0.8
flat, func hold at FF, rest of the block   not run          -7.8             +4.1
flat, shift hold at FF, rest of the block  not run          -5.4             -3.5
flat, shift hold at SS, channel outputs    not run          -157.5           -157.3
=========================================  ===============  ===============  ===============

With the margins at 60 and 70 ps, flat timing leaves two misses besides the
channel outputs in shift. At SS in func, ``fab_wr_tag[7]`` to
``u_fabric_port.head_tag[7]`` misses setup by 0.8 ps: the ECO met the path
against the 60 ps margin on the layout tool's extraction, and the gap of
74.2 ps between the two means is larger than the margin. At FF in shift,
fabric inputs into the fabric port's registers miss hold by 3.5 ps, because
in shift the mean over both levels lies earlier than the top's own, pulled by
the partitions' short channel trees. Both stand in the open items. The last
build is the hand-off that the top's sign-off judges.
