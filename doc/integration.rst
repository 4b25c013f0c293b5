Texture L1 cache integration notes
==================================

The GPU places 64 copies of ``tl1_top``, one for each texture processor,
with the texture filter in the notch of each copy. Each copy is a hard
block with its own clock trees, power mesh and scan chains. The chip's top
level connects its clocks, resets, request sources, texture filter, memory
side and control master, and feeds its power from bumps over its outline.

Clocks
------

``clk`` runs at 1.111 ns. ``ctrl_clk`` is divided from the core clock
outside the block and runs at 2.222 ns, each of its rising edges coinciding
with every other rising edge of ``clk``. At the pins of every copy, a rising
edge of ``ctrl_clk`` must arrive within 25 ps of the coinciding ``clk``
edge, early or late, at every corner. The block's constraints add these
25 ps as uncertainty between the two clocks, and the crossings between them
are timed as synchronous paths. A larger offset breaks the hold of
control-to-core paths, which the block's Liberty view cannot show.

Both clocks must run while a reset is asserted and when it is released. In
the shift mode both run at 10 ns. The Liberty views include the insertion
delay of the block's own trees, so the chip balances each copy's clock pins
like any other leaf.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain.
Both are active low. They may be asserted at any time, since the block
synchronizes each one on its own clock for assertion and release, and each
must stay asserted for at least four cycles of its clock. Either domain may
be reset alone.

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

After a core reset the block clears its tags, which takes 64 core cycles
after the release, before it takes a quad or issues its eight fill credits.
Quads accepted before a core reset are never presented, so the filter must
expect none of them. A control reset returns every port enable to 1. The
behaviour of each port during and after each reset is given in *Texture L1
cache interface specification*, section Resets.

Port timing and pins
--------------------

The chip must meet the port budgets, drivers and loads of *Texture L1 cache
plan*, section Budgets, at every corner. The texture returns have no ready,
so the filter must take a return in every cycle in which ``ret_valid`` is
high.

Requests enter on the west edge. The texel returns leave on the two inner
edges of the notch, partitions 0 and 1 on its west edge with ``ret_valid``
and partitions 2 and 3 on its south edge. Miss, fill, control, clocks,
resets and scan are on the south edge. The spans and layers are given in
*Texture L1 cache plan*, section Floorplan, and the exact positions in the
LEF view.

Placing the copies
------------------

A copy is an L-shaped outline of 600 x 375 um with a 240 x 150 um notch at
its northeast corner, which is left to the texture filter. Its area is
189,000 um², so 64 copies take 12.1 mm² without the notches. The block
routes its signals on M1 to M7 and its power mesh on M8 and M9 over the
whole outline, so no chip wiring crosses a copy.

The mesh expects VDD and VSS bumps at a 50 um pitch over the outline,
alternating in a checkerboard. Each copy must be placed so that every bump
site of its mesh lies on a bump of the same supply.

Power and IR drop
-----------------

The block's static IR drop is held to 2.4% of the supply at full-load
power, which is 3% at 1.25 times full-load power, measured from the bump
sites. It is shared as 1.8% for the top and 0.6% for the partition. The
chip's own drop in front of the bumps is not part of this share and comes
on top of it. The hand-off will include the power of the full-load,
quarter-load and idle workloads and a static IR map of each rail at 1.25
times full-load power. Their macro power rests on stated SRAM figures and
is an estimate.

Hand-off views
--------------

The project's Makefile is to build every view from a clean checkout.

=========  ===================================================================
view       content
=========  ===================================================================
GDS        ``tl1_top`` merged with the four copies of ``tl1_bank_group``
LEF        abstract of ``tl1_top``, with the L outline, pins and obstructions
Liberty    timing model of ``tl1_top`` at SS, TT and FF, one file per corner
netlist    final netlists of ``tl1_top`` and ``tl1_bank_group`` with the scan
           chains stitched
SPEF       parasitics of both levels at each corner
SDC        constraints of the ``func`` and ``shift`` modes
=========  ===================================================================

Each Liberty view is written in a session with a single corner, from an SDC
without the driving cells of the ports, so that the arcs carry no driver of
the block's own. None of these views has been built yet.

Scan
----

Each copy has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, and a
chain uses the same bit of both. Bits 0 to 23 are the partitions' chains
and bits 24 to 38 the top's core-domain chains, all on ``clk``. Bit 39 is
the control domain's chain, on ``ctrl_clk``. The block has two modes.

=========  ===========  ===================================================
mode       ``scan_en``  clocks
=========  ===========  ===================================================
func       0            ``clk`` at 1.111 ns, ``ctrl_clk`` at 2.222 ns, also
                        used for capture
shift      1            both at 10 ns
=========  ===========  ===================================================

``scan_en`` also opens every clock gate of the block, so it must be 0 in
functional operation. The chain lengths will be given with the netlist once
the chains are stitched.
