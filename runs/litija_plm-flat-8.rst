litija_plm-flat-8: flat timing on the sign-off's extraction
===========================================================

Flat timing of both levels (``make flat-timing``) had read each level's
hand-off SPEF, which comes from the layout tool's own extraction. Run
litija_plm-hold-1 found that extraction reading the top's clock trunks about
5% lighter than OpenROAD's extractor, which the sign-off runs, and hold at FF
up to 23 ps better. Flat timing now reads each level's final DEF extracted by
OpenROAD's extractor with the kit's via resistances (``rcx.tcl``, the same
script as the top's hold ECO), one file for every corner, since the kit has
one set of extraction rules. The hand-off's SPEF files are unchanged.

What was run
------------

``make flat-timing`` with the rules of this record's commit, on the hand-off
of commit 74c62ef (both levels unchanged since litija_plm-hold-1 and
plm_channel-route-3), in func and shift at SS and FF. Extraction took about
a minute a level and the four timing sessions under five minutes together.
Every loaded driver was annotated at every corner (0 unannotated, 0 partly
annotated). ``make test-flat-timing`` still passes its bad case and its
missing-input case.

Results
-------

=================================  ====================  ====================
figure                             flat-7, layout        flat-8, OpenROAD
                                   tool's extraction     extraction
=================================  ====================  ====================
func setup at SS (ps)              +13.0                 +22.9
func hold at SS (ps)               +1.4                  +6.4
func hold at FF (ps)               +0.2                  **-5.0** (25 ends,
                                                         TNS -34.3)
chN_req outputs, setup at SS       +19.9                 +22.9
chN_rsp inputs, hold at SS         +62.5                 +60.9
links, hold at FF                  +2.1                  +2.9
core_clk insertion at SS           577.4                 587.0
core_clk skew across levels, SS    67.1                  56.5
core_clk skew across levels, FF    60.4                  78.8
ch_clk insertion at SS (worst)     254.9                 253.5
shift hold at SS (ps)              -140.9                **-163.2** (TNS
                                                         -65,893.7)
shift hold at FF (ps)              -116.2                **-127.9** (TNS
                                                         -96,533.3)
=================================  ====================  ====================

func at SS passes all 41 items; func at FF fails 2 of 40 (hold WNS and TNS),
and shift fails 3 of 14 at each corner (hold WNS, TNS and the ``chN_req``
group), as before.

The new miss: hold at the fabric outputs at FF
----------------------------------------------

The 25 ends are ``fab_rd_data`` outputs, at -5.0 ps to 0.0 ps
(``fab_rd_data[166]``: launched at 318.2 ps by
``u_fabric_port.fab_rd_data[166]``, 389.8 ps at the port, required 394.9 ps).
Their hold budget counts from the mean arrival of ``core_clk`` at its
registers. Flat, that mean takes in the partitions' registers and lies at
363.2 ps at FF. The top alone, as the hold ECO and the sign-off command time
it, counts from the top's own registers (its reference register,
``u_fabric_port.in_data[237]``, sits at 339.0 ps in the flat session), about
24 ps earlier. The top's hold ECO held these outputs with its 4 ps margin
against that earlier mean, so flat timing loses the difference. With the
layout tool's extraction the difference was a few ps smaller and the same
outputs passed by +0.2 ps.

Cause, in short: the fabric outputs' hold budget at the top is met against
the top's own registers, while the partitions' ``core_clk`` registers move
the block's mean about 24 ps later at FF.

Not fixed in this run. A fix is a hold repair on the fabric outputs against
the block's whole mean (about 24 ps more margin at FF; their setup at SS has
more than 33 ps to spare, since none of them is among the 50 worst
``core_clk`` ends), which changes the routed top and needs the top's whole
sign-off again, about four hours. The miss stands in the flat-timing row of
the open items.

Shift
-----

The shift miss at the channel outputs (``scan_out`` 12 to 27 and the
``chN_req`` outputs) grows by 22.3 ps at SS and 11.7 ps at FF on the heavier
trunks. Its cause is unchanged: those registers sit on the channel trees
(about 255 ps at SS), while the shift budgets count from the mean of all
``scan_clk`` registers, which the top's and the partitions' ``core_clk``
registers dominate. The report lists at least 50 failing ends at each corner
(its end listing stops at 50).
