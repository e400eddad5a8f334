litija_plm-flat-11: the flow gate and flat timing with groups of ends
=====================================================================

The flow gate classed every end at an output port of the top under the
sign-off's item ``output_setup`` or ``output_hold``, and flat timing judged
everything outside the channel outputs as one item per mode and corner. A
row for the ``chN_req`` outputs or for one fabric input therefore also
excused any new miss elsewhere at that corner. The flow gate now judges the
top's groups of ends (``flow/litija_plm/gate_groups.tcl``: the channel
outputs, the fabric outputs, and the controller's inputs at the partitions'
pins) each under its own item, with rows keyed ``flow-gate/NAME/ITEM``, and
times TT as well. Flat timing judges the paths from the fabric inputs, and in
shift from the scan inputs, apart from the rest of the block.

What was run
------------

``make gate-litija_plm flat-timing THREADS=4`` with the flow of commit
26e3b7a, on the hand-off of commit 9e07294 (``litija_plm-route-4`` with
``plm_channel-route-4``, the layouts that ``litija_plm-signoff-16`` and
``plm_channel-signoff-10`` judged), 17:21 to 17:27 UTC. The layout was not
rebuilt: every stage's stamp matched its inputs. ``make test-flow-gate
test-flat-timing`` pass their bad cases.

Results
-------

The flow gate, six sessions, each ``gate: 12 passed, 0 failed`` with these
items listed (excerpt of the logs):

.. code-block:: text

   func/SS: pass slack/output_setup/func/SS/channel_outputs: -208.7 ps, 2560 ends, listed as pending, the worst ch6_req_addr[14] ch7_req_addr[14] ch1_req_addr[14]
   func/SS: pass slack/hold/func/SS/channel_inputs: -141.2 ps, 2352 ends, listed as pending, the worst u_channel0/ch_rsp_data[156] u_channel3/ch_rsp_data[156] u_channel5/ch_rsp_data[156]
   func/TT: pass slack/output_setup/func/TT/channel_outputs: -77.8 ps, 2560 ends, listed as pending, ...
   func/TT: pass slack/hold/func/TT/channel_inputs: -126.3 ps, 2352 ends, listed as pending, ...
   func/FF: pass slack/output_setup/func/FF/channel_outputs: -8.8 ps, 80 ends, listed as pending, the worst ch0_req_data[125] ch7_req_data[125] ch1_req_data[125]
   func/FF: pass slack/hold/func/FF/channel_inputs: -119.3 ps, 2352 ends, listed as pending, ...
   shift/SS: pass slack/output_hold/shift/SS/channel_outputs: -169.6 ps, 633 ends, listed as pending, the worst scan_out[22] scan_out[24] scan_out[16]
   shift/TT: pass slack/output_hold/shift/TT/channel_outputs: -161.2 ps, 1120 ends, listed as pending, ...
   shift/FF: pass slack/output_hold/shift/FF/channel_outputs: -160.1 ps, 1901 ends, listed as pending, ...

No fabric output misses in any session, and no end outside the groups.

Flat timing: func at SS 47 passed and 2 open, func at FF 48 passed, shift at
SS 23 passed and 3 open, shift at FF 19 passed and 7 open, none failed.

=====================================  ==========  ==========  ==========  ==========
item                                   func SS     func FF     shift SS    shift FF
=====================================  ==========  ==========  ==========  ==========
setup, paths from the fabric inputs    **-0.8**    +164.1      +6,596.8    +6,755.3
hold, paths from the fabric inputs     +66.8       +38.0       +17.7       **-3.5**
                                                                           (TNS -66.9)
hold, paths from the scan inputs       n/a         n/a         +47.7       **-2.9**
                                                                           (one end)
setup, rest of the block               +4.0        +181.5      +182.6      +468.2
hold, rest of the block                +12.6       +4.1        +12.6       +4.1
hold at the channel outputs            +130.8      +51.8       **-157.3**  **-148.0**
=====================================  ==========  ==========  ==========  ==========

Two rows had left ends out
--------------------------

* The sign-off's rows of hold in func named the ``chN_rsp`` inputs at the
  partitions' pins. Of their 2,352 ends, 8 are ``chN_req_ready`` at the
  partitions' pins (-112.0 ps at SS, -102.4 ps at FF), which the gate now
  shows under the group ``channel_inputs``. Their cause is that of the
  ``chN_rsp`` ends: the controller's budget counts from the top's pin while
  the partition's view holds its clock tree.
* Flat timing's row of the rest in shift at FF (-3.5 ps, 69.8 ps of TNS)
  named the fabric inputs. Its TNS held one more end, ``scan_in[0]`` into
  ``u_channel0/dn_data_q[108]``, the first flop of chain 0 (-2.9 ps). That
  flop's clock arrives at 400.2 ps, 94.7 ps after the mean of 305.5 ps over
  both levels from which the input budget counts.

The rows of ``signoff/pending`` now name every end of their item. The
sign-off's own items stay as the command defines them, each over every
output port or every end at a corner, so its rows still cover more than they
name; the flow gate and flat timing, which CI runs, judge the groups apart.
