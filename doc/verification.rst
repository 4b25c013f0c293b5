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

=========================  =================================================================
plusargs                   content
=========================  =================================================================
``+test=full_load``        All four ports read a 2x2 block of lines that moves one line every
                           16 quads, while the last port touches the block two moves ahead,
                           so fills stream throughout (about 3,000 quads). Power workload.
``+test=quarter_load``     The same walk on port 0 at one quad every four cycles.
``+test=idle``             2,000 cycles with no requests between short bursts of hits.
``+test=hit_stream``       256 conflict-free hits on port 0, then 256 over the four ports in
                           turn, each measured for its rate. Then isolated hits on port 0
                           while one and then three other ports stream (DR4).
``+test=drain``            Three rounds of twelve quads of all ports that wait on the lines
                           of a fresh block with fills held, then released together. Then
                           every slot held by a waiting quad while a hit is offered (DR4,
                           DR23).
``+test=random +seed=1``   Random quads over few sets and many tags (deferrals, evictions,
                           split quads, repeated lines, quads with no valid line or texel)
                           and bilinear quads with conflicts, with random fill latency and
                           gaps, miss back-pressure, withdrawn requests, a busy control port
                           with port enables and invalidates.
``+test=random +seed=2``   As seed 1, with a sweep over 540 lines, more than the cache holds.
``+test=resets``           Eight core resets and eight control resets, each alone, asserted
                           and released at phases swept over the clock period while every
                           port is busy, a control reset during an invalidate (DR7, DR13,
                           DR17).
``+test=control``          Register reset values, write orders, unmapped addresses, exact
                           counters, port enables (DR20), invalidates with quads offered and
                           an invalidate written in the cycles around an acceptance (DR15).
``+test=hazards``          Directed cases DR2, DR3 (both cases), DR5, DR6, DR14 (one and two
                           ports), DR16, DR21 and DR22.
=========================  =================================================================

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

The counters are compared with the model while no set has met more than two
lines since the last reset or invalidate, because each distinct line then
misses once and hits on every later lookup. ``REPLAY_COUNT`` is checked at 0
after one-port hits and at 1 after two waiting quads that conflict in one
bank become ready together. A run fails on any check, on a run longer than
40,000 cycles, or when work waits and nothing is presented for 3,000 cycles.
It prints its first 20 errors, or as many as ``+error_limit`` gives.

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

What is not checked
-------------------

* The round-robin order of ``req_ready`` among ports that can take a quad,
  because queue room and replays are not visible at the ports.
* Which way a miss replaces, the bank of each fill write, and whether a
  macro is enabled without a read or write. These are left to assertions in
  the RTL.
* Counter wrap and a counter clear that meets an increment.
* A read and a write in flight at once, because the master makes one
  access at a time. ``axi_wstrb``, which the design ignores, is always all
  ones.
* The scan ports, which are held at zero.
