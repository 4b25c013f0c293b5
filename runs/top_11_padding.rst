Top run 29: partition clock pins padded in order, first stage sized
===================================================================

Run 29 is the top built at commit ``2b8d5d6``, after release 1.0, in a
build folder that began empty in the same session; a first try of the
change (below) had run the clock step and the later stages there before,
and the commit's change re-ran them. It differs from release 1.0 only in the top's clock
step (``flow/scripts/post_cts.tcl``). Partition run 26 of the same build
is the partition of release 1.0 again: its DEF and netlist are byte for
byte those of run 23 (its GDS differs only in the time stamp of the
header).

Cause
-----

The clock record of top run 19 put the two late partitions (+26.9 ps at
SS) down to the first BUFx4 stage in front of a partition clock pin,
taken at about 58 ps. The clock step's own report of release run 26 shows
a different cause::

    clock tree: trunks built, u_bank_group0 registers -31.1 ps at SS, -19.5 ps at FF from the top's mean
    clock tree: u_bank_group0 first stage BUFx4_ASAP7_75t_R, 4.5 ps at SS, -2.9 ps at FF from the top's mean
    clock tree: balanced, u_bank_group0 registers 26.9 ps at SS, 15.3 ps at FF from the top's mean
    clock tree: trunks built, u_bank_group3 registers -12.0 ps at SS, -7.7 ps at FF from the top's mean
    clock tree: balanced, u_bank_group3 registers 10.3 ps at SS, 10.5 ps at FF from the top's mean

(the middle line comes from a first try of this change, which printed the
offset right after each first stage and still padded the blocks in their
old order). The BUFx4 stepped ``u_bank_group0`` by 35.6 ps at SS, to
+4.5 ps. It then moved on by another 22.4 ps, and ``u_bank_group3``,
which got no stage at all, moved by 22.3 ps. Both are fed by buffer
chains of their own. ``u_bank_group1`` and ``u_bank_group2``, padded
after ``u_bank_group0``, hang on nets of the top's tree without feed
buffers, so their clock pins loaded that tree; a stage in front of each
took that load off, the top's registers were clocked earlier, and the
top's mean came 22 ps forward, which makes every block later.

Change
------

The blocks that hang on the top's tree without feed buffers are padded
first, and the others against the mean as it ends. The first stage of each
block, whose step cannot be predicted, is tried as BUFx4, BUFx16f,
BUFx12f, BUFx10 and BUFx6f, and the one whose offsets lie closest to the
mean at the worse corner stays. The clock step now reports::

    clock tree: u_bank_group1 first stage BUFx4_ASAP7_75t_R, 0.9 ps at SS, 2.7 ps at FF from the top's mean
    clock tree: u_bank_group2 first stage BUFx6f_ASAP7_75t_R, 10.9 ps at SS, -2.1 ps at FF from the top's mean
    clock tree: u_bank_group0 padded by 0 buffers
    clock tree: u_bank_group3 padded by 0 buffers
    clock tree: balanced, u_bank_group0 registers -8.8 ps at SS, -1.3 ps at FF from the top's mean
    clock tree: balanced, u_bank_group1 registers 1.1 ps at SS, 2.8 ps at FF from the top's mean
    clock tree: balanced, u_bank_group2 registers 10.9 ps at SS, -2.1 ps at FF from the top's mean
    clock tree: balanced, u_bank_group3 registers 10.3 ps at SS, 10.5 ps at FF from the top's mean

================================================  ===================  =====================
figure                                            release run 26       run 29
================================================  ===================  =====================
partition registers from the top's mean, SS       +1.1 to +26.9 ps     -8.8 to +10.9 ps
partition registers from the top's mean, FF       +2.8 to +15.3 ps     -2.1 to +10.5 ps
top's mean latency at SS (clock step)             582.6 ps             582.6 ps
hold buffers at the top (repaired netlist)        7,482                7,685
top's repair stage, setup and hold                +25.0 ps, +12.4 ps   +24.6 ps, +12.4 ps
router's markers (at the notch's return pins)     4,104                4,104
================================================  ===================  =====================

The trace of run 29's hold buffers by cause (``scripts/hold_trace.py``)::

    7685 hold buffers in build/tl1_top/orfs/results/asap7/tl1_top/base/7_eco.v
       2421  logic in top level -> port ret_texel
       1939  port req_line_addr -> data into u_admit
       1493  port req_texel_sel -> data into u_admit
        339  logic in top level -> data into u_tag_stage
        315  logic in top level -> data into u_return_stage
        234  flop in u_miss_table -> logic in top level

The return stage's registers, loaded from the partitions' lanes, take 315
buffers against 84, because ``u_bank_group0`` now launches 9 ps early
instead of 27 ps late; the port groups stay the largest causes.

``runs/top_11_padding_route.png`` is run 29's top, made by ``make images``
and reduced with ``convert -resize 600x -colors 64``.

Sign-off
--------

Top sign-off run 30 judged run 29 at commit ``2b8d5d6``, with partition
sign-off run 27 (SIGNOFF PASS, 28 passed, the figures of run 24) as its
block, both from ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in
the same build::

    PASS  clocks       16 of 16 items passed, 3912 s
    PASS  drc          3 of 3 items passed, 5153 s
            note: the deck ran on 504 of the die's 2520 windows; --seed draws others
            note: 190542 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================================  ===================  =====================
figure                                            sign-off run 27      sign-off run 30
================================================  ===================  =====================
setup, hold (partition views)                     +26.6 ps, +11.6 ps   +29.7 ps, +11.9 ps
setup, hold flat across both levels (own check)   +14.5 ps, +10.9 ps   +22.7 ps, +10.9 ps
clock latency, skew (sign-off's)                  588 ps, 66.9 ps      588 ps, 72.7 ps
port register skew at SS, clock slew              47.3 ps, 27.4 ps     48.8 ps, 29.7 ps
static IR drop at full load                       0.82%                0.82%
power at full load with the SRAMs (estimate)      58.96 mW             59.03 mW
placed cells of the top's own logic               62,506               62,933
================================================  ===================  =====================

The flat setup slack at SS, +22.7 ps, now meets the aim of 2% of the
period (22 ps); at release 1.0 it was +14.5 ps, on paths into the two
partitions that were clocked 27 ps late. The ``--record`` run wrote the
figures of run 30 into ``runs/signoff.csv``.

The project's own checks on the layouts of runs 29 and 26: ``make signoff``
ran seven of them after the sign-off (four-state, macro enables, gated
flops 97.2%, SLVT share 5.8% of the block and 11.7% of the top's own
cells, power with idle at 12.6% and quarter load at 35.3% of 23.18 mW,
utilization 45.5% and channels 9.98 um, scan shift of all 6 and 40
chains), each PASS. ``make check-flat-timing`` (setup +22.7 ps at SS, hold
+10.9 ps at FF) and ``make check-ir-map`` (VDD 1.30%, VSS 1.41% at 1.25
times, levels added) were run by hand on the same sign-off folders and
passed, and the copies that ``make signoff`` runs last then gave the same
figures; ``make signoff`` ended with ``9 passed, 0 failed``.
