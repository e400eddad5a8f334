litija_plm-eco-1: setup repair on the routed top
================================================

The routed top of litija_plm-route-3 met its routing rules, but its own
``core_clk`` ends missed setup at SS on the extracted wires by up to 146.8 ps,
both in the top alone and in flat timing. The worst were the tag SRAMs'
``addr_in`` and ``ce_in`` pins, the lock table's ``pick`` and
``issue_ready``, the sequencer's ``staged_target``, ``pin_used`` and
``look_stripe_copy`` registers and the fabric port's ``fab_wr_ready``. The
ECO stage then only swapped SLVT cells with slack to LVT, and changed
nothing on this layout::

    g_bank[3].u_bank.u_tag.u_macro/addr_in[6] (fakeram7_128x64) 1181.45 1328.22 -146.78 (VIOLATED)
    g_bank[2].u_bank.u_tag.u_macro/addr_in[5] (fakeram7_128x64) 1191.66 1306.19 -114.53 (VIOLATED)
    g_bank[3].u_bank.u_tag.u_macro/ce_in (fakeram7_128x64) 1181.45 1292.48 -111.03 (VIOLATED)
    u_sequencer.u_lock_table.pick[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1219.58 1328.54 -108.96 (VIOLATED)

The ECO stage now repairs timing on the routed database in three rounds.
Each round extracts the wires, reads them into both corners, repairs setup
to a margin of 15 ps and then the hold ends that miss, and legalizes the new
and resized cells with every unchanged cell locked. A net whose pins changed,
or whose cells moved or changed, loses its wires, and the incremental global
route and the detailed router route those nets again. Fill and the Vt
recovery follow. The ``chN_req`` outputs are left out of the repair, since
through the partition's view they lose some 200 ps that flat timing does not
see. The exception goes through the partitions' pins, because one that is
taken off by its ports also takes off the constraints' own maximum delay to
them. Hold at the partitions' channel inputs is left out as in the global
route stage.

The run folder is ``build/eco/m15`` (``eco.log``, ``final_SS.log``,
``flat_func_SS.log``, ``flat_func_FF.log``, ``flat_shift_*.log``,
``shares.log``), on a copy of ``route.odb`` of litija_plm-route-3. The final
views were written with the flow's own hand-off script and timed flat with
the partition's routed netlist and wires. A second run of the committed
script, in ``build/eco/final-run``, gave the same repair round by round.

Rounds
------

The top's own worst ends, read in the stage with both corners loaded:

=====  ==================  ===========  ==============  =================
round  setup at SS before  cells moved  nets rerouted   router violations
=====  ==================  ===========  ==============  =================
1      -146.3 ps           947          2,750 and 100   0
2      -24.9 ps            463          1,768 and 1     0
3      -7.1 ps             1,069        2,949 and 11    0
after  +10.4 ps            n/a          n/a             n/a
=====  ==================  ===========  ==============  =================

The first round read 0.5 ps better than the earlier ECO stage's report on
the same layout (-146.8 ps). "Cells moved" counts new, moved and resized
cells, and the second figure of the rerouted nets counts new ones. The clock
nets that were routed again (52, 38 and 144) are leaf nets of registers that
were resized or moved. The tree's buffers and clock gates kept their cells and places,
and insertion and skew stayed within 0.5 ps.

Results
-------

=========================================  ==================  ==================
figure                                     before              after
=========================================  ==================  ==================
stage, own setup WNS at SS                 -146.8 ps           +10.4 ps
stage, own hold WNS at FF / SS             -8.8 / -4.5 ps      +0.2 / +5.6 ps
stage, setup WNS / TNS at SS, all ends     -201.7 ps, -409 ns  -201.7 ps, -395 ns
stage, hold WNS at FF / SS, all ends       -123.1 / -138.5 ps  -123.1 / -138.5 ps
flat func at SS, setup WNS / TNS           -146.8 ps, -13.6 ns -2.2 ps, -2.5 ps
flat func at SS, hold WNS                  -0.1 ps             +5.6 ps
flat func at FF, hold WNS / TNS            -15.5 ps, -1.69 ns  -14.6 ps, -1.34 ns
flat, hold at the link pins, SS / FF       +5.9 / -1.5 ps      +5.6 / +1.4 ps
flat shift at SS, hold WNS / TNS           -130.3 ps, -33.1 ns -129.9 ps, -32.8 ns
flat shift at FF, hold WNS / TNS           -119.9 ps, -48.0 ns -119.8 ps, -47.4 ns
``core_clk`` insertion, skew, flat, SS     571.5, 78.1 ps      571.4, 78.3 ps
top cells, hold buffers                    113,238, 3,864      113,350, 3,976
hold buffer share of cell area             1.89%               1.94%
SLVT share of cells                        10.82%              11.60%
detailed route violations                  0                   0
=========================================  ==================  ==================

"All ends" counts the ``chN_req`` outputs and the channel inputs through the
partition's view, where nothing changed. Flat timing gives the outputs
+16.3 ps at SS, before and after. The Vt recovery swapped no cell, since
SLVT cells stay far under a quarter.

What is left
------------

Flat timing at SS still misses at two fabric port registers::

    u_fabric_port.fab_wr_ready$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1143.1 1145.3   -2.2 (VIOLATED)
    u_fabric_port.queue_slots[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1159.6 1159.8   -0.2 (VIOLATED)

These paths start at the fabric inputs, whose delay counts from the mean
arrival of both levels' registers in flat timing and from the top's own in
the stage, so the stage reads them about 12 ps better. The hold miss at FF
is at the ``fab_rd_data`` outputs (50 ends, -14.6 ps), whose budget also
counts from the flat mean. The stage, with both corners in one session, does
not see it.

Margins
-------

At the flow's margin of 5 ps the third round left +3.1 ps in the stage and
-5.9 ps flat at SS (``build/eco/r3``). At 30 ps the third round rebuilt
17,471 cells, added 4,677 nets, took the SLVT share to 20.5% and left hold
at FF at -2.3 ps in the stage (``build/eco/m30``). That run was not taken
further.

Not checked
-----------

The sign-off command was not run on this layout, and timing was not read at
TT. The wires were extracted without coupling capacitance, as the hand-off
does. The kit's technology LEF has no antenna rules, so the rerouted nets
were not checked for antennas.
