Texture L1 cache protocol models
================================

Two Murphi models check the rules by which the cache and its neighbours
exchange quads, misses, fills and control accesses, and by which the hub's
pipeline reads and writes its own tables. Both are written at the smallest
size at which requests collide and are checked with Rumur. The message model
(``formal/tl1_messages.m``) sees the block at its ports through resets of
either domain. The pipeline model (``formal/tl1_pipeline.m``) steps the hub
and one partition cycle by cycle with every table that the
*Texture L1 cache microarchitecture* gives them. A message or state that a
unit does not expect is an assertion failure in both.

Each model has a constant ``fault``. Value 0 is the design, and every other
value restores one broken rule, so that each property is seen to fail once.

Message model
-------------

The block is modelled as the neighbours see it. The hub holds each accepted
quad until its miss, if it has one, has been filled, and presents the oldest
quad of each port once that quad is ready. Tags and texel data are not
modelled. The neighbours (request sources, texture filter, miss sink and fill
source on ``rst_n``, the AXI master on ``ctrl_rst_n``) drop their state while
their reset pin is asserted, which is earlier than the block, whose
synchronizers add two edges. A request source holds its quad until it is
taken, and whether the quad misses is chosen when it is accepted. The
control clock has a rising edge on every other core edge.

=================================  ===========  ====================
item                               model        design
=================================  ===========  ====================
request ports                      2            4
quads held by the hub              2            8 slots, 12 queue
                                                entries
miss table entries                 2            16
fill buffer entries and credits    2            8
beats per line                     2            4
tag clear                          1 cycle      64 cycles
credit pulse after a fill write    3 cycles     3 cycles
shortest reset                     4 cycles     4 cycles
=================================  ===========  ====================

The reset synchronizers are modelled as in the RTL: ``hold`` two edges after
the pin and ``reset`` one edge later. Only the ready outputs (``req_ready``,
``fill_credit``, ``axi_awready``, ``axi_wready``, ``axi_arready``) are masked
by ``hold``. ``ret_valid`` and ``miss_valid`` fall only when the logic
behind them is reset. ``axi_bvalid`` and ``axi_rvalid`` are gated by
``ctrl_rst_n`` in the RTL; the model's master ignores them while its reset
is asserted, which is the same to it.

The control master makes one access at a time, chosen freely in every
control cycle: a ``PORT_ENABLE`` write that clears or sets the bit of port
0, a ``STATUS`` read, or an ``INVALIDATE`` write with address and data
together, address first or data first. Unmapped addresses and the counters
are left out, because their answers depend only on the register decode and
on the core reset state, which the ``INVALIDATE`` write already covers. The
testbench checks them in ``+test=control`` and ``+test=resets``.

Pipeline model
--------------

The pipeline model holds admission with its ingress queues and replays,
select, compare with the victim bits and the bypass of tags not yet written,
enter, the slots with their conflict and age matrices, the arbiter with the
fill write choice and the fill bar, the slot mirror, the miss table, the fill
buffer, the banks and the return merge. Each of them follows its rule in the
microarchitecture manual, cycle by cycle. Cycles 7 to 9 only delay the read
data, so a quad is presented in the cycle in which the partition reads the
mirror.

=================================  ===========  ====================
item                               model        design
=================================  ===========  ====================
request ports                      2            4
slots                              3            8
ingress queue entries per port     3            3
quads requested or outstanding     2            unbounded
miss table entries                 2            16
fill buffer entries and credits    2            8
tag banks, sets, ways              1, 1, 2      4, 64, 2
line addresses                     3            2^32
beats per line                     2            4
partitions, banks per partition    1, 2         4, 4
=================================  ===========  ====================

With one set, a line's row in a bank is its way. Texel t of a quad reads
line t / 2 in bank t mod 2, and bank k takes beat k of every fill. A quad is
one of two kinds: two texels of one line in both banks, or one texel of each
of two lines in bank 0. Two lines of one set always lie in different ways,
so a quad of the second kind meets a row conflict in its own bank and is
always split into two passes. The three line addresses form a Murphi
scalarset, so states that differ only by a renaming of the lines are checked
once.

Two counts of the RTL are replaced by free choices, which allow every timing
that the counts allow and more. A tag write waits for a cycle without a
select read, and a select bubble may be asked in any cycle while a tag write
is pending, instead of after four cycles. A replay may be forced ahead of a
new quad in any cycle while a port replays, instead of once every eight
cycles. The miss sink takes every miss at once, because its back-pressure is
covered by the message model.

Left out of the pipeline model are the quads with no valid line, the quads
that need more lines of a set than there are ways, quads that need more than
one lookup in a tag bank, invalidate, resets, port enables, the counters, and
the reservation of a deferred line with its deferral of other ports' lines
in the reserved set and its admission hold. The reservation is exercised
instead by the bench run ``reserved_hit,reserved_ways,starvation`` and
checked by the assertion ``reserve_progress``, neither of which explores
every state as the models do.
The limit of two quads requested or outstanding means that no port fills its
ingress queue, so the queue's depth of three is not checked. At this size a
tag write always finds a cycle without a select read before the last beat
of its line is offered, so the rule that holds a last beat until its tag has
been written is never exercised, and a variant without it passes. A directed
testbench case covers that rule instead, as *Protocol model counterexamples*
gives.

Properties
----------

=============  ===============================================================
property       checked as
=============  ===============================================================
ownership      A fill beat is never written into a line slot that an occupied
               slot, the quad in enter or the quad in compare reads for
               another line, unless that reference waits on the fill. A fill
               buffer entry is not overwritten before its beat is written. A
               miss table entry is not reused while it is valid, and a wait
               bit always names a valid entry. A granted slot reads the mirror
               entry of its own quad. No transfer is taken by a port whose
               logic is in reset. The fill source never holds more credits
               than there are buffer entries.
data           Every texel of a presented quad carries the line that it asked
               for, is carried by exactly one slot, and comes from a line slot
               that has been filled. A texel that was not asked for is not
               presented.
order          The quads of a port are presented once each, in acceptance
               order, and the slots of two quads are never merged. Misses
               leave, and fills arrive, in allocation order. A quad leaves its
               ingress queue in order. Every write response and read data
               answers an access of the master.
deadlock       From every reachable state, once requests are withdrawn and
               resets and new accesses stop, and the neighbours answer as
               early as the protocol lets them, every accepted quad is
               presented, every miss is filled and every access is answered
               within a fixed number of cycles (48 in the message model, 32 in
               the pipeline model).
=============  ===============================================================

The deadlock check runs the whole drain inside one rule and then restores
the state, so it adds no states to the search. Its environment is
deterministic, so it finds livelocks as well as deadlocks.

Running
-------

``make model`` in the repository root translates, compiles and runs both
models with fault 0 and fails when either reports an error or has no result
within 300 s. ``make -C formal faults`` runs every broken variant and fails
unless each one reports an error. The Debian package ``rumur`` provides the
translator, and the verifiers are compiled with ``cc -O2 -mcx16`` and run on
four threads (``MODEL_THREADS``). Generated C, binaries and logs, with the
counterexample traces, go to ``build/models``.

Results
-------

The figures below are from ``make model`` with Rumur 2025.02.02 on four
threads. The seconds are the verifier's run alone; translating and compiling
each model takes about another minute and a half.

==============  ==========  ============  =======
model           states      rules fired   seconds
==============  ==========  ============  =======
tl1_messages    2,282,104   14,951,398    144
tl1_pipeline    907,148     3,286,388     130
==============  ==========  ============  =======

Neither model found a fault in the design. The first drafts were larger.
The message model, with a tag clear of two cycles, a longer credit delay and
also unmapped writes and counter reads, explored 4,025,628 states in 441 s.
The pipeline model, with three quads and counters for the replay and the tag
write bubble, had explored 5.7 million states after 174 s with its queue
still growing. Both were cut to the sizes above.

Findings and decisions
----------------------

These points were settled while the models were written and run. Each one
that is specification is also stated in the interface specification or the
microarchitecture manual.

* Only the ready outputs are masked by the synchronizer's ``hold``.
  ``ret_valid`` and ``miss_valid`` stay valid until their registers are
  reset and can be high in the first four cycles of a core reset, while
  ``axi_bvalid`` and ``axi_rvalid`` are gated by ``ctrl_rst_n`` and are low
  for the whole control reset, as AXI asks of a slave. The draft of the
  message model masked the core valids with ``hold`` as well, and was
  corrected to the RTL. This is safe only because the neighbours are reset
  with the domain and every reset lasts at least four cycles. With a reset
  of three cycles the miss sink, already out of reset, takes a miss that
  the block is discarding and later sends a fill for it (message fault 1).
  The interface specification, section Clocks and resets, and the
  microarchitecture manual, section Resets, say so.
* An ``INVALIDATE`` write answered OKAY is dropped when ``rst_n`` falls
  shortly before its address is taken, because the control domain still
  sees the core domain running while the request reaches it in reset
  (message fault 3, which asserts the opposite). This is accepted, because
  the core reset clears every line itself, and the interface specification,
  section INVALIDATE, now says so.
* Because the neighbours are reset with their domain, the model never
  offers a transfer to a port whose logic is in reset, so a ready masked by
  ``reset`` instead of ``hold`` passes it as well. The early masking
  protects neighbours whose own reset synchronizer is slower than the
  block's, which the model does not represent. ``+test=resets`` checks it.
* A request may be withdrawn before it is taken, as the request port
  allows. The pipeline model needs this to accept a quad of a port in the
  cycle in which compare sends back the previous quad of that port
  (DR22) with only two quads in flight.
* The deadlock check withdraws every request rather than let the drain
  accept one, because the model chooses a quad's lines when it is accepted.

Broken variants
---------------

``make -C formal faults`` runs each variant below. Every one of them
reports the error given, and each counterexample is listed with the test
that covers it in *Protocol model counterexamples*.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - model, fault
     - rule restored
     - error reported
   * - messages 1
     - resets of three cycles instead of four
     - miss request sent while the core logic is in reset
   * - messages 2
     - the fill source keeps its credits through a core reset
     - fill credits exceed the fill buffer
   * - messages 3
     - an invalidate answered OKAY must take effect (the literal reading)
     - invalidate answered OKAY and dropped
   * - messages 4
     - admission ignores ``PORT_ENABLE``
     - quad accepted after its port was disabled
   * - pipeline 1
     - mirror written in the enter cycle (DR1)
     - grant reads the mirror entry of another quad
   * - pipeline 2
     - last-beat wait clear misses the quads in compare and enter (DR2)
     - quads still outstanding 32 cycles after requests stop
   * - pipeline 3
     - replacement ignores the quad in enter and the hits of the quad in
       compare (DR3)
     - line slot refilled under an occupied slot
   * - pipeline 4
     - a slot is held back only by an older ready slot of its port
     - texel missing from a presented quad
   * - pipeline 5
     - a quad accepted while compare sends back its port's quad enters
       select (DR22)
     - quad leaves its ingress queue out of order
   * - pipeline 6
     - a planned replay is not counted as a quad in flight (DR23)
     - a pass enters with no free slot
   * - pipeline 7
     - enter takes a slot released by the grant of the same cycle
     - grant reads the mirror entry of another quad
