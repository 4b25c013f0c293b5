Top placement 2: returns crossing in the strip
==============================================

With the scan enable on the west edge, placed timing improved to -65 ps, but
a global route of the placed database ended with 3,022 congested gcell
edges, all between x = 400 and 500 um and y = 200 and 225 um.

Cause
-----

The congestion filled the 12 um strip between partitions 2 and 3 and the
notch's south edge. The return pins on that edge were placed in order of bit.
Return bits interleave the partitions every 32 bits, so the lanes of
partitions 2 and 3 crossed each other along the strip instead of running
straight up to the edge.

Fix
---

The pin script now reads each partition's lane pins and places every return
pin of partitions 2 and 3 straight above its lane pin, or at the notch's
corner for lanes west of the notch. The returns of partitions 0 and 1 go to
the notch's west edge with partition 1 below partition 0, each pin higher the
further west its lane pin lies, so that their routes do not cross either.

==============================  ==========  ==========
figure                          run 2       run 3
==============================  ==========  ==========
congested gcell edges           3,022       0
setup WNS (SS, placed)          -65.1 ps    -76.0 ps
setup TNS (SS, placed)          -427 ps     -615 ps
failing endpoints               14          17
==============================  ==========  ==========

The slack moved by placement noise on the counter paths of run 3, which the
next record describes.
