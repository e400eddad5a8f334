Litija-PLM clock offset record
==============================

An intentional clock offset moves the clock arrival at a group of sinks away
from the balanced arrival of its tree, to give time to a path that needs it.
Every such offset is listed here with its pin group, the offset aimed for, the
offset reached in the routed database, and the path it pays for. An offset is
positive when the group's clock arrives later than the balanced arrival of
its own level's tree, measured in mode ``func`` at the SS corner. Each offset
must be within 100 ps, and the record must match the routed databases of both
levels.

The channel partition's two trees are built with no intentional offset. Their
builder is bounded to 30 ps of skew, so that it spends none on data paths. The
design plan expects offsets, if anywhere, on the top's lock-table flops and
SRAM clock pins.

The top's ``core_clk`` tree has no intentional offset either. Its builder
clocks the top's own registers alone, bounded to 25 ps of skew, and each SRAM
takes its clock from a copy of the leaf buffer nearest its pin. The eight
partitions' ``core_clk`` pins hang on a trunk of their own, which reaches each
pin over the same length of wire and the same eight buffers. A few buffers
ahead of the top's tree delay the whole of it, so that the middle of its
arrivals meets the middle of the partitions' registers (run
``litija_plm-cts-3``). They move a whole level, not a group of sinks within
it, so they are no offset in the sense of this record.

============================  ===================  =====================  ==========================
pin group                     target offset (ps)   achieved offset (ps)   path it pays for
============================  ===================  =====================  ==========================
none
============================  ===================  =====================  ==========================
