Release 1.5: a reserved line that other ports' quads kept from a way, and a new layout of the top, partition runs 51 to 53, top runs 87 to 93
=============================================================================================================================================

Release 1.5 is commit ``4f114b9``. Its design, flow, constraints and
sign-off configuration are those of ``0b1fafb``, whose clean build is
recorded below. Its testbench is
that of ``8f783bd``: ``4ac5592`` added a case to ``reserved_hit`` for a
mutant that survived the development sign-off, and the top's release run 91
read it; ``8f783bd`` added another for the mutant of the same condition
that survived run 91, and the mutant check run 92 read it. The layouts did
not change. Between them and the release commit
only the figures that the build's ``--record`` wrote (``197b40d``), the
generated tables and pictures (``f0f00e8``), and the documents and these
records.

Release 1.5 mends one fault of release 1.4's reservation (DR60). The mend
changes the tag stage, admission, the slot table's outputs and the top's
wiring, so the top is laid out again from its RTL, a new layout run and not
an ECO; release 1.4 had no ECO of its own, so no ECO script or patch is
left behind. The partition's RTL, scripts and layout are release 1.2's:
the build gave its ``final.def`` the SHA-256 ``342542ad...`` again.

The fault
---------

Release 1.4 let a line of another port hit in the reserved set whenever its
quad found no older quad of its port in the cache. Such a quad could also
miss on another line: its pass then took a slot that referenced both ways
of the set until that other line's fill was written. Case (interface
specification's row; fills 60 cycles after their misses): X =
``0x00000104``, Y = ``0x00000204`` and Z = ``0x00000304`` of tag bank 0,
set 1; ports 1 and 2, from cycles 0 and 40, each offer a quad of X, Y and a
new line of tag bank 1, the next one from the cycle after the last is
presented; port 3 offers Z from cycle 150 (accepted in cycle 152) and takes
the reservation. The two ports' slots overlap, so every retry of port 3's
quad finds both ways referenced, no way is ever free, and the bound of 64
cycles, which then started only from a free way, never starts. Release 1.4
did not present port 3's quad in 3,000 cycles while ports 1 and 2 had 39
and 38 quads presented; release 1.3 presented it 117 cycles after its
acceptance.

The mend
--------

1. The exemption is narrowed to the quads that the latency limit can
   cover, as far as compare sees them: no older quad of the port in the
   cache (release 1.4's count), no line done in an earlier pass, every
   active line a hit on a way with no live miss table entry and no
   allocation in the cycle before, one lookup in each tag bank, one row of
   each bank. Such a quad is served in one pass and its slot enters ready
   and as the oldest of its port, so it is eligible at once and keeps the
   ways only until its grant. Every quad under the latency limit meets
   these conditions.
2. That alone leaves ports that keep such quads in the cache: their slots
   hold the ways for a few cycles each, and the holder's retries, which
   come every eight cycles while other ports are taken, can fall on those
   cycles every time. A copy of the RTL with the narrowed exemption alone
   (not committed) kept the holder out in two of the new cases (ports
   offering a quad of X and Y six cycles after each acceptance); the
   assertion fired. So the tag stage now sets ``reserve_hold`` when the
   holder's pass leaves its reserved line without a way and lacks no entry,
   while a way of the set is held by no miss table entry, no slot that is
   not eligible (the slot table now exports its eligibility vector) and no
   enter register with a wait. Until the holder's next pass, admission
   gives ``req_ready`` to no port and retries only the holder's quad; the
   eligible slots are granted and the way is free for that pass.
3. The assertion ``reserve_progress`` now counts from a way held only until
   grants (as in 2) while a slot and, where it lacked one, an entry are
   free, and fires at 64 cycles. Other ports cannot keep that from arising:
   their lines in the set allocate nothing, and their quads that hit there
   wait for neither a fill nor an older quad of their port.

Synthesis gives 39,789 cells for the top (38,930 for release 1.4): 859 more,
mostly the comparators that find which ways of the reserved set are held
for long, which release 1.4 had only for its assertion; one flop more
(``reserve_hold``).

Tests, and their verdict on release 1.4
---------------------------------------

``+test=reserved_ways`` is new and runs in one bench run with
``reserved_hit`` and ``starvation`` (``+test=reserved_hit,reserved_ways,
starvation``; sign-off allows twelve runs). It invalidates the cache, then
plays six cases, each with fills 60 cycles after their misses and the
holder's quad bounded at 364 cycles while the others still offer: the case
above; bank 0 set 18 with ports 0 and 3 missing in tag bank 2 and port 1
holding; bank 3 set 32 with ports 1 and 3 missing in tag bank 1 and port 2
holding; three ports keeping quads of X and Y in the cache, each offered
after the last is presented; three ports offering them six cycles after
each acceptance; and two such ports beside a port hitting another set in
every cycle.

Seen to fail first: on a copy of this tree with release 1.4's RTL (``rtl/``
of ``a55d6be``), sign-off's bench check failed that run::

    fail run/test=reserved_hit,reserved_ways,starvation: BENCH FAIL, after: BENCH ERROR cycle 3842: reserved ways, ports 1 and 2 with misses: port 3's quad of 00000304, accepted in cycle 152 of the case, not presented in cycle 3000 while ports 0/1/2/3 had 0/38/37/0 quads presented

and in the simulator five of the six cases failed on that RTL (holder not
presented in 3,000 cycles, the others with 37 to 375 quads presented); the
case of three ports offering after presentation passed on it. On a copy of
this tree with the hold tied off (``reserve_hold`` input of admission at
0), sign-off's bench check failed on the assertion::

    fail run/test=reserved_hit,reserved_ways,starvation: %Error: tl1_tag_stage.sv:1143: Assertion failed in tl1_tb.dut.u_tag_stage.reserve_progress: reserved line of port 1 still unresolved 64 cycles after a way was held only until grants

On the mended RTL, and on the routed netlist in the gate-level runs of
sign-off run 91, the holders' quads are presented 115, 120, 143, 75, 88 and
89 cycles after their acceptance.

``reserved_hit`` gained a seventh case (``4ac5592``): port 1's hit of X also
hits a resident line of tag bank 1 and another set. Sign-off runs 88 and 90
left a mutant alive that inverts the tag-bank comparison of the one-lookup
condition; with that comparison inverted for every pair of lines (on a copy
of the RTL, not committed) the new case's hit is presented 13 cycles after
its acceptance and the run fails. The mutant survived run 91 all the same:
it inverts the comparison of lines 2 and 3 alone (traced in the mutated
netlist to ``active[2] && active[3]``). ``8f783bd`` adds an eighth case,
port 2's hit of Y in the last place of a quad with a resident line of each
other tag bank, each in a set of its own; with the comparison of lines 2
and 3 alone inverted by hand, its hit is presented 25 cycles after its
acceptance and the run fails.
The ``starvation`` and ``reserved_hit`` tests stay and pass: every
``reserved_hit`` case's hit takes 9 cycles; ``starvation``'s port 3 takes
24 (one port), 33 (three ports; 36 in release 1.4) and 64 cycles (full miss
table).

Latency and progress, as specified and as measured
--------------------------------------------------

* Latency limit (plan, Pipeline): at most 10 cycles for a quad that meets
  its five conditions. Measured: the largest qualifying latency over the
  twelve runs is 10 (``FIGURE hit_latency_cycles``, from ``hazards``, as
  before); every hit into a reserved set takes 9, in the bench on the RTL
  and on the routed netlist.
* Progress (interface specification, Where requests meet): the reserved
  line is resolved no later than 64 cycles after a way of its set is held
  by no outstanding miss and by no slot or quad in the enter stage that
  waits for a fill or for an older quad of its port, while a slot and,
  where it lacked one, an entry are free. The assertion ``reserve_progress``
  holds it in every run. Measured by ``make probe-reserve`` over the twelve
  bench runs: the longest such wait is 16 cycles (in
  ``reserved_hit,reserved_ways,starvation``), 10 and 9 in ``random`` seeds
  1 and 2, 4 in ``hazards``; the longest reservation is 189 cycles
  (``hazards``). ``make probe-reserve-sweep`` (new, 400 cases drawn with
  seed 1 by ``scripts/probe_sweep.py``): none failed, longest wait 24
  cycles, the holder's longest accept-to-present 164 cycles; with the hold
  tied off, 8 of the 400 failed. The figures of release 1.4 counted from a
  free way and are not comparable.

Layout runs
-----------

=======  ====================================================================
run      what it showed
=======  ====================================================================
87       layout of the mended RTL in the development build folder beside
         release 1.2's partition: repair stage ``eco after: setup 21.8 ps
         (slow), hold 16.3 ps (fast)``, then the clock stage ``clock eco:
         setup 21.8 ps (slow), hold 15.8 ps (fast)``, 5 minutes on 15
         cores; DEF SHA-256 ``f85095a7...``
88       full sign-off of run 87: 28 passed, failed ``levels`` and
         ``record`` only, because that build folder held no sign-off run of
         the partition and the synthesized cells and cell area moved past
         the record's tolerance; setup +31.1 ps, hold +15.4 ps; mutants 26
         of 30 (survivors: the two of earlier releases, the tag-bank
         comparison that ``4ac5592`` then killed, and the enter term
         below)
=======  ====================================================================

The release build
-----------------

The release build is a clean clone of ``0b1fafb`` with an empty build
folder and an empty HOME, beside the locked copy, on 15 cores:

* ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` (117 minutes):
  partition run 51 built (``final.def`` SHA-256 ``342542ad...``, release
  1.2's), sign-off run 52 SIGNOFF PASS (28 passed); top run 89 built
  (``final.def`` SHA-256 ``f85095a7...``, the same as run 87); sign-off
  run 90 SIGNOFF PASS (29 passed); own checks 10 passed, 0 failed.
  ``--record`` rewrote the top's rows of ``runs/signoff.csv`` (committed in
  ``197b40d``).
* ``signoff run --release``: partition run 53 SIGNOFF PASS (29 passed, the
  record compared), at ``0b1fafb``; top run 91 SIGNOFF PASS (30 passed, the record compared), after the clone
  moved to ``197b40d`` (``4ac5592``'s testbench and the new record rows).
* Sign-off's mutant check (run 92) and its bench and coverage checks (run
  93: bench 16 of 16, coverage 99.82% and 98.90%, largest qualifying
  latency 10) on the RTL with the testbench of ``8f783bd``, in the
  development build folder: mutants 27 of 30 and 20 of 20, the survivors
  being the two of earlier releases and the enter register's term below.
* ``make handoff``: 22 views, read back: 7,472 port slacks within 2.0, 1.3
  and 0.8 ps at SS, TT and FF. ``make handoff-bad`` failed as it must
  (7,334 slacks apart, up to 564.3 ps), and ``make handoff-docs`` and
  ``make images`` wrote the generated tables, the IR pictures and the top's
  picture.
* ``make model`` and ``make -C formal faults`` at ``4ac5592``: both models
  pass with the same state counts (2,282,104 and 907,148), and all eleven
  broken variants are caught. The pipeline model holds neither the
  reservation nor its hold.
* CI dry runs: a clean clone of ``0b1fafb`` passed its seven steps in 947 s,
  beside the release build's top sign-off and the partition's release run;
  one of ``4f114b9`` (release 1.5 with these records) in 932 s.

Lines from the sign-off reports. Development sign-off run 88::

    fail tl1_bank_group: no run of its own has judged this GDS; see 'signoff help levels'
    fail cell_area_um2: 8656.6, recorded as 8383.2 (within 168)
    fail power_mw: 11.291, recorded as 59.237 (within 1.18)
    fail synth_cells: 39789, recorded as 38930 (within 779)

Top sign-off run 90::

    setup/func/SS 0.031139 ns, req_line_addr[454] to u_admit.ready_last[0]$_DFFE_PP_/D
    hold/func/FF 0.015447 ns, req_texel_sel[267] to u_admit.g_entry[6].quad[175]$_DFF_P_/D
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before and after
----------------

The release 1.4 figures are those of its release build (top runs 84 and
85, partition runs 48 and 49).

===================================================  ======================  ======================
figure                                               release 1.4             release 1.5
===================================================  ======================  ======================
case of DR60: holder's quad, accept to present       not in 3,000 cycles     115 cycles
``reserved_ways`` cases, holder's quad               5 of 6 not presented    75 to 143 cycles
hit into a reserved set, accept to present           9 cycles                9 cycles
port 3 in starvation: one, three ports, full table   24, 36, 64 cycles       24, 33, 64 cycles
largest qualifying latency, hit rate, drain peak     10, 1.000, 4            10, 1.000, 4
top setup at SS, hold at FF (sign-off)               +34.8, +9.3 ps          +31.1, +15.4 ps
flat setup at SS, hold at FF                         +26.9, +9.3 ps          +14.9, +10.9 ps
mean clk arrival at SS, ctrl_clk at SS               519.8, 515.0 ps         498.2, 512.3 ps
ctrl_clk from clk's mean at FF                       -36.7 ps                -26.5 ps
clock skew, port register skew, clock slew           63.3, 32.6, 27.0 ps     68.4, 42.9, 27.4 ps
cells synthesized, placed (top's own)                38,930, 60,638          39,789, 64,094
hold buffers at the top                              4,963                   6,186
standard cells at TT, full / quarter / idle          23.48 / 8.31 / 2.99     23.51 / 8.27 / 2.91
idle and quarter ratios                              12.7%, 35.4%            12.4%, 35.2%
block's clock network at TT, full load               5.11 mW                 5.00 mW
block power at sign-off (macros as stated)           59.24 mW                59.22 mW
top IR drop at full load, VDD / VSS                  0.708 / 0.731%          0.817 / 0.774%
IR drop at 1.25x with levels added, VDD / VSS        1.34 / 1.45%            1.30 / 1.42%
flops behind clock gates, top's own / block          96.8% / 97.2%           96.8% / 97.1%
SLVT share, top's own / block                        0.8% / 0.5%             0.9% / 0.5%
line and branch coverage of the top                  99.82%, 98.87%          99.82%, 98.90%
mutants, all and control                             28/30, 20/20            27/30, 20/20 (run 92)
hand-off models, largest difference SS / TT / FF     4.3 / 3.3 / 2.5 ps      2.0 / 1.3 / 0.8 ps
Liberty clk insertion at SS                          452 to 602 ps           399 to 597 ps
===================================================  ======================  ======================

The throughput, drain and latency figures are unchanged. Every other
figure that moved comes from the new layout run of the changed netlist:
the flow placed, clocked and repaired the top anew. The worst setup of the
top and of the flat check stays on a request input into the ready logic
(``req_line_addr`` to ``u_admit.ready_last``); the flat setup fell by 12.0
ps on that path. The hold buffers rose by 1,223 to 6,186; those on the
request inputs into admission rose from 3,316 to 3,882 (``req_line_addr``
1,800 to 2,127, ``req_texel_sel`` 1,516 to 1,755), counted by
``scripts/hold_trace.py`` on both releases' routed netlists. The top's hold, the mean clock arrival, ``ctrl_clk`` at FF, the
idle and quarter ratios, the clock power and the IR drop at 1.25 times
moved the right way. Every figure stays within its limit; the aims that
were missed stay missed.

What stays open
---------------

* The bound is checked by an RTL assertion; the bench's port-level bounds
  include the fill's latency. The miss-table case of ``starvation`` did not
  fail on release 1.2's RTL.
* A new top mutant survives: the enter register's term in finding the
  reserved set's ways held for long, stuck at 0. By reasoning (verification
  plan, Surviving mutants) it matters only when a reservation begins in the
  cycle of its holder's compare, where it may hold admission for one retry
  more, which the ``req_ready`` rule does not fix to the cycle; no bench
  run tells it apart, and there is no proof.
* The top's uncovered branches: the counters' saturating branch, and the
  saturation of two assertion counters that only a failing run reaches
  (the slot table's watchdog and the reservation's wait counter).
* The margins that moved the wrong way (top and flat setup, port register
  skew, top IR drop, SLVT share, hold buffers, placed cells), all within
  their limits, and the aims missed since release 1.1 (mean clock arrival
  against 450 ps, hold buffers against 3,000, placed cells against -10%,
  clock power, partition setup against 22 ps) and the two top mutant
  survivors of earlier releases, with written arguments and no proof.

Noticed and left: the tag stage's ``next_port`` still repeats admission's
round-robin functions, and the partition's inputs ``fill_wr_entry[0]``,
``fill_wr_entry[2]``, ``rst`` and ``scan_in[5]`` still reach logic without
a buffer (sign-off's electrical check passes the partition), as release
1.3's record gives.
