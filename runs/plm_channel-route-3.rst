plm_channel-route-3: SLVT edge registers at the link inputs
===========================================================

The partition was rebuilt from an empty stage for the RTL of case M19 (a
merge whose old parity has bad bytes now writes its good bytes before the
recompute, two lines of the partition's controller). Floorplan, placement and
the clock tree came out as before in kind, but the flow gate on the routed
partition missed in func at both corners:

::

   func/SS: FAIL slack/setup/func/SS: -0.2 ps      u_delta.flit_q[12] -> up_data[12]
   func/FF: FAIL slack/hold/func/FF: -15.1 ps      dn_data[59] -> dn_data_q[59]
   shift/FF: FAIL slack/hold/shift/FF: -13.7 ps

Cause
-----

Of the 95 hold misses at FF after routing, every one lies between a link
input port and its edge register (78 on ``dn_data``, 12 on ``dn_mask``, the
rest on ``dn_stripe``, ``dn_flags`` and ``dn_aux``). The ports count from the
register nearest the mean clock arrival, which sits behind a clock gate. The
edge registers hang on a chain of small buffers with long wires, whose delay
scales less between the corners, so they are clocked 41 ps before the
reference at SS and 22 ps after it at FF:

=======================================  =======  =======
clock arrival (ps)                       SS       FF
=======================================  =======  =======
reference, behind a clock gate           232.1    128.1
``dn_data_q[59]``                        191.2    150.4
=======================================  =======  =======

The link leaves the edge register 155.7 ps of the period, so the path had
24.2 ps of setup at SS, and hold at FF needed 10.5 ps more. Each hold buffer
(``BUFx2`` RVT) adds 13.7 ps at FF and 31.3 ps at SS, so the repair could not
mend hold without breaking setup, and two more rounds of it did not move.
The build before this RTL had the same tree shape but 7 ps less skew at FF,
and passed by 4 ps.

Fix
---

After detailed routing the edge registers of the link inputs take the SLVT
scan flop of the same footprint (``slvt_edge_inputs`` in the partition's
settings), before the routed repair rounds. Its setup time at SS is 19.8 ps
against 28.5 ps for the RVT flop, and its hold time at FF 4.2 ps against 8.0
ps, so the repair then finds room. A try with the LVT flop (about 22 and 6.5 ps)
left two hold misses of up to -6.8 ps and two setup misses of -0.8 ps.
188 of the 201 edge registers changed (the rest were SLVT already), which
adds 0.3% of the cells to the SLVT share.

While rebuilding, the SS view of one build came out without clocks, which
stopped the top's tree (``no min_clock_tree_path table``). The three corners'
hand-off sessions run side by side and each wrote the driverless constraints
to one shared file, so one session read it while another was writing it.
Each session now writes its own copy and stops when the constraints give no
clock.

Results
-------

============================================  ============  ============
figure, flow's report after routing           before        this run
============================================  ============  ============
setup at SS (ps)                              +0.6          +0.9
hold at FF (ps)                               -10.5         +2.1
hold TNS at FF (ps)                           -693.8        0
hold buffers, share of cell area              4.71%         4.80%
SLVT cells                                    8.22%         8.63%
cells                                         59,874        60,025
============================================  ============  ============

The sign-off figures of this layout are in plm_channel-signoff-7.
