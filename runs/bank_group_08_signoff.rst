Partition runs 16 to 18: rebuild and full sign-off
==================================================

Run 16 rebuilt ``tl1_bank_group`` from an empty build folder with the flow
of commit ``a18c762`` (RTL as of ``bf468ff``): synthesis, floorplan, placement with
scan, clock tree, global and detailed routing, fill, GDS, the repair stage on
the routed database, and the four views for the top. The flow took about
four minutes on eight threads.

Sign-off run 17 read that layout and passed every check except ``record``.
The macro power for IR and power had changed from 3.0 mW for each data SRAM
at an assumed enable rate of 1.0 to 1.058 mW at the rate of 0.353 that the
macro enable check measures in ``full_load``, so the power figure fell
below the recorded one::

    fail power_mw: 12.395, recorded as 27.868 (within 0.557)

Run 18 repeated the whole sign-off on the same layout with ``--record`` and
ended ``SIGNOFF PASS tl1_bank_group: 27 passed``. The GDS was later streamed
again from the same database, and the new file differs in its header, so
run 19 signed off that file once more, with the same figures and the same
verdict. Antennas are not applicable
(the kit has no antenna rules), and so are the frozen, rebuilt, levels,
goals and faults checks.

==========================================  ==========  ==========
figure                                      run 16      sign-off
==========================================  ==========  ==========
hold buffers, tree step                     1,263       \-
hold buffers, global route step             855         \-
router violations                           0           0
repair stage: setup before, after (SS)      +37.0 ps,   \-
                                            +25.6 ps
repair stage: hold before, after (FF)       +4.0 ps,    \-
                                            +12.1 ps
repair stage: cells added or resized        707         \-
setup slack (SS, func)                      \-          +22.2 ps
hold slack (FF, func)                       \-          +11.6 ps
hold slack (SS, func)                       \-          +15.8 ps
clock latency (SS), skew                    \-          289.9 ps, 31.3 ps
port register skew (SS)                     \-          16.1 ps (at most 55.6)
clock slew (TT)                             \-          26.3 ps (at most 60)
utilization                                 \-          48.8%
power, full_load at TT (estimate)           \-          12.40 mW, of which
                                                        8.97 mW macros
static IR drop, VDD and VSS                 \-          0.26%, 0.29%
                                                        (at most 0.6%)
DRC markers beyond a stock block's          \-          0
line and branch coverage                    \-          100%, 100%
mutants caught, all and control             \-          29 of 30, 19 of 20
==========================================  ==========  ==========

The worst setup and hold paths both end at the fill buffer's beat register
from ``fill_valid``, whose partition budget is 900 ps. The power and IR
figures rest on the stated SRAM power and are estimates. Utilization is
2.8 points above the plan's 46%, because the outline was fixed before the
hold buffers and repairs of routing were counted.
