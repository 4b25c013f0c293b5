Partition placement 2: unconnected scan buffers
===============================================

With the chains mended, placed timing met at both corners. The placed-design
check that CI runs then failed on the supplies::

    FAIL supply pin scan_in_0_buffer/VDD is not connected
    FAIL supply pin scan_in_0_buffer/VSS is not connected
    FAIL supply pin scan_out_0_buffer/VDD is not connected
    ...
    FAIL 14 more supply pins are not connected
    placed design check: 13 failures

Cause
-----

The buffers that the stitching script adds at each chain's ends are created
after the power grid, and the grid's global connection had already run.

Fix
---

The stitching script ends with ``global_connect``. The same run also moved
the partition's scan ports from 60% of the period to 400 ps outside, because
the scan_en path into the clock gates' test enables was the worst path after
the clock tree (+13 ps) and the top's scan pins sit only a buffered wire away.

=================================  =========  =========
figure                             run 2      run 3
=================================  =========  =========
setup WNS (SS, placed)             +67.9 ps   +49.3 ps
hold WNS (FF, placed)              +5.1 ps    +5.1 ps
unconnected supply pins            22         0
=================================  =========  =========
