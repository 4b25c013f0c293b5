Top runs 10 to 12: routing to the partitions' pins
==================================================

Runs 10 to 12 took the top from its clock tree to GDS on the views of the
routed partition: global routing with repair on M2 to M7, detailed routing,
fill, the final database and GDS with the partitions' GDS merged in, and the
repair stage on the routed database. Run 10 used the partition of run 11,
run 11 the partition of run 13 and the clock feed of the clock tree record,
and run 12 the partition of run 15 and the corrected repair stage.

Cause
-----

The first global route stopped before it began::

    [ERROR DRT-0073] No access point for u_bank_group0/lanes[0] (tl1_bank_group). 2988 pins have none

The partition's abstract was written with every occupied layer blocked over
the whole die. In a routed partition that is M1 to M6, and the blockage
covered every pin. Blocking only what lies more than 1 um inside the edge,
with the shapes near the edge merged, still left 28 lane pins covered,
because the merged M5 shapes reached over the pins. The abstract now keeps
the exact shapes within 1 um of the edge and drops every blockage that
overlaps a pin on its own layer, which can only be the pin's own wire
(1,340 of them).

The router then finished every net, but reports one marker at each return
pin on the notch's two edges (4,104 in all, an end-of-line and a short on
M4 and on M5 for each of the 1,028 and 1,024 pins)::

    [WARNING DRT-9950] 4104 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: ret_texel[0]). No wire mends them.

The pins end exactly on the notch's edge, and the router counts the notch as
a blockage that they touch. The pins must stay on that edge, so they are
left as they are and sign-off's own routing check decides.

Fix
---

==========================================  ==========  ==========  ==========
figure                                      run 10      run 11      run 12
==========================================  ==========  ==========  ==========
clk mean latency (SS, estimate)             517 ps      528 ps      545 ps
hold buffers in the tree step               8,663       9,040       9,857
hold buffers in the global route step       6,162       0           8,322
overflowing gcell edges after repair        386         40          92
router markers (all at the notch's pins)    4,104       4,104       4,104
setup WNS before the repair stage (SS)      \-          \-          -1.5 ps
hold WNS before the repair stage (FF)       \-          \-          -1.7 ps
cells changed by the repair stage           13,583      12,864      1,451
setup WNS after the repair stage (SS)       +13.4 ps    +20.9 ps    +2.0 ps
hold WNS after the repair stage (FF)        +9.5 ps     +9.0 ps     +5.1 ps
design area before the repair stage         127,858 um2 \-          128,090 um2
==========================================  ==========  ==========  ==========

The repair stage of runs 10 and 11 extracted the routed wires but did not
hand the result to the timer, so it timed placement estimates (hold -104 ps
and -112 ps before repair, against -4 ps on the extraction) and added hold
buffers that the design did not need. Their slacks after repair in the
table are those estimates. Run 12's repair stage times the extraction.

Sign-off's timing of run 11 (``--only slack,electrical,clocks``) met setup
and hold in both modes at every corner and failed the slew limit on the
partitions' scan outputs::

    fail slew/func/SS: 17 pins over; worst output3708/A 0.3289 ns (at most 0.32), u_bank_group1/scan_out[5] 0.3289 ns (at most 0.32)

Its clocks check had not ended after 30 minutes and was stopped with it.
Run 12 holds 19,306 hold buffers. Each was traced forward to the register
or pin that it delays::

    8,083  scan links (SI) in admission, the slot table, the return stage,
           the tag stage and the miss table
    2,824  admission's ingress registers (D), loaded from the request pins
    2,370  return registers (D), loaded from the partitions' lanes
      650  fill data pins of u_bank_group3
      283  fill data pins of u_bank_group2
       83  fill data pins of u_bank_group0 and u_bank_group1

The fill data inputs leave the top's pins with no minimum delay, and the
clock pins of ``u_bank_group2`` and ``u_bank_group3`` are reached 70 and
165 ps after their targets (see the clock tree record), so their inputs need
eight times as many as those of the two near partitions. Why the return
registers need 2,370 has not been worked out yet.
