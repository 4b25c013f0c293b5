Texture L1 cache verification
=============================

The testbench ``tl1_tb`` checks ``tl1_top`` at its ports against the
*Texture L1 cache interface specification* and the latency rule of the
*Texture L1 cache plan*, section Pipeline. It was written from those
documents alone and never refers to a signal inside the design, which
stands once, as ``dut``, with its default parameters. The same bench checks
the partition netlists through the top.

Structure
---------

The bench surrounds the design with models of its neighbours. Each is reset
with the domain that it talks to, as the interface specification requires.

============================  ========================================================
file                          content
============================  ========================================================
``tb/tl1_tb.sv``              top module, the design, the runs and the figures
``tb/tl1_clock_source.sv``    ``clk`` and ``ctrl_clk`` from one process, reset phases,
                              drive and sample strobes, cycle limit
``tb/tl1_quad_source.sv``     request sources of the four ports (core domain)
``tb/tl1_texture_filter.sv``  return monitor (core domain)
``tb/tl1_miss_sink.sv``       miss sink with optional back-pressure (core domain)
``tb/tl1_fill_source.sv``     fill source with credit count and held fills (core domain)
``tb/tl1_axi_master.sv``      AXI4-Lite master with register checks (control domain)
``tb/tl1_tb_pkg.sv``          random source, texture layout and quad builders
``model/tl1_ref_model.sv``    reference model and scoreboard
============================  ========================================================

``clk`` runs at the period given by ``+period_ns`` (1.111 ns by default),
and ``ctrl_clk`` at twice that period with its rising edges on every other
rising edge of ``clk``. Inputs change a quarter of the ``clk`` period after
a rising edge, and outputs are sampled an eighth of the period before the
next one. A transfer counts only when its valid and ready are both high at a
rising edge at which the reset of its domain is high. The bench draws its
own random numbers from ``+seed`` (default 1), so a run repeats exactly on
any simulator and from any initial state of the design.

The reference model computes the texels of every accepted quad from a
backing memory that is a hash of the line address and the texel position.
Lines whose addresses differ only in bit 8 share a tag bank and a set and
hold complementary words, so a refill that merges with the old line instead
of replacing it fails at every bit. The fill source sends the four beats of
each line in miss order, beat k holding tile rows 2k and 2k+1, and only
against credits.

Runs
----

Every run starts with a power-on reset of both domains and one quad that
misses straight after it, and ends with isolated hits on all four ports, so
that each run prints ``FIGURE hit_latency_cycles``.

===============================  =================================================================
plusargs                         content
===============================  =================================================================
``+test=full_load``              All four ports read a 2x2 block of lines that moves one line every
                                 16 quads, while the last port touches the block two moves ahead,
                                 so fills stream throughout (about 3,000 quads). Power workload.
``+test=quarter_load``           The same walk on port 0 at one quad every four cycles.
``+test=idle``                   2,000 cycles with no requests between short bursts of hits.
``+test=hit_stream``             256 conflict-free hits on port 0, then 256 over the four ports in
                                 turn, each measured for its rate. Then isolated hits on port 0
                                 while one and then three other ports stream (DR4), and a quad
                                 split on bank rows offered on port 0 while port 1 streams.
``+test=drain``                  Three rounds of twelve quads of all ports that wait on the lines
                                 of a fresh block with fills held, then released together. Then
                                 every slot held by a waiting quad while a hit is offered (DR4,
                                 DR23). Then nine rounds of eight quads that wait on one line,
                                 taken one at a time in a set port order, four of them after the
                                 quads of an earlier line have left some slots, so that every
                                 pair of slots of different ports is granted together with either
                                 slot the older.
``+test=random +seed=1``         Random quads over few sets and many tags (deferrals, evictions,
                                 split quads, repeated lines, quads with no valid line or texel)
                                 and bilinear quads with conflicts, with random fill latency and
                                 gaps, miss back-pressure, withdrawn requests, a busy control port
                                 with port enables and invalidates.
``+test=random +seed=2``         As seed 1, with a sweep over 540 lines, more than the cache holds.
``+test=resets``                 Eight core resets and eight control resets, each alone, asserted
                                 and released at phases swept over the clock period while every
                                 port is busy, with a write as the first control access after
                                 every other control reset, and a control reset during an
                                 invalidate (DR7, DR13, DR17). Then seven core resets that meet a
                                 quad in each stage of the hub, each followed by eight quads that
                                 wait on one line. Then nine core resets that fall between the
                                 data and the address of an ``INVALIDATE`` write, whose address
                                 is taken zero to four ``ctrl_clk`` edges after ``rst_n`` falls,
                                 with the fall in either ``clk`` cycle of the ``ctrl_clk`` period.
``+test=control``                Register reset values, write orders, unmapped addresses, exact
                                 counters, port enables (DR20), writes under partial strobes,
                                 invalidates with quads offered and an invalidate written in the
                                 cycles around an acceptance (DR15).
``+test=hazards``                Directed cases DR2, DR3 (both cases, case B in every tag bank and
                                 line position and with the held line in either way), DR5, DR6,
                                 DR14 (one and two ports), DR16, DR21 and DR22. Lookups, in each
                                 line position, of the sets that the previous compare cycle
                                 allocated, and split quads of two and three ports accepted in
                                 consecutive cycles.
``+test=reserved_hit``           Port 0 offers hits on two resident lines X and Y of one set in
                                 turn in every cycle, port 3 offers a third line Z of that set 20
                                 cycles later and holds the reservation, and a port with no quad
                                 in the cache offers one hit of X or Y with one texel before Z
                                 takes a way (DR59). That hit must be presented within the
                                 latency limit of 10 cycles, and port 3's quad within 308
                                 cycles. Eight cases: ports 1 and 2, tag banks 0 to 3, sets 1, 9,
                                 20, 30, 37, 44 and 63, offsets of 21 to 25 cycles, the streaming
                                 quads without texels or with texels in the other half of their
                                 lines, a hit whose quad also hits a resident line of another
                                 tag bank and set, and one whose quad has a line in each tag bank,
                                 each in a set of its own, with the reserved line last. One bench
                                 run with the next two tests.
``reserved_ways``                X and Y of one set are resident and fills take 60 cycles. Two
                                 ports keep offering quads of X, Y and a new line of another tag
                                 bank, each after the last is presented, and a third port asks
                                 for a line Z of the set and holds the reservation (DR60): three
                                 cases of sets, ports and tag banks. Then ports keep quads of X
                                 and Y alone in the cache: three ports each after the last is
                                 presented, three ports every eight cycles, and two ports every
                                 eight cycles beside a port hitting another set in every cycle.
                                 The holder's quad must be presented within 364 cycles while the
                                 others still offer. The cache is invalidated first. One bench
                                 run with the tests before and after it.
``starvation``                   Port 0, and then ports 0 to 2 together, offer hits on two lines
                                 of one set in turn for 3,000 cycles, while port 3 offers one
                                 quad on a third line of that set (DR56); then ports 0 to 2 keep
                                 the miss table full of fresh misses while port 3 needs one more.
                                 Port 3's quad must be presented while the others still offer,
                                 within 308 cycles of its acceptance (408 with the full table,
                                 whose misses take 40 cycles each).
``+test=pass_counts``            Single quads served in two to four passes (rows of one bank), a
                                 miss behind and ahead of a hit, and a line fetched again between
                                 two passes of its quad, each with the counters cleared before
                                 and read after (DR57). One bench run with the next test.
``control_reset_valids``         A write and a read response held across a control reset of
                                 eight cycles, asserted at four phases of the control period
                                 (DR58).
===============================  =================================================================

Sign-off allows twelve bench runs, so ``+test=`` also takes a list of tests
run one after the other.

In every run the bench's AXI master checks that ``axi_bvalid`` and
``axi_rvalid`` are low while ``ctrl_rst_n`` is low, at each sample point
and 20 ps after the reset's fall, and ignores responses during the reset.

``full_load``, ``quarter_load`` and ``idle`` also print ``FIGURE
window_start_ns`` and ``FIGURE window_end_ns``, which bound the traffic
that the power analysis should take.

Checks
------

These hold in every run:

* Every presented quad equals the reference model's texels. A texel whose
  select is not valid, or whose line is not valid, is zero.
* Each port presents its quads once each, in acceptance order, and never
  earlier than nine cycles after acceptance.
* Each valid line of a presented quad was brought in by a fill whose miss
  was sent after the last core reset, or, for a quad accepted from the third
  cycle after an invalidate's write response, after that write.
* A miss names a valid line of a quad in flight, never a line whose fill is
  still outstanding, and at most 16 misses are outstanding. ``miss_valid``
  and ``miss_line_addr`` hold until taken.
* ``req_ready`` has at most one bit set, only for a port that was valid in
  the cycle before, never for a disabled port, and never during an
  invalidate.
* The eight credits after a reset come in consecutive cycles, and the fill
  source never holds more than eight.
* Every AXI response is OKAY or SLVERR as the register table gives, read
  data is presented in the cycle after the read address is taken, data is
  zero with SLVERR, unnamed bits read zero, ``PORT_ENABLE`` reads what was
  last written, and responses hold until taken.
* Every AXI access is answered within 64 ``ctrl_clk`` cycles. Once a
  write's address or data has been taken, ``axi_awready`` or ``axi_wready``
  stays low until the write response is accepted, and ``axi_arready`` stays
  low from a read address handshake until the read data is accepted,
  because the slave takes one write and one read at a time.

Resets are checked against the table of the interface specification, with
edges counted from the assertion of each reset:

====================================  ==========================================
output                                low from
====================================  ==========================================
``req_ready``, ``fill_credit``        third ``clk`` edge, until 64 ``clk``
                                      cycles after ``rst_n`` rises
``ret_valid``, ``miss_valid``         fifth ``clk`` edge
AXI ready outputs                     third ``ctrl_clk`` edge
====================================  ==========================================

Requests are offered through each core reset. The core domain counts as
surely in reset from the fourth ``ctrl_clk`` edge after ``rst_n`` falls
until 64 ``clk`` cycles after it rises, and as surely running from the first
credit after that. ``INVALIDATE`` and the counters must answer SLVERR in the
first window and OKAY in the second.

An ``INVALIDATE`` write whose address is taken after ``rst_n`` falls, and
before the core reset is sure, may be answered either way, and an OKAY answer
may be dropped. Nothing of it may outlast the reset. The quad offered through
the reset must be taken less than 64 cycles after the first credit, a port
that offers quads afterwards must not go 64 cycles without ``req_ready``,
``INVALIDATE`` and ``STATUS`` must read zero, and the line that was filled
before the reset must miss again. The run also fails unless the nine writes
meet both answers, because the dropped invalidate is exercised only by an
OKAY.

Some directed cases check exact cycles that follow from the arbitration and
admission rules of the microarchitecture manual:

* When eight quads that wait on one line become ready together, the quad
  with n older quads of its own port is presented n cycles after the first,
  because each cycle grants the oldest quad of every port and same-row reads
  never conflict. ``REPLAY_COUNT`` stays at 0.
* A quad split on bank rows, offered while another port is valid in every
  cycle, takes exactly one ``req_ready`` of its own and one cycle without
  any for its retry.
* Identical split quads of two or three ports, accepted in consecutive
  cycles, are retried in turn and presented as many cycles apart as they
  were accepted.
* With both ways of a set held, one by a waiting quad and one by an
  outstanding miss, no miss is sent for another line of that set until the
  held fills are released.
* A line whose tag write is delayed behind select reads of its tag bank,
  and whose fill returns one cycle after the miss, misses exactly once,
  although another port looks it up from its first beat on. Its last beat
  must wait for the tag write. A probe on the miss table in a simulation of
  this case (not committed) saw the four last beats wait six cycles in all.

The counters are compared with the model while no set has met more than two
lines since the last reset or invalidate, because each distinct line then
misses once and hits on every later lookup. ``REPLAY_COUNT`` is checked at 0
after one-port hits and at 1 after two waiting quads that conflict in one
bank become ready together. A run fails on any check, on a run longer than
40,000 cycles, or when work waits and nothing is presented for 3,000 cycles.
It prints its first 20 errors, or as many as ``+error_limit`` gives.

Assertions in the design
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL carries assertions of its own, which fail a run like a check of the
bench. Those that guard an optimization are given here with the bad input
on which each was seen to fail.

=========================  ======================================  ==========================================
assertion                  holds that                              seen to fail
=========================  ======================================  ==========================================
fill buffer, beat window   ``fill_valid`` is high only in a cycle  with the miss table's ``fill_expected``
                           in which the beat register is clocked   tied low (not committed), every run of
                           (``fill_wr_expected`` was high in the   the top's bench failed on it at its first
                           cycle before)                           fill beat
``last_beat_after_tag``    a miss entry completes only after its   with the last beat's hold removed from
                           tag is written                          the miss table (not committed), the
                                                                   last-beat hold case of ``+test=hazards``
                                                                   failed on it, and every other run passed
``port_cached_range``      the tag stage's count of each port's    with the count's decrement at
                           quads that have left compare and are    presentation removed (not committed), it
                           not yet presented neither wraps nor     fired in ``+test=random +seed=1`` at
                           underflows, so a zero count means no    413.8 ns (port 3 at 15 quads), and the
                           older quad of the port is in the cache  new cases of ``reserved_hit`` failed
=========================  ======================================  ==========================================

With the hold removed, the ports of the last-beat hold case showed no
difference, and the line still missed once. In every cycle in which a last
beat waited, the tag stage was asking for its select bubble, so no new
lookup entered select between the early completion and the late tag write.
The assertion is therefore the check of that rule.

Figures
-------

==================================  ===================  ==============================
figure                              printed by           goal
==================================  ===================  ==============================
``FIGURE hit_quads_per_cycle``      ``hit_stream``       at least 1.0
``FIGURE peak_quads_per_cycle``     ``drain``            at least 4
``FIGURE hit_latency_cycles``       every run            at most 10
==================================  ===================  ==============================

The rate is the smaller of the one-port and four-port streams, taken as the
number of quads less one over the cycles from the first presentation to the
last. The peak is the most quads presented in one cycle in any drain round.

A quad qualifies for the latency limit when, as far as the ports show:

* every valid line had a complete fill whose credits had all returned when
  the quad was accepted, and no miss for it is seen before the quad is
  presented,
* its valid lines need at most one lookup in each tag bank and no set holds
  more than two of them,
* no two of its texels read one bank of one partition from different lines,
* no quad accepted before it and still outstanding reads a bank that it
  reads, in any partition, from another line,
* its port had nothing outstanding when it was accepted.

Every qualifying quad must be presented at most 10 cycles after it was
accepted, and the figure is the largest such time in the run. A run in which
no quad qualifies fails.

The reservation's wait (*Texture L1 cache interface*, Where requests meet)
is checked in every run by the assertion ``reserve_progress`` inside the
RTL: 64 cycles at most from a way of the reserved set held only until
grants, while a slot and, where needed, an entry are free. With the
admission hold tied off in a copy of the RTL (not committed), it fired in
the two cases of hits every eight cycles of ``reserved_ways``. Its length
is measured by ``make probe-reserve``, outside sign-off and CI: every
bench run of the design file again, with
``tests/probes/tl1_reserve_probe.sv`` as a second top that reads the
assertion's counter and prints the longest wait and the longest
reservation. ``make probe-reserve-sweep`` does the same over cases of
``+test=reserved_ways_one`` drawn by ``scripts/probe_sweep.py`` (400 with
seed 1 unless told) and also gives the holder's longest accept-to-present
time. A run that lacks the probe's line or the bench's pass, or logs an
error, fails either; with the hold tied off, 8 of the 400 cases failed.

Saturation testbench
--------------------

The counters saturate, and the model stops them at ``0xFFFFFFFF``. The
main bench cannot reach the top of a counter in a short run, so a second
testbench, ``tl1_saturation_tb`` (``tests/``), presets the counters with a
test-only deposit on their registers, which no sign-off bench may do. It
runs in the simulator on the RTL (``make check-saturation``), and on a
copy of the RTL whose counters wrap, where the runs must fail
(``make check-saturation-bad``). Its runs are:

==================  ======================================================
run                 cases
==================  ======================================================
``+test=top``       each counter preset 0 to 7 below the top takes one
                    increment of 1 to 4 (96 cases); one of bits 3 to 31
                    cleared, an increment must not saturate (29 cases);
                    the three counters hold the top under further hits,
                    misses and replays; back-to-back reads while a counter
                    climbs over the top never fall and read the top in the
                    cycle that reaches it
``+test=clears``    a clear at the top with the counter idle; a clear that
                    meets increments in every cycle, posted from six cycles
                    before to three after the increments start, at the top
                    and in the cycle that reaches it; counting after a
                    clear at the top
``+test=resets``    core resets with traffic in flight and the counters at
                    or just below the top, with reads from the release
                    until the first OKAY, which reads zero; control resets
                    alone, after which a saturated counter still reads
                    ``0xFFFFFFFF`` and a counter in mid-count goes on
==================  ======================================================

The deposit names registers of the RTL, which a netlist does not have, so
the testbench does not run on the routed netlist. There, sign-off's
equivalence of the routed netlist with the synthesized netlist and with the
RTL stands in, and the main bench runs with the saturating model.
Sign-off's mutant runs build every bench on a flattened copy of the RTL, so
the testbench is not given to sign-off as another bench either, and its
cases count for neither sign-off's coverage nor its mutants.

What is not checked
-------------------

* The round-robin order of ``req_ready`` among ports that can take a quad,
  because queue room and replays are not visible at the ports.
* Which way a miss replaces, the bank of each fill write, and whether a
  macro is enabled without a read or write. These are left to assertions in
  the RTL.
* Counter saturation and a counter clear that meets an increment, in the
  main bench. The saturation testbench checks them on the RTL only.
* A read and a write in flight at once, because the master makes one
  access at a time. Partial write strobes are used only in ``+test=control``.
* The scan ports, which are held at zero.

Surviving mutants
-----------------

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level (``signoff run ... --only mutants``). The survivors of the function
runs on the RTL of the fill beat gate are listed below with their answer;
the numbers in brackets are those of the draw in which each was first
listed (release 1.5's draw numbers the top's two older survivors 28 and
30). Four of them change no output of ``tl1_top`` for any input sequence
that the interface allows, for the reasons given, and are taken as
equivalent; the fifth, release 1.5's, is not equivalent but no bench run
tells it apart. The partition catches 29 of 30 and 19 of 20. At the top,
release 1.5's draw left 26 of 30 caught in sign-off run 91; its fourth
survivor (the tag-bank comparison of the one-lookup condition for lines 2
and 3, inverted) gets the eighth case of ``reserved_hit``, and the mutant
check with that case, run 92, caught 27 of 30 and 20 of 20, leaving the
two older survivors and release 1.5's first.

=========  ============================================  =====================================================
level      mutant                                        answer
=========  ============================================  =====================================================
partition  ``lane_load[0]`` stuck at 1 (all, 13)         Equivalent at the top's ports. The lanes of port p are
                                                         read only by the return stage, in a cycle with
                                                         ``arrive_valid[p]``. That signal and ``lane_load[p]``
                                                         come from the same grant through the same number of
                                                         registers, all reset by the core reset, so
                                                         ``arrive_valid[p]`` is high only in the cycle after
                                                         ``lane_load[p]``. Extra loads change the partition's
                                                         ``lanes`` only in cycles that nothing reads.
partition  ``wr_valid`` stuck at 1 in the slot mirror's  Equivalent at the top's ports. The slot table loads
           ``entry_load`` (control, 110)                 ``mirror_wr_slot`` and ``mirror_wr_fields`` only in
                                                         the cycles in which it sets ``mirror_wr_valid``, so
                                                         every other cycle rewrites the last entry written with
                                                         the value it already holds. Before the first write
                                                         after power-on the rewritten entry belongs to a free
                                                         slot, and a slot's entry is written when its pass
                                                         enters, before any grant reads it.
top        ``replay_multi`` stuck at 1 in                Equivalent. The mutated term is read only in a cycle
           ``replay_planned && replay_multi`` (all, 25)  in which a single-round quad is accepted. Admission
                                                         decides ``req_ready`` and ``replay_planned`` in one
                                                         step, and a planned replay excludes an offer, so the
                                                         two are never high together, and a quad is accepted
                                                         only with ``req_ready``. The term is therefore always
                                                         0.
top        reset of ``enter_valid`` lost (all, 27)       Equivalent under the interface's shortest reset of four
                                                         cycles. Compare is reset, so ``enter_valid`` falls at
                                                         the second edge of the reset instead of the first. In
                                                         that cycle its readers (admission, slot table, core
                                                         control) are in reset themselves, and the slot fields
                                                         and matrix entries that a load writes are written
                                                         again when a pass next enters that slot.
top        the enter register's term in                  Not equivalent, but not told apart by any bench run.
           ``reserve_way_long`` stuck at 0 (all, 16)     The term matters only when the holder's pass is in
                                                         compare and the enter register holds another port's
                                                         quad that waits for a fill and resolved a line of the
                                                         reserved set. That quad was compared in the cycle
                                                         before, so under the same reservation its line would
                                                         have been deferred, or hit with no wait; the case
                                                         arises only when the reservation begins in the cycle
                                                         of the holder's compare. The mutant may then raise
                                                         ``reserve_hold`` until the holder's next pass, about
                                                         four cycles without ``req_ready``, which the
                                                         interface's ``req_ready`` rule does not fix to the
                                                         cycle; the way's holder is a slot that waits, so the
                                                         next pass clears the hold. It also starts the
                                                         assertion's count up to one cycle early.
top        ``bank_used`` inverted for line 3 in tag      Killed by a new case in ``+test=hazards``: lines that
           bank 2 (control, 110)                         a quad does not look up name the tag bank of the one
                                                         that it does, while another port's miss waits to write
                                                         its tag there. The mutant lets the tag write meet the
                                                         select read, the read returns the written set's word,
                                                         and the looked-up line misses a second time.
=========  ============================================  =====================================================

Protocol models
---------------

The ordering, replay and reset rules are also checked on two Murphi models,
as given in *Texture L1 cache protocol models*. Each of their
counterexamples is listed in *Protocol model counterexamples* with the run
or assertion that covers it.

Own checks
----------

The sign-off command does not measure the targets below, so the project
checks them with its own scripts (``scripts/checks``). ``make own-checks``
runs them all and ends with the count of passed and failed checks. Each
prints one line with PASS or FAIL and its figure, and fails when an input,
a report line or a tool is missing. ``make own-checks-bad`` runs each one on
a bad input kept in ``tests/cases/checks`` and passes only if every one
fails.

=======================  =====================================================  ================================
target                   measures                                               limit
=======================  =====================================================  ================================
``check-four-state``     control outputs of ``tl1_top`` (``req_ready``,          none unknown after both resets
                         ``ret_valid``, ``miss_valid``, ``fill_credit``, the     end, no simulator error after
                         AXI ready and valid outputs) in four-state runs of      them, bench passes
                         ``idle`` and ``resets``
``check-macro-enables``  enables, reads and writes of each of the 40 macros in   no enable without a read or
                         ``full_load``, ``quarter_load`` and ``idle``, and the   write
                         highest enable rate of each macro kind in
                         ``full_load``
``check-gated-flops``    flops whose clock comes from a clock gate, in each      at least 92% at every level
                         synthesized netlist and in the block (four partitions
                         and the top)
``check-slvt``           SLVT cells among the standard cells of the last         at most 35% at every level
                         layout of each level (the synthesized netlist before
                         placement) and of the block
``check-power``          standard-cell power at TT of the three workloads        idle at most 15% and
                         over their windows                                      quarter load at most 40% of
                                                                                 full load
``check-utilization``    partition utilization (cells, taps and macros over      43% to 50% (planned 46%),
                         the core) and the channels between the partitions in    channels at most 12 um
                         the top's layout
``check-scan-shift``     a pattern shifted through every chain of each level's   6 chains in the partition, 40
                         stitched netlist with ``scan_en`` high                  at the top, every scan flop on
                                                                                 one chain
``check-flat-timing``    setup and hold WNS of the routed levels linked flat,    no negative slack
                         in ``func`` and ``shift`` at the slow and fast
                         corners
``check-ir-map``         worst static drop of each rail at 1.25 times the        at most 3%, top and partition
                         sign-off power, with a map of the top                   added
=======================  =====================================================  ================================

Simulation runs
~~~~~~~~~~~~~~~

The checks simulate the unchanged testbench on the RTL in four states and
take the signals they need from a dump of the whole design. The macros use
the models in ``tb/models``, and the clock gate cell has a behavioural model
of its own (``scripts/checks/icg_model.v``), which latches the enable while
the clock is low. The design's assertions that read the reset fire on
unknown values in the first clock edges, before the reset synchronizers have
filled. These errors are counted and listed but do not fail a check, because
they fall inside the power-on reset. Any error after both resets have ended
fails ``check-four-state``.

A data macro's read counts only when a lane takes that macro's word in the
next cycle. A tag macro's read counts when the select stage looks up its
bank. The enable rate of a macro is its enabled cycles over the cycles of the
run's window (``window_start_ns`` to ``window_end_ns``). The power
configuration's ``macro_mw`` for a macro kind is its macro power from the
section Budgets of the plan scaled by this rate, and is an estimate.

Power
~~~~~

Power is computed on the last layout of each level, with the TT Liberty, the
functional constraints and propagated clocks. A routed layout is read with
its extracted parasitics, a placed one with parasitics estimated from
placement. Activity comes from the RTL runs: every flop of the layout is
paired with its register by name and takes that register's toggle rate and
duty over the window, every clock gate takes the duty of its enable, and the
inputs take their ports' activity. The rest is propagated. Each partition
copy is computed with its own activity and added to the top's own cells.
Macro power is left out. Flops whose register is not in the dump (those of
unpacked arrays when the simulator does not dump them, and registers renamed
since the netlist was written) are propagated, and their count is printed.

Scan shift
~~~~~~~~~~

Each level's stitched netlist (the routed netlist, or the last DEF written
to Verilog) is built in Verilator with cell models read from the kit's
Liberty and the clock gate's own model, from a random start. A testbench
drives a different pseudo-random sequence into every ``scan_in`` for about
four times the mean chain length, with ``scan_en`` high and every other
input at its inactive level. A chain passes when its ``scan_out`` repeats
the sequence, inverted or not, after a fixed number of cycles, which is its
length. The lengths must add up to the number of scan flops, which shows
that every scan flop sits on exactly one chain. At the top, the partitions'
chains are shifted through the top's pins.

Flat timing and IR
~~~~~~~~~~~~~~~~~~

Flat timing links the top's routed netlist with the partition's, reads each
level's parasitics (the partition's once for every copy), and reads the
top's constraints after the parasitics, so that the port budgets count from
the built tree. It fails until both levels are routed. The IR map reads the
voltage tables of both rails from the sign-off runs of the top and the
partition. A static drop is proportional to the current, so the drop at 1.25
times the sign-off power is 1.25 times the one found, and the two levels'
drops add. The maps (``build/checks/ir/ir_VDD.png`` and ``ir_VSS.png``) show
the worst drop of each square micrometre of the top.
