Top clock tree runs 6 to 11: partitions off the tree
====================================================

The clock tree of the top was built on the placements of runs 6 and 10. In
run 6 the partitions' clock pins stayed on the clock net, as in the trials
of the clock tree record before it, and the tag SRAMs were hung on the
register tree as in the partition.

Cause
-----

The tree builder balances the top's registers against the longest clock
tree path of the partition's view (408 ps at the slow corner), not against
the partition's mean register latency (about 300 ps). The top's registers
were clocked 717 ps after the pin through 18 levels, while the partitions'
own registers sat near 620 ps. Every path from a top pin into a partition
then lost about 100 ps, and the 5% derates on so deep a tree left 12,517
hold buffers and a hold miss of 80 ps on the AXI inputs::

    clock clk: mean latency 716.8 ps after 0 balancing buffers
    clock ctrl_clk: mean latency 702.8 ps after 19 balancing buffers
    final | ... | -128.966 | -613.1 | 17 | u_bank_group1/scan_en
    [INFO RSZ-0032] Inserted 12517 hold buffers.

Fix
---

The partitions' clock pins now leave the clock net before the tree is built,
like the SRAMs'. The tree serves the top's registers alone, and each
partition is then fed from the clock's root. Its target is the top's mean
register latency less the partition's own insertion delay, taken as the
midpoint of the shortest and longest clock tree paths of its slow view
(299 ps). Run 7 joined each pin to the tree net nearest in latency and
place, run 8 fed all four over the root net with the wire repair's buffers,
and run 11 gives each partition a chain of BUFx12f every 80 um, up the
channel from the root and along the partitions' north edges.

The ctrl_clk balancing step of the flow is unchanged. It now needs 13
buffers instead of 19, because the clk tree is shallower.

==========================================  ==========  ==========  ==========  ==========
figure                                      run 6       run 7       run 8       run 11
==========================================  ==========  ==========  ==========  ==========
clk tree levels                             18          13          13          13
clk mean latency (SS)                       717 ps      596 ps      540 ps      528 ps
ctrl_clk balancing buffers                  19          15          14          13
partition clock pins (target 217 to 246     263 to      208 to      252 to      210 to
ps)                                         343 ps      449 ps      457 ps      399 ps
hold buffers in the tree step               12,517      11,389      9,057
hold after the tree step (FF, estimate)     -80.0 ps    -88.4 ps    +3.0 ps
setup after the tree step (SS, estimate)    -129.0 ps   -11.2 ps    +24.4 ps
==========================================  ==========  ==========  ==========  ==========

``u_bank_group3`` is still clocked up to 180 ps after its target, because
its pin lies 578 um of wire from the clock's root at the foot of the channel
between partitions 0 and 1. Its fill data inputs, which leave the top's pins
with no minimum delay, take most of the hold buffers that remain.
