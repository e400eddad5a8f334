plm_channel-route-4: the partition with FIX ahead of deltas
===========================================================

The partition rebuilt from synthesis for the RTL of commit ea5b1b2, whose
only change at this level is the class order of the up-link request
(``FIX`` after contributions and ahead of rebuilt lines and deltas), with
``make handoff`` at eight threads in a fresh build folder and the flow as
committed then. Nothing in the partition's settings changed.

============================  ===================  ===================
figure                        plm_channel-route-3  plm_channel-route-4
============================  ===================  ===================
synthesized cells             44,975               45,313
setup at SS after routing     +0.3 ps              +0.9 ps
hold at FF after routing      +2.5 ps              +7.0 ps
cell area                     11,329 um2           11,417 um2
utilization, routed           68.99%               69.52% (own check)
hold buffers, share of area   5.05%                5.31%
SLVT cells                    10.72%               8.94%
router violations             0                    0
============================  ===================  ===================

The flow gate passes in both modes at SS and FF (``make gate-plm_channel``,
4 times 9 of 9), and the netlist proves against the RTL
(``make eq-plm_channel``). The whole sign-off of this hand-off is
``plm_channel-signoff-10``.
