Top runs 4 and 5: south pins of the plan
========================================

Runs 1 to 3 had moved the scan enable and the top's own chains to the west
edge and put the clocks and resets under the channel between partitions 1
and 2. Run 4 returned to the plan: every south pin that is not a fill data
or partition scan pin stands at the foot of the channel between partitions 0
and 1 (x = 127 to 172 um), and the requests take the whole west edge of the
northwest block. It used the partition views of run 6, whose lanes leave from
the eastern 85 um of the north edge. Run 5 repeated it with the partition of
run 7.

.. image:: top_05_place.png

The scan enable now meets everywhere in the hub; in run 1 it had failed 1,400
endpoints from the south edge under partitions 2 and 3, 730 um away, while
the foot of the channel is about 400 um from the hub. The returns of
partition 2 now all rise straight into the strip. Global routing stays free
of overflow.

Failing endpoints of run 5, slow corner, ideal clocks::

    8 u_tag_stage.cmp_addr[*] -> u_admit.head
    4 fill_valid -> u_bank_group
    4 miss_ready -> u_miss_table.unsent_count
    4 u_tag_stage.u_tag_sram7.u_macro/rd_out[*] -> u_admit.wb_line_done
    4 u_tag_stage.cmp_addr[*] -> u_admit.count
    3 req_line_addr[*] -> u_admit.req_ready
    ... 40 in all

==============================================  =====  ====  =========  ========
worst path of each kind (run 5)                 cells  bufs  arrival    slack
==============================================  =====  ====  =========  ========
fill_valid to u_bank_group3/fill_valid          \-     \-    \-         -164.8 ps
miss_ready to u_miss_table.unsent_count[4]      15     3     1,108 ps   -67.5 ps
u_tag_stage.u_tag_sram7.u_macro/rd_out[14] to   26     1     1,077 ps   -38.5 ps
u_admit.wb_line_done[0]
req_line_addr[326] to u_admit.req_ready[2]      18     1     1,061 ps   -21.6 ps
u_slot_table.replay_inc[0] to                   29     2     1,056 ps   -16.5 ps
u_core_ctrl.g_counter[2].value[31]
u_tag_stage.cmp_addr[67] to u_admit.head[0]     30     2     1,052 ps   -13.4 ps
==============================================  =====  ====  =========  ========

Cells count every cell on the path, buffers included. Inside the hub, the
compare stage's results and the tag SRAMs' read data reach the admission
queues' registers in the same cycle (``head``, ``count``,
``wb_line_done``), and the counters add in one cycle an increment that comes
from a register 200 to 300 um away. These paths are the RTL's, as are the
input paths, which start 500 or 610 ps into the cycle. The worst slack of
``fill_valid`` has moved with placement between -62 and -274 ps in runs 2 to
5, because one pin feeds four partitions spread over 590 um with 50 ps of
wire in their budget.

==============================  ==========  ==========
figure                          run 3       run 5
==============================  ==========  ==========
setup WNS (SS, placed)          -76.0 ps    -164.8 ps
setup TNS (SS, placed)          -615 ps     -1,119 ps
failing endpoints               17          40
hold WNS (FF, placed)           +5.9 ps     +5.2 ps
congested gcell edges           0           0
==============================  ==========  ==========
