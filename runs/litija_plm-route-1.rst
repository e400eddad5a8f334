litija_plm-route-1: the top routed for the first time, with violations left
============================================================================

The top was taken from its synthesis through detailed routing, the ECO and the
hand-off with ``make handoff-litija_plm`` at commit 7a744cb (RTL of commit
9d54d13, the partition's views of plm_channel-signoff-4). The first full pass
is taken however dirty it is, so detailed routing was started although setup
at global route still missed by about 210 ps.

Four things had to change on the way, each found by a run that stopped:

* The SRAMs stood flush with the north edge, 24 nm off the M4 track grid, and
  the router found no access point on any of their 2,504 pins (DRT-0073). They
  are now placed with their pins on the tracks.
* At a placement density of 0.65 the hub packed under the fabric pins. Global
  routing asked for up to 136% of the tracks there and sent two-pin nets of
  30 um on 400 um detours, and setup at global route came to -790 ps. At 0.45
  the tightest spot asks 126% and setup at global route is -211 ps.
* Fill placement stopped at the first gap beside an SLVT cell (DPL-0050): the
  top now has fill of each threshold voltage, as the partition has.
* Extraction refused the routed layout for its shorts (RCX-0577), so the ECO
  and hand-off extract for timing alone, without coupling capacitance.

Results by stage
----------------

Setup and hold at SS unless named. The hold figure is the partitions' channel
inputs, which the partition's view times against its inner clock (see the
open items).

==================================  ==============  =============
stage                               setup WNS       hold WNS
==================================  ==============  =============
placement                           -219.3 ps       n/a
clock tree                          -206.7 ps       -137.5 ps
global route                        -211.3 ps       -137.8 ps
detailed route, estimated           -216.4 ps       -137.8 ps
ECO, extracted (hand-off, SS)       -205.2 ps       -138.4 ps
hand-off, TT                        -70.3 ps        -127.9 ps
hand-off, FF                        +2.9 ps         -123.1 ps
==================================  ==============  =============

The worst core_clk ends are in the fabric port (``queue_write``,
``entry_used``, ``head_valid``, -173 to -161 ps) and the sequencer's lookup
copies (``look_bit_copy``, about -140 ps). On the global routes the worst path
ran from ``fab_wr_addr[0]`` through five hold buffers into ``queue_write[1]``:
the port's delay counts from the mean clock arrival of 817 ps, and the
register is clocked at 727 ps, so the same skew that costs setup there also
asks for hold buffers on the path.

Routing
-------

The router stopped by itself in its seventh pass over the die, with 6,486
violations left. Its report holds the 6,586 of the last pass that it
finished, counted below::

    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (6541 to 6486 in 16 passes).

==========================  ======
violation                   count
==========================  ======
end-of-line keep-out        2,402
short                       1,757
end-of-line spacing         1,059
metal spacing               525
cut spacing                 438
corner spacing              364
other                       41
==========================  ======

Nearly all lie in the hub and the link band between x = 500 and 900 um and
y = 125 and 175 um, under the banks' SRAMs, where the cuts beside the hub carry
over 110% of the free M4 and M6 tracks. A few corner-spacing markers sit at the
south edge between channel pins on M4 and the VSS rail.

ECO
---

Setup repair leaves 26.5% of the top's cells SLVT against the 25% allowed.
The ECO stage swaps SLVT data cells with over 40 ps of setup slack to LVT of
the same footprint, with the wires untouched::

    eco: 33342 SLVT cells of 125755, 13667 with over 40 ps of setup slack, 3161 to swap
    eco: 3161 cells swapped to LVT
    figure slvt_pct 24.00

Not checked
-----------

Timing here has no coupling capacitance. The cure for the routing is more
room in the hub and the link band (a taller top region or the links on M6
over the partitions), which this run did not try.
