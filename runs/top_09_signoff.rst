Top runs 13 to 16: rebuild, partition abstract and full sign-off
================================================================

Run 13 rebuilt ``tl1_top`` from an empty build folder on the views of
partition run 16, through placement with scan, clock tree, routing, GDS with
the partitions' GDS merged in, and the repair stage. It took about ten
minutes on eight threads. Scan stitching had left a tie net named
``scan_out[24]``, which still fed a tag SRAM's data pin after the port had
left it, so a netlist drove that port from the tie cell and the chain. The
net is now renamed when it keeps loads.

Sign-off run 14 read run 13 and was stopped after its LVS, IR and structure
checks had failed::

    fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], ...
    error drop/VDD: power.sources: ['M9', 429.0, 221.0] lies on no wire of VDD
    fail shorts: 54 shorts: VDD to VSS to _09944_ to _09951_, _12412_ to net22745, ... and 49 more

Cause
-----

The control registers read only ``axi_wdata[3:0]`` and ``axi_wstrb[0]``,
and decode addresses on bits 11:2. The specification said that strobes were
ignored, while the RTL takes a write to ``PORT_ENABLE`` or ``INVALIDATE``
only under strobe bit 0.

The bumps on the notch's south edge (y = 225 um, east of x = 360 um) are
centred on the outline's edge, and the M9 straps under them end at the
core's edge 4 to 8 um further south.

The partition's abstract dropped every blockage that overlapped a pin,
because the writer merges the shapes near the edge and the merged shapes
hid 28 lane pins. A dropped blockage can be much larger than the pin, and
the top's router then wired other nets over the partition's own metal at
the north-edge pins. For example ``net22745`` runs on M5 at (175.40, 211.92)
um, 0.9 um inside ``u_bank_group1``, under the pin of
``mirror_wr_fields[16]``.

Fix
---

The unread AXI bits are listed under ``[[allow]]`` with their reasons, and
the specification now gives the strobe rule, which the control run tests.
The bump feed points are generated from the routed straps by
``scripts/power_sources.py`` and leave out the bumps centred on the
outline's edge. The abstract now cuts each pin's own area out of the
blockages over it and keeps the rest.

Run 15 rebuilt the top on the new abstract, and sign-off run 16 read it.
Structure, LVS and IR passed. The routing check then failed on the same
pins::

    fail rules/Lef58EolKeepOut/M5: 6415 in .../routing/violations.txt: _09936_ and inst:u_bank_group0 at 115.776 212.731 um, ...

The rest of the blockage that overlapped a pin is mostly that pin's own
wire inside the partition, so it stands in the abstract as an anonymous
obstruction just beyond the end of the top's wire.

Run 16 also failed ``drc`` on via spacing at the partitions' edge pins, and
``levels`` and ``record``::

    fail rule/V4.S.1-2-3: 39 of 'Min. spacing between V4 : 33nm' at (571.02, 3.88) in tl1_top, ... and 36 more; stock blocks have none
    fail rule/V5.S.1-2-3: 3 of 'Min. spacing between V5 : 33nm' at (424.33, 212.78) in tl1_top, ...
    fail tl1_bank_group: no run of its own has judged this GDS; see 'signoff help levels'
    error run: runs/signoff.csv has no row for tl1_top: run once with --record, and commit it

The top's router drops a via on a pin, and the partition's own via next to
the pin is not in the abstract, which holds no cut layers. The partition's
GDS had been streamed again from the same database after its sign-off run
18, and the new file differs in its header, so the top found no partition
run on it. Partition sign-off run 19 repeats the sign-off on that GDS.

Run 17 rebuilt the top on an abstract in which the part of a blockage in
line with a pin joins the pin. 749 pins grew by up to 1 um into the
partition, and none of the added shapes touches a routed wire of another
net on its layer in the partition's DEF. Sign-off of run 17 with
``--only routing,lvs`` passed both checks (6 of 6 and 7 of 7 items). The
via spacing is not fixed by this, and DRC was not run on run 17.

==========================================  ==========  ==========
figure                                      run 13      run 15
==========================================  ==========  ==========
clk mean latency after the tree (SS)        405.9 ps    537.5 ps
partition clock pins (target)               211 to 400  247 to 401
                                            ps (96 ps)  ps (227 ps)
hold buffers, tree step                     8,008       8,959
hold buffers, global route step             673         5,032
overflowing gcell edges after repair        375         34
router markers (all at the notch's pins)    4,104       4,104
repair stage: setup before, after (SS)      -27.3 ps,   -5.7 ps,
                                            -3.3 ps     +0.4 ps
repair stage: hold before, after (FF)       -4.5 ps,    +7.3 ps,
                                            +10.3 ps    +7.1 ps
repair stage: hold buffers                  3,648       1,908
==========================================  ==========  ==========


Run 18 was a full sign-off of run 17's layout, after partition sign-off
run 19 had passed on the partition's current GDS. It passed size,
structure, design, placement, grid, crossings, rtl, equiv, bench,
parasitics, electrical, slack, coverage, corners, macros, gatesim, power,
lvs, routing, ir and mutants. Its DRC, over 456 windows in about two hours,
still found the via spacing at the partitions' edge pins::

    fail rule/V4.S.1-2-3: 36 of 'Min. spacing between V4 : 33nm' at (565.64, 3.92) in tl1_top, ... and 33 more; stock blocks have none
    fail rule/V5.S.1-2-3: 6 of 'Min. spacing between V5 : 33nm' at (118.19, 212.78) in tl1_top, ... and 3 more; stock blocks have none

Its clocks, sdc, constrained and exceptions checks passed after about 2.4
hours, and the run ended ``SIGNOFF FAIL tl1_top (not signed off): 27
passed; failed: drc, levels``, with setup +23.1 ps and hold +3.5 ps, and
its 18 figures recorded in ``runs/signoff.csv``. The levels check still
found no partition run on the partition's GDS, although partition run 19
passed and its report holds the same SHA-256 for that file. The cause is
not found yet. The project's own checks on it gave flat setup +2.5 ps at SS and
hold +8.0 ps at FF (the path from ``fill_data[509]`` into ``u_bank_group3``
holds six hold buffers at the top and four in the partition), an IR map of
1.37% and 1.30% at 1.25 times the sign-off power, and idle power at 15.9% of
full load.

=========================================  ======================
sign-off run 16 (layout of top run 15)     figure
=========================================  ======================
setup slack (SS, func)                     +10.9 ps
hold slack (FF, func)                      +3.6 ps
hold slack (SS, func)                      +27.6 ps
clock latency (SS), skew                   551 ps, 37.4 ps
port register skew (SS, clk)               18.7 ps (at most 55.6)
clock slew (TT)                            27.8 ps (at most 60)
power, full_load at TT (estimate)          11.49 mW, of which
                                           1.13 mW tag macros
static IR drop, VDD and VSS (estimate)     0.87%, 0.77%
                                           (at most 1.8%)
LVS, IR, structure, bench, gatesim, equiv  passed
router markers (routing check)             6,415
DRC markers beyond a stock block's         42
placed cells, cell area                    70,746, 9,316 um2
coverage, lines and branches               99.70%, 99.15%
mutants caught, all and control            28 of 30, 19 of 20
=========================================  ======================

The worst setup path runs from ``fill_data[509]`` into ``u_bank_group3``
and the worst hold path from ``fill_data[370]`` into ``u_bank_group2``.
The same setup path misses by 7.9 ps when both levels are timed flat
(``check-flat-timing``). Power and IR rest on the stated SRAM power and are
estimates.

The layout picture ``top_09_route.png`` shows run 17. The IR maps
``top_09_ir_vdd.png`` and ``top_09_ir_vss.png`` are those of the project's
IR map check on run 18 and partition run 19, at 1.25 times the sign-off
power (VDD 1.37%, VSS 1.30% with both levels' drops added). On run 16 it
gave 1.41% and 1.33%.
