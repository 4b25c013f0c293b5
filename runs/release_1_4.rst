Release 1.4: conflict-free hits into a reserved set, and a new layout of the top, partition runs 48 to 50, top runs 81 to 86
============================================================================================================================

Release 1.4 is commit ``a55d6be``. Its design, flow, constraints and
sign-off configuration are those of ``94e226b``, whose clean build is
recorded below; between them only the protocol models' document
(``263f1ab``), the figures that the build's ``--record`` wrote, the
generated tables and the pictures (``ec2a7b9``), and these records with the
hand-off row taken out of ``tb/pending`` (``a55d6be``).

Release 1.4 mends one fault of release 1.3's reservation (DR59). The
mend changes the tag stage and the top's wiring to it, so the top is laid
out again from its RTL, a new layout run and not an ECO: release 1.3 had no
ECO of its own, so no ECO script or patch is left behind. The partition's
RTL, scripts and layout are release 1.2's: the build gave its
``final.def`` the SHA-256 ``342542ad...`` again.

The fault
---------

Release 1.3's reservation treated every line of another port's quad in the
reserved set as unresolved before the hit test. A conflict-free hit into
that set therefore waited while the holder held the reservation, and again
while the next holder held it, which the same blocking had made starve.
Case: port 0 hits X = ``0x00000104`` and Y = ``0x00000204`` (tag bank 0,
set 1) in turn in every cycle; port 3 offers Z = ``0x00000304`` from cycle
20 (accepted in cycle 22); port 1 offers one quad of X with one texel from
cycle 24 (accepted in cycle 26). Z's miss is sent in cycle 32, so X is
present when port 1's quad is accepted and looked up, and the quad meets
every condition of the latency limit. On release 1.3's RTL it was presented
13 cycles after its acceptance on this bench, and 13 to 25 cycles in the
other cases below, against the limit of 10.

The mend
--------

The tag stage counts, for each port, the quads that have left compare and
are not yet presented (4 bits a port, +1 when a quad leaves compare, -1 with
``ret_valid``). Quads of one port leave compare and are presented in order,
so a zero count for the port of the quad in compare means that no older
quad of that port is in the cache. In the reserved set a line of another
port still allocates nothing, and it hits when its port's count is zero;
with a non-zero count it is deferred before the hit test as before. Every
quad that the latency limit covers finds no older quad of its port in the
cache when it is accepted, so none is held back, while ports that stream
into the set keep having their later quads deferred there and the ways
drain for the holder. The count stays within 4 bits: a port's quads from
compare to presentation are at most the eight slots and the enter register
together, plus the four cycles from a grant to presentation at one arrival
a port per cycle, 13 in all. An assertion (``port_cached_range``) checks in
every run that the count neither wraps nor underflows; with its decrement
removed by hand it fired in ``+test=random +seed=1`` at 413.8 ns (port 3
at 15). The change adds 16 flops, not behind a clock gate, and synthesis
gives 38,930 cells for the top (38,932 for release 1.3).

Tests, and their verdict on release 1.3
---------------------------------------

``+test=reserved_hit`` is new and runs with ``starvation`` in one bench run
(``+test=reserved_hit,starvation``; sign-off allows twelve runs). It plays
the case above and five more: port 2 on Y; tag bank 2 set 37 with port 1 on
Y at an offset of 21 cycles; tag bank 3 set 63 with port 2 on X at 22;
tag bank 1 set 9 and tag bank 0 set 20 with the streaming quads' texels in
the other half of their lines (``j[1] = 1``), port 1 on X at 24 and port 2
on Y at 25. In each case it checks that the hit is presented within 10
cycles, that Z's miss was sent after the hit was looked up (so the case
holds), and that port 3's quad is presented within 308 cycles while port 0
still offers. Later offsets were tried and dropped: from cycle 31 on, Z has
taken the way of X or Y and the hit is a miss.

Seen to fail first: on a copy of this tree with release 1.3's RTL
(``rtl/`` of ``e43d6cb``), sign-off's bench check failed that run::

    fail run/test=reserved_hit,starvation: BENCH FAIL, after: BENCH ERROR cycle 182: port 1 quad 27: conflict-free hit presented 13 cycles after acceptance

and the simulator's run of it on the same RTL reported every case::

    reserved hit, port 1 on X: port 1's hit into the reserved set, accepted in cycle 26 of the case, presented 13 cycles after its acceptance, over the limit of 10
    reserved hit, port 2 on Y: ... presented 25 cycles after its acceptance, over the limit of 10
    reserved hit, bank 2 set 37, port 1 on Y, offset 21: ... presented 25 cycles ...
    reserved hit, bank 3 set 63, port 2 on X, offset 22: ... presented 13 cycles ...
    reserved hit, far half, port 1 on X: ... presented 13 cycles ...
    reserved hit, far half, port 2 on Y, offset 25: ... presented 25 cycles ...

On the mended RTL each hit is presented 9 cycles after its acceptance, in
the bench on the RTL and in the gate-level runs on the routed netlist
(sign-off run 85), and port 3's quad 24 to 26 cycles after its own. Two
hand-made variants of the mend (not committed) show that the run guards
both sides: with the count forced to non-zero (release 1.3's behaviour)
the hit cases fail as above; with it forced to zero (every hit served, as
release 1.2 did) port 3's quad waits until port 0 stops, and the run fails
on its bound ("port 3's quad presented 330 cycles after its acceptance
while port 0 offered, over the bound of 308") in every case.

The starvation tests stay. Port 3's quad is presented 24 cycles after its
acceptance with one port streaming into its set (24 in release 1.3), 36
with three ports (29), and 64 with the miss table full (64), against
bounds of 308, 308 and 408.

Latency and progress, as specified and as measured
--------------------------------------------------

* Latency limit (plan, Pipeline): at most 10 cycles for a quad that meets
  its five conditions. Measured: the largest qualifying latency over the
  twelve runs is 10 (``FIGURE hit_latency_cycles``, from ``hazards``, as in
  release 1.3); the hits into a reserved set take 9.
* Progress (interface specification, Where requests meet): the reserved
  line is resolved no later than 64 cycles after a way of its set is held
  by no slot, outstanding miss or quad in the enter stage while a slot and,
  where it lacked one, an entry are free; the assertion
  ``reserve_progress`` holds it in every run. Measured by ``make
  probe-reserve`` (now committed, ``tests/probes``): the longest such wait
  is 8 cycles (random, seeds 1 and 2), 7 in ``reserved_hit,starvation``
  and 3 in ``hazards``; the longest reservation is 189 cycles
  (``hazards``).
* Weakness found by reasoning, not by a run: the bound applies once a way
  is free. Ports that each keep one quad at a time in the cache are served
  in the reserved set, so three of them hitting both ways in turn could
  keep both ways referenced and the holder waiting without the bound
  applying. No run builds that case.

Layout runs
-----------

=======  ====================================================================
run      what it showed
=======  ====================================================================
81       sign-off's lock, design, bench, coverage and mutants on the mended
         RTL (before the assertion's message took ``$sampled``): pass,
         bench 16 of 16, coverage 99.82% and 98.87%, mutants 28 of 30 and
         20 of 20 with release 1.3's two survivors
82       first layout of the mended RTL, in the development build folder
         beside release 1.3's partition: repair stage ``clock eco: setup
         29.2 ps (slow), hold 15.7 ps (fast)``; DEF SHA-256
         ``75ba8391...``
83       full sign-off of run 82: 28 passed, failed ``levels`` and
         ``record`` only, because that build folder held no sign-off run of
         the partition (the top's power then counts the top alone, 11.31 mW
         against 59.10 mW recorded); setup +34.8 ps, hold +9.3 ps
=======  ====================================================================

The release build
-----------------

The release build is a clean clone of ``94e226b`` with an empty build
folder and an empty HOME, beside the locked copy, on 15 cores:

* ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``: partition run 48
  built (``final.def`` SHA-256 ``342542ad...``, release 1.2's), sign-off
  run 49 SIGNOFF PASS (28 passed); top run 84 built (``final.def``
  SHA-256 ``75ba8391...``, the same as run 82), its repair stage printing
  ``clock eco: setup 29.2 ps (slow), hold 15.7 ps (fast)``; sign-off
  run 85 SIGNOFF PASS (29 passed); own checks 10 passed, 0 failed.
  ``--record`` rewrote the top's rows of ``runs/signoff.csv`` (committed
  in ``ec2a7b9``).
* ``signoff run --release``: partition run 50 SIGNOFF PASS (29 passed, the
  record compared); top run 86 SIGNOFF PASS (30 passed, the record compared).
* ``make handoff``: 22 views, read back: 7,472 port slacks within 4.3, 3.3
  and 2.5 ps at SS, TT and FF (the largest at ``req_valid[0]``'s hold at
  SS). ``req_valid[3]``, the SS model miss of releases 1.1 and 1.2, reads
  the same in the model and the block (-398.45 ps of hold), so its row is
  taken out of ``tb/pending``, which is now empty. ``make handoff-bad``
  failed as it must (7,293 slacks apart, up to 536.1 ps), and ``make
  handoff-docs`` and ``make images`` wrote the generated tables, the IR
  pictures and the top's picture.
* ``make model`` and ``make -C formal faults`` (Rumur 2025.02.02, installed
  from its Debian package this time): both models pass with release 1.3's
  state counts, and all eleven broken variants are caught. The pipeline
  model does not hold the reservation.
* CI dry run: a clean clone of ``263f1ab`` (the build commit with the
  protocol models' document) passed its seven steps in 393 s, beside the
  release build's top sign-off.

Lines from the sign-off reports. Development sign-off run 83::

    fail tl1_bank_group: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 11.308, recorded as 59.103 (within 1.18)

Top release run 86::

    setup/func/SS 0.03475 ns (at least 0), req_line_addr[290] to u_admit.ready_last[1]$_DFFE_PP_/D
    hold/func/FF 0.009328 ns (at least 0), u_ctrl_regs.clear_miss_req$_DFF_P_/QN to u_core_ctrl.request_seen[2]$_DFF_P_/D
    output_setup/shift/SS 3.7944 ns (at least 0), ctrl_rst_n to axi_bvalid
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before and after
----------------

The release 1.3 figures are those of its release build (top runs 78 and
79, partition runs 45 and 46).

==================================================  ====================  ====================
figure                                              release 1.3           release 1.4
==================================================  ====================  ====================
hit into a reserved set, accept to present          13 to 25 cycles       9 cycles
port 3 in starvation: one, three ports, full table  24, 29, 64 cycles     24, 36, 64 cycles
largest qualifying latency, hit rate, drain peak    10, 1.000, 4          10, 1.000, 4
top setup at SS, hold at FF (sign-off)              +40.8, +15.4 ps       +34.8, +9.3 ps
flat setup at SS, hold at FF                        +28.4, +10.9 ps       +26.9, +9.3 ps
mean clk arrival at SS, ctrl_clk at SS              499.1, 508.7 ps       519.8, 515.0 ps
ctrl_clk from clk's mean at FF                      -29.8 ps              -36.7 ps
clock skew, port register skew, clock slew          66.5, 33.3, 30.6 ps   63.3, 32.6, 27.0 ps
cells synthesized, placed (top's own)               38,932, 62,065        38,930, 60,638
hold buffers at the top                             5,060                 4,963
standard cells at TT, full / quarter / idle         23.27 / 8.32 / 3.04   23.48 / 8.31 / 2.99
idle and quarter ratios                             13.1%, 35.8%          12.7%, 35.4%
block's clock network at TT, full load              5.06 mW               5.11 mW
block power at sign-off (macros as stated)          59.10 mW              59.24 mW
top IR drop at full load, VDD / VSS                 0.817 / 0.885%        0.708 / 0.731%
IR drop at 1.25x with levels added, VDD / VSS       1.30 / 1.56%          1.34 / 1.45%
flops behind clock gates, top's own                 97.0%                 96.8%
SLVT share, top's own / block                       0.3% / 0.3%           0.8% / 0.5%
line and branch coverage of the top                 99.82%, 98.86%        99.82%, 98.87%
mutants, all and control                            28/30, 20/20          28/30, 20/20
hand-off models, largest difference SS / TT / FF    2.0 / 1.3 / 1.0 ps    4.3 / 3.3 / 2.5 ps
Liberty clk insertion at SS                         429 to 580 ps         452 to 602 ps
==================================================  ====================  ====================

The throughput, drain and latency figures are unchanged. Every other
figure that moved comes from the new layout run of the changed netlist:
the flow placed, clocked and repaired the top anew. The
top's worst hold is now +9.3 ps at FF on the counter clear's crossing
(``u_ctrl_regs.clear_miss_req`` into ``u_core_ctrl.request_seen[2]``,
launched by ``ctrl_clk``), which arrives 36.7 ps before ``clk``'s mean at
FF; the worst setup stays on a request input into the ready logic
(``req_line_addr[290]`` to ``u_admit.ready_last[1]``). The flops behind a
clock gate fell by the 16 ungated count flops. Every figure stays within its
limit; the aims that were missed stay missed.

What stays open
---------------

* The weakness above: the reservation's bound applies only once a way is
  free, and a case of three ports each keeping one quad in the cache is not
  built.
* The bound is checked by an RTL assertion; the bench's port-level bounds
  include the fill's latency. The miss-table case of ``starvation`` did not
  fail on release 1.2's RTL.
* The top's uncovered branches: the counters' saturating branch, and the
  saturation of two assertion counters that only a failing run reaches
  (the slot table's watchdog and the reservation's wait counter).
* The margins that moved the wrong way (top and flat hold, top setup, mean
  clock arrival, ``ctrl_clk`` at FF, SLVT share), all within their limits,
  and the aims missed since release 1.1 (mean clock arrival against 450 ps,
  hold buffers against 3,000, placed cells against -10%, clock power,
  partition setup against 22 ps) and the two top mutant survivors, with
  written arguments and no proof.

Noticed and left: the tag stage's ``next_port`` still repeats admission's
round-robin functions, and the partition's inputs ``fill_wr_entry[0]``,
``fill_wr_entry[2]``, ``rst`` and ``scan_in[5]`` still reach logic without
a buffer (sign-off's electrical check passes the partition), as release
1.3's record gives.
