Partition runs 5 to 7: pins of the plan
=======================================

Run 5 rebuilt the partition from its updated RTL (13,515 cells, 2,563 flops)
with the pins of run 4. Runs 6 and 7 then moved the pins to the plan's
arrangement, which one layout must serve in all four places: the lanes
leave from the eastern 85 um of the north edge, so that in ``u_bank_group2``
they lie under the strip below the notch, and the hub's inputs enter at the
mouth of the west channel. Run 6 kept ``fill_valid``, ``scan_en`` and the
first half of the fill data at the south mouth of the west channel.

.. image:: bank_group_07_place.png

Slow corner after the tree, run 6::

    Startpoint: fill_valid (input port clocked by clk)
    Endpoint: u_fill_buffer.g_entry[0].u_gate.u_icg
                          345.0  345.0   clock network delay (propagated)
                          660.0 1005.0 ^ input external delay
         1    0.6   13.4   31.8 1074.6 ^ hold4895/Y (BUFx4_ASAP7_75t_R)
         1   13.2   82.2   59.9 1156.2 ^ _16436_/Y (AND4x2_ASAP7_75t_SL)
                          177.1 1288.1   clock network delay (propagated)
                                  3.5   slack (MET)

Cause
-----

The fill buffer gathers at the south mouth of the east channel, by the
write data pins of the macros. With ``fill_valid`` entering at the west
channel, its enable reached the buffer's clock gates through three buffers,
one of them a hold buffer on the part of the net that it shares with other
endpoints, and a gate's clock arrives 168 ps before the registers' mean, so
the enable has that much less time. In run 7 ``fill_valid`` and all fill data enter at the east channel.

==============================  ==========  ==========  ==========
figure                          run 5       run 6       run 7
==============================  ==========  ==========  ==========
setup WNS (SS, placed)          +83.8 ps    +80.2 ps    +17.3 ps
setup WNS (SS, clock tree)      +45.5 ps    +3.5 ps     +12.5 ps
hold WNS (FF, clock tree)       +11.4 ps    +14.8 ps    +15.0 ps
clock latency                   298-318 ps  321-339 ps  312-329 ps
hold buffers                    1,254       1,375       1,577
overflowing gcell edges         66          106         120
design area after the tree      13,972 um2  13,977 um2  13,989 um2
==============================  ==========  ==========  ==========

The placed slack of run 7 comes from the lane outputs, which now cross the
band to the eastern part of the north edge through sizes that only the
repair after the clock tree picks (``lane_value[13]`` to ``lanes[269]``,
+17.3 ps). Every overflowing gcell edge still has free tracks. The
arrangement of run 5 times better inside the partition, but it puts half of
``u_bank_group2``'s lanes west of the notch, so run 7 stands.
