litija_plm-hold-2: the top's outputs on core_clk held against the block's mean
==============================================================================

Flat timing on the sign-off's extraction (run litija_plm-flat-8, on the
hand-off of commit 74c62ef) found 25 ``fab_rd_data`` outputs short of hold at
FF by up to 5.0 ps, which the top alone read with +47.4 ps or more.

Cause
-----

Timing ``fab_rd_data[166]`` at FF in the top alone (the hold stage's own
session, the ECO's layout on OpenROAD's extraction) and flat gave:

- alone: +48.7 ps. The reference register that the constraints' mean
  picks among the top's own registers (a parity bank's data register) shares
  the top's trunk with the output register down to the sixth level, and the
  output gets 25.7 ps of clock reconvergence credit for that shared path.
- flat: -5.0 ps. The block's mean takes in the partitions' ``core_clk``
  registers, and the reference that it picks sits in a partition: its late
  arrival (386.9 ps) lies 26.7 ps after that of the register that the
  sign-off's run litija_plm-signoff-12 picked (``u_fabric_port.in_data[237]``)
  and 28.1 ps after that of the bank register that this session picked, and
  it shares only the trunk's root with the output register, so the credit is
  gone. The script's comment gives the first of the two figures.

The top's ECO (``eco.tcl``) already repairs these outputs against a 50 ps
larger outside hold time for the same reason, but on the layout tool's
extraction. The hold ECO, which reads the sign-off's extraction, repaired
them only to its own 4 ps margin against the top's mean.

Fix
---

``flow/litija_plm/hold.tcl`` now repairs hold at the outputs on ``core_clk``
(the fabric's and ``scan_out`` 0 to 11, the same list as the ECO's) against a
minimum output delay 56 ps lower: the 53.7 ps gap of ``fab_rd_data[166]``
and the repair's margin leave about 6 ps flat. The constraints' own value is
put back before any figure is read. A first try with the fabric's outputs
alone left ``scan_out[8]`` at +0.8 ps flat, so the chains' outputs were
added, as in the ECO.

Results
-------

Commit 8eb7295, ``make handoff-litija_plm`` and ``make flat-timing`` (run
litija_plm-flat-9), the partition unchanged (plm_channel-route-3):

==========================================  ================  ================
figure                                      hold-1            hold-2
==========================================  ================  ================
outputs on core_clk, worst hold at FF,      +47.4             +61.1
top alone, sign-off's extraction (ps)
hold buffers added by the stage             363               630 (13 cells
                                                              resized)
router violations                           0                 0
top's hold buffers, share of cell area      2.00%             2.12%
top's SLVT share of cells                   18.76%            18.72%
top's cell area (um2)                       17,552            17,572.8
own setup at SS, flow's extraction (ps)     +13.0             +13.0
own hold at FF / SS, flow's extraction      +0.2 / +1.4       +0.2 / +1.4
flat func setup at SS (ps)                  +22.9 (flat-8)    +22.9
flat func hold at SS (ps)                   +6.4 (flat-8)     +6.3
flat func hold at FF (ps)                   -5.0 (flat-8)     +2.9 (a link
                                                              stage)
flat shift hold at SS / FF (ps)             -163.2 / -127.9   -163.2 / -127.9
==========================================  ================  ================

Flat timing in func passes all 41 items at SS and all 40 at FF: setup
+22.9 ps, the ``chN_req`` outputs +22.9 ps of setup and the ``chN_rsp``
inputs +60.9 ps of hold at SS (+17.7 ps at FF), ``core_clk`` insertion
587.0 ps and skew across the levels 56.5 ps at SS (78.8 ps at FF), ``ch_clk``
insertion 253.5 ps at the worst channel. Shift still misses at the channel
outputs (``chN_req`` and ``scan_out`` 12 to 27), as the open items say.

On the same hand-off, the flow gate passes in both modes at SS and FF (9 of
9 items each), the netlist proves equivalent to the RTL with scan held off
(21 s), the shares check passes (hold buffers 2.12%, SLVT 18.72%), the
floorplan and scan check passes 59 of 59 items, and the gate-level scan
shift (28 chains, 165,908 flops at the top) and the four-state check pass.
The routed picture in ``doc/images/litija_plm_routed.png`` is of this
hand-off.

The hold ECO stage took about a minute, and the hand-off after it about five.
