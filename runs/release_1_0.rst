Release 1.0: partition runs 23 to 25, top runs 26 to 28
=========================================================

Release 1.0 is commit ``4bde52d``. Everything below was run on a clean
clone of that commit, with an empty build folder and an empty HOME, on a
machine with 15 cores and 47 GB:

1. ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` built both
   levels from the RTL to GDS (partition run 23, top run 26), ran the full
   sign-off of the partition (run 24) and then of the top (run 27), and
   then the project's own checks. It started at 12:10 and ended at about
   14:25 (UTC, 2026-12-21): the build took 10 minutes, the partition's
   sign-off 14, the top's 78 and the own checks 33.
2. ``signoff run signoff/tl1_bank_group.toml -j 3 --release`` (partition
   run 25, beside the top's sign-off) and ``signoff run signoff/tl1_top.toml
   -j 12 --release`` (top run 28), each with its own output folder under
   ``build/signoff_release``, after the records of runs 24 and 27.
3. ``make handoff``, then ``make handoff-docs HANDOFF_RUN='top run 26 with
   sign-off run 27, partition run 23 with sign-off run 24'
   HANDOFF_COMMIT=4bde52d``, which wrote the generated tables of the power,
   IR and integration documents.

Verdicts
--------

::

    SIGNOFF PASS tl1_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    9 passed, 0 failed
    SIGNOFF PASS tl1_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff PASS: views read back and models match the routed block

The lines are, in order: partition sign-off run 24, top sign-off run 27,
the project's own checks, partition release run 25, top release run 28 and
the hand-off's read-back. The longest checks of the top's run 27 were::

    PASS  clocks       16 of 16 items passed, 3694 s
    PASS  drc          3 of 3 items passed, 4401 s
            note: the deck ran on 504 of the die's 2520 windows; --seed draws others
            note: 190480 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s

Both ``--record`` runs rewrote ``runs/signoff.csv`` with the figures it
already held, those of partition sign-off run 21 and top sign-off run 24,
so the file did not change. The layouts are those of partition run 20 and
top run 23: the same figures at sign-off, the same 670 and 7,482 hold
buffers (``scripts/hold_trace.py`` on the repaired netlists), and the top's
clock round swapped the same 21 clock cells to LVT. Only the run numbers
and the commit are new.

Figures
-------

=================================================  ============================================
figure                                             release run
=================================================  ============================================
setup, hold, partition (SS to FF, both modes)      +18.3 ps, +10.9 ps (run 24)
setup, hold, top with the partition's views        +26.6 ps, +11.6 ps (run 27)
setup, hold flat across both levels (own check)    +14.5 ps at SS, +10.9 ps at FF
top clock latency, skew, port register skew (SS)   588 ps, 66.9 ps, 47.3 ps (run 27)
partition latency, port register skew              288 ps, 13.5 ps (run 24)
static IR drop at full load                        partition 0.36%, top 0.82%
static IR drop at 1.25 times, levels added         VDD 1.30%, VSS 1.41% (own check, estimate)
standard-cell power at TT, full load               23.12 mW; idle 12.5%, quarter load 35.1%
power with the SRAMs (sign-off's, estimate)        partition 11.98 mW, block 58.96 mW
flops behind clock gates                           partition 97.4%, top 97.0%, block 97.2%
SLVT share of cells                                partition 0.2%, top 7.9%, block 3.9%
placed cells                                       partition 16,873, top's own 62,506
utilization                                        partition 45.5%, top 53.8% (sign-off's)
DRC markers beyond a stock block's, router's       0 and 0 at both levels
scan chains                                        6 in the partition, 40 at the top, all shift
hold buffers                                       partition 670, top 7,482
=================================================  ============================================

Hand-off views
--------------

``make handoff`` wrote 22 files and ``manifest.sha256`` into
``build/handoff``. Every netlist linked against the LEF views, each
abstract's pins matched its netlist's ports, every routed wire of the top
lay under a blockage of its abstract or on a pin of its own net, and each
Liberty model of the top matched the routed block's own port slacks within
the stated 5 ps::

    gds PASS: build/handoff/new.gds places 4 copies of tl1_bank_group, whose 119 cells match build/tl1_bank_group/final.gds
    abstract PASS: 1882081 wire shapes of the layout, 17067 of them near the edge, 0 neither under a blockage nor on their own pin, 0 pins under a blockage
    liberty slow PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 2.2 ps
    liberty typical PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 1.3 ps
    liberty fast PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 0.9 ps

The first 16 hex digits of the manifest's checksums of the two GDS files
are ``49abed84273949d7`` (the top with the partitions merged) and
``f72188f41ee7d7b9`` (the partition).

Pictures
--------

``runs/release_1_0_top.png`` and ``runs/release_1_0_bank_group.png`` were
made by ``make images`` on the release build and reduced to 600 and 400
pixels wide with ``convert -resize WIDTHx -colors 64``.

Not run or not judged here
--------------------------

- DRC ran on the deck's sample of windows (504 of 2,520 at the top, 63 of
  315 in the partition), as every sign-off run does.
- The power and IR figures rest on the stated SRAM power and are
  estimates.
- The CI command (``make ci``) was not part of the release; it was run on a
  clean clone afterwards (see the README).
