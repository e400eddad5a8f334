litija_plm-eco-3: fabric port margins for flat timing
=====================================================

The top was rebuilt on two RTL changes (the sequencer's recompute queue head
read defined past its last entry, and the partition's merge rule of case
M19) and on the partition of plm_channel-route-3. Its flow from synthesis to
the hand-off took about 12 minutes. With the ECO of litija_plm-eco-2, the
top's own ends passed (setup +14.3 ps at SS, hold +0.3 ps at FF), but flat
timing of both levels (``make flat-timing``) missed in func:

::

   func/SS: setup_wns  -14.4   fab_rd_ready -> u_fabric_port.line_state[1][0]
   func/FF: hold_wns    -0.8   u_fabric_port ... -> fab_rd_data[11]

Cause
-----

Every miss counts from a fabric port. The fabric budgets count from the mean
clock arrival of the top's own registers in the ECO, and from the mean over
both levels in flat timing, which lies later because the partitions'
registers sit behind the top's trunk. On this layout the two references
were:

=====================================  =======  =======
reference for the fabric ports (ps)    SS       FF
=====================================  =======  =======
the top alone, as the ECO sees it      494.1    338.4
both levels, flat                      524.0    365.9
=====================================  =======  =======

The same path read +15.5 ps of setup in the ECO and -14.4 ps flat (29.9 ps
apart), and the outputs' hold read +40.7 ps in the ECO against -0.8 ps flat
(41.5 ps apart, with the ECO's 40 ps margin in). The ECO already repaired
the outputs' hold against a margin, but had no margin for the inputs' setup,
and its general setup margin of 15 ps was less than the offset.

Fix
---

The ECO now repairs setup from the fabric inputs against a maximum input
delay 40 ps over the constraints' 300 ps, and hold at the outputs on
``core_clk`` against a margin of 50 ps instead of 40. Both values are put
back before any figure is read. The ECO raised the top's SLVT share from about 12% of its cells after
routing to 17 to 19%, under the limit of 25%.

Results
-------

The margins were tried on the top of plm_channel-route-3's second layout,
and the top was then rebuilt once more on the partition's final layout
(its link inputs at 540 ps), which is the hand-off that the sign-off run
litija_plm-signoff-11 reads.

==========================================  ===============  ===============  ===============
figure                                      before           with margins     final partition
==========================================  ===============  ===============  ===============
top's own setup at SS (ps)                  +14.3            +11.6            +13.0
top's own hold at FF (ps)                   +0.3             +0.2             +0.1
flat setup at SS, func (ps)                 -14.4            +4.5             +13.0
flat hold at SS / FF, func (ps)             +13.5 / -0.8     +7.1 / +0.3      +1.4 / +0.1
flat hold at SS / FF, shift (ps)            -124.1 / -120.7  -123.8 / -120.7  -140.9 / -116.2
core_clk insertion / skew, flat, SS (ps)    550.8 / 70.9     550.5 / 71.1     577.4 / 67.1
top cell area (um2)                         not kept         17,678.8         17,525.2
top hold buffers, share of cell area        not kept         2.33%            1.85%
top SLVT cells                              not kept         17.33%           18.82%
==========================================  ===============  ===============  ===============

The first column is the rebuild before the change, whose ECO figures other
than slack were overwritten by the next run. Before the ECO, the last top
had 16,974.7 um2 of cells after detailed routing, 1.76% of them hold
buffers, and 12.26% SLVT cells. The shift misses at the channel outputs are
the open item of the flat-timing row, whose cause this change does not
touch. The margins rest on the offsets measured on the second column's
layout, and a layout whose means move further apart needs them again.
