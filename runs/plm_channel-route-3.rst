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

The sign-off of that layout (plm_channel-signoff-7, run on 8 cores) then
failed slack alone, by 3.5 ps of hold at FF on 115 link inputs
(``dn_data[81]`` to ``dn_data_q[81]``), with 12.1 ps of setup at SS:

::

   FAIL  slack        35 of 36 items passed, 204 s
         fail hold/func/FF: -0.003533 ns (at least 0), dn_data[81] to dn_data_q[81]$_DFF_P_/D;
         115 of 35556 endpoints miss, by 0.2146 ns in all

The sign-off times one corner a session and puts the ports' reference at FF
on ``u_hold.acc_entry[4].u_acc.quarter[1].acc[21]`` (123.4 ps), while the
flow's session with both corners used one register for both, 4.7 ps later
at FF. So the flow saw these ends 4.7 ps better than the sign-off did, and
the edge registers still had too little setup to pay for the rest. Two
changes followed, both in one rebuild:

* The down-link inputs count 540 ps outside the partition instead of 560,
  which leaves their edge registers 175.7 ps. Flat timing of the routed
  links had kept 41.8 ps of setup at SS across both levels
  (litija_plm-eco-3), so the top's side had that room to give.
* The routed repair keeps 8 ps of hold in hand instead of 2, to cover the
  reference's offset.

A first try with the margin alone left the flow gate at -6.1 ps of hold at FF
on ``dn_stripe_q``, since the repair then had even less setup to spend.
With both changes the gate passed func at both corners, and missed shift at
FF by 2.4 ps at the clock gates' test enables. That miss came from the gate
itself, which gave the freed scan enable a delay from the ideal clock edge
rather than from the mean arrival that the partition's constraints use, and
the gate was corrected (it passes at +1.9 ps with the constraints' delay).

Results
-------

============================================  ============  ============  ============
figure                                        first build   SLVT flops    this layout
============================================  ============  ============  ============
flow's setup at SS after routing (ps)         +0.6          +0.9          +0.3
flow's hold at FF after routing (ps)          -10.5         +2.1          -0.7
flow gate, hold at FF, func (ps)              -15.1         not run       +2.5        
sign-off hold at FF (ps)                      not run       -3.5          +2.1         
hold buffers, share of cell area              4.71%         4.80%         5.05%
SLVT cells                                    8.22%         8.63%         10.72%
cells                                         59,874        60,025        59,966
============================================  ============  ============  ============

The flow's last report reads the two-corner session, whose reference at FF
is not the sign-off's, so its -0.7 ps at FF on ``dn_data_q[65]`` is not the
sign-off's figure. The flow gate, one corner a session, reads +2.5 ps there.

Sign-off
--------

The first sign-off of the last layout (plm_channel-signoff-8) passed slack
(setup +2.0 ps at SS, hold +2.1 ps at FF) and failed only sdc, because the
partition's own configuration still held the link inputs to 560 ps:

::

   FAIL  sdc          20 of 21 items passed, 1668 s
         fail input_delay/func: cfg_channel_id[0], cfg_channel_id[1], cfg_channel_id[2] and 198 more:
         [0, 0.54] ns against the mean clock arrival at SS (min at most 0, max at least 0.56)

The configuration's port entry now follows the plan's split. The whole run
again on the same layout (plm_channel-signoff-9, 8 cores, beside the top's
run) gave ``SIGNOFF PASS plm_channel: 26 passed``, with setup +2.0 ps at SS,
hold +2.1 ps at FF, clock skew 32.9 ps, IR drop 0.31%, power 8.48 mW, 44,975
cells after synthesis and 59,966 placed (11,328.7 um2, 69.3%), line and
branch coverage 100%, and 28 of 30 mutants (15 of 20 control mutants)
caught.
