Top runs 44 to 53: low-Vt recovery and unmirrored partitions
============================================================

The release 1.1 candidate (commit ``fea21c0``, top runs 39 and 40) shortened
the top's clock and removed 2,600 hold buffers, but gave up part of the
release 1.0 margin of the SLVT share, the top's IR drop and the idle power
ratio. These runs find the causes and mend them. All were made on one
machine with 15 cores, the top at eight threads, on the partition of
release 1.0 (its DEF is byte for byte that of partition run 30).

Runs
----

===  ===============================================================  ======================================
run  what                                                             result
===  ===============================================================  ======================================
44   ``fea21c0`` rebuilt from an empty build folder                   the candidate again: 4,883 hold
                                                                      buffers, repair stage +45.2 / +11.2 ps
45   ``4bde52d`` (release 1.0) rebuilt beside it                      repair stage +25.0 / +12.4 ps
46   sign-off ``--only ir,power`` on 44, no partition run present     top IR 0.70%, top's clock 2.42 mW
47   the same on 45                                                   top IR 0.71%, top's clock 2.15 mW
48   44's repair stage with the low-Vt recovery at a 35 ps margin     7,579 of 7,860 SLVT cells to LVT,
                                                                      4,761 hold buffers
49   sign-off ``--only slack`` on 48 (and on the partition)           +34.4 / +9.0 ps; flat +23.5 / +9.0 ps
50   partitions unmirrored, recovery at 35 ps, from the floorplan     573 tree buffers, 4,719 hold buffers
51   sign-off ``--only slack,power,ir`` on 50, after the partition's  +35.1 / +8.9 ps; IR 0.78% VDD,
     power and IR run; its clocks check was stopped unread            0.77% VSS
52   50's repair stage with the recovery at 40 ps                     8,779 of 9,079 SLVT cells to LVT,
                                                                      4,743 hold buffers
53   sign-off ``--only slack`` on 52 (and on the partition)           +39.3 / +8.6 ps; flat +37.7 / +10.9 ps
===  ===============================================================  ======================================

Setup and hold are at SS and FF, sign-off's where a sign-off run read them
and otherwise the repair stage's own. Runs 46 and 47 had no partition
sign-off run to read, so their IR drop gives the partitions no power; they
compare the top's own cells only.

SLVT share
----------

The setup repair of the candidate aims at 20 ps (release 1.0: 0 ps), and on
its way swaps cells to SLVT: 7,727 of the top's 61,219 cells (12.6%) were
SLVT in top run 40, against 7.9% in release 1.0. Every SLVT cell of run 44
lies on paths with more setup than the routed top's worst, +45.3 ps at the
repair stage, so nearly all of them could go back. The repair stage now
gives each SLVT cell outside the clock network its LVT twin, most slack
first, and keeps the swap where the worst setup slack through the cell at
SS is still at least the margin, before hold is repaired:

======================================  =============  =============  =============
figure                                  run 44         run 48 (35)    run 52 (40)
======================================  =============  =============  =============
SLVT cells of the top, after repair     7,727 (12.6%)  0.5%           0.5%
SLVT share of the block                 6.1%           0.3%           0.4%
top setup at sign-off                   +44.1 ps       +34.4 ps       +39.3 ps
flat setup at SS (own check)            +33.2 ps       +23.5 ps       +37.7 ps
hold at FF, top and flat                +8.7 ps        +9.0 ps        +8.6, +10.9 ps
hold buffers                            4,883          4,761          4,743
======================================  =============  =============  =============

Run 44's sign-off figures are those of top run 40 (the same layout). Run 52
is on the unmirrored floorplan of run 50. A margin of 35 ps left flat setup
1.5 ps above the aim of 22 ps on the mirrored floorplan, where flat timing
read 10.9 ps below the top's with the partition's views, so the flow uses
40 ps.

Clock network and IR drop
-------------------------

Runs 46 and 47 give the same IR drop for the top's own cells (0.70% and
0.71%), so the candidate's rise to 0.95% in top run 40 came with the
partitions' power, which the top's analysis takes from the partition's own
sign-off run. The candidate's hot spot was at
``u_bank_group1``'s east side, beside the channel of the clock pins. Run 51,
unmirrored and with the partitions' power, reads 0.78%. Which part of the
partition's power raised the mirrored drop was not isolated.

The tree builder, with the same settings, made 729 buffers for ``clk`` in
run 44 against 608 in run 45, with a tighter skew (21.2 against 33.1 ps at
the builder's estimate). A reading of the tree between the clock pin and
the first clock gate, register or macro (with a timer's estimate at TT and
every clock net toggling) shows where it went:

==============================================  =========  =========  =========
ungated part of ``clk``'s tree                  run 45     run 44     run 50
==============================================  =========  =========  =========
buffers (tree, leaves, feeds and others)        116        312        161
single delay stages (buffer driving a buffer)   22         115        37
of those, in the channel at x = 295 to 330 um   10         36         13
wire                                            4.85 mm    5.32 mm    5.22 mm
power                                           0.730 mW   0.955 mW   0.768 mW
==============================================  =========  =========  =========

The builder held the logic near the clock's root back with chains of delay
buffers. These toggle in every cycle, idle too, which is what raised the
candidate's idle ratio. Mirroring brought the mean clock arrival only about
4 ps forward (top run 43), so the partitions stand unmirrored again, as in
release 1.0, and the builder's tree of run 50 is close to release 1.0's.
Its remaining 0.04 mW is in the feed chains of BUFx16f and the return
stage's BUFx4.

Run 50 at the clock step: the top's mean 539.2 ps at SS and 321.8 ps at FF
(placement estimate); ``u_bank_group0`` +6.7 / +22.5 ps, ``u_bank_group1``
-2.3 / -5.2 ps, ``u_bank_group2`` +8.6 / -4.3 ps and ``u_bank_group3``
-1.1 / +2.3 ps from it at SS / FF. ``u_bank_group0``'s chain runs 482 um
with no padding, and its wire, whose delay does not scale with the corner,
brings it 2.5 ps past the aim of 20 ps at FF. The clock round read the
mean at 497.9 ps at SS on the routed wires.

Power of run 51 (the project's own check, at TT):

===========================  ==================  ==================  ==================
standard cells               release 1.0         candidate (run 40)  run 51
===========================  ==================  ==================  ==================
full, quarter, idle load     23.12, 8.12, 2.88   23.29, 8.45, 3.23   22.88, 8.07, 2.88
                             mW                  mW                  mW
idle, quarter ratio          12.5%, 35.1%        13.9%, 36.3%        12.6%, 35.3%
clock network, block         4.93, 2.97, 2.15    5.17, 3.26, 2.46    4.89, 2.99, 2.20
                             mW                  mW                  mW
===========================  ==================  ==================  ==================

Idle power equals release 1.0's and quarter-load power is 0.05 mW lower,
but the ratios are 0.1 and 0.2 points higher, because full-load power fell
by 0.24 mW (fewer hold buffers and no SLVT cells).

Not run or not read
-------------------

The sign-off runs here ran only the checks named. The clocks check of run
51 was stopped before its verdict, when the release build started; port
register skew and the routed partition offsets of this floorplan are read
in the release build. The tree reading is a diagnostic made from the
flow's own extraction and was not committed.
