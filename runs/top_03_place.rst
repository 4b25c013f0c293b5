Top placement 3: paths left to the RTL
======================================

Global routing of the placed top is free of overflow, and the scan enable
meets everywhere but at the partitions' pins. Seventeen endpoints fail at the
slow corner with ideal clocks (WNS -76 ps, TNS -615 ps)::

    4 u_tag_stage.miss_inc[*] -> u_core_ctrl.g_counter
    4 miss_ready -> u_miss_table.unsent_count
    2 u_tag_stage.hit_inc[*] -> u_core_ctrl.g_counter
    2 fill_valid -> u_miss_table.buffered_count
    2 fill_valid -> u_bank_group
    2 scan_en -> u_bank_group
    1 u_slot_table.replay_inc[*] -> u_core_ctrl.g_counter

Cause
-----

All but the last two kinds run between the south edge and the hub, or from
the hub to the counters, and each adds a long wire to a full cycle of logic.

==============================================  ======  =========  =========  ========
path                                            logic   wire bufs  arrival    slack
==============================================  ======  =========  =========  ========
u_tag_stage.miss_inc[0] to                      25      4          1,124 ps   -76 ps
u_core_ctrl.g_counter[1].value[31]
fill_valid to u_bank_group3 (its pin)           0       7          846 ps     -62 ps
fill_valid to u_bank_group0 (its pin)           0       3          840 ps     -59 ps
miss_ready to u_miss_table.unsent_count[4]      12      4          1,083 ps   -41 ps
fill_valid to u_miss_table.buffered_count[3]    5       4          1,078 ps   -37 ps
==============================================  ======  =========  =========  ========

The counters are placed at the foot of the channel between partitions 0 and
1, halfway between the increments in the tag stage and the control registers
by the AXI pins, and their 32-bit increment takes 24 levels after a 290 um
wire. ``fill_valid`` and ``miss_ready`` arrive 610 ps into the cycle on the
south edge and are used at once by counters in the miss table, which sits
with the tag stage in the hub about 250 um away. ``fill_valid`` also reaches
all four partitions, whose budget leaves it 50 ps of wire. One pin cannot
serve four partitions spread over 590 um in that time: even partition 0,
whose pin is about 110 um from the top's, gets it 225 ps after the pin.

None of these can be closed by the floorplan without moving pins away from
the edges that the plan gives them. They are reported to the RTL owners:
registering the increments at the counters, and registering ``fill_valid``
and ``miss_ready`` before they are counted, each remove one of the long wires
from the cycle.

The sign-off command's early run on this DEF, with the partition's views as
its macro, passed lock, placement (taps), exceptions, constrained and sdc in
both modes (SIGNOFF PARTIAL), noting that ``rst_n`` and ``ctrl_rst_n`` are
timed by ``set_max_delay`` alone, as intended.

Not run: the top's clock tree, routing and extraction. The netlist comes from
the trial synthesis of the hub and top as first landed; later RTL did not
elaborate at the time of this run (``tl1_top`` connects ``cmp_line_done`` and
``cmp_texel_done`` ports that ``tl1_admit`` and ``tl1_tag_stage`` no longer
have).
