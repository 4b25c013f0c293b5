Release 1.1: partition runs 36 to 38, top runs 57 to 59
=======================================================

Release 1.1 is commit ``164ca55``. Its flow, constraints and RTL are those
of commit ``71c9905``, whose release build is recorded in
``runs/release_1_1_build.rst``; the commits between them add records,
documents, the probe of the timing model writer in ``tools/`` and the
cause of the hand-off read-back's one miss in ``tb/pending``. This build
repeats that one from a clean clone of ``164ca55`` and gives the same
layouts, verdicts and figures, so the README's table, which names the
runs of the build of ``71c9905``, stands for release 1.1. The generated
tables of the power, IR and integration documents were written again from
this build and name its runs.

Everything below was run on a clean clone of ``164ca55``, with an empty
build folder and an empty HOME, on a machine with 15 cores and 47 GB, with
the locked copy beside the clone so that ``lock`` compared it:

1. ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` built both
   levels from the RTL to GDS (partition run 36, top run 57), ran the full
   sign-off of the partition (run 37) and then of the top (run 58), and
   then the project's own checks. It started at 04:50 and ended at 06:14
   (UTC, 2026-12-22): the build took about 6 minutes, the partition's
   sign-off about 7, the top's about 55 and the own checks about 15.
2. ``signoff run signoff/tl1_bank_group.toml -j 14 --release`` (partition
   run 38, 06:14 to 06:22), then ``signoff run signoff/tl1_top.toml -j 11
   --release`` (top run 59, 06:22 to 07:15) beside ``make handoff`` and
   ``make images``, each release run with its own output folder under
   ``build/signoff_release``. The top's release run's longest checks were
   ``drc`` (2,644 s) and ``clocks`` (3,210 s).
3. ``make handoff-docs HANDOFF_RUN='top run 57 with sign-off run 58,
   partition run 36 with sign-off run 37' HANDOFF_COMMIT=164ca55``, which
   wrote the generated tables of the power, IR and integration documents.
   They differ from those of the build of ``71c9905`` only in the line
   that names the runs and the commit, and the IR pictures are the same
   files. ``make images`` gave a top picture byte for byte equal to the one
   from which ``runs/release_1_1_build_top.png`` was reduced.

Both levels' repaired layouts (``7_eco.def``) are byte for byte those of
partition run 33 and top run 54 of the build of ``71c9905``.
``runs/signoff.csv``, which ``--record`` rewrites, came out unchanged: the
figures of sign-off runs 37 and 58 equal those of runs 34 and 55.

Verdicts
--------

::

    SIGNOFF PASS tl1_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    9 passed, 0 failed
    SIGNOFF PASS tl1_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff FAIL

The lines are, in order: partition sign-off run 37, top sign-off run 58,
the project's own checks, partition release run 38, top release run 59 and
the hand-off's read-back. The longest checks of the top's run 58 were::

    PASS  drc          3 of 3 items passed, 2031 s
    PASS  clocks       16 of 16 items passed, 3137 s

Figures of sign-off runs 37 and 58::

    figures: ... synth_cells=13757 die_area_um2=30896 core_area_um2=30887 cell_area_um2=2721.3 wire_length_um=4.5065e+05 power_mw=11.982 period_ns=1.111 setup_slack_ns=0.01825 hold_slack_ns=0.010929 timed_endpoints=16784 exceptions=1 excepted_endpoints=0
    figures: ... synth_cells=38414 die_area_um2=2.4775e+05 core_area_um2=2.4767e+05 cell_area_um2=8331.5 wire_length_um=8.2918e+05 power_mw=58.759 period_ns=1.111 setup_slack_ns=0.039292 hold_slack_ns=0.008553 timed_endpoints=56613 exceptions=3 excepted_endpoints=8 max_delays_ns=1

Hand-off views
--------------

``make handoff`` wrote 22 files and ``manifest.sha256`` into
``build/handoff``. Every view but the SPEF and GDS files has the SHA-256
of the build of ``71c9905``; the SPEF files differ in their date line
only, and the GDS files carry a time stamp. Its read-back::

    gds PASS: build/handoff/new.gds places 4 copies of tl1_bank_group, whose 119 cells match build/tl1_bank_group/final.gds
    abstract PASS: 1886686 wire shapes of the layout, 15665 of them near the edge, 0 neither under a blockage nor on their own pin, 0 pins under a blockage
    req_valid[3] hold_ps: block -393.60 ps, model -398.69 ps
    liberty slow FAIL: 7472 port slacks compared, 1 apart by more than 5 ps, largest difference 5.1 ps
    liberty typical PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 1.3 ps
    liberty fast PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 0.8 ps
    handoff FAIL

The netlists linked against the LEF views, and each abstract's pins
matched its netlist's ports (3,775 and 3,777 pins at the top, 748 and 750
in the partition, for the netlists without and with supply pins).

Clock reading
-------------

``scripts/clock_reading.tcl`` on top run 57's repaired database with
sign-off run 58's SS parasitics (``READ_SPEF`` set to
``build/signoff/tl1_top/parasitics/SS.spef``) printed::

    clock reading: clk 9869 register clock pins, mean 514.5 ps, earliest 479.1 ps, latest 547.3 ps; cells from the root 4:1 5:2 6:1 10:3208 11:5281 12:1231 13:157; 85 clock gates, 686 nets; ...
    clock reading: ctrl_clk 66 register clock pins, mean 517.4 ps, earliest 515.8 ps, latest 519.7 ps; cells from the root 17:66; 5 clock gates, 39 nets; ...

The means equal sign-off's. Against the reading of the tree before the
change (top run 29, ``runs/top_12_tree.rst``: 7,312 registers 11 cells
from the pin, 2,468 at 12 and 96 at 13), most registers now lie one cell
closer to the pin. The script's stage listing shows the two inverters of
the tree's third and fourth levels through the clock's falling edge
(+586.7 ps and then -536.6 ps); the arrivals at the registers and the
summary are not affected.

Open items of the release
-------------------------

The one row of ``tb/pending`` is the hand-off read-back's miss at SS,
with its cause: the model writer's delay of the falling B2-to-Y arc of
``AO32x1_ASAP7_75t_SL`` on the three worst paths of ``req_valid[3]``,
5.35 ps under the fastest of that arc's conditional tables (the cause
section of ``runs/release_1_1_build.rst``). Sign-off's release runs pass
with it, since it is the project's own row. The missed aims of the
release and the three figures a fraction of a point behind release 1.0's
margin stand in the README's open items with their figures and causes.

Not run or not judged here
--------------------------

- DRC ran on the deck's sample of windows, as every sign-off run does.
- The power and IR figures rest on the stated SRAM power and are
  estimates.
