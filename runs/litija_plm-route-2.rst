litija_plm-route-2: the taller link band routed, with pins beside the straps
============================================================================

The top was taken from its floorplan through detailed routing at commit
9c90423 (RTL of commit 9d54d13, the partition's views of
plm_channel-signoff-4): the link band of 80 um and global routing with a
quarter of each layer's tracks held back (litija_plm-place-5).

Results by stage
----------------

Setup and hold at SS; the hold figure is the partitions' channel inputs, as
in litija_plm-route-1.

==================================  ==================  ==============
figure                              litija_plm-route-1  this run
==================================  ==================  ==============
clock tree, setup WNS               -206.7 ps           -206.6 ps
global route, setup WNS             -211.3 ps           -207.6 ps
global route, hold WNS              -137.8 ps           -137.9 ps
global route overflow, tracks       0 (none held back)  756 (a quarter
                                                        held back)
top's own cell area                 18,929.5 um2        17,496.3 um2
top's hold buffers, share of area   3.62%               3.39%
SLVT share of the top's cells       26.51%              12.08%
detailed route, violations left     6,486               854
==================================  ==================  ==============

The hub and the link band routed clean. The router ended its tenth round with
216 violations and 854 after its last pass, and stopped by itself::

    [WARNING DRT-9910] 854 violations are left after 10 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places above (obstructions, straps, pins), or give the pins there room.

==========================  ======
violation                   count
==========================  ======
metal spacing               286
end-of-line spacing         191
end-of-line keep-out        158
corner spacing              127
short                       92
==========================  ======

All of them lie on M4 (476) and M5 (378) within 20 um of the south edge and
at the fabric pins on the north edge, between a signal pin and VSS or VDD, for
example ``ch0_rsp_data[243]`` beside VSS at x = 10.07 um. The top's core is
its die, so the grid's M5 straps reach both edges, and the pin placer had put
416 pins of the south edge within 0.2 um of a strap or on its via stack.

Decision
--------

The floorplan now builds the grid before the pins and moves each edge pin
that stands within 0.2 um of a strap to the nearest free track of its region
(1,031 pins), with two tracks between pins as before. The pin placer's own
keep-out (``-exclude``) was tried first and left the pins where they were,
since every pin here has a region. The run stopped here; its timing was not
extracted.
