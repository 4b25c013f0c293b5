Clock trees: reading of top run 29, floor, trials, and the builds of the release 1.1 candidate's tree (top runs 31 to 38)
=========================================================================================================================

This record reads the routed clock trees of the layouts signed off since
release 1.0 (top run 29 with sign-off run 30, partition run 26 with sign-off
run 27, built at commit ``2b8d5d6``; partition run 26 is the release
partition again), derives the floor of the top's mean clock arrival, lists
the trials of a shorter top tree that were made at the clock tree step on
run 29's placement, and then the routed builds of the tree that the release
1.1 candidate adopts (top runs 31 to 37). Figures of those builds are the
repair stage's, with the flow's own extraction; sign-off's figures of the
candidate's clean build are in its record
(``runs/release_1_1_candidate.rst``).

How it was read
---------------

``scripts/clock_reading.tcl`` (committed with this record) loads a routed
database, the extracted parasitics and the constraints at one corner, and
follows every register clock pin back to its clock pin. It writes each
register's arrival, place, depth and clock gate, each gate's depth, arrival
and spread, the stage-by-stage path to the earliest register, the register
nearest the mean and the latest one, and the paths to any pins named. An
arrival is the midpoint of the early and late arrival of the rising edge,
as sign-off takes it for the mean, so the 5% derates do not count, and
SRAMs and hardened blocks are left out of the mean. It was run on
``7_eco.odb`` of top run 29 with sign-off run 30's ``SS.spef`` and
``FF.spef``, and on partition run 26 with sign-off run 27's. Its means agree
with sign-off's to 0.1 ps (``clk`` 556.0 ps against 556.1 ps at SS,
``ctrl_clk`` 587.9 ps against 588.0 ps, partition 288.0 ps against
288.0 ps). Without parasitics it uses the placement estimate, and on run
29's clock step database it gives the step's own 582.6 ps.

Where the 556 ps of ``clk`` go at SS
------------------------------------

The register at the mean, ``u_admit.g_entry[7].quad[27]`` at (1.9, 371.1)
um, 684 um of Manhattan distance from the clock pin at (314.9, 0.1) um:

==========================================  ==========  ===============  ==========  ======================
stage                                       cell        place (um)       arrival     step (wire + cell)
==========================================  ==========  ===============  ==========  ======================
clock pin, chip's driver (SDC's BUFx4)      port        (314.9, 0.1)     0.0 ps
root buffer (input slew 49.9 ps)            BUFx12f     (320.8, 0.1)     55.2 ps     19.0 + 36.2
trunk up the channel, 118 um on M7          BUFx12f     (312.7, 109.5)   111.9 ps    17.0 + 39.8
trunk to the strip, 148 um (slew 83.6 ps)   BUFx12f     (284.6, 218.8)   184.2 ps    23.6 + 48.6
branch west, 133 um                         BUFx24      (211.8, 236.9)   241.6 ps    10.5 + 46.9
branch                                      BUFx12f     (127.1, 262.6)   289.9 ps    12.5 + 35.8
branch                                      BUFx10      (76.9, 280.9)    334.5 ps    6.5 + 38.0
leaf level                                  BUFx16f     (54.7, 317.4)    375.5 ps    4.6 + 36.4
second leaf level, drives 7                 BUFx12f     (14.2, 334.1)    417.7 ps    6.5 + 35.7
clock gate ``u_admit.g_entry[7]``           ICGx1       (13.8, 335.5)    445.0 ps    1.2 + 26.1
below the gate, drives 8 over 117 um        BUFx12      (14.5, 335.5)    493.1 ps    0.0 + 48.1
below the gate, leaf, drives 32             BUFx24      (9.2, 370.3)     553.5 ps    7.5 + 52.9
register clock pin                          SDFHx1      (1.9, 371.1)     556.0 ps    2.5
==========================================  ==========  ===============  ==========  ======================

So the trunk from the pin to the strip takes 184 ps (33%), the branch from
the strip to the gate 261 ps in six stages (47%), the gate 26 ps, and the
two levels below the gate 111 ps (20%). The stages take 36 to 49 ps each
at SS; the long trunk wires reach the next cell with slews of 62 and 84 ps,
which make those cells slow. The earliest register
(``u_return_stage.g_port[0].texels[502]``, 532.3 ps) is reached over the
same trunk, east along the notch. The latest
(``u_core_ctrl.increment[2][1]``, 605.0 ps, at (312.1, 147.8) um, beside
the channel) is reached over a chain of small buffers (BUFx4, BUFx8,
BUFx4f, BUFx2, BUFx6f, BUFx5) that runs up and down the channel: the
builder's delay padding for a register near the root.

Levels: 7,312 registers lie 11 cells from the pin (the gate counted),
2,468 lie 12 and 96 lie 13; 7 ungated registers lie 5 to 8 cells deep.
The 85 clock gates of ``clk`` stand 8 to 12 cells from the pin (6 at 8, 22
at 9, 27 at 10, 23 at 11, 7 at 12), each next to its registers, not near
the root: the registers lie 5 to 105 um from their gate on average, up to
171 um (the return stage's gates, 512 registers each, along the notch).
That spread is why two levels of buffers stand below most gates. The
clock nets of the top (714 nets) carry 2.8 mm of wire on M2, 6.1 on M3,
5.6 on M4, 3.8 on M5, 7.7 on M6 and 5.8 on M7; 240 of them, the trunk and
branch levels, have the builder's rule of double spacing at the layer's own
width. The tree uses 17 cell types from BUFx2 to BUFx24.

``ctrl_clk`` (66 registers, 5 gates) has its own tree of 2 to 3 levels,
113.5 to 119.0 ps at the step, behind 15 BUFx4 stages at its pin that
delay it to the mean of ``clk`` (17 to 18 cells from the pin in all). At
SS its mean is 587.9 ps, 31.9 ps after ``clk``'s; at FF it is 301.7 ps,
21.4 ps before ``clk``'s 323.1 ps. A chain of small buffers on short wires
scales from FF to SS by 1.95, the ``clk`` tree of long wires and large
buffers by 1.72, so a chain matched at one corner misses at the other.

The partition's tree (288.0 ps at SS, 164.9 ps at FF, skew 24.8 ps):
clock pin (47.4, 208.9) um, root BUFx12f 33.8 ps, 108 um to a BUFx16f at
(83.7, 123.0) 102.2 ps, which drives 5 leaves over 187 um, leaf BUFx12f
155.0 ps, clock gate 196.8 ps, a BUFx10 below the gate that drives 8 over
100 um 241.0 ps, a BUFx6f leaf 287.5 ps. Every register lies 6 cells from
the pin, the SRAMs 4 (258 to 281 ps). The same cause stands as at the top:
91 ps of the 288 ps lie below the gates, whose 128 registers spread 23 to
51 um on average and up to 92 um.

SRAMs of the top: seven of the eight tag SRAMs are clocked 632 to 655 ps
at SS, 76 to 99 ps after the mean (each hangs on a leaf with a BUFx4 of its
own, and the leaves of ungated registers are reached later than the gated
registers' leaves), and ``u_tag_sram6`` at 461 ps, 95 ps before it. Neither
offset was designed; both passed setup and hold at sign-off.

Reconciling the step's mean with sign-off's
-------------------------------------------

The clock tree step reports 582.6 ps at SS for ``clk`` at its end (the
same in run 26 and run 29); sign-off measured 548.4 ps (run 27, release)
and 556.1 ps (run 30). The step uses the placement estimate of the wires;
the reading above gives 582.6 ps on the step's database with that estimate
and 556.0 ps on run 29's routed layout with sign-off's extraction, so the
26.6 ps (4.6%) are the estimate's: the routed tree runs on M6 and M7, the
estimate prices the register level on M5. ``ctrl_clk``'s chain of short
wires is estimated within 1% (583.6 ps at the step, 587.9 ps routed), which
is why it comes out 32 ps late at SS after being matched at the step.
Within the step, the mean rises from 555.5 ps, measured before the
partitions' clock pins are joined to the tree, to 582.6 ps at the end; the
trials below show that a feed chain hung on the clock pin's own net, which
the chip's driver (BUFx4 in the constraints) drives, slows the root buffer
and with it every path. The rest of that rise is not explained yet.

Floor
-----

The top's registers are spread over the strip and the L above the
partitions, up to (0, 393.5) um, 708 um from the clock pin, which the plan
puts at the foot of the channel between ``u_bank_group1`` and
``u_bank_group2``. The branch to ``u_bank_group0``'s clock pin is 482 um
long; sign-off run 30 reaches it at 267.3 ps over six BUFx12f every 80 um
(0.55 ps a micron, about 40 ps a stage, of which 32 to 37 ps is the cell
at SS). A partition's registers must be clocked within 20 ps of the top's
mean, and they are clocked the partition's own mean insertion (288 ps at
SS) after its pin. So the top's mean at SS can be no lower than the pin
arrival of the farthest partition plus 288 ps less 20 ps. At the best
chain seen in the trials, about 0.38 ps a micron (BUFx16f every 120 um,
taken from the clock step's estimate), the pin is reached at about 200 ps,
which puts the floor at about 470 ps; with the partition's tree at its own
floor under this builder (about 273 ps routed, see the partition trials)
it is about 455 ps. The top's own tree, from the pin to the farthest
corner at the same pace, plus a gate and one level below it, is about
340 to 380 ps, so the partitions set the floor, not the top's own
registers. The aim of 450 ps at SS therefore needs both a faster branch to
the far partitions and a shorter partition tree.

Trials at the clock tree step
-----------------------------

Each trial ran the top's clock tree step (with the step's own padding,
balancing and repair) on top run 29's placement, or the partition's step
on partition run 26's placement, in a work folder of its own. Figures are
the step's placement estimates at SS, which lie about 27 ps above the
routed layout's; "first" is the top's mean before the partitions are
joined, "end" after the step. The trial changes are not in the
repository's flow.

=====  ==============================================================  =================  ============  ==============================
trial  change against run 29's step                                    builder's latency  mean, first   mean, end; partitions' offsets
=====  ==============================================================  =================  ============  ==============================
base   none                                                            550 to 584 ps      555.5 ps      582.6 ps; -8.8 to +10.9 ps
T1     tree and root cells BUFx24                                      533 to 584 ps      549.0 ps      571.0 ps
T2     slew aim 50 ps at the registers                                 576 to 604 ps      580.6 ps      604.8 ps
T3     latencies built as skew: ingress -30 ps, return +30 ps          564 to 641 ps      584.7 ps      ingress -28 / +40 ps SS, -12 / +22 ps FF
U1     gates split into groups of 24 within 30 um, ICGx8DC             515 to 537 ps      512.9 ps      575.9 ps; -14.2 to +11.4 ps
U3     gates split into groups of 48 within 40 um, ICGx8DC             487 to 521 ps      490.4 ps      576.8 ps; -6.1 to +8.8 ps
W2     U3 and T3's skew, -25 / +20 ps                                  566 to 634 ps      580.6 ps      not finished
W3     U3 and feed chains of BUFx16f every 120 um                      487 to 521 ps      490.4 ps      u_bank_group0 +0.9 ps SS, +13.4 ps FF before padding
F1     W3 and one BUFx4 before each return gate                        493 to 528 ps      491.7 ps      573.5 ps; -35.4 to +16.9 ps
F2     F1, feeds hung on the root buffer (BUFx24), not on the pin      493 to 528 ps      496.8 ps      545.3 ps; -36.6 to +43.9 ps
=====  ==============================================================  =================  ============  ==============================

Other settings tried on the top, with gates split as in U3: feed chains of
BUFx24 every 100 um (``u_bank_group0`` +23.2 ps at SS, +31.2 ps at FF before
padding) and every 150 um (+25.5 and +42.8 ps); groups of 64 within 45 um
(506.8 ps first). A trunk of BUFx24 built by hand up the channel, with the
builder given only its last net, ended at 593.6 to 598.7 ps first: the
script put one trunk buffer, not four, and was not repeated.

Partition trials (the step's estimate of run 26 is 300.9 ps):

=========================================================================  ============
change against run 26's step                                               mean at SS
=========================================================================  ============
gates split into groups of 24 within 30 um, ICGx8DC                        285.9 ps
the same and a slew aim of 50 ps                                           306.7 ps
the same and tree and root cells BUFx24                                    294.7 ps
the same and clusters of 16 within 60 um                                   289.8 ps
the same and 150 um between tree cells                                     285.9 ps
the same and buffers BUFx12f, BUFx16f and BUFx24 only                      290.2 ps
the same and no timing in the builder                                      314.7 ps
gates split into groups of 48 within 40 um                                 300.6 ps
gates split into groups of 128 within 50 um, ICGx2                         299.2 ps
groups of 32 within 35 um and clusters of 12                               320.2 ps
tree and root cells BUFx24, gates as they are                              317.2 ps
the builder's own gate copies (its option for them)                        300.9 ps, no copy made
=========================================================================  ============

What the trials show
--------------------

* Splitting the gates into copies that stand with their registers takes a
  level out of the gated branches: the builder's latency fell from 550 to
  584 ps to 487 to 521 ps at the top (U3) and the partition's mean by 15 ps
  (groups of 24). The builder's own knobs (cells, slew aim, clusters,
  distance) do not shorten either tree; at the partition it stays at 286 to
  320 ps (about 273 to 307 ps routed) whatever they are.
* The gain is lost again in the step's later part: in U1, U3 and F1 the
  mean rose by 63 to 86 ps between the first measure and the end, and in
  F2, with the root buffer driving the feeds, by 48 ps. One BUFx4 in front
  of a partition clock pin moved that partition by up to 88 ps at SS in
  F1 and F2, against about 36 ps in run 29. Until that is understood the
  padding cannot hold the partitions within 20 ps (F2 ends at -36.6 and
  +43.9 ps).
* The builder's skew option builds port offsets (T3), but scales them
  from SS to FF by about 0.5, and lengthens the whole tree: with split
  gates (W2) its latency rose from 487 to 566 ps at the earliest sink.
  Offsets built after the tree, one stage at a gate copy's clock pin, keep
  the rest of the tree as it is (F1: the 68 return-stage gate copies, one
  BUFx4 each).
* The clock pin's own net must drive one root buffer only: with two feed
  chains hung on it (F1) the slew at the root buffer's input was 106 ps,
  against 50 ps in run 29.

Builds of the adopted tree
--------------------------

Each build ran from the clock tree step (or from the repair stage) to the
routed, repaired top, on the partition of release 1.0 (partition run 28,
and run 29 in a later session, whose DEF is byte for byte the same). Means
are over the top's registers at SS and FF with the flow's extraction of the
routed layout (``scripts/clock_reading.tcl`` with ``READ_SPEF=extract``, or
the clock round's own line where no reading was made); ``ctrl_clk`` is
given as its offset from ``clk``'s mean at SS / FF, from the trim's last
line where the run has the trim; setup and hold are the
repair stage's last figures; hold buffers are counted by
``scripts/hold_trace.py``.

===  ========  ===================================================  ==============  ===============  ===============  ======
run  commit    change against the run before                        mean SS / FF    ``ctrl_clk``     setup / hold     hold
===  ========  ===================================================  ==============  ===============  ===============  ======
29   2b8d5d6   release 1.0's tree with the partitions padded        556.0 / 323.1   +31.9 / -21.4    +24.6 / +12.4    7,685
31   ce17e04   F1 above with gates as built, feeds on a buffer      529.6 / \-      +30.7 / -19.5    +29.8 / \-       6,874
               beside their tap, one BUFx4 before each return gate
32   \-        western partitions mirrored (working tree)           493.7 / 287.6   +36.5 / -15      +11.3 / \-       7,394
33   \-        32 with bracket-free names, offsets at the midpoint  501.7 / \-      not read         +33.9 / +11.9    8,236
               and a 20 ps edge, ``ctrl_clk`` aimed at a scaled
               mean, setup repaired to 20 ps
34   \-        33 with hold repaired to -15 ps before routing and   501.4 / 292.3   +59.5 / -2.3     +37.2 / +11.6    4,446
               to 5 ps on the routed database
35   \-        34 with low-Vt ingress entry gates and the           491.4 / 289.6   +17.3 / -17.9    +50.0 / +11.6    4,997
               ``ctrl_clk`` trim on the routed wires
36   \-        35 without the low-Vt ingress, hold repaired to      502.2 / \-      +15.6 / -16.4    +38.6 / +11.7    5,255
               -40 ps before routing
37   fea21c0   35 with hold repaired to -40 ps before routing       495.4 / 291.3   +17.8 / -17.8    +45.2 / +11.2    4,883
===  ========  ===================================================  ==============  ===============  ===============  ======

Run 29's row is sign-off's reading (SPEF of sign-off run 30), given for
comparison; its hold buffers and the repair stage's setup are its own. Run
32's layout was lost with its machine before it was read in full. Runs 33
to 37 were built in one session, 34 and 36 in a second work folder beside
the first.

Hold buffers by cause (``scripts/hold_trace.py``; the request inputs are
``req_line_addr`` and ``req_texel_sel`` into the ingress queue entries):

===  ==============  ===========================  ========================  ======
run  request inputs  logic into the return stage  lanes into the top        total
===  ==============  ===========================  ========================  ======
29   3,432           315                          \-                        7,685
31   3,359           1,966 (lanes and logic)      (in the column before)    6,874
33   3,506           2,747                        431                       8,236
34   2,966           270                          22                        4,446
35   3,057           653                          125                       4,997
36   3,843           106                          23                        5,255
37   2,762           844                          191                       4,883
===  ==============  ===========================  ========================  ======

Two diagnostic builds followed the candidate, from its clock tree step,
and were not signed off; their layouts were lost with the machine. Run 42
is ``fea21c0`` with setup repaired to 0 ps in place of 20 ps: 4,779 hold
buffers, 9.8% SLVT among the top's own cells, +3.7 ps of setup at the
repair stage, and the clock round moved 215 late registers to low-Vt clock
cells. Run 43 is ``fea21c0`` with the western partitions not mirrored:
4,716 hold buffers, the clock round's mean at SS 499.6 ps (so mirroring
gains about 4 ps), 14.9% SLVT, and ``u_bank_group0`` +22.5 ps from the mean
at FF at the step. An IR and power run of sign-off on run 43, to see
whether mirroring raises the top's IR drop, was cut off with the machine.

What the builds show
--------------------

* Mirroring the western partitions shortens the branches to the outer
  partitions from 482 to 429 um, and the top's mean with the flow's
  extraction falls from 529.6 ps (run 31) to 491 to 502 ps (runs 32 to
  37). The partitions lie within 20 ps of the top's mean at both corners
  at every clock step of these runs.
* The return registers' BUFx4 moves the return outputs' hold need off the
  ``ret_texel`` bits: they take no hold buffer in runs 33 to 37 (2,421 in
  run 29).
* Repairing hold against the estimated wires before routing cost about
  3,800 cells that the routed wires did not need (runs 33 and 34: 8,236
  against 4,446, most of the difference on the paths into the return
  stage). With the repair deferred to the routed database, the spread
  between runs 34 to 37 (4,446 to 5,255) comes from the layouts, not from
  the margin before routing (-15 or -40 ps) or the low-Vt ingress.
* The request inputs still take two to three delay cells a bit (976 bits,
  2,762 to 3,843 cells). A bit needs about 31 ps at FF plus the 5 ps
  margin; the repair strings small delay cells where one HB4xp67 (34 to
  41 ps at FF) would cover most bits. The low-Vt ingress gates move the
  entries 19 ps earlier at SS but only 6 ps at FF, which does not remove
  a cell a bit.
* ``ctrl_clk``'s chain, matched at the step, lands 57 to 60 ps after
  ``clk`` at SS on the routed layouts with mirrored partitions; the trim on
  the routed wires brings it to about +17 / -17 ps at SS / FF in five
  swaps, where a chain of cells on short wires cannot match a tree of long
  wires at both corners.

Sign-off's reading of run 37
----------------------------

Top run 38 is a sign-off run of the ``slack`` check alone on run 37's
layout (``signoff run --only slack``, in its own output folder): setup
+44.1 ps and hold +8.7 ps. The clock reading with that run's ``SS.spef``
and ``FF.spef`` gives:

================================================  =====================  =====================
figure                                            SS                     FF
================================================  =====================  =====================
``clk``, mean of the top's registers              508.7 ps (556.0 ps)    302.2 ps (323.1 ps)
``clk``, earliest and latest register             475.9, 538.9 ps        289.2, 324.2 ps
ingress queue entries against the mean            -32.8 to -20.4 ps      -13.0 to -1.6 ps
return registers against the mean                 +9.9 to +30.2 ps       -6.5 to +22.0 ps
other registers against the mean                  -9.0 to +25.1 ps       -10.9 to +13.9 ps
``ctrl_clk``, mean against ``clk``'s              +2.6 ps (+31.9 ps)     -29.5 ps (-21.4 ps)
partition clock pins                              237.9 to 256.6 ps      139.6 to 156.1 ps
partitions' registers against the mean            +3.6 to +22.3 ps       -4.4 to +12.1 ps
================================================  =====================  =====================

Figures in brackets are run 29's (sign-off run 30's extraction). The
partitions' registers are taken at the pin's arrival plus the view's mean
insertion delay read at a 20 ps edge (274.4 ps at SS, 158.2 ps at FF), as
the clock tree step takes them. Two findings follow:

* The flow's extraction, on which the repair stage trims ``ctrl_clk``,
  reads ``clk``'s tree 13.3 ps (SS) and 10.9 ps (FF) earlier than
  sign-off's (495.4 and 291.3 ps on run 37), and ``ctrl_clk``'s chain of
  short wires within 3 ps of it. The trim's +17.8 / -17.8 ps are
  +2.6 / -29.5 ps at sign-off: better than run 29 at SS, worse at FF.
* The step's placement estimate reads the top's mean 6.3% high at both
  corners (542.7 against 508.7 ps at SS), against 4.6% in run 29, and the
  partitions' feed chains less. The partitions, balanced within -14.5 to
  +3.9 ps at the step, lie +3.6 to +22.3 ps after the top's mean at SS on
  the routed layout; ``u_bank_group1`` is 2.3 ps over the 20 ps aim.

The Liberty view of this layout at SS (written as the hand-off writes it,
from sign-off run 38's ``SS.spef``, outside a release) gives ``clk`` a least
and largest insertion of 439.1 and 599.7 ps at an ideal edge, a spread of
161 ps (412 to 626 ps, 214 ps, in release 1.0). The least is
``u_bank_group2``'s clock pin reached early (200.1 ps) plus the partition
view's own least path (239.1 ps, its SRAMs): the partitions' SRAMs are
clocked before their registers by the partition's design. The largest
equals the late arrival of ``u_tag_sram3``'s clock pin (599.3 ps); the tag
SRAMs are clocked 72 to 102 ps after the top's mean at SS (580 to 611 ps,
midpoints), each on a BUFx4 of its own at the leaf nearest its pin. That
offset was not designed; it passes setup and hold at sign-off. Why the
writer took ``u_tag_sram3`` and not the later ``u_tag_sram6`` (629.7 ps
late) was not found.

Both have the same cause as the ``ctrl_clk`` offset of the builds above:
balance struck on an estimate whose error differs between a tree of long
wires and a chain of cells. The lever is to strike it on the routed and
extracted layout with sign-off's extraction, or to calibrate the estimate
per tree; neither is in the candidate.

Tree of the release 1.1 candidate
---------------------------------

The flow of commit ``fea21c0`` builds run 37's tree: mirrored western
partitions, feed chains of BUFx16f every 120 um starting beside their tap,
one BUFx4 before each return gate, the ingress entries' gates and the
buffers below them in low Vt, ``ctrl_clk`` trimmed on the routed wires, and
hold repaired to -40 ps before routing and to 5 ps after. Its clean build
and sign-off are recorded in ``runs/release_1_1_candidate.rst`` (top runs
39 to 41); it is not released. The aim of 450 ps at SS is not reached:
the partitions' registers, clocked 274 ps (their view's mean insertion at
SS) after pins that the feed chains reach at 238 to 257 ps, set the floor,
and with the fastest feed of the trials it is about 455 to 470 ps. The
partition's own tree was not shortened: the builder's settings did not
move it below about 286 ps (estimate; see the partition trials).
