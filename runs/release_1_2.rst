Release 1.2: saturating counters as an ECO, partition runs 39 to 43, top runs 60 to 70
======================================================================================

Release 1.2 is commit ``71f39c3``. Its design, flow and scripts are
those of ``bee9a6e``, whose clean build is recorded below; the commits
between add records, documents, the generated tables and the
``timed_endpoints`` row of ``runs/signoff.csv`` that top run 69 of that
build wrote, without which ``make signoff`` of ``bee9a6e`` fails its record
check. It makes the three event counters
saturate at ``0xFFFFFFFF`` instead of wrapping, taken as an ECO on release
1.1's routed top, whose layout is frozen. The partition is release 1.1's.
``rtl/``, ``tb/``, ``flow/`` and ``constraints/`` are release 1.1's; the
change is in ``eco/`` (patches of the RTL, the reference model and a new
testbench), the ECO stage ``flow/scripts/function_eco_tl1_top.tcl`` with
its cone reader ``scripts/eco_cone.py``, and the ECO's sign-off
configuration ``signoff/tl1_top_eco1.toml``.

The start
---------

The ECO starts from release 1.1's repaired routed top, which ``make
eco-tl1_top`` rebuilds from the committed scripts. Release 1.1's record did
not keep a checksum of its DEF, so a clean clone of ``164ca55`` was built
again (``make eco-tl1_top`` with an empty build folder): its top's
``final.def`` has the SHA-256 ``a345f552...c3cb2a`` and its partition's
``342542ad...7fdfee``. The same checksums came from this session's build of
main (top run 60, partition run 39) and from the release build. The top's
is committed as ``eco/start.sha256``, and ``make eco-layout`` runs
``sha256sum -c`` on ``build/tl1_top/final.def`` before the ECO and stops if
it differs. Top run 60's repair stage printed release 1.1's own figures
(``clock eco: setup 34.5 ps (slow), hold 11.6 ps (fast)``).

The change
----------

``eco/rtl.patch`` gives each counter a saturate signal, the carry out of
the low three bits with the increment and the all-ones of bits 31 to 3, and
loads all ones when it is set. A first form took the carry out of a 33-bit
sum, which waits for the incrementer's carry chain, and missed setup at SS
on the routed top (DR49 of the design review). The counters' clock gates
keep their enable (DR53). The patched top synthesized to 38,745 cells
(38,414 in release 1.1). ``scripts/eco_cone.py`` took from that netlist the
fan-in cones of the 96 counter registers, back to registers and ports:
361 cells, 367 inner nets and 112 inputs. Release 1.1's netlist had 293
cells in the same cones. These counts are the base of the configuration's
bounds (``cells_added`` from 361 to 450, ``cells_removed`` at most 293,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` at most 1,000:
the cones' 479 nets and as many again whose wires the router moves aside).

The ECO stage
-------------

The stage reads release 1.1's ``7_eco.odb`` and the cones, and its log
(``build/tl1_top_eco1/function_eco.log``) gives each step. Top run 66 of
the release build printed::

    function eco: 96 registers change their next state
    function eco: old cones hold 315 cells, 229 of them serve only the changed registers
    function eco before: counters setup 43.0 ps, hold 31.5 ps
    function eco before: setup 34.5 ps (slow), hold 11.6 ps (fast), setup tns 0.0 ps
    function eco: removed 229 cells and 235 nets
    function eco: 112 inputs of the new cones, 83 of them from the old cones' branches, 29 through a buffer beside their register
    function eco: added 361 cells and 367 nets
    function eco: 3948 fillers removed in 46 squares of 10 um
    function eco: repair added 0 cells and changed the nets of 237 pins' cells
    function eco routed: setup 13.7 ps (slow), hold 11.5 ps (fast), setup tns 0.0 ps
    function eco routed: counters setup 13.7 ps, hold 30.6 ps
    function eco: repair added 7 cells and changed the nets of 27 pins' cells
    function eco: 567 nets routed again
    function eco: antenna violations 0
    function eco after: setup 29.3 ps (slow), hold 11.5 ps (fast), setup tns 0.0 ps
    function eco after: counters setup 29.3 ps, hold 39.0 ps
    function eco: 397 cells added, 229 removed, 567 nets routed again

The count after "changed the nets of" is the number of nets of the cells
that the round added or resized. What the stage does, in order:

1. It finds the 96 registers by name and traces their old cones back
   through the routed netlist to registers, macros and ports (315 cells).
   Only the 229 cells whose loads all lie in the cones or on the
   registers' data pins are removed, since the rest also serve the clock
   gates and other logic. Their names go to the frozen table's ``except``
   list (``scripts/eco_frozen_except.py``).
2. It copies the new cones in. An input is taken from the branch of the
   register's buffer tree that fed the old cones with the same polarity
   (83 inputs), or else through a BUFx2 placed beside the register (29),
   so that no routed net gains more than a short stub.
3. Every cell of the routed design is locked. The new cells are placed at
   the mean of the counters and new cells around them, fillers give way
   within 10 um of them, and they are legalized.
4. Repair runs on the new cells and their nets alone, everything else held
   under dont_touch: first on placement estimates with 30 ps more setup
   uncertainty at the counters' clock pins, then on the routed wires.
   The incremental global route covers the edits of each round, and the
   router completes the touched nets from what is left of their wires.
5. Fillers are placed again, the supplies connected, and the DEF, GDS and
   netlist written.

Trials before the stage took this form (top run 61 covers them, on the
same start): with the first RTL form the counters came out at -0.4 to
-3.5 ps at SS; with cones placed at the mean of all their inputs the cells
spread over 125 by 150 um; with inputs on the registers' root nets the
core reset's root net slowed a path into the increment registers to
-128 ps; with the other nets held during detailed routing the new nets
detoured and the counters fell to -139 ps after the first route; and
before the start cells were locked, legalization and repair moved 2,532 of
them by a site or two, which ``frozen`` failed.

Before and after
----------------

==========================================  =====================  =====================
figure                                      release 1.1            release 1.2
==========================================  =====================  =====================
cells added, removed, moved, resized        \-                     397, 229, 0, 0
nets with new wires                         \-                     836 (198 changed,
                                                                   235 removed, 403 new)
counters' setup at SS, flow's extraction    +43.0 ps               +29.3 ps
counters' hold at FF, flow's extraction     +31.5 ps               +39.0 ps
counters' setup at SS, sign-off's           +47.1 ps               +46.9 ps
parasitics
counters' hold at FF, sign-off's            +20.8 ps               +17.1 ps
parasitics
top's setup and hold, sign-off              +39.3 ps, +8.6 ps      +39.1 ps, +7.5 ps
flat setup (SS) and hold (FF)               +37.7 ps, +10.9 ps     +37.0 ps, +10.9 ps
DRC, sign-off's deck                        0                      0
router's markers at the notch               4,104                  4,104
static IR drop of the top, full load        VDD 0.817%,            VDD 0.817%,
                                            VSS 0.774%             VSS 0.774%
IR drop at 1.25 times, levels added         VDD 1.30%, VSS 1.42%   VDD 1.30%, VSS 1.42%
standard cells at TT, full, quarter, idle   22.89, 8.07, 2.88 mW   22.89, 8.08, 2.89 mW
block power at full load, sign-off          58.76 mW               58.76 mW
mean clock arrival of ``clk`` at SS         514.5 ps               516.5 ps
hold buffers at the top                     4,743                  4,744
synthesized and placed cells, top's own     38,414, 60,265         38,745, 60,433
==========================================  =====================  =====================

Of the 836 nets that ``frozen`` counts, 403 are new (the cones' inner
nets, the input buffers' outputs and the repair's), 235 are the old cones'
nets that were removed, and 198 are nets of release 1.1 whose wires
changed: 164 of them are the stage's own touched nets (inputs of the new or
old cones), and about 34 were moved aside by the router.

The counters' rows come from ``make eco-counter-paths`` (the router's timer
on each release's database with that release's sign-off parasitics: top
run 63 for release 1.1, sign-off run 67 for release 1.2) and from the
stage's own log. The mean clock arrival is ``scripts/clock_reading.tcl``
with the same parasitics. The other rows are sign-off's and the own
checks'.

The clock tree's cells and places are release 1.1's, but the new wires run
beside the first trunk of ``clk``, from the pin at the bottom edge
(314.9, 0.1) up past the counters to (312.4, 111.1). That trunk's wire
delay grew by 1.0 ps and its slew by 3 ps, so every register is clocked
1.9 ps later at SS. The top's worst hold, at ``req_texel_sel[4]``, whose
input budget counts from the mean arrival, fell from +8.6 to +7.5 ps, and
the ports next to the counters moved most in the timing models (below).

Verification of the change
--------------------------

* The main bench with the saturating model passed its 10 runs on the
  patched RTL and, in ``gatesim``, on the patched netlist and the ECO's
  routed netlist (sign-off runs 62 and 67).
* ``make check-saturation`` passed its runs ``top``, ``clears`` and
  ``resets`` on the patched RTL, and ``make check-saturation-bad`` caught
  release 1.1's RTL in ``top`` (``MISS_COUNT reads 00000000, expected
  ffffffff``) and ``resets``. The testbench does not run on the routed
  netlist: its deposit names the RTL's registers, which the netlist does
  not have. Sign-off's ``equiv`` (routed netlist against the patched
  netlist) and ``rtl`` (against the patched RTL) stand in for that run.
* Coverage of the patched RTL with sign-off's benches: lines 99.80%,
  branches 99.17%; the saturating branch (two lines) is reached only by
  the saturation testbench, which sign-off does not count.
* Mutants: 28 of 30 and 20 of 20, the survivors those of release 1.1
  (``tl1_admit.sv`` line 199 and ``tl1_tag_stage.sv`` line 734). No mutant
  was drawn in the new logic. Six mutants of the new logic made by hand
  and run with the saturation testbench (not committed): five failed it;
  the one that survived, ``value[0]`` stuck at 1 in the low sum, is
  equivalent: it sets the saturate signal early only where the true sum is
  exactly ``0xFFFFFFFF``, which is the value that saturation loads.
* Own checks on the ECO's layout: 10 passed, 0 failed in ``make signoff`` of the
  release build (the nine of release 1.1 and the saturation testbench), and
  ``make own-checks-bad`` gave 10 bad inputs failing in the development
  tree.

Verdicts of the release build
-----------------------------

Everything below was run on a clean clone of ``bee9a6e``, with an
empty build folder and an empty HOME, on a machine with 15 cores and
47 GB, with the locked copy beside the clone:

1. ``make signoff SIGNOFF_JOBS=10`` (16:18 to 17:56 UTC, 2026-12-22) built
   both levels (partition run 41; release 1.1's top as top run 65, whose
   DEF passed the start check), applied the ECO (top run 66, DEF byte for
   byte that of top run 61's last trial), signed off the partition (run
   42, SIGNOFF PASS) and the ECO's top (run 67), and ran the own checks.
   Run 67 passed every check but ``record``: ``runs/signoff.csv`` of this
   commit had no ``timed_endpoints`` row for the new configuration, because
   the run that wrote its rows (run 64) left out the ``constrained`` check
   that measures it. ``make signoff`` therefore ended with an error.
2. ``signoff run signoff/tl1_bank_group.toml --release -j 4`` (partition run
   43, 16:36 to 16:57) beside the top's sign-off.
3. Top run 68, ``signoff run signoff/tl1_top_eco1.toml --release``, was
   started beside run 67 and stopped twice: by hand at 17:40, once run 67
   had shown that its record check must fail, and at 17:46 by the kernel's
   out-of-memory killer (12.7 GB of the sign-off's own process), with run
   69, the own checks and their simulations beside it.
4. ``signoff run signoff/tl1_top_eco1.toml -j 8 --record`` (top run 69,
   17:41 to 18:36) signed off the ECO's top again on the same files and
   wrote its 18 figures into the clone's ``runs/signoff.csv``, which was
   then committed.
5. ``signoff run signoff/tl1_top_eco1.toml --release -j 6`` (top run 70,
   17:59 to 19:11; its ``drc`` took 4,351 s), which compared its figures with those rows.
6. ``make handoff`` (read-back below), ``make handoff-bad`` (fails as it
   must), ``make handoff-docs HANDOFF_RUN='top run 66 with sign-off run 67,
   partition run 41 with sign-off run 42' HANDOFF_COMMIT=bee9a6e`` and
   ``make images``.

::

    SIGNOFF PASS tl1_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tl1_top_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    10 passed, 0 failed
    SIGNOFF PASS tl1_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tl1_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    handoff FAIL

The lines are, in order: partition sign-off run 42, the ECO's sign-off run
67 (its one failure)::

    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

the own checks, partition release run 43, top run 69, top release run 70
and the hand-off's read-back. The longest checks of run 67 were ``drc``
(3,276 s) and ``clocks`` (3,721 s).

Hand-off views
--------------

``make handoff`` wrote 22 views and ``manifest.sha256`` into
``build/handoff`` from the ECO's database and sign-off run 67's
parasitics. Its read-back::

    gds PASS: build/handoff/new.gds places 4 copies of tl1_bank_group, whose 119 cells match build/tl1_bank_group/final.gds
    abstract PASS: 1901334 wire shapes of the layout, 15674 of them near the edge, 0 neither under a blockage nor on their own pin, 0 pins under a blockage
    req_valid[3] hold_ps: block -395.63 ps, model -400.72 ps
    liberty slow FAIL: 7472 port slacks compared, 1 apart by more than 5 ps, largest difference 5.1 ps
    liberty typical PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 1.3 ps
    liberty fast PASS: 7472 port slacks compared, 0 apart by more than 5 ps, largest difference 0.8 ps
    handoff FAIL

The one miss is release 1.1's, 2.0 ps later on both sides with the clock
tree. Against release 1.1's views, built in the development tree by
``make handoff handoff=build/handoff_1_1 top_signoff=tl1_top`` from top run
60 and run 63's parasitics (with the same verdicts as release 1.1's own
read-back), ``tl1_top.lef`` and the pin table are byte for byte the same,
and ``scripts/reports/model_change.py`` printed::

    model change slow: 7472 port slacks, 7472 moved, largest 10.55 ps (miss_line_addr[1], setup against clk: 301.00 to 290.45 ps)
    model change typical: 7472 port slacks, 7472 moved, largest 7.87 ps (miss_line_addr[1], setup against clk: 527.46 to 519.59 ps)
    model change fast: 7472 port slacks, 7472 moved, largest 6.75 ps (miss_line_addr[1], setup against clk: 657.28 to 650.53 ps)

At SS 3,605 of the port slacks moved by 2 ps or less and all but 68 by
3 ps or less; at TT and FF all but 99 and 61 by 2 ps or less.

Development runs
----------------

Partition run 39 and top run 60 are this session's build of main, byte for
byte release 1.1's layouts. Partition sign-off run 40 passed (29 passed).
Top runs 61 are the trials of the ECO stage above. Sign-off run 62 on the
ECO's top passed every check but ``record``, since ``runs/signoff.csv`` had
no row for the new configuration; run 64 (``--only bench, size, placement,
routing, slack, exceptions, sdc, power, record --record``) wrote its 17
figures. Run 63 (``--only parasitics,slack`` with
``signoff/tl1_top.toml``) gave release 1.1's sign-off parasitics for the
comparisons above and repeated its slacks (+39.3 and +8.6 ps).

What failed or went unchecked
-----------------------------

* The hand-off read-back's one miss of release 1.1 is still seen: the SS
  model asks 5.1 ps more hold at ``req_valid[3]`` than the block (row
  ``handoff_liberty_slow`` of ``tb/pending``, with its cause).
* The saturation testbench was not run on any netlist (above), and its
  cases do not count in sign-off's coverage and mutants.
* Why the ports ``miss_line_addr[1]``, ``[13]`` and ``[27]`` and
  ``axi_rdata[0]`` moved 5 to 10.6 ps was not traced beyond this: their own
  nets keep their wires, and their paths pass the counters' corner.
* The 90 uW that saturated counters cost at full load (DR53) is an
  estimate from the timer's clock-pin power, not a simulation: no workload
  reaches the top.
