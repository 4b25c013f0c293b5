Top placement 1: scan enable across the die
===========================================

The first placement of ``tl1_top`` used the trial netlist of the hub and
top (36,214 cells, 9,646 flops, 90 clock gates, eight tag SRAMs) and the
partition's views from its clock tree database. The die is the L itself,
a polygon of 600 x 375 um less the 240 x 150 um notch.

Setup at the slow corner, ideal clocks::

    setup_wns -170.4   setup_tns -52301.9   (ps)

Failing endpoints by start and end::

    1191 scan_en -> u_admit.g_entry
     120 scan_en -> u_return_stage.g_port
      ... 1,400 in all from scan_en
       4 fill_valid -> u_miss_table.buffered_count
       4 req_line_addr[*] -> u_admit.req_ready
       4 miss_ready -> u_miss_table.unsent_count

Cause
-----

``scan_en`` and the top's own chains entered on the south edge under the
channel between partitions 2 and 3, about 730 um of wire from the hub, whose
ingress queues hold most of the top's flops. Its path ran through 25 buffers
(880 ps), and the 222 ps port budget left 889 ps. The partitions' own scan
enable pins stood on their south edges, as far from the hub as possible. The
input port paths are the RTL's and are listed in the run table.

Fix
---

``scan_en`` and the top's chains moved to the west edge just below the
request pins, and each partition's ``scan_en`` pin to its north edge
(partition run 4). 110 pins that had landed on M5 supply straps are now moved
to the nearest free track.

=========================  ============  ============
figure                     run 1         run 2
=========================  ============  ============
setup WNS (SS, placed)     -170.4 ps     -65.1 ps
setup TNS (SS, placed)     -52,302 ps    -427 ps
failing endpoints          about 1,500   14
pins on supply straps      110           0
=========================  ============  ============
