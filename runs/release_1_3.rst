Release 1.3: three function mends and a new layout of the top, partition runs 44 to 47, top runs 71 to 80
=========================================================================================================

Release 1.3 is commit ``e43d6cb``. Its design, flow, constraints and
sign-off configuration are those of ``cea202a``, whose clean build is
recorded below; the commits between change the hand-off read-back's port
setup (ctrl_rst_n, below) and add the figures that the build's
``--record`` wrote, the generated tables and pictures.

Release 1.3 mends three faults of release 1.2's own logic, all in the top:
a line deferred for want of a way could wait for ever while another port
kept its set's ways referenced, a quad served in several passes counted a
line in each pass, and ``axi_bvalid`` and ``axi_rvalid`` stayed high in
the first cycles of a control reset. The mends change the ingress entries,
the tag stage and the top's output gating, so the top is laid out again
from its RTL, with the counters' saturation of release 1.2 now in
``rtl/``. The partition's RTL, scripts and layout are release 1.2's: every
build of this release gave its ``final.def`` the SHA-256 ``342542ad...``
of release 1.2's partition.

The mends
---------

*Starved deferred line* (DR56). A port whose pass leaves a line unresolved
now starves until one of its passes resolves every line. One starving port
at a time, in round-robin order, holds a reservation for the set of its
first unresolved line. In a quad of another port, lines of that set are
deferred in compare before they can hit or allocate, and once the holder
has lacked a miss table entry, every miss of another port is deferred too.
The interface specification states the bound that an assertion
(``reserve_progress``) checks in every run: the holder resolves the line
within 64 cycles of a way of its set being named by no slot, miss table
entry or enter register while a slot and, where needed, an entry are free.
In the bench's runs on the RTL the longest such wait was 8 cycles (random,
seed 1; 7 in ``starvation`` and seed 2, 3 in ``hazards``), read by a
probe that is not committed. With the holder's exemption taken out of the
RTL (a bad input made by hand), the assertion fired in ``starvation``
("reserved line of port 3 still unresolved 65 cycles after a way was
free").

*Line counts of multi-pass quads* (DR57). A line counts in the pass that
finishes it, as a miss if any pass of its quad allocated a miss for it.
The ingress entry carries a mask of allocated lines beside its done masks.

*Response valids in a control reset* (DR58). ``axi_bvalid`` and
``axi_rvalid`` are gated by ``ctrl_rst_n`` after their registers. The
constraints time ``ctrl_rst_n`` against ``ctrl_clk`` with 100 ps of input
delay in the functional mode, so its gate into the two outputs is bounded
by a control cycle less both budgets (about 990 ps), while its path into
the synchronizer keeps the max delay of 1 ns. A first form bounded the gate
with a max delay of 1.5 ns, since the timer subtracts the outputs' external
delay of 1.1 ns from a max delay. That broke the limits' longest max delay
of 1 ns (early sign-off in a CI dry run), and an input delay of 500 ps then
put the synchronizer's path at -121.9 ps in a clean build's repair stage,
because the input delay counts from the mean clock arrival of about 517 ps.

Synthesis gives 38,849 cells for the top (38,745 for release 1.2's
patched netlist).

Tests, and their verdict on release 1.2
---------------------------------------

Two bench runs are new (sign-off allows twelve, so ``+test=`` takes a list
of tests): ``+test=starvation`` and ``+test=pass_counts,control_reset_valids``.
The bench's AXI master also checks, in every run, that both response valids
are low while ``ctrl_rst_n`` is low. On a copy of this tree with release
1.2's RTL (``rtl/`` of commit ``a2f82c2``), sign-off's bench check failed
13 of 16 items::

    fail run/test=resets: BENCH FAIL, after: BENCH ERROR cycle 1724: axi_bvalid 0 and axi_rvalid 1 20 ps after ctrl_rst_n fell
    fail run/test=starvation: BENCH FAIL, after: BENCH ERROR cycle 3142: one port: port 3's quad, accepted in cycle 164, still outstanding 2978 cycles later while the other ports offer
    fail run/test=pass_counts,control_reset_valids: BENCH FAIL, after: BENCH ERROR cycle 194: two rows: HIT_COUNT 3 and MISS_COUNT 0, expected 2 and 0

In the simulator on release 1.2's RTL, the three-port case of
``starvation`` failed as well (3,001 cycles), every ``pass_counts`` case
gave the old counts (3, 6 and 10 hits for 2, 3 and 4 lines, 10 hits and 4
misses for 8 and 4 where a line is fetched again), and
``control_reset_valids`` reported the held valid in control cycles 1 to 4
of each reset. The full-miss-table case of ``starvation`` passes on both
RTLs (64 cycles), so it guards the mend without having shown the fault.
On the mended RTL port 3's quad is presented 24 cycles after its
acceptance with one port hammering the set, 29 with three, against a bound
of 308.

Layout runs
-----------

=======  ====================================================================
run      what it showed
=======  ====================================================================
44       the partition rebuilt on this machine: DEF equal to release 1.2's
71       first layout from the mended RTL; repair stage setup +2.8 ps, hold
         +1.2 ps on the flow's extraction
72       sign-off slack and electrical on run 71: hold -3.0 ps at FF at
         request inputs (16 ends), setup +6.8 ps at SS from
         ``req_line_addr`` to the ready logic, whose shared input buffers
         hold repair had made delay cells, ``rst_n`` wired to its
         synchronizer with no buffer, and the first reset bound at
         -1.7 ns in shift, whose output delay is 3.0 ns
73       with the port buffer restored after the tree and hold repaired to
         10 ps with a setup margin of 20 ps kept: two ends left at -6 ps
         (not signed off). Two earlier attempts were stopped, because the
         first port-buffer hook also changed the partition
74       hold repaired first with the setup margin kept, then as before, to
         12 ps: repair stage setup +19.6 ps, hold +15.0 ps
75       sign-off slack and electrical on run 74: pass, setup +26.4 ps at
         SS, hold +13.9 ps at FF
76       sign-off's lock, design, bench, coverage and mutants on the mended
         RTL: pass (bench 16 of 16, mutants 28 of 30 and 20 of 20)
77       the reset-to-response path timed by an input delay on ctrl_clk, on
         run 74's layout: crossings and slack passed with a first delay of
         0 ps, and slack (36 of 36) with the final 100 ps; early sign-off of
         the top (lock, sdc, constrained, exceptions) passed with the final
         constraints
=======  ====================================================================

A first clean build of ``5ca9461`` (500 ps of input delay on ctrl_rst_n)
was stopped in its repair stage at -121.9 ps of setup on the
synchronizer's path, and one of ``14fc69f`` (the 1.5 ns max delay) after
its partition sign-off, once the CI dry run's early step had shown the
limits' failure; neither gave a release figure.

The release build
-----------------

The release build is a clean clone of ``cea202a`` with an empty build
folder and an empty HOME, beside the locked copy, on 15 cores:

* ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``: partition run 45
  built (``final.def`` SHA-256 ``342542ad...``, release 1.2's), sign-off
  run 46 SIGNOFF PASS (28 passed); top run 78 built, its repair stage
  printing ``clock eco: setup 37.2 ps (slow), hold 14.2 ps (fast)``;
  sign-off run 79 SIGNOFF PASS (29 passed); own checks 10 passed, 0
  failed. ``--record`` rewrote the top's rows of ``runs/signoff.csv``
  (committed) and left the partition's as they were.
* ``signoff run --release``: partition run 47 SIGNOFF PASS (29 passed, the
  record compared), top run 80 SIGNOFF PASS (30 passed, the record
  compared).
* ``make handoff``: 22 views. The first read-back failed ``axi_bvalid`` and
  ``axi_rvalid`` at every corner (model minus block up to +55.8 ps of hold
  at SS and +70.8 at FF), because the block's session kept the
  constraints' input delay on ctrl_rst_n while the model's session left
  the pin unconstrained. With ctrl_rst_n starting at its pin in both
  (``scripts/handoff/port_clocks.tcl``, committed after ``cea202a``), the
  read-back passed: 7,472 port slacks within 2.0, 1.3 and 1.0 ps at SS, TT
  and FF. The SS miss at ``req_valid[3]`` of releases 1.1 and 1.2 is gone
  on this layout. ``make handoff-bad`` failed as it must (7,281 slacks
  apart, up to 511.6 ps), and ``make handoff-docs`` wrote the generated
  tables and the IR pictures.
* CI dry runs: a clean clone of ``cea202a`` passed 7 of 7 steps in 406 s,
  and one of ``c7a51ec`` (these records without the last lines) in 438 s,
  each beside the release build.

Lines from the sign-off reports that decided the runs above. Sign-off
run 72 (slack and electrical on top run 71)::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    fail hold/func/FF: -0.002967 ns (at least 0), req_line_addr[349] to u_admit.g_entry[7].quad[93]$_DFF_P_/D; 16 of 31454 endpoints miss, by 0.01055 ns in all
    fail output_setup/shift/SS: -1.7067 ns (at least 0), ctrl_rst_n to axi_bvalid; 2 of 2171 endpoints miss, by 3.412 ns in all

The CI dry run's early sign-off of ``0d854cb``::

    fail limits/func: set_max_delay: 1.5 (at most 1)
    fail limits/shift: set_max_delay: 3.4 (at most 1)

Top release run 80 (the same slacks as sign-off run 79)::

    setup/func/SS 0.040835 ns (at least 0), req_line_addr[165] to u_admit.ready_last[1]$_DFFE_PP_/D
    hold/func/FF 0.015449 ns (at least 0), u_tag_stage.cmp_addr[5]$_DFF_P_/QN to u_tag_stage.cmp_addr[69]$_DFF_P_/SI
    output_setup/shift/SS 3.7915 ns (at least 0), ctrl_rst_n to axi_rvalid
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before and after
----------------

The release 1.2 figures are those of its release build (top runs 66 and
67, partition runs 41 and 42).

==================================================  ====================  ====================
figure                                              release 1.2           release 1.3
==================================================  ====================  ====================
top setup at SS, hold at FF (sign-off)              +39.1, +7.5 ps        +40.8, +15.4 ps
flat setup at SS, hold at FF                        +37.0, +10.9 ps       +28.4, +10.9 ps
mean clk arrival at SS, ctrl_clk at SS              516.5, \- ps          499.1, 508.7 ps
ctrl_clk from clk's mean at FF                      -34.3 ps (1.1)        -29.8 ps
clock skew, port register skew, clock slew          \-, 35.4, 31.9 ps     66.5, 33.3, 30.6 ps
cells synthesized, placed (top's own)               38,745, 60,433        38,932, 62,065
hold buffers at the top                             4,744                 5,060
standard cells at TT, full / quarter / idle         22.89 / 8.08 / 2.89   23.27 / 8.32 / 3.04
idle and quarter ratios                             12.6%, 35.3%          13.1%, 35.8%
block power at sign-off (macros as stated)          58.76 mW              59.10 mW
top IR drop at full load, VDD / VSS                 0.817 / 0.774%        0.817 / 0.885%
IR drop at 1.25x with levels added, VDD / VSS       1.30 / 1.42%          1.30 / 1.56%
line and branch coverage of the top                 99.80%, 99.17%        99.82%, 98.86%
mutants, all and control                            28/30, 20/20          28/30, 20/20
hand-off models, largest difference SS / TT / FF    5.1 / 1.3 / 0.8 ps    2.0 / 1.3 / 1.0 ps
Liberty clk insertion at SS                         442 to 627 ps         429 to 580 ps
==================================================  ====================  ====================

The throughput and latency figures are unchanged (1.0 quad per cycle on
hits, 4 quads per cycle while slots drain, 10 cycles at most). No run's
hit path meets the reservation: ``full_load``, ``hit_stream``, ``drain``,
``idle``, ``resets`` and ``control`` granted none. The top's worst setup
path (``req_line_addr`` into the ready logic) has +40.8 ps against +6.8 ps
in run 72, because hold repair now pads the request inputs on their hold
branches first. The flat setup fell by 8.6 ps and the hold buffers rose by
316, both from the same repair, which now pads hold to 12 ps; the idle
power rose by 0.15 mW, about all of it in the clock network of the new tree
(2.35 mW against release 1.1's 2.20 mW, which release 1.2 kept). The VSS
drop at the top rose to 0.885%, at a tag SRAM's clock buffer. Every one of
these stays within its limit.

What stays open
---------------

* ``tb/pending`` is locked and still lists the SS model miss at
  ``req_valid[3]``, which this layout no longer has.
* The reservation's bound is checked by an RTL assertion; the bench's
  port-level bound includes the fill's latency. The miss-table case of
  ``starvation`` did not fail on release 1.2's RTL.
* The top's uncovered branches: the counters' saturating branch, and the
  saturation of two assertion counters that only a failing run reaches,
  the slot table's watchdog (``tl1_slot_table.sv``, line 410) and the
  reservation's wait counter (``tl1_tag_stage.sv``, line 1057).
* The aims missed since release 1.1 (mean clock arrival against 450 ps,
  hold buffers against 3,000, placed cells against -10%, clock power,
  partition setup against 22 ps) and the two top mutant survivors, the same
  as before, with written arguments and no proof.

Left as they are after a read of the change, since each edit would
rebuild the released layouts or touch the frozen ECO: the tag stage's
round-robin ``next_port`` repeats the admission's ``rr_pick`` and
``encode4`` (the two modules share no package), and its ``line_missed`` is
only a name for ``wb_line_alloc``; the top's input-buffer step in
``post_cts.tcl`` adds a buffer after setup repair has taken one out,
where keeping the input buffers out of that repair would be the more
general mend; ``scripts/saturation.mk`` repeats the two verdict functions of
the ECO's ``scripts/eco_checks.mk``, which is no longer included and runs
only at ``71f39c3``.

Noticed and left: the partition's input ports ``fill_wr_entry[0]``,
``fill_wr_entry[2]``, ``rst`` and ``scan_in[5]`` reach logic without a
buffer after the tree's repair (a trial of the port-buffer hook at both
levels showed it); sign-off's electrical check passes the partition, and its
layout was kept.
