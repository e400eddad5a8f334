litija_plm-place-2: the 6 to 1 outline and the cut beside the hub
=================================================================

The partition was reshaped to 158.112 by 101.52 um for a strip of 6 to 1, and
we moved the top to that outline and then tried three ways of easing the cut
beside the hub, each judged at placement and global route. All four layouts
below share one netlist, so that only the floorplan changes between them. It
was synthesized from the top's RTL as it stood in the work tree between
commits faff91a and 2bfcf7b (69,448 cells, 18,978 registers), before the
repeater stage on the links, so the link and logic paths are not yet those of
the revised RTL. The partition was read as an abstract and SS and FF timing
views written from its own global-routed layout of the new outline, with its
clocks propagated.

Outline
-------

Partition origins step by a multiple of 0.432 um so that their pins fall on
the top's tracks. With a 158.112 um partition and 12 um channels that step is
169.776 um, which leaves channels of 11.664 um. The die is then

* wide: 7 x 169.776 + 158.112 + 2 x 6.48 = 1,359.504 um,
* tall: 4.32 (south band) + 101.52 (partition) + 38 (link band) + 84 (bank
  row) = 227.84 um, rounded up to whole rows at 227.88 um,

a strip of 5.97 to 1 and 309,804 um2. The top region above the partitions
keeps its 122 um.

Cut beside the hub
------------------

The cuts are counted as in litija_plm-place-1, but the two beside the hub now
lie half a micron inside the innermost data macros (bank 1's east macro and
bank 2's west one), where M4 is blocked, instead of on the fabric column's
nominal edge. A new column counts the M6 tracks over the partitions, which the
links may take with repeaters in the channels, and the last column gives the
use against all three.

=================================  ==========  =========  =========  =========
cut, use of the top region's       column 64   E1 and     column     column
tracks (with M6 over the                       down regs  136        200
partitions)                                    under the
                                               inner bank
=================================  ==========  =========  =========  =========
middle of the strip                80% (59%)   100% (74%) 70% (52%)  70% (52%)
beside the hub, west               116% (73%)  116% (73%) 93% (59%)  120% (76%)
beside the hub, east               108% (68%)  125% (79%) 103% (65%) 82% (52%)
WNS at placement (ps)              -489        -342       -397       -398
worst up-link of u_channel0 (ps)   -367        -332       -258       -239
worst down-link of u_channel0      -361        -269       -323       -332
=================================  ==========  =========  =========  =========

Holding the hub's E1 and down-link output registers of each half under the
inner bank of that half (a placement region over the link band under banks 1
and 2) shortened the end links by 35 to 120 ps, but the crossbar then carried
all eight halves' flits across the middle of the strip, and the middle and
the east cut filled further. Holding them instead in the two halves of the
fabric column's band was worse still (147% and 160% beside the hub). Both
were taken out again, and the hub's registers are left to the placer.

Widening the fabric column from 64 to 136 um moves banks 1 and 2 outward by
36 um each. The fabric port, the sequencer and the hub then fit between them
with less spill into the link band, and both cuts beside the hub came down by
13 to 23 points. At 200 um the placer put more of the column's logic to the
east, and the west cut filled again. We keep 136 um. The worst paths at
placement are logic depth in the RTL in all four layouts, so WNS moves by
placement noise and says little about the floorplan here.

In every layout global routing ended without overflow. With M6 over the
partitions counted, each cut stays under 80%, and only with it do the cuts
beside the hub come under the plan's 70%. The plan's fallback (links on M6
over the partitions, repeaters in the channels) is therefore needed, and the
routing of the top must show that it holds.

Not checked
-----------

Nothing here was routed in detail. The netlist was not a commit, and its
repeater-free links miss by 250 to 370 ps at the ends, which the revised RTL
takes up with a register stage.
