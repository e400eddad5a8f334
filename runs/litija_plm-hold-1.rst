litija_plm-hold-1: hold ECO on the sign-off's extraction
=========================================================

The top's whole sign-off on the hand-off of commit ed53341
(litija_plm-signoff-11) missed hold at FF on 57 of the top's own ends in
shift, by up to 6.7 ps, although the top's ECO had left every own end at FF
with +0.1 ps or more. The same ends miss in func too, where the command's
figure is the partition's edge under its tool row: func at FF lists 2,409
missing ends against 2,352 at SS, and the 57 are the difference.

Cause
-----

The paths are the same in both modes (for example
``g_link[4].u_link.up_data[98]`` to ``u_xbar_up.e1_data[610]``, a link stage
into the hub), and the flow reads them at +1.5 ps. Timing them in the layout
tool on the sign-off's own parasitics (the run's ``parasitics/FF.spef``)
reproduced the sign-off's -6.7 ps exactly, so the gap lies in the
extraction, not in the timing:

- The sign-off extracts the layout's DEF with OpenROAD's extractor, after it
  gives each cut layer the kit's via resistance. The flow extracts with the
  layout tool's own extractor, which reads the same DEF and rules with the
  same wire resistance but about 5% less capacitance on the top's clock
  trunks (``clknet_3_0_0_core_clk``: 16.5 fF against 17.3 fF).
- The heavier trunks put the capture clock of the hub's registers 16.5 ps
  later and the launch clock of the link stages 10.3 ps later, so hold loses
  8.2 ps on that path, and up to 23.1 ps on paths into the partitions' inputs
  near the middle of the die (``u_channel4/cfg_failed_sub[2]``: +17.0 ps in
  the flow, -6.1 ps in the sign-off's parasitics).
- Over the 8,023 own ends within 20 ps of a hold miss at FF, the sign-off's
  parasitics read a median 0.5 ps worse, 1% of them 9.4 ps worse or more.
- With the kit's via resistances given to the layout tool's extractor, or
  with its coupling capacitance on, its figures did not change.

Fix
---

A new stage after the ECO (``flow/litija_plm/rcx.tcl`` and
``flow/litija_plm/hold.tcl``): OpenROAD's extractor reads the ECO's DEF with
the kit's via resistances, taken from the kit's RC file, and the layout tool
times the ECO's database on that file at SS and FF, repairs hold on the top's
own ends to a margin of 4 ps, and routes the changed nets again. The channel
inputs (hold met inside the partition) and the request outputs' setup (read
through the partition's view) stay out, as in the ECO. The hand-off starts
from this stage.

Results
-------

Commit 74c62ef, build of the hand-off (``make handoff-litija_plm``), with the
partition unchanged (its hand-off of plm_channel-route-3):

==========================================  ===============  ===============
figure                                      after the ECO    after hold ECO
==========================================  ===============  ===============
own hold at FF, sign-off's extractor (ps)   -6.7             +2.4
own hold at SS, sign-off's extractor (ps)   +7.4             +7.4
own ends under 0 ps at FF, same             61               0
own setup at SS, sign-off's extractor (ps)  +23.9            n/a
own setup at SS, flow's extraction (ps)     +13.0            +13.0
own hold at FF, flow's extraction (ps)      +0.1             +0.2
hold buffers added                          n/a              363 (11 cells
                                                             resized)
router violations                           0                0
top's hold buffers, share of cell area      1.85%            2.00%
top's SLVT share of cells                   18.82%           18.76%
==========================================  ===============  ===============

The figures after the hold ECO on the sign-off's extractor come from the
final DEF extracted again by ``rcx.tcl`` and timed in func at each corner
with the channel inputs out (``own hold`` as above). The stage took under a
minute, the extraction about a minute.

Flat timing of both levels on the new hand-off (``make flat-timing``, run
litija_plm-flat-7) gives the same figures as litija_plm-flat-6 in func
(setup +13.0 ps at SS, hold +1.4 ps at SS and +0.2 ps at FF) and the same
shift miss at the channel outputs (-140.9 ps at SS, -116.2 ps at FF).

Weakness
--------

Flat timing and the flow gate still read the hand-off's SPEF files, which
come from the layout tool's extraction, so at FF they can read hold on the
top's clock branches up to about 23 ps better than the sign-off does. Only
the hold ECO and the sign-off read OpenROAD's extraction. The partition's
flow, views and flat-timing share use the layout tool's extraction as well;
the partition's own sign-off passes hold with +2.1 ps at FF.

The run table's row for this stage gives the top's own ends (setup +13.0 ps
and hold +1.4 ps at SS on the flow's extraction), with the channel inputs
and the request outputs left out as above.
