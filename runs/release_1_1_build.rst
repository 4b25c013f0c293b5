Release 1.1 build: partition runs 33 to 35, top runs 54 to 56
=============================================================

This is the release build of commit ``71c9905``. Both levels are signed
off and pass the release bars and every own check, but the hand-off's
read-back misses its tolerance on one port, and three figures sit up to a
fifth of a point worse than in release 1.0 (see below), so the build is
**not declared release 1.1**; release 1.0 stays ``4bde52d``.

The commit keeps the clock structure of the
candidate (feed chains of BUFx16f to the partition pins, late return
registers, early ingress entries, the ``ctrl_clk`` trim on the routed wires,
hold repaired on the routed database), stands the partitions unmirrored
again, and recovers the low-Vt cells that the setup repair left (record
``runs/top_13_recovery.rst``). The partition is release 1.0's: its DEF is
byte for byte that of a rebuild of ``4bde52d`` on the same machine.

Everything below was run on a clean clone of that commit, with an empty
build folder and an empty HOME, on a machine with 15 cores and 47 GB:

1. ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` built both
   levels from the RTL to GDS (partition run 33, top run 54), ran the full
   sign-off of the partition (run 34) and then of the top (run 55), and
   then the project's own checks. It started at 01:46 and ended at 03:13
   (UTC, 2026-12-22): the build took about 7 minutes, the partition's
   sign-off 6, the top's 55 and the own checks 19. The clone had no locked
   copy beside it, so the ``lock`` check of these two runs had nothing to
   compare (not applicable); ``signoff lock`` in the same clone passed
   (0 of 12 locked files changed), and the release runs compared it.
2. ``signoff run signoff/tl1_bank_group.toml -j 3 --release`` (partition
   run 35, beside the top's sign-off) and ``signoff run signoff/tl1_top.toml
   -j 12 --release`` (top run 56, beside the hand-off), each with its own
   output folder under ``build/signoff_release``.
3. ``make handoff``, then ``make handoff-docs HANDOFF_RUN='top run 54 with
   sign-off run 55, partition run 33 with sign-off run 34'
   HANDOFF_COMMIT=71c9905``, which wrote the generated tables of the power,
   IR and integration documents.

Top run 54's DEF is byte for byte that of dev top run 52.

Verdicts
--------

::

    SIGNOFF PASS tl1_bank_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    9 passed, 0 failed
    SIGNOFF PASS tl1_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff FAIL

The lines are, in order: partition sign-off run 34, top sign-off run 55,
the project's own checks, partition release run 35, top release run 56 and
the hand-off's read-back (one model of three outside its tolerance, see
below). The longest checks of the top's run 55 were::

    PASS  drc          3 of 3 items passed, 2261 s
            note: the deck ran on 504 of the die's 2520 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 3290 s

``--record`` rewrote the top's rows of ``runs/signoff.csv`` (setup, hold,
cell area, power, wire length) with run 55's figures; the partition's rows
did not change.

Figures
-------

Release 1.0's figures are those of its record (partition run 24, top run
27); the candidate's those of top runs 39 and 40.

=================================================  ======================  ======================  ======================
figure                                             release 1.0             candidate               release 1.1
=================================================  ======================  ======================  ======================
setup, hold, partition (SS to FF, both modes)      +18.3, +10.9 ps         the same                +18.3, +10.9 ps (34)
setup, hold, top with the partition's views        +26.6, +11.6 ps         +44.1, +8.7 ps          +39.3, +8.6 ps (55)
setup at SS, hold at FF, flat across both levels   +14.5, +10.9 ps         +33.2, +8.7 ps          +37.7, +10.9 ps
mean clock arrival of ``clk``, SS / TT / FF        548.4 ps at SS          508.6 / 378.0 / 302.1   514.5 / 383.6 / 306.7
                                                                           ps                      ps
mean of ``ctrl_clk``, SS / TT / FF                 587.9 ps at SS          511.3 / \- / 272.7 ps   517.4 / 361.5 / 272.4
                                                                                                   ps
``ctrl_clk`` against ``clk``, SS / FF              +40 / -15 ps            +2.8 / -29.4 ps         +2.9 / -34.3 ps
earliest to latest register at SS (clock skew)     66.9 ps                 63.2 ps                 68.2 ps (479.1 to
                                                                                                   547.3 ps)
port register skew at SS, clock slew               47.3, 27.4 ps           32.8, 33.5 ps           35.4, 31.9 ps
partitions against the top's mean, SS / FF         +1.1 to +26.9 /         +3.6 to +22.3 / -4.4    -13.6 to +15.4 / -3.5
(routed)                                           +2.8 to +15.3 ps        to +12.1 ps             to +5.9 ps
                                                   (step)
hold buffers, top (partition 670)                  7,482                   4,883                   4,743
placed cells, top's own                            62,506                  61,219                  60,265
cell area, top's own                               8,515 um2 (run 30)      8,414 um2               8,332 um2
wire length, top                                   811 mm (run 30)         859 mm                  829 mm
static IR drop of the top at full load             0.82%                   0.95%                   0.82% (VDD 0.817%,
                                                                                                   VSS 0.774%)
static IR drop at 1.25 times, levels added         VDD 1.30%, VSS 1.41%    VDD 1.36%, VSS 1.63%    VDD 1.30%, VSS 1.42%
standard cells at TT, full / quarter / idle        23.12 / 8.12 / 2.88 mW  23.29 / 8.45 / 3.23 mW  22.89 / 8.07 / 2.88 mW
idle and quarter load against full load            12.5%, 35.1%            13.9%, 36.3%            12.6%, 35.3%
clock network, block, full / quarter / idle        4.93 / 2.97 / 2.15 mW   5.17 / 3.26 / 2.46 mW   4.89 / 2.99 / 2.20 mW
clock network, top's own, full / quarter / idle    2.53 / 1.49 / 0.99 mW   2.77 / 1.78 / 1.30 mW   2.49 / 1.51 / 1.04 mW
power with the SRAMs (sign-off's, estimate)        block 58.96 mW          block 59.35 mW          block 58.76 mW
flops behind clock gates                           97.4%, 97.0%, 97.2%     the same                the same
SLVT share, partition, top, block                  0.2%, 7.9%, 3.9%        0.2%, 12.6%, 6.1%       0.2%, 0.5%, 0.4%
utilization, channels                              45.5%, 9.98 um          the same                the same
scan chains                                        all shift               all shift               all shift, 63 to 658
                                                                                                   flops
DRC beyond a stock block's, routing check          0, 0 violations         the same                the same
=================================================  ======================  ======================  ======================

The mean clock arrivals, the clock skew and the port register skew are
sign-off's (``clocks``); the mean of ``ctrl_clk`` is over its 66 registers.
The partitions' offsets on the routed layout are each partition clock pin's
arrival (the midpoint of its early and late arrival, with sign-off's
extraction, read by ``scripts/clock_reading.tcl`` on top run 54's database)
plus the midpoint of the shortest and longest clock tree path of the
partition's view at a 20 ps edge (274.4 ps at SS, 158.2 ps at FF), less the
top's mean:

=================  =====================  =====================
partition          pin at SS, offset      pin at FF, offset
=================  =====================  =====================
``u_bank_group0``  226.5 ps, -13.6 ps     148.1 ps, -0.5 ps
``u_bank_group1``  255.5 ps, +15.4 ps     154.5 ps, +5.9 ps
``u_bank_group2``  253.7 ps, +13.6 ps     145.1 ps, -3.5 ps
``u_bank_group3``  236.9 ps, -3.2 ps      148.3 ps, -0.3 ps
=================  =====================  =====================

At the clock tree step the same partitions read +6.7 / +22.5, -2.3 / -5.2,
+8.6 / -4.3 and -1.1 / +2.3 ps at SS / FF (placement estimate).

Hold buffers by cause (``scripts/hold_trace.py`` on top run 54): 3,240 on
the request inputs into the ingress queue entries (1,743 on
``req_line_addr``, 1,497 on ``req_texel_sel``), 412 on logic into the
return stage, 354 into the tag stage's logic, 108 from the miss table and
the rest under 105 each.

Against release 1.0, release 1.1 brings the top's mean clock arrival 34 ps
forward at SS, removes 2,739 hold buffers and 2,241 placed cells, raises
the top's setup by 12.7 ps and flat setup by 23.2 ps, and takes the SLVT
share from 3.9% to 0.4% of the block. It holds every other margin of the
specification except three figures that moved by less than a quarter of a
point: the VSS drop at 1.25 times with the levels added is 1.42% against
1.41% (limit 3%, estimate), and the idle and quarter-load ratios are 12.6%
and 35.3% against 12.5% and 35.1% (limits 15% and 40%), while the idle
power itself is the same 2.88 mW and quarter-load power 0.05 mW lower: full
load fell by 0.23 mW. Hold at the top's sign-off is +8.6 ps against
+11.6 ps, above the 5 ps aim, and ``ctrl_clk`` lies 34.3 ps before
``clk``'s mean at FF against 15 ps in release 1.0; the crossings are timed
on the propagated clocks with 55 ps of setup and 33 ps of hold uncertainty
and pass.

Hand-off views
--------------

``make handoff`` wrote 22 files and ``manifest.sha256`` into
``build/handoff``. Every netlist linked against the LEF views, each
abstract's pins matched its netlist's ports, every routed wire of the top
lay under a blockage of its abstract or on a pin of its own net, and the
GDS merge placed the four partition copies. The Liberty models of the top
at TT and FF matched the routed block's own port slacks within the stated
5 ps; the SS model missed on one of 7,472 port slacks::

    gds PASS: build/handoff/new.gds places 4 copies of tl1_bank_group, whose 119 cells match build/tl1_bank_group/final.gds
    abstract PASS: 1886686 wire shapes of the layout, 15665 of them near the edge, 0 neither under a blockage nor on their own pin, 0 pins under a blockage
    req_valid[3] hold_ps: block -393.60 ps, model -398.69 ps
    liberty slow FAIL: 7472 port slacks compared, 1 apart by more than 5 ps, largest difference 5.1 ps
    liberty typical PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 1.3 ps
    liberty fast PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 0.8 ps
    handoff FAIL

The model's hold table of ``req_valid[3]`` at SS gives 393.52 ps for a
rising input, which equals the routed block's worst rising path (to
``u_admit.count[7]``), and 398.69 ps for a falling input, while the
block's worst falling path (to ``u_admit.replay_multi``, through an
inverting gate) needs 393.60 ps. A model written again from the same
database and parasitics, in a session that also timed those paths, gave the
same table, so the difference is the model writer's. With the timing
derates set to 1 in that session, the block's worst paths need 359.47 ps
(rising) and 359.33 ps (falling) and the model gives 359.47 and 362.33 ps,
so the derates scale the difference but do not make it. The model asks
for 5.1 ps more hold time at that input than the block needs, at SS; the
FF model, on which hold binds, is within 0.8 ps everywhere. The miss
stands in ``tb/pending``. ``make handoff-docs`` ran all the same and wrote
the generated tables from this build.

The cause of the SS model's miss
--------------------------------

Found after the build, on its own files (top run 54's repaired database
and sign-off run 55's SS parasitics), in sessions of the layout tool at SS
with the constraints that the model is written from and the derates taken
off (``unset_timing_derate``; so these figures differ from the derate-1
session above, which left the SRAM's own derate in):

1. Worst falling-input hold paths of ``req_valid[3]`` on the block, and
   the model's requirement: 359.33 ps against 364.68 ps. The three worst
   endpoints (``u_admit.replay_multi`` 359.33 ps, ``u_admit.replay_port[0]``
   355.87 ps, ``u_admit.replay_port[1]`` 355.81 ps) each end in an
   ``AO32x1_ASAP7_75t_SL`` entered at B2, after a shared path from the port.
2. Disabling the hold check of one endpoint after another
   (``set_disable_timing -from CLK -to D``), with the derates on: the model
   followed the block's next endpoint, 5.08 ps above it, until the third
   of those three was off; from the fourth endpoint on
   (``u_admit.starve_count[1]``, which leaves the shared path before the
   AO32x1) the model equalled the block to 0.01 ps for nine more
   endpoints. A false path (``set_false_path -hold -to``) changed nothing
   in the model, so the writer does not read timing exceptions.
3. Holding arcs of the worst path at the timer's own delays
   (``set_annotated_delay``, with the net after each): the last three cells
   together, the AO32x1 alone, brought the model to the block's 359.33 ps;
   the AO21x2 alone or the NOR2x1 alone left it at 364.68 ps.
4. The timer's delay calculation of that arc (``report_dcalc``) lists
   seven conditional tables for B2 falling to Y falling, from 18.50 to
   26.84 ps at the arc's input slew of 14.96 ps and effective load of
   0.46 fF; the timer takes the fastest, 18.50 ps. The model implies about
   13.2 ps, below all seven.

The probe ``tools/model_probe.tcl`` repeats steps 1 and 3 for the three
worst paths (its output is in the tool notes): block 359.33 ps, model
364.68 ps before, and 359.33 ps for both with the three AO32x1 arcs held.
The model is pessimistic by this much at this port: it asks for more hold
than the routed block needs. The writer belongs to the layout tool and is
not changed here; the read-back keeps its tolerance, and the miss stays in
``tb/pending`` with this cause.

Pictures
--------

``runs/release_1_1_build_top.png`` was made by ``make images`` on the release
build (top run 54's ``7_eco.def``) and reduced to 600 pixels wide with
``convert -resize 600x -colors 64``. The partition's picture is release
1.0's, since its layout is the same.

Not run or not judged here
--------------------------

- DRC ran on the deck's sample of windows (504 of 2,520 at the top, 63 of
  315 in the partition), as every sign-off run does.
- The power and IR figures rest on the stated SRAM power and are
  estimates.
- The partitions' offsets on the routed layout rest on the partition
  view's clock tree paths at an assumed 20 ps edge, not on flat timing.
- The CI command (``make ci``) was not part of the release; it was run on
  a clean clone of ``71c9905`` before it (6 passed, 0 failed, 370 s).
