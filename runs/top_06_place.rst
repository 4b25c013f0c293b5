Top placement 6: registered counters and fill handshake
=======================================================

Run 6 resynthesized ``tl1_top`` from RTL commit ``ae451f1``, in which the
counters register their increments, the miss table registers
``fill_valid`` before counting it, a new miss is loaded only after
``miss_valid`` was low, and each partition registers the fill beat at its
edge. Synthesis gave the top 38,519 cells of its own, 9,935 of them flops,
with 90 clock gates and the eight tag SRAMs (2.1% SLVT). The partition's
views came from its routed database (partition run 11).

Setup at the slow corner, ideal clocks::

    Startpoint: req_line_addr[196] (input port clocked by clk)
    Endpoint: u_admit.ready_last[0]$_DFFE_PP_
                      500.0  500.0 ^ input external delay
     8    5.0   25.9   42.8  559.1 ^ input673/Y (BUFx3_ASAP7_75t_L)
     ...
     1    0.5   13.2   27.7 1072.4 v _55770_/Y (OR3x1_ASAP7_75t_SL)
                             -20.5   slack (VIOLATED)

Cause
-----

The counter, ``miss_ready`` and ``fill_valid`` paths of runs 3 to 5 are
gone, and so is the miss of ``fill_valid`` at the partitions' pins, which
now meets with ideal clocks. Two endpoints still fail, both in admission,
and both are the RTL's: a request address that arrives 500 ps into the
cycle goes through 19 cells (556 ps of logic) to the ready and replay
registers of the ingress queues in the same cycle.

==============================================  =====  ==========  ========
path (run 6)                                    cells  arrival     slack
==============================================  =====  ==========  ========
req_line_addr[196] to u_admit.ready_last[0]     19     1,072.5 ps  -20.5 ps
req_line_addr[196] to u_admit.ready_last[1]     19     1,072.2 ps  -20.2 ps
==============================================  =====  ==========  ========

The miss is under 2% of the period, within the margin that routing has
given back on this platform, so no floorplan change was made for it. It is
reported to the RTL owners: registering the request before its lines are
compared removes it.

==============================  ==========  ==========
figure                          run 5       run 6
==============================  ==========  ==========
cells (top's own, synthesis)    36,214      38,519
flops                           9,646       9,935
setup WNS (SS, placed)          -164.8 ps   -20.5 ps
setup TNS (SS, placed)          -1,119 ps   -40.6 ps
failing endpoints               40          2
hold WNS (FF, placed)           +5.2 ps     +5.6 ps
==============================  ==========  ==========
