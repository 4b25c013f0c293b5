Partition placement 1: tied scan outputs
========================================

The first placement of ``tl1_bank_group`` from the trial netlist (13,434
cells, 2,534 flops) ran from the floorplan through detailed placement. Scan
flops were swapped in after the floorplan and stitched into six chains after
global placement.

Setup at the slow corner, ideal clocks, from the detailed placement report::

    Startpoint: fill_wr_row_q[1]$_DFF_P_
    Endpoint: scan_out[0] (output port clocked by clk)
         2    7.89  132.29  129.20  129.20 ^ fill_wr_row_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1   21.58   78.53   49.50  178.96 ^ scan_out_5_buffer/Y (BUFx3_ASAP7_75t_SL)
         6   45.24  253.17  101.10  318.39 ^ load_slew3166/Y (BUFx3_ASAP7_75t_R)
                                         scan_out[0] (net)
                                 -6.76   slack (VIOLATED)

Cause
-----

The RTL ties ``scan_out`` to zero, and synthesis drove all six bits from one
constant. Once the flow removed the synthesis buffers, the six ports hung on
one net, so the stitching script drove that net from the end of chain 5 and
the other five chains had no output of their own (fan-out 6 above).

Fix
---

The stitching script now disconnects each scan output from the constant,
gives it a net of its own, and removes the constant's driver once nothing
reads it. The floorplan check traces every chain from ``scan_in[k]`` to
``scan_out[k]`` and fails on a chain that ends elsewhere.

=================  ==========  ==========
figure             run 1       run 2
=================  ==========  ==========
setup WNS (SS)     -6.8 ps     +67.9 ps
setup TNS (SS)     -40.1 ps    0
chains complete    1 of 6      6 of 6
=================  ==========  ==========

Not checked in this run: congestion, the picture, the supply connections.
