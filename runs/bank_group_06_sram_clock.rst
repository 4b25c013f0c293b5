Partition runs 8 to 11: SRAM clock pins
=======================================

Run 8 resynthesized ``tl1_bank_group`` from RTL commit ``ae451f1``, with
fill beats registered at the partition edge. Synthesis gave 13,768 cells,
2,692 flops, 24 clock gates and the eight data SRAMs, with 0.9% SLVT.
Placement met at both corners with ideal clocks (SS +52.8 ps, FF hold
+6.4 ps).

The clock tree step now takes the SRAMs' clock pins off the clock net before
the tree is built and hangs each of them on a leaf of the register tree
afterwards. Left on the net, the tree builder gives the SRAMs a macro tree of
their own that is clocked well before the registers around them. Runs 8 to
11 differ in how the leaf is chosen and in where the clock pins stand.

Cause
-----

Run 8 took the leaf buffer nearest the SRAM's clock pin, and run 9 the leaf
whose nearest register was closest. Both looked only at leaves that clock
registers directly, and most of the partition's registers sit behind clock
gates, so the chosen leaves lay 40 to 100 um from the pin. The SRAMs were
then clocked after the registers that write them::

    run 8    final | ... |   -51.242 | -375.740 | u_bank3_m1.u_macro/wd_in[92]
    run 9    final | ... |  -117.056 | -5080.7  | u_bank0_m0.u_macro/we_in

Run 10 also counts the clock gates' clock pins as sinks of a leaf, so an SRAM
joins the leaf of the clock gates next to it and is clocked about one gate
delay before the gated registers. Hold was then met with 2,145 buffers.

The SRAM clock pin sits at the north end of the pin edge. In the north row
it faced the die's north edge, 84 um from the band where the tree and the
registers are. Run 11 flips the north row north to south (``R180`` and
``MX``), so that every clock pin faces the band.

Fix
---

=====================================  ==========  ==========  ==========  ==========
figure                                 run 8       run 9       run 10      run 11
=====================================  ==========  ==========  ==========  ==========
SRAM pin to chosen leaf                7 to 100    15 to 104   5 to 56     5 to 52
                                       um          um          um          um
hold buffers in the tree step          4,164       4,189       2,145       1,658
hold after the tree step (FF)          -51.2 ps    -117.1 ps   +7.8 ps     met
setup after the tree step (SS)         +3.0 ps     +3.6 ps     \-          +13.9 ps
=====================================  ==========  ==========  ==========  ==========

Run 11 stands. Its tree reaches the registers with 295.6 to 317.1 ps of
latency (21.6 ps of skew) and a largest register clock slew of 37.7 ps at
the slow corner. The same step also lowered the flow's hold margin from 15
to 8 ps over the 8 ps uncertainty, which leaves a few picoseconds for flat
timing at the top.
