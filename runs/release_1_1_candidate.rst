Candidate for release 1.1: partition runs 30 to 32, top runs 39 to 41
=====================================================================

Commit ``fea21c0`` carries the clock and repair changes of the top's record
of its clock trees (``runs/top_12_tree.rst``). Everything below was run on
a clean clone of that commit, with an empty build folder and an empty HOME,
on a machine with 15 cores and 47 GB. Both levels are signed off and pass
the release bars, but the build is **not declared release 1.1**: it gives
up part of the release 1.0 margin of three targets of the specification
(SLVT share, the top's IR drop and the idle power ratio) and raises the
clock network's power, which the change was meant to lower. Release 1.0
stays commit ``4bde52d``.

1. ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` built both
   levels from the RTL to GDS (partition run 30, top run 39), ran the full
   sign-off of the partition (run 31) and then of the top (run 40), and
   then the project's own checks. It started at 22:06 (UTC, 2026-12-21);
   the build took 11 minutes, the partition's sign-off 18 and the top's 62.
2. ``signoff run signoff/tl1_bank_group.toml -j 3 --release`` (partition
   run 32, beside the top's sign-off) and ``signoff run
   signoff/tl1_top.toml -j 12 --release`` (top run 41, beside the own
   checks), each with its own output folder under
   ``build/signoff_release``, after the records of runs 31 and 40. Top
   run 41 was cut off before its verdict, when the machine was shut down;
   its log and folder were lost with the machine, and it was not run
   again, since the build is not released.
3. ``make handoff`` and ``make handoff-docs`` were not run, since the
   build is not released; the generated tables of the power, IR and
   integration documents still name release 1.0's runs.

The partition is release 1.0's again (partition run 30's DEF is byte for
byte that of the dev builds of this work, and its sign-off figures equal
those of run 24). Top run 39's DEF is byte for byte that of top run 37,
the last dev build of the top's clock record.

Verdicts
--------

::

    SIGNOFF PASS tl1_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    9 passed, 0 failed
    SIGNOFF PASS tl1_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines are, in order: partition sign-off run 31, top sign-off run 40,
the project's own checks and partition release run 32. Top release run 41
has no verdict (cut off).
``--record`` rewrote the top's rows of ``runs/signoff.csv`` (setup, hold,
cell area, power, wire length) with run 40's figures; the partition's rows
did not change.

Figures
-------

Release 1.0's figures are those of its record (partition run 24, top run
27); run 30 is the top signed off after it at ``2b8d5d6``.

=================================================  ===========================  ===========================
figure                                             release 1.0                  candidate
=================================================  ===========================  ===========================
setup, hold, partition (SS to FF, both modes)      +18.3 ps, +10.9 ps           +18.3 ps, +10.9 ps (run 31)
setup, hold, top with the partition's views        +26.6 ps, +11.6 ps           +44.1 ps, +8.7 ps (run 40)
setup, hold flat across both levels (own check)    +14.5 ps SS, +10.9 ps FF     +33.2 ps SS, +8.7 ps FF
mean clock arrival of ``clk``, SS / TT / FF        548.4 ps (556.1 in run 30)   508.6 / 378.0 / 302.1 ps
mean clock arrival of ``ctrl_clk``, SS / FF        587.9 ps at SS               511.3 / 272.7 ps
``ctrl_clk`` against ``clk``, SS / FF              +40 / -15 ps (run 27)        +2.8 / -29.4 ps
clock skew, port register skew at SS, clock slew   66.9 ps, 47.3 ps, 27.4 ps    63.2 ps, 32.8 ps, 33.5 ps
insertion of the Liberty view at SS, min to max    412 to 626 ps                439 to 600 ps (see below)
partitions against the top's mean                  +1.1 to +26.9 ps SS (step)   -14.5 to +3.9 ps SS, -16.2
                                                                                to +4.2 ps FF (step); +3.6
                                                                                to +22.3 ps SS, -4.4 to
                                                                                +12.1 ps FF (routed)
hold buffers, top                                  7,482 (7,685 in run 29)      4,883
hold buffers, partition                            670                          670
placed cells, top's own                            62,506 (62,933 in run 30)    61,219
cell area, top's own                               8,515 um2 (run 30)           8,414 um2
wire length, top                                   811 mm (run 30)              859 mm
static IR drop of the top at full load             0.82%                        0.95% (VSS; VDD 0.86%)
static IR drop at 1.25 times, levels added         VDD 1.30%, VSS 1.41%         VDD 1.36%, VSS 1.63%
standard-cell power at TT, full load               23.12 mW                     23.29 mW
idle and quarter load against full load            12.5%, 35.1%                 13.9%, 36.3%
clock network, block, full / quarter / idle        4.93 / 2.97 / 2.15 mW        5.17 / 3.26 / 2.46 mW
clock network, top's own, full / quarter / idle    2.53 / 1.49 / 0.99 mW        2.77 / 1.78 / 1.30 mW
flops behind clock gates                           97.4%, 97.0%, 97.2%          97.4%, 97.0%, 97.2%
SLVT share of cells, partition, top, block         0.2%, 7.9%, 3.9%             0.2%, 12.6%, 6.1%
utilization, channels                              45.5%, 9.98 um               45.5%, 9.98 um
scan chains                                        all shift                    all shift, 63 to 658 flops
DRC beyond a stock block's                         0                            0 (routing: 0 violations)
=================================================  ===========================  ===========================

The mean clock arrivals are sign-off's (``clocks``); the partitions'
offsets at the step are the clock tree step's, and those "routed" are the
pin arrivals with sign-off's extraction plus the partition view's mean
insertion at a 20 ps edge (top run 37's reading, the same layout). The
Liberty view's figures were written from top run 37's layout with
sign-off run 38's extraction in a session of their own, as the hand-off
would; the hand-off itself was not run.

Why it is not released
----------------------

The change set out to recover power and area without giving up a margin.
Against release 1.0 it shortens the top's mean clock arrival by 40 ps at SS
(47 ps against run 30), removes 2,600 hold buffers, brings port register
skew from 47.3 to 32.8 ps and flat setup from +14.5 to +33.2 ps. But:

* SLVT share of the top's own cells is 12.6% against 7.9% (11.7% in run
  30). The repair stage now repairs setup to 20 ps, which swaps cells to
  SLVT. A dev build of the same flow with a setup margin of 0 (top run 42,
  not signed off) has 9.8% SLVT and the repair stage's setup falls to
  +3.7 ps, where the clock round also moves 215 late registers to
  low-Vt clock cells: the setup margin of this tree costs SLVT cells.
* The top's IR drop at full load is 0.95% against 0.82%, at
  ``u_bank_group1``'s east side beside the channel of the clock pins,
  where the mirrored partition now brings its clock pin and feed; with
  the levels added at 1.25 times it is 1.63% on VSS against 1.41%. Its
  cause was not isolated.
* The clock network draws 0.24 mW more at full load and 0.31 mW more at
  idle, so the idle ratio rises from 12.5% to 13.9%. The top's ``clk``
  tree has 842 nets against 714 in top run 29 and 33.1 mm of wire
  against 31.8 mm; the partitions' feed chains of BUFx16f take 0.12 mW,
  the ``ctrl_clk`` chain 0.02 mW and the return gates' BUFx4 0.01 mW in a
  timer estimate with every clock net toggling. The larger tree is the
  builder's on the new placement; why it is larger was not found.
* Hold at the top's sign-off is +8.7 ps against +11.6 ps, at FF, still
  above the 5 ps aim.

Picture
-------

``runs/candidate_1_1_top.png`` was made by ``make images`` on this build
(top run 39's ``7_eco.def``) and reduced to 600 pixels wide with
``convert -resize 600x -colors 64``.

Not run or not judged here
--------------------------

- ``make handoff`` and ``make handoff-docs`` (the build is not released).
- DRC ran on the deck's sample of windows (504 of 2,520 at the top), as
  every sign-off run does.
- The power and IR figures rest on the stated SRAM power and are
  estimates.
