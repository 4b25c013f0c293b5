Partition placement 4: scan enable on the north edge
====================================================

The first top placement showed that the scan enable, which reaches every
flop, is best fed from the hub's side. The partition's ``scan_en`` pin moved
from the south edge to the mouth of the west channel on the north edge, next
to ``clk`` and ``rst``. Placement, clock tree and views were rebuilt.

Slow corner after the tree, the worst path::

    Startpoint: rst (input port clocked by clk)
    Endpoint: u_fill_buffer.wr_ptr[0]$_SDFFE_PP0P_
                          667.0 1024.4 ^ input external delay
                                  48.0   slack (MET)

A global route of the placed database left 57 gcell edges over their
adjusted capacity, by 59 tracks in all, each with free tracks left. They lie at the centre of the band between the macro rows
(x 70 to 76 um, y 94 to 109 um), where the crossbar gathers the read data of
all eight macros. Every one of them still has free tracks, so no change was
made.

=================================  ==========  ==========
figure                             run 3       run 4
=================================  ==========  ==========
setup WNS (SS, placed)             +49.3 ps    +75.9 ps
setup WNS (SS, clock tree)         +44.7 ps    +48.0 ps
hold WNS (FF, clock tree)          +15.0 ps    +15.0 ps
clock latency, skew                319-342 ps  322-343 ps, 21 ps
hold buffers                       1,281       1,348
utilization with macros            47.4%       47.5%
floorplan check                    clean       clean
=================================  ==========  ==========

The sign-off command's early run on this DEF, with the partition's port
budgets of the constraints as ``[[timing.port]]`` entries, passed lock,
placement (taps), exceptions, constrained and sdc in both modes (SIGNOFF
PARTIAL). Without those entries the sdc check had failed on every port.

Not run: routing, so there is no DRC count and no extracted timing yet.
