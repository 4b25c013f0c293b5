Texture L1 cache plan
=====================

The texture L1 cache (``tl1_top``) serves one texture processor of the GPU,
which carries 64 copies of it. Four quad request ports feed a tag stage that
looks up one quad per cycle. Each hit or allocated miss holds one of eight
tag-ahead slots until its lines are present, and an age-ordered arbiter
grants every ready slot whose banks do not conflict with an older one. The
texels are read from four identical bank-group partitions
(``tl1_bank_group``, instances ``u_bank_group0`` to ``u_bank_group3``) and
returned to the texture filter, which sits in the notch of the block's
L-shaped outline. Misses leave on a valid/ready port and lines come back on
a credit port. A 32-bit AXI4-Lite port on a clock of half the core frequency
carries the port enables, an invalidate and three event counters.

The block is built in ASAP7 for 900 MHz. The partition is hardened once and
placed four times. Everything else belongs to the top, and the top's
request-side logic (admission, tag stage, miss table and slot table) is
called the hub. Ports and registers are specified in *Texture L1 cache
interface specification*, units and their rules in *Texture L1 cache
microarchitecture*.

Cache organization
------------------

==========================  ======================================================
item                        value
==========================  ======================================================
line                        8x8 tile of 32-bit texels (256 bytes), named by a
                            32-bit line address
capacity                    512 lines, 128 KB
tag bank                    ``line_addr[1:0]``, four banks
set                         ``line_addr[7:2]``, 64 sets
ways                        two, one ``tl1_tag_sram`` (64x28) per tag bank and way
tag                         ``line_addr[31:8]``
tag word                    ``{3'b000, valid, tag[23:0]}``
line slot                   ``{tag bank, set, way}``, 9 bits
data                        four banks per partition, each two ``tl1_data_sram``
                            (256x128) side by side, 32 KB per partition
replacement                 round-robin victim bit per set, skipping held ways
==========================  ======================================================

Texels are interleaved over the partitions by coordinate parity. Partition
q = {y[0], x[0]} holds the 16 texels of each line whose tile coordinates
have these parities, at slice coordinates i = x[2:1] and j = y[2:1]. Every
bilinear footprint therefore takes one texel from each partition. Texel
(i, j) of the line in slot {b, s, w} lies in bank {j[1], b[0]}, at row
{s, w, b[1]}, in macro j[0] of that bank at word position i. A bank row of
256 bits is two 128-bit macro words, and a line fills one row in each of two
banks of every partition.

The two halves of a line (j[1] = 0 and 1) lie in different banks, and so do
two lines whose tag banks differ in bit 0. When horizontally adjacent lines
differ in ``line_addr[0]``, a quad whose footprint is at most four texels
wide and high reads each bank at one row, which is what allows one quad per
cycle.

Fills return whole lines in four beats. Beat k carries tile rows 2k and
2k+1, and ``fill_data[q*128 +: 128]`` is partition q's slice row j = k with
word position i at bits ``i*32 +: 32``. A beat is written in one cycle into
macro k[0] of bank {k[1], b[0]} at row {s, w, b[1]} in all four partitions.

Each miss takes an entry of a 16-entry miss table and leaves on the miss
port in allocation order, and the fills return in that order. A line that
hits while its miss is outstanding waits on the same entry, so a line never
has two misses outstanding. Each partition keeps an eight-entry fill buffer,
and the block issues one ``fill_credit`` pulse for each free entry. The hub
writes the oldest buffered beat in the grant cycle, ahead of any slot that
needs that bank, except that a bank used by an eligible slot that has
already lost to a fill write is barred to fills until that slot is granted.
A slot therefore loses at most one cycle to fills.

Replacement skips every way that an occupied slot, an outstanding miss, the
quad in enter, or a line of the quad in compare references, whether by a hit
or by an allocation. A line with no free way, or with no free miss table
entry, is deferred, as described under Admission.

Pipeline
--------

Cycle N ends with the clock edge that registers its results. A conflict-free
hit moves through the stages below in consecutive cycles.

=====  =========  =========  =====================================================
cycle  stage      place      work
=====  =========  =========  =====================================================
0      accept     ports      handshake on the port that holds ``req_ready``, quad
                             written into its ingress queue
1      select     hub        tag SRAM read in every tag bank that a valid line needs
2      compare    hub        tag compare with bypass of unwritten allocations,
                             victim choice, miss table allocation, texel take
3      enter      hub        slot, conflict row and age row written
4      grant      hub        grant from eligibility, conflict and age, fill write
                             choice, granted slots released, mirror write at the
                             partitions
5      send       top        grant and fill write registered at the partition inputs
6      address    partition  mirror read, bank rows and macro enables registered
                             by the macros
7      read       partition  macro data through the crossbar into the lane register
8      return     top        lanes carried to the return stage along the notch
9      present    ports      ``ret_valid`` and ``ret_texel`` from the return register
=====  =========  =========  =====================================================

A conflict-free hit accepted in cycle 0 is presented in cycle 9. The limit
is 10 cycles, and the one cycle of margin covers a single loss to a fill
write. The grant loop, from the conflict matrix through the grant to the
release of the slot, closes in cycle 4, so a slot granted in cycle 4 can
take a new quad that enters in cycle 5. Mirror entries are written one
cycle after their slot and read two cycles after the grant, so a grant
always reads the quad it was given to.

The latency limit applies to every quad that meets all of these:

* each valid line hits a line whose fill had been completely written (as
  the returned credits show) when the quad was accepted,
* its valid lines need at most one lookup in each tag bank,
* it takes one slot, because it needs one row of each bank and no more
  lines of a set than there are ways,
* no quad accepted before it and not yet presented reads, in any partition,
  a bank that it reads, from another line,
* no earlier quad of its port is still in the cache.

The limit is measured as the largest accept-to-present time of such a quad
over every run of the testbench (``FIGURE hit_latency_cycles``). One quad
per cycle is sustained on conflict-free hits, from one port or from several
(``FIGURE hit_quads_per_cycle`` from ``+test=hit_stream``, at least 1.0).
While slots of all four ports drain, up to four quads are presented in one
cycle (``FIGURE peak_quads_per_cycle`` from ``+test=drain``, at least 4).

Admission
---------

Each port has an ingress queue of three entries. ``req_ready`` is a register
and goes to one port per cycle, in round-robin order over the ports that
were valid in the previous cycle and can take a quad. A port that is alone
keeps it every cycle. Admission gives it only while a slot is free counting
the quads already in the tag stage, and only when the select cycles that the
new quad needs are free. An accepted quad therefore never waits for select,
and nothing downstream ever holds the tag stage.

A quad that compare cannot finish enters a slot with the lines and texels
that it could resolve and is sent back to its queue. This happens when a
line finds no free way or miss table entry, or when its texels need a
second row of a bank. Its port then replays the queue in order, while the
quads of other ports pass it. The passes of one quad are merged in the
return stage and presented once. A quad whose lines need more than one
lookup in a tag bank spends one select cycle per lookup. The rules are given
in *Texture L1 cache microarchitecture*, section Admission and ingress
queues.

Slots and arbitration
---------------------

Eight slots hold the passes that have entered and are not yet granted. A
slot keeps its port, the line slots that it references, a wait mask of
outstanding misses, the bank and row that it needs in each bank of each
partition, and a last flag. The conflict matrix bit (a, b) is set when slots
a and b need one bank of one partition at different rows, and it is written
for the entering slot against every occupied slot. An age matrix orders the
slots.

A slot is ready when its wait mask is empty, and eligible when it is ready
and the oldest occupied slot of its port. In every cycle the arbiter grants
each eligible slot that no older eligible slot conflicts with and that does
not use the bank of the fill write. At most one slot per port is granted, so
up to four passes leave per cycle. An eligible slot that is not granted
counts one replay and competes again in the next cycle. A slot held back by
port order blocks nobody. The slot fields, the fill-bar rule and the
signals between units are given in *Texture L1 cache microarchitecture*,
section Slot table and arbiter.

Control
-------

The control port sets the port enables, starts an invalidate, reads the
status and reads and clears the hit, miss and replay counters. The counters
and the invalidate sequence sit in the core domain, which the control domain
reads over timed synchronous paths. An invalidate stops acceptance, waits
until every accepted quad has been presented and every miss filled, and
clears the valid bits of all 512 lines in 64 cycles. A core reset ends with
the same clear. The registers, their responses and the behaviour of each
reset are specified in *Texture L1 cache interface specification*.

Clocks and resets
-----------------

============  =========  =================  ==========================================
clock         func       shift              source
============  =========  =================  ==========================================
``clk``       1.111 ns   10 ns              core clock, south edge
``ctrl_clk``  2.222 ns   10 ns              divided from the core clock outside the
                                            block, rising edges on every other
                                            ``clk`` rising edge, south edge
============  =========  =================  ==========================================

Setup is timed at SS (0.63 V, 100 C) with maximum RC and hold at FF
(0.77 V, 0 C) with minimum RC as well as at SS, both with 5% OCV derates.
Clock uncertainty is 30 ps for setup and 8 ps for hold. ``ctrl_clk`` is
created as its own clock with the same origin as ``clk``, and the crossings
between the two are timed as synchronous paths with one core period. The SDC
sets 55 ps of setup and 33 ps of hold uncertainty between the two clocks in
both directions: each clock's own 30 and 8 ps and 25 ps for the offset that
the integration notes allow at the pins.

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are active low and asynchronous at the pin, and each is synchronized on its
own clock by ``tl1_reset_sync`` for both assertion and release. The
synchronizer drops its domain's ready outputs one cycle before it resets the
logic behind them, so no port accepts a transfer while that logic is in
reset. Registers use synchronous resets, because ASAP7 scan flops have no
reset pin. A reset input's path to its synchronizer is bounded at 1.0 ns.
The control domain reads a registered copy of the core domain's reset state.

Scan
----

Scan flops replace plain flops after the floorplan, and the chains are
stitched by location after global placement. Every chain holds flops of one
clock domain only. In the shift mode both clocks run at 10 ns and
``scan_en`` is 1, which also drives the test enable of every clock gate.
Capture uses the functional mode with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - owner
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops per chain (estimate)
   * - partition q
     - 6
     - ``6*q +: 6``
     - about 430
   * - top, core domain
     - 15
     - 38 to 24
     - about 460
   * - top, control domain
     - 1
     - 39
     - about 100

A chain uses the same bit of ``scan_in`` and ``scan_out``. The partitions'
chains run straight between their own scan ports and the top's pins,
through no top logic. The 40 chains are of nearly equal length except for the control
domain's, which is short because that domain has few flops.

Clock gating and macro enables
------------------------------

Every register group with a load enable is clocked through a
``tl1_clock_gate`` placed next to its registers, never near the root,
because gates near the root lengthen a tree that already has to reach
around the notch. The groups are listed in *Texture L1 cache
microarchitecture*, section Clock gating. At least 92% of all flops must sit
behind a clock gate. A data macro's ``ce_in`` is high exactly in a cycle in
which a granted texel or the fill write names it, and a tag macro's only
when select reads its bank or a tag write or clear addresses it, so no macro
is enabled in a cycle without a read or write.

Floorplan
---------

The sizes below are derived from the cell estimates in the section Cell
estimates and from the macro outlines in the platform LEF. They are
estimates, to be replaced by the counts of the trial synthesis.

=====================================  ==================================================  ==============
quantity                               derivation                                          value
=====================================  ==================================================  ==============
data macro (fakeram_256x128)           16.72 x 84 um                                       1,404.5 um²
tag macro (fakeram7_64x28)             14.63 x 6 um                                        87.8 um²
partition macros                       8 x 1,404.5 um²                                     11,236 um²
partition cells (estimate)             2,600 scan flops x 0.36 um² + 21,400 other cells    2,220 um²
                                       x 0.06 um²
partition area at 46% utilization      (11,236 + 2,220) / 0.46                             29,250 um²
partition outline                      140 x 208 um (46.2% utilization)                    29,120 um²
outline width                          4 x 140 + 3 x 10 um channels + 2 x 5 um margins     600 um
outline height                         600 / 1.6                                           375 um
notch                                  40% of 600 by 40% of 375                            240 x 150 um
height under the notch                 5 um margin + 208 um partition + 12 um strip        225 um
outline area                           600 x 375 - 240 x 150                               189,000 um²
top area                               189,000 - 4 x 29,120                                72,520 um²
top content (estimate)                 7,000 flops x 0.36 + 15,000 cells x 0.06 + 8 tag    4,120 um²
                                       macros x 87.8
=====================================  ==================================================  ==============

The cell areas are those of SDFHx1 (0.36 um²) and of a typical small logic
cell between NAND2xp5 and AOI22xp5 (0.06 um²). The top's content fills about
6% of its area, so the top is bound by pins and wires rather than by cells.

The origin is the southwest corner. The four partitions stand in one row
along the south edge at x = 5, 155, 305 and 455 um and y = 5 to 213 um, with
10 um channels between them. As built, a partition is 140.4 x 208.98 um and
the four stand at x = 4.224, 154.56, 304.896 and 455.232 um and y = 3.84 to
212.82 um, on the 0.192 um grid of the M4 to M7 tracks, which leaves channels
of 9.936 um. The notch occupies x = 360 to 600 um and
y = 225 to 375 um. A 12 um strip of top area runs under the notch's south
edge, above ``u_bank_group2`` and ``u_bank_group3``. The rest of the
northwest block is top area. The hub sits in its west part, above
``u_bank_group0`` and ``u_bank_group1`` and next to the request pins, with
the eight tag macros beside the select and compare logic. The return stage
lies along the notch's two inner edges. ``u_bank_group0`` and
``u_bank_group1`` return across the northwest block to the notch's west
edge, and ``u_bank_group2`` and ``u_bank_group3`` return through the strip
to its south edge. The hub's signals to ``u_bank_group2`` and
``u_bank_group3`` also run east through the strip.

Each partition places its eight macros in two rows of 84 um, one facing
pair per bank, with the pin edges of each pair toward a logic channel
between them. Four macros take 66.9 um of the 140 um width, and the two
rows leave a band of 40 um between them for the crossbar and the slot
mirror. Because one layout serves all four places, the lane outputs leave
from the eastern 85 um of the north edge, which lies under the strip in
``u_bank_group2`` (x = 360 to 445 um), and the hub's inputs enter on the
western part of that edge. ``fill_valid``, ``fill_data`` and the scan ports
enter at the south edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - edge and span
     - pins
     - layers
   * - quad requests
     - west, y = 213 to 375 um
     - 984
     - M4, M6
   * - returns of partitions 0 and 1, ``ret_valid``
     - notch west edge, 150 um
     - 1,028
     - M4, M6
   * - returns of partitions 2 and 3
     - notch south edge, 240 um
     - 1,024
     - M5, M7
   * - ``fill_data[q*128 +: 128]``
     - south, under partition q
     - 512
     - M5, M7
   * - miss, control, ``fill_valid``, ``fill_credit``, clocks, resets
     - south, at the foot of the channel between ``u_bank_group1`` and
       ``u_bank_group2``
     - 146
     - M5, M7
   * - scan chains of partition q
     - south, under partition q
     - 12 each
     - M5, M7
   * - scan chains of the top, ``scan_en``
     - south, beside the control pins
     - 33
     - M5, M7

The densest edge is the notch's west edge at 6.9 pins per um, against 20.8
M4 tracks and 15.6 M6 tracks per um. The request edge needs 6.1 pins per um.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions route signals on M1 to M6 and keep their supplies at or
below M6, with supply pins on M6 straps. The top routes signals on M1 to M7.
Over the partitions the top has only M7, which is vertical, so every
east-west top signal runs in the northwest block or in the strip. The top's
M7 straps join the partitions' M6 pins and carry power up to an M8 and M9
mesh, which is fed from bumps at a 50 um pitch over the whole outline
(about 75 bump sites), VDD and VSS alternating in a checkerboard.

Budgets
-------

Port budgets are the time that the logic outside a level takes of the
period. They count from the mean clock arrival at the level's registers, so
insertion delay is not charged against them. Every register on a port path
must be clocked within 55.6 ps (5% of the core period) of that mean at every
corner, so port registers hang on the balanced tree and never on an early
tap.

=================================  =====================  ======================
top ports                          input delay            output delay
=================================  =====================  ======================
``req_*``                          500 ps                 500 ps
``ret_*``                                                 450 ps
``miss_*``, ``fill_*``             610 ps                 610 ps
``axi_*`` (``ctrl_clk``)           1,100 ps               1,100 ps
``scan_*`` in func                 222 ps                 222 ps
every port in shift                3.0 ns                 3.0 ns
=================================  =====================  ======================

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 5 fF.
Every handshake signal of an interface takes that interface's budget, in
either direction. The scan ports carry no functional data, so a fifth of the
core period is held for them in the functional mode.

At the partition boundary, the inputs from the hub and the lane outputs to
the return stage take 60% of the period outside (667 ps). ``fill_data``
comes straight from the top's pins under each partition and takes 660 ps
outside, which is the top's 610 ps and 50 ps of wire from the south edge.
``fill_valid`` is a single top pin that reaches all four partitions, across
up to 280 um from the foot of the channel between ``u_bank_group1`` and
``u_bank_group2``, so it takes 850 ps outside, and each partition registers the
beat at its edge and writes its fill buffer one cycle later. The scan ports
of the partition take 400 ps outside, the top's 222 ps and up to 180 ps of
buffered wire.

The static IR limit of 3% per rail at 1.25 times full-load power is 2.4% at
full-load power, because a static drop scales with current. It is shared as
1.8% for the top and 0.6% for the partition, since the two drops add. At
the typical corner (0.7 V) these are 12.6 mV and 4.2 mV. Macro power for IR
is 3.0 mW for each 256x128 macro and 0.3 mW for each 64x28 macro when
enabled in every cycle, scaled by the highest enable rate of that kind in
``+test=full_load``. These figures replace the platform Liberty's macro
power, which charges a macro in every clock cycle whether it is enabled or
not, and every figure that rests on them is an estimate.

Power targets
-------------

Power is measured at the typical corner on the final netlist with extracted
parasitics, using the activity of three runs of the testbench.
``+test=full_load`` drives all four ports with conflict-free quads while
fills stream, ``+test=quarter_load`` drives one port at a quarter of the
sustained rate, and ``+test=idle`` runs the clocks with no requests after
the reset has ended.

=========================================  ============  ====================================
target                                     limit         measured by
=========================================  ============  ====================================
idle standard-cell power                   15% of full   own power script on ``idle`` and
                                           load          ``full_load`` activity
quarter-load standard-cell power           40% of full   own power script on ``quarter_load``
                                           load          and ``full_load`` activity
flops behind a clock gate                  at least 92%  own count on the final netlist
macro enabled without a read or write      never         RTL assertions, and enable counts
                                                         from the activity of each run
static IR drop at 1.25 times full load     3% per rail   sign-off ``ir`` at full load, and an
                                                         own IR map at 1.25 times
=========================================  ============  ====================================

Standard-cell power is the total less the macro power. Sign-off measures
full-load power itself, and the project's scripts repeat the same analysis
on the other two runs.

Vt mix
------

Cells may come from the RVT, LVT and SLVT libraries of ASAP7. SLVT cells
must make up at most 35% of the cells of each level's final netlist, and of
the block as a whole with its four partitions. The share is counted by
instance on the final netlists.

Synthesis maps with all three flavours, and the setup repair swaps cells to
SLVT on its way to its margin. At the top, the repair stage then gives each
SLVT cell outside the clock network its LVT twin (the same footprint and
pins) wherever the worst setup slack through the cell, over the SS and FF
corners that the repair stage loads (SS binds), timed on the routed wires
after the ``ctrl_clk`` trim and the setup repair, stays at least 40 ps, most slack first and timed again after each swap, before hold
is repaired. Cells that drive a clock net (clock gates and clock buffers)
are left as they are, so the low-Vt cells of the ingress entries' clock,
of the ``ctrl_clk`` trim and of the clock round (which moves registers
more than 35 ps after the mean at SS onto low-Vt clock cells) keep their
flavour. The flow's constraints leave ``scan_en`` free, so each hold
repair covers the shift paths together with the functional ones, and
sign-off times both modes.

Cell estimates
--------------

==================  =====================  ===================
level               cells (estimate)       own flops (estimate)
==================  =====================  ===================
``tl1_bank_group``  24,000                 2,600
``tl1_top``, own    16,000 to 22,000       7,000
whole block         112,000 to 118,000     17,400
==================  =====================  ===================

The top's own structures give 18,000 to 22,000 cells, above the first
estimate of 16,000, mostly in the return registers and the repeaters of the
return bus. The specification's limits hold each synthesized netlist to 1.5
times a planned count of 48,000 cells for the partition and 32,000 for the
top.

Sizing
------

``BANKS_PER_PARTITION`` sets the number of data banks in each partition. It
is planned at 4, and 2 to 4 are acceptable once the trial synthesis gives
the area. With fewer banks each bank stacks its macros in depth, the bank
index loses its top bits and the row gains them, so the capacity stays at
512 lines. The mapping of this plan does not reach one quad per cycle with
two banks, because a quad whose texels straddle j = 1 and 2 then needs two
rows of one bank. A value below 4 therefore needs a new mapping that still
reads each bank at one row for an ordinary quad, and until it exists only 4
is legal. The partition is instantiated without a parameter override, so a
change sets the default in both ``tl1_top`` and ``tl1_bank_group``.

Trial results and sizing
------------------------

Synthesis of RTL commit ``bf468ff`` gives 13,768 cells and 2,692 flops in
each partition and 38,519 cells and 9,935 flops in the top's own logic, so
the whole block has 93,600 cells before layout. The partition is well below
the estimate of 24,000 cells, because the crossbar and lane registers came
out smaller than estimated, and the top is above the estimate of 16,000 to
22,000, mostly in the return registers. ``BANKS_PER_PARTITION`` stays at 4,
the only legal value (see Sizing), and the design is neither padded nor cut
to meet the estimates. Clock trees, repairs and scan stitching bring the
routed block to about 148,000 cells, 19,323 in each partition and 70,746
in the top's own logic, of which about 15,900 are the top's hold buffers
(see the run records).

The trial layout was built on the outline of the Floorplan section. The
routed partition holds 2,975 um² of cells and 11,236 um² of macros in
29,341 um², a utilization of 48.8%, because hold buffers and the repairs
after routing were not known when the outline was fixed.

On the outline of RTL freeze, with scan chains stitched by clock gate and
the delay cells free for hold repair, the signed-off layouts hold 16,873
placed cells in each partition (partition sign-off run 21) and 62,506 in
the top's own logic (top sign-off run 24), about 130,000 in all, of which
7,482 are the top's hold buffers and 670 each partition's.

RTL freeze
----------

The RTL is frozen at commit ``bf468ff``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and the commit that makes
it states that reason.

At freeze, 46% utilization of the routed partition's cells and macros gives
the outline below. The partition keeps its height, which the two macro rows
and the band between them set, and takes the extra area in width. The
outline keeps 1.6:1 and the notch keeps 40% of each side.

=====================================  ==================================================  ==============
quantity                               derivation                                          value
=====================================  ==================================================  ==============
partition content                      2,975 um² cells + 11,236 um² macros                 14,211 um²
partition area at 46% utilization      14,211 / 0.46                                       30,893 um²
partition outline                      147.84 x 208.98 um, on the 0.192 um track grid      30,896 um²
channels                               as built on the trial outline                       9.94 um
outline width                          4 x 147.84 + 3 x 9.94 + 2 x 4.22 um margins         629.6 um
outline height                         629.6 / 1.6                                         393.5 um
notch                                  40% of the width by 40% of the height               251.8 x 157.4 um
height under the notch                 393.5 - 157.4                                       236.1 um
outline area                           629.6 x 393.5 - 251.84 x 157.4                      208,114 um²
=====================================  ==================================================  ==============

The height under the notch leaves a strip of 23 um above the partitions,
against 12 um on the trial outline. Both levels are built on this outline.
The routed partition of sign-off run 21 holds 2,721 um² of cells and
11,236 um² of macros in 30,896 um², a utilization of 45.5%, below the
derivation because hold repair there needed 670 cells against about 2,100
on the trial outline.
The partitions stand at x = 4.224, 162.048, 319.872 and 477.696 um, 157.824
um apart on the 0.192 um grid, which leaves channels of 9.98 um, and at
y = 3.84 to 212.82 um, with margins of 4.224 um in the west and 4.064 um in
the east. The notch occupies x = 377.8 to 629.6 um and y = 236.1 to
393.5 um. Its west edge holds 1,028 pins over 157.4 um (6.5 pins per um)
and the request edge 984 pins over 176 um (5.6 pins per um).

Clock distribution
------------------

Both clocks enter on the south edge, side by side at the foot of the channel
between ``u_bank_group1`` and ``u_bank_group2`` (x = 314.9 um), together
with the miss, control, fill handshake, reset and scan enable pins. The
tree builder builds ``clk``'s tree from there for the top's registers and
clock gates, up the channel to the strip and out to the hub, the return
stage and the ingress queues by the west edge. Every partition clock pin
stands on its partition's north edge, 36.8 um inside its west edge
(x = 41, 199, 357 and 515 um); no partition is mirrored. Measured along the
feed chain from its tap, ``u_bank_group0``'s pin lies 482 um from the clock
pin's own net and ``u_bank_group3``'s 429 um, while ``u_bank_group1`` and
``u_bank_group2`` hang 67 and 163 um from buffers of the second and first
level of the top's tree (clock tree step of top run 50). Mirroring the two western partitions, so
that all four pins face the channel of the clock pins, shortens the longest
branch to 429 um and brought the top's mean clock arrival about 4 ps
forward at SS, but the tree builder then put chains of delay buffers beside
the clock's root (729 clock buffers against 573) and the top's IR drop with
the partitions' power rose from 0.78% to 0.95%; the release 1.1 candidate
had it, and release 1.1 does not.

=========================================  ==================================================
part                                       structure
=========================================  ==================================================
top's registers and clock gates            tree built by the tree builder, with clock wires
                                           estimated on M5
return stage                               one BUFx4 in front of each clock gate, so the
                                           return registers are clocked after the mean
ingress queue entries                      each entry's clock gate and the buffers below it
                                           in the low-Vt flavour, so the entry registers
                                           are clocked before the mean
tag macros' clock pins                     each on the leaf nearest its pin, behind a buffer
                                           of its own, never on a tree of their own
partition clock pins                       each on the latest buffer of the top's tree from
                                           which a chain of BUFx16f every 120 um still
                                           reaches it in time; the chain starts with a
                                           buffer beside its tap
balance                                    a partition's registers are clocked at its pin's
                                           arrival plus its own mean insertion delay (the
                                           midpoint of the shortest and longest clock tree
                                           path of its view at that corner, read at a
                                           20 ps edge)
``ctrl_clk``                               a tree of its own behind a chain of BUFx4 at its
                                           pin, matched to ``clk`` at the clock tree step
                                           and trimmed on the routed wires
=========================================  ==================================================

Where the longest branch clocks its partition's registers more than 10 ps
after the mean of the top's registers at SS, the top's tree is delayed at
its root by BUFx4 stages. Each partition that is then more than 10 ps early
gets stages in front of its pin, the first sized to the worse of SS and FF.
Every partition's registers must be clocked within 20 ps of the top's mean
at SS and at FF, which the clock tree step reports at both corners.

Port registers. The port budgets count from the mean clock arrival with a
minimum delay of 0 outside, so a capture register of a request input that
is clocked at the mean needs its input delayed by the late derate on its
own clock path at FF, and a launch register of a return output the same
on its early side. Both have hundreds of ps of setup to spare (budgets of
500 and 450 ps of 1,111 ps). The return stage's registers are therefore
clocked one BUFx4 stage after the mean (+23.7 ps at SS and +3.5 ps at FF
on average in top run 54, with sign-off's extraction) and the ingress queue
entries' registers one cell flavour before it (-24.6 ps at SS and -3.4 ps
at FF), both inside sign-off's port register bar of 5% of the period
(55.6 ps) from the mean; sign-off measured 35.4 ps (top run 55). An earlier
ingress tap would leave the bar at SS before it gained much at FF, since
the tree's cells speed up about 1.7 times from SS to FF.

``ctrl_clk``. The step delays ``ctrl_clk`` at its root by a chain of BUFx4
until its mean meets that of ``clk``, scaled by what the placement estimate
reads high for ``clk``'s tree of long wires. That estimate is off by 5 to
9% from one tree to the next, and the chain's by 1 to 2%, so the repair
stage trims the chain on the routed and extracted layout, before hold is
repaired: chain stages take faster flavours of the same cell, one at a
time, while the worse of the SS and FF offsets falls. A chain of cells on
short wires speeds up about twice as much from SS to FF as ``clk``'s tree,
so the trim balances the two corners, at about 18 ps either way on the
flow's extraction, rather than zeroing either. Sign-off's extraction reads
``clk``'s tree 11 to 13 ps later than the flow's, so at sign-off
``ctrl_clk`` lies +2.9 ps at SS and -34.3 ps at FF from ``clk``'s mean
(top run 55); the crossings between the two clocks are timed on the
propagated clocks, and pass at sign-off.

Clock gates are placed next to their registers, never near the root. Each
scan chain runs through the flops of one clock gate before it moves to the
next, gates and flops taken along a serpentine over 10 um strips, so that
consecutive flops mostly share a leaf and a link needs no hold buffer.
