Litija-PLM documents
====================

Litija-PLM keeps the cross-channel parity of one four-channel DDR5 memory
controller. Its documents are:

* *Litija-PLM design plan*: function, units, links, throughput, clocks,
  floorplan, sizes and margins.
* *Litija-PLM interface*: ports, registers, link protocol, resets, and the
  outcome wherever requests meet.
* *Litija-PLM channel partition micro-architecture*: how the partition's RTL
  does what the interface specifies.
* *Litija-PLM top micro-architecture*: how the top's RTL does it.
* *Protocol model findings*: what the two protocol models found, and the
  decisions taken.
* *Litija-PLM design review*: the failing cases of the reviews and the
  protocol models, their fixes and the tests or runs that cover them.
* *Litija-PLM integration notes*: hand-off views, placement among the
  neighbours, clocks, scan, power and what the chip must guarantee.
* *Litija-PLM clock offset record*: every intentional clock offset.
