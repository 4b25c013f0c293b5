Partition clock tree 1: clock gate enables
==========================================

The clock tree was built on placement 3, the constraints were read again
with the tree in place so that port delays count from the registers' mean
clock arrival, and timing was repaired at both corners.

The tree reached the 2,542 clock pins with 319 to 342 ps of latency (22 ps of
skew). Before repair, 15 clock gating checks failed by up to 84.7 ps, all on
the enables of the fill buffer's gates; the repair closed them and added
1,281 hold buffers.

Cause
-----

The fill buffer's clock gates are enabled from ``fill_valid``, which arrives
660 ps after the registers' mean clock edge. The gates sit up the tree from
the registers (186 ps of latency against a mean of 336 ps in the first tree's
report), so their enable check closes about 150 ps earlier. Fifteen
gating checks failed before repair and none after. The hold buffers go mostly
into the scan links, whose QN to SI wires are short at the fast corner.

Fix
---

None was needed beyond the flow's own repair after the constraints were read
again. The timing views for the top were written from this database, one
corner per session, without driving cells.

=========================  ==============  ==============
figure                     before repair   after repair
=========================  ==============  ==============
setup WNS (SS)             -84.7 ps        +44.7 ps
setup TNS (SS)             -608.2 ps       0
hold WNS (FF)              \-              +15.0 ps
=========================  ==============  ==============

Not checked: routing, extracted parasitics and the sign-off clock checks
(port registers within 55 ps of the mean arrival), which need a routed
database.
