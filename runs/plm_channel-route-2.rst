plm_channel-route-2: the routed repair on extracted wires
=========================================================

The partition was rebuilt with ``make handoff-plm_channel gate-plm_channel`` on
the RTL that loads the down-link edge registers every cycle and arms its
assertions at the first reset (44,857 cells, 17,741 registers, 8,583 um2 at
synthesis). The outline, placement, clock trees and global route are those of
plm_channel-route-1 and came out the same. Only detailed routing and the
hand-off views changed. The partition now meets setup and hold at the flow
gate in both modes and at both corners.

Cause
-----

On this RTL the flow's last repair read the up-link flit registers
(``u_delta.flit_q``) at -3.5 ps, while the gate read -45.3 ps at SS and -5.6
ps of hold at FF on the shift paths into ``u_rsp_fifo.slot_write[12]``. The
corners and derates of the two sessions were not the cause. The router's
extraction reaches the timer only through a SPEF that is written and read
back, and the detailed route stage never read it. The repair after detailed
routing, and the figures that the stage reported, were therefore timed on
placement estimates of every wire. The hand-off sessions had the same gap, so
the timing views were written from a design with no wires at all.

We checked this on the old layout before changing the flow. A session with SS
and FF loaded together, with each corner's SPEF read into its own corner,
started its setup repair at -45.3 ps (``u_delta.flit_q[126]``) and found the
hold miss at -5.6 ps (``u_rsp_fifo.slot_write[12].value[138]``, scan input),
the gate's figures to the tenth. It then brought setup to +0.6 ps with 305
resized cells and one buffer.

Fix
---

The detailed route stage and the hand-off views now write the extraction and
read it back into each loaded corner (``time_extracted`` in the flow's common
library). The routed repair runs twice. In the first round its setup changes
were taken back, because timed in full they ended worse than they began, and
only hold was repaired (1,077 buffers). The second round started at -7.1 ps
and ended at +2.9 ps, mostly by resizing, with 878 more hold buffers. The
stage's figures are taken on the extracted wires as well.

The margins stay at 5 ps for setup and 2 ps for hold after routing. The flow
now reads a little worse than the gate (2.7 against 4.2 ps of setup, 1.9
against 2.8 ps of hold), because its sessions free the scan enable and carry
both corners, so these margins are enough for the gate. A larger setup margin
would not be met. The second round aimed at 5 ps and stopped at 2.9 ps on the
link inputs (``dn_data_q``, ``dn_flit_q``), whose 155.7 ps inside the
partition leave no room.

Results
-------

============================================  ==================  ==================
figure                                        before              this run
============================================  ==================  ==================
setup SS, func, flow's last report (ps)       -3.5 (estimates)    +2.7 (extracted)
hold FF, flow's last report (ps)              +1.6 (estimates)    +1.9 (extracted)
setup SS, func, flow gate (ps)                -45.3               +4.2
setup FF, func, flow gate (ps)                +67.4               +69.7
hold SS, func and shift, flow gate (ps)       +16.2 / +16.2       +16.5 / +16.5
hold FF, func / shift, flow gate (ps)         -5.6 / -5.6         +2.8 / +4.0
setup SS / FF, shift, flow gate (ps)          +180.4 / +465.1     +181.3 / +465.3
cells / cell area (um2)                       61,616 / 11,486     61,469 / 11,521
routed utilization                            70.3%               70.5%
hold buffers (count / share of cell area)     8,907 / 6.03%       8,760 / 5.95%
SLVT cells                                    8.44%               8.53%
router DRC violations                         0                   0
============================================  ==================  ==================

"Before" is the run on this RTL described at the end of plm_channel-route-1.
The stage's figures, as written by the flow::

    setup_wns_SS 2.7
    hold_wns_FF 1.9
    utilization_pct 70.5
    hold_buffer_area_pct 5.95

and the gate's slack lines::

    func/SS: pass slack/setup/func/SS: 4.2 ps, listed as pending
    func/FF: pass slack/hold/func/FF: 2.8 ps, listed as pending
    shift/FF: pass slack/hold/shift/FF: 4.0 ps, listed as pending

The timing views from the hand-off sessions now carry the wires. Their own
worst slacks are +15.2 ps of setup at SS and -4.8 ps of hold at FF. Those
sessions time the constraints without their drivers, so the link inputs
arrive with ideal edges, and their figures are not judged here.

Checks
------

All 36 items of the gate pass. The equivalence of the hand-off netlist with
the RTL (``make eq-plm_channel``, scan held off) passes. The gate's script did
not change, so its bad case was not run again.

Not checked
-----------

No sign-off was run on this layout. In plm_channel-signoff-1 sign-off's
extraction read the link input registers about 15 ps slower than the flow's,
so the setup slack at SS in func is expected to miss by some 10 ps at
sign-off, on those registers. That stays listed in signoff/pending. The hold row at
FF was removed, because the gate now passes by 2.8 ps in func and 4.0 ps in
shift, and on the last layout sign-off read hold at FF 0.9 ps (func) and 2.1
ps (shift) below the gate. IR drop, power, DRC and LVS
were not run on this layout.
