Texture L1 cache integration notes
==================================

The GPU places 64 copies of ``tl1_top``, one for each texture processor,
with the texture filter in the notch of each copy. Each copy is a hard
block with its own clock trees, power mesh and scan chains, and contains
four copies of the hardened partition ``tl1_bank_group``. The chip's top
level connects the block's clocks, resets, request sources, texture filter,
memory side and control master, and feeds its power from bumps over its
outline.

``make handoff`` builds every view of the block from the final databases of
both levels into ``build/handoff`` and reads each of them back, as
described under Hand-off views. The figure tables below are generated from
that build by ``make integration-tables`` and name the layouts and the
commit that they come from. When the layouts change, the same command
refreshes them. Figures that are fixed by the specification, such as the
port budgets, are given in the text.

.. include:: generated/integration_tables.rst
   :end-before: .. outline table

Outline and placement
---------------------

A copy is an L-shaped outline whose northeast corner is left to the texture
filter as a notch. The limits of the design hold the outline at
629.6 x 393.5 um with a notch of 251.8 x 157.4 um, which 46% partition
utilization gives. The table gives the outline of the layout that it names.

.. include:: generated/integration_tables.rst
   :start-after: .. outline table
   :end-before: .. pins table

The block routes its signals on M1 to M7 and its power mesh on M8 and M9
over the whole outline. No chip wiring may cross a copy on any layer, and
the abstract view blocks every routing layer from M1 to M9 and every cut
layer from V1 to V8 over the L. The blockage leaves the signal pins
themselves open and nothing else, because the block's own wires run up to
the edge beside the pins and right behind their inner ends. A wire reaches
a pin from outside the outline. The notch is free on every layer.

The kit's technology LEF defines no overlap layer, so the view's ``SIZE``
is the bounding box of the L, and the L itself is given by the
obstructions (a ``POLYGON`` on each cut layer). A placer that checks
overlaps by ``SIZE`` alone must be told that the texture filter in the
notch does not overlap the block. The view allows no mirroring, because a
mirrored copy would put VDD bump sites where the chip has VSS bumps.

Pins
----

Requests enter on the west edge on M4. The texel returns leave on the two
inner edges of the notch, partitions 0 and 1 with ``ret_valid`` on its west
edge on M4, and partitions 2 and 3 on its south edge on M5. Miss, fill,
control, clocks, resets and scan are on the south edge on M5. Every pin is
a minimum-width shape at the edge. The exact positions are in the LEF view
and in ``build/handoff/tl1_top.pins.tsv``.

.. include:: generated/integration_tables.rst
   :start-after: .. pins table
   :end-before: .. clock pins table

Clocks
------

``clk`` runs at 1.111 ns. ``ctrl_clk`` is divided from the core clock
outside the block and runs at 2.222 ns, each of its rising edges coinciding
with every other rising edge of ``clk``. The chip balances ``clk`` at each
copy's pin with the insertion delay of the Liberty view, and delivers
``ctrl_clk`` to each copy's pin within 25 ps of the coinciding ``clk`` edge
at that pin, early or late, at every corner, whatever insertion delays the
views give the two pins. The block's constraints add these 25 ps as
uncertainty between the two clocks, and the crossings between them are
timed as synchronous paths. A larger offset breaks the hold of paths
between the two clocks in either direction (control to core, and core to
control, such as the core reset state and the counters into ``axi_rdata``),
which the views cannot show. Both clocks must run while a reset is
asserted and when it is released. In the shift mode both run at 10 ns.

The Liberty views carry the insertion delay of the block's own trees as the
clock tree paths of each clock pin. The table gives the least and the
largest insertion delay that the model gives for a rising edge at an ideal
clock pin, over every register of the block, those of the partitions
included. The spread is the difference between the two.

.. include:: generated/integration_tables.rst
   :start-after: .. clock pins table
   :end-before: .. budgets table

Port timing
-----------

The chip must meet the port budgets below at every corner, with at most
the drive and load that the block was timed with. A budget is the part of
the period that the logic outside the block takes, counted from the mean
clock arrival at the block's registers. The texture returns have no ready,
so the filter must take a return in every cycle in which ``ret_valid`` is
high. The resets are asynchronous and have no budget, but each must reach
its synchronizer within 1.0 ns.

.. include:: generated/integration_tables.rst
   :start-after: .. budgets table
   :end-before: .. scan table

The Liberty views are written from the routed top with the partitions as
their own views, one corner in each session, from the constraints without
their driving cells. Their setup and hold arcs include the block's 5% cell
and net derates, but their clock-to-output arcs do not, so the chip must
time the block's views with a cell derate of 5%, early and late, as the
block itself is timed. With that derate, every port's setup and hold slack
on the view is within 5 ps of the routed block's own at the same corner,
which ``make handoff`` checks for each corner.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain.
Both are active low. They may be asserted at any time, since the block
synchronizes each one on its own clock for assertion and release, and each
must stay asserted for at least four cycles of its clock. Either domain may
be reset alone. What each reset does at every port is given in *Texture L1
cache interface specification*, section Resets. In short:

=====================  ==============================================  ==========================================
interface              core reset (``rst_n``) alone                    control reset (``ctrl_rst_n``) alone
=====================  ==============================================  ==========================================
quad requests          ``req_ready`` low until the tag clear after     not affected, every port enabled again
                       the release has ended (at least 64 cycles)
texel returns          ``ret_valid`` low, quads accepted before the    not affected
                       reset are never presented
miss requests          ``miss_valid`` low, untaken misses discarded    not affected
fills                  ``fill_credit`` low, eight credits issued       not affected
                       after the tag clear
control port           answers, a request to the core is dropped       readies low, transfers in progress dropped
=====================  ==============================================  ==========================================

The neighbours of each interface must be reset with the domain behind it,
because a reset discards transfers that a neighbour left running would pair
with later ones:

=============================  =====================================
neighbour                      reset with
=============================  =====================================
request sources                core domain (``rst_n``)
texture filter                 core domain (``rst_n``)
fill source                    core domain (``rst_n``)
miss sink                      core domain (``rst_n``)
AXI master                     control domain (``ctrl_rst_n``)
=============================  =====================================

Scan
----

Each copy has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, and a
chain uses the same bit of both. Bits 0 to 23 are the partitions' chains,
six for each copy, and bits 24 to 38 are the top's core-domain chains, all
on ``clk``. Bit 39 is the control domain's chain, on ``ctrl_clk``. In the
shift mode ``scan_en`` is 1 and both clocks run at 10 ns. ``scan_en`` also
opens every clock gate of the block, so it must be 0 in functional
operation and during capture. The lengths below are those of the project's
scan shift check on the named layout.

.. include:: generated/integration_tables.rst
   :start-after: .. scan table
   :end-before: .. supply table

Supply
------

VDD and VSS are fed from bumps over the whole outline, 50 um apart and
alternating in a checkerboard. Each bump lands on an M9 strap of its own
net, and the M9 straps run vertically over M8 straps that run horizontally,
each at a 50 um pitch. Every copy must be placed so that each of its bump
sites lies on a bump of the same supply. The sites stand at 25 um plus a
multiple of 50 um from the copy's origin in x and y, and the IR figures
assume exactly that. The width of 629.6 um is not a multiple of 50 um, so
copies side by side stand apart by at least 20.4 um more than their width
allows. The bump sites keep that pattern
when a copy is moved by a multiple of 100 um, or by an odd multiple of
50 um in both directions. The M8 and M9 straps are the ``VDD`` and ``VSS``
pins of the LEF view.

.. include:: generated/integration_tables.rst
   :start-after: .. supply table

The static IR limit is 3% of the supply at 1.25 times full-load power,
measured from the bump sites. It is shared as 2.25% for the top and 0.75%
for the partition (1.8% and 0.6% at full-load power), because the drops of
the two levels add. The chip's own drop in front of the bumps is not part
of this share and comes on top of it. The maps and the place of each worst
drop are given in *Texture L1 cache static IR drop*. The top's analysis
counts each partition at the power of the partition's own sign-off run.

.. include:: generated/ir_summary.rst

Power
-----

The block's power at TT for the three workloads of the testbench is below.
Macro power rests on the stated SRAM figures and is an estimate. The split
by level and kind, the clock network's share, the clock gating and the
macro enables are given in *Texture L1 cache power*.

.. include:: generated/power_summary.rst

Hand-off views
--------------

``make handoff`` builds every view from the final databases of both levels
(the repair stage's database, DEF and GDS) and from sign-off's own files of the
same layouts.

===============================  ============================================================
file                             content
===============================  ============================================================
``tl1_top.gds``                  the top with the four partition copies merged, as signed
                                 off, with shapes that the merge left twice in a library
                                 cell removed
``tl1_bank_group.gds``           the partition
``tl1_top.lef``                  abstract of the top, with the L outline, pins by edge,
                                 obstructions and the M8 and M9 supply pins
``tl1_bank_group.lef``           abstract of the partition, as the top was built with it
``tl1_top_CORNER.lib``           timing model of the top at ``slow``, ``typical`` and
                                 ``fast``, each written in a session of its own
``tl1_bank_group_CORNER.lib``    the partition's own timing views at the same corners
``tl1_top.v``, ``tl1_top.pg.v``  netlist of the top without and with supply pins, the
                                 scan chains stitched
``tl1_bank_group.v``, ``.pg.v``  the same for the partition
``LEVEL_CORNER.spef``            parasitics of each level at each corner, sign-off's own
                                 extraction of the same layout, whose DEF is checked to be
                                 the hand-off's (ASAP7 has one RC set, so the three corners
                                 hold the same values)
``tl1_top_MODE.sdc``             constraints of the ``func`` and ``shift`` modes as read on
                                 the routed top at the slow corner, with each port budget
                                 resolved against a register clock pin at the mean arrival
``manifest.sha256``              the checksum of every file above
===============================  ============================================================

The read-back then runs in fresh sessions. Each netlist of both levels is
linked against the technology, cell, macro and block LEF views, and the
block's LEF pins must be the netlist's ports. Every routed wire of the top
inside its outline must lie under a blockage of the top's abstract or on a
pin of its own net, and no blockage may cover a pin. A small wrapper that
instantiates ``tl1_top`` is linked against the LEF views, and against each
Liberty view alone. Each Liberty view is then timed with every data
port at zero delay from its clock, and its setup and hold slack at every
port is compared with the routed block's own at the same corner, with its
parasitics. A view that does not read or link, or a slack more than 5 ps
apart, fails ``make handoff``. ``make handoff-bad`` reads the slow corner's
view against the fast corner's block and must fail.

Changes in release 1.5
----------------------

Release 1.5 changes the block's function in one place (*Texture L1 cache
interface*, Where requests meet): while one port holds the reservation of a
deferred line, a quad of another port hits in the reserved set only when it
is served in one pass with every line a hit on a written fill and no older
quad of its port in the cache, which includes every quad under the latency
limit; and when the holder is retried and finds its set's ways held only by
slots about to be granted, ``req_ready`` stays low for every port until the
holder's next retry, a few cycles. The reserved line then gets a way
within a bound that other ports' traffic cannot postpone. No port or
register changes, and the rule for ``req_ready`` gains that one case. The
top is laid out again from its RTL, with the same outline, pins, grid and
partition, so every view of the top is new and the partition's are
release 1.2's. For the chip, the port slacks and clock insertion of the
timing models are those of the new layout (tables above): ``clk``'s
insertion in the slow view is 399 to 597 ps (452 to 602 ps in release 1.4).

Changes in release 1.4
----------------------

Release 1.4 changes the block's function in one place (*Texture L1 cache
interface*, Where requests meet): while one port holds the reservation of a
deferred line, a hit of another port into the reserved set is served when
its quad finds no older quad of its port in the cache, so every quad under
the latency limit is presented within 10 cycles. No port, register or
timing rule changes. The top is laid out again from its RTL, with the same
outline, pins, grid and partition, so every view of the top is new and the
partition's are release 1.2's. For the chip, the port slacks and clock
insertion of the timing models are those of the new layout (tables above):
``clk``'s insertion in the slow view is 452 to 602 ps (429 to 580 ps in
release 1.3).

Changes in release 1.3
----------------------

Release 1.3 changes the block's function in three places (*Texture L1
cache interface*): a deferred line gets a reservation with a bounded wait,
the counters count each valid line once over its quad's passes, and
``axi_bvalid`` and ``axi_rvalid`` are low while ``ctrl_rst_n`` is low. The
top is laid out again from its RTL, with the same outline, pins, grid and
partition, so every view of the top is new and the partition's are
release 1.2's. For the chip:

* ``ctrl_rst_n`` reaches ``axi_bvalid`` and ``axi_rvalid`` through one gate,
  and the Liberty views carry that arc. The block's constraints time it
  against ``ctrl_clk`` with 100 ps of input delay; the chip's reset tree
  needs no other change, since the AXI master is reset with the same
  signal.
* The port slacks and clock insertion of the timing models are those of the
  new layout (tables above).

What the chip must provide
--------------------------

* ``clk`` at every copy's pin, balanced with the insertion delay of the
  Liberty view, and ``ctrl_clk`` at that pin within 25 ps of the coinciding
  ``clk`` edge at every corner, whatever insertion delays the views give
  the two pins, both running through every reset. A larger offset breaks
  the hold of paths between the two clocks in either direction, which the
  views cannot show.
* ``rst_n`` and ``ctrl_rst_n``, each asserted for at least four cycles of
  its clock, with each neighbour reset with the domain behind it.
* Port timing within the budgets above, with at most the drive of a
  BUFx4_ASAP7_75t_R and a load of 5 fF, timed with a 5% cell derate on the
  block's views.
* A texture filter that takes a return in every cycle with ``ret_valid``
  high, placed in the notch.
* VDD and VSS bumps at a 50 um pitch in a checkerboard that matches each
  copy's bump sites, and its own drop in front of them.
* ``scan_en`` at 0 in functional operation, and both clocks at 10 ns while
  the chains shift.
* No wiring over a copy on any layer.

Open items
----------

These are open on the layouts that the tables name:

* The read-back holds the abstract against the routed wires and via pads
  of the signal nets. Via pads are taken at the layer's least width, and
  the cells' and supply shapes are not compared, since the blockage covers
  every layer but at the pins.
* Each Liberty view's port slacks are within 5 ps of the routed block's
  (largest differences 4.3, 3.3 and 2.5 ps at SS, TT and FF, the largest
  at ``req_valid[0]``'s hold in the slow view).
