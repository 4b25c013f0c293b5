Texture L1 cache interface specification
========================================

``tl1_top`` takes quads of texel requests on four ports, returns their
texels to the texture filter, sends misses to the memory side, takes fills
back and is controlled over an AXI4-Lite port. Every port is synchronous to
``clk`` except the control port, which is on ``ctrl_clk``, and the resets.
A budget in the tables below is the time that the logic outside the block
takes of the clock period, an input delay for an input and an output delay
for an output, counted from the mean clock arrival at the block's
registers. Cycle numbers count periods of the port's clock, and cycle N
ends with the rising edge that samples it.

Clocks and resets
-----------------

==============  ===  =====  =============================================================
port            dir  width  meaning
==============  ===  =====  =============================================================
``clk``         in   1      core clock, 1.111 ns
``ctrl_clk``    in   1      control clock, 2.222 ns, rising edges within 25 ps of every
                            other rising edge of ``clk``
``rst_n``       in   1      core-domain reset, active low, asynchronous assertion
``ctrl_rst_n``  in   1      control-domain reset, active low, asynchronous assertion
==============  ===  =====  =============================================================

Both clocks must run while either reset is asserted and when it is
released. A reset must stay asserted for at least four cycles of its own
clock. ``axi_bvalid`` and ``axi_rvalid`` are gated by ``ctrl_rst_n`` itself
and are low while it is asserted. ``ret_valid`` and ``miss_valid`` are not
masked while ``rst_n`` passes the synchronizer and can be high in its first
four cycles, so a shorter reset can release a neighbour while one of them
still shows a transfer from before the reset. The behaviour of each reset
is given under Resets.

Quad requests
-------------

==================  ===  =====  =====  ======  =========================================
port                dir  width  clock  budget  meaning
==================  ===  =====  =====  ======  =========================================
``req_valid``       in   4      clk    500 ps  port p offers a quad
``req_ready``       out  4      clk    500 ps  port p transfers a quad in this cycle if
                                               it is offered
``req_line_addr``   in   512    clk    500 ps  line addresses, four per port
``req_line_valid``  in   16     clk    500 ps  line valid bits, four per port
``req_texel_sel``   in   448    clk    500 ps  texel selects, 16 per port
==================  ===  =====  =====  ======  =========================================

Line l of port p is ``req_line_addr[(p*4+l)*32 +: 32]`` with valid bit
``req_line_valid[p*4+l]``. A line address names a 256-byte line, an 8x8
tile of 32-bit texels. The texel select of port p, pixel x and partition q
is ``req_texel_sel[((p*4+x)*4+q)*7 +: 7]``, where partition q holds the
texels whose tile column c and row r have c[0] = q[0] and r[0] = q[1].

====  ===========  ============================================================
bits  field        meaning
====  ===========  ============================================================
6     valid        the texel is wanted
5:4   line select  line l of the same port
3:2   j            slice row, tile row r = 2*j + q[1]
1:0   i            slice column, tile column c = 2*i + q[0]
====  ===========  ============================================================

A quad is transferred in a cycle in which ``req_valid[p]`` and
``req_ready[p]`` are both high. Only the payload of that cycle counts, and
the source need not hold ``req_valid`` or the payload stable before it. Any
combination of valid lines and texel selects is legal, including a quad
with no valid line or no valid texel. Two valid lines of one quad may have
the same address. A valid line that no texel selects is still looked up and
can cause a miss.

``req_ready`` is a register output, and at most one of its bits is high in
a cycle. ``req_ready[p]`` is high in cycle t only if ``req_valid[p]`` was
high in cycle t-1, port p is enabled, and the block can take a quad from
port p. Among the ports that meet these conditions, it goes to the next one
in round-robin order after the port that last received it. A port that is
the only valid one therefore receives it in every cycle in which the block
can take a quad. The block takes no quad during a core reset and the tag
clear after it, during an invalidate, from a port whose queue is full or
whose earlier quad is being retried, while no slot is free counting the
quads already in the tag stage, or while the holder of a reservation is
retried ahead of the other ports (Where requests meet). Extra select
cycles of a quad that needs more than one lookup in a tag bank, a retried
quad and a delayed tag write also take cycles in which no port receives
``req_ready``. A bit of
``req_ready`` can be high while the port's ``req_valid`` is low, and no
transfer happens then.

Texel returns
-------------

=============  ===  =====  =====  ======  ============================================
port           dir  width  clock  budget  meaning
=============  ===  =====  =====  ======  ============================================
``ret_valid``  out  4      clk    450 ps  port p presents a quad in this cycle
``ret_texel``  out  2048   clk    450 ps  16 texels per port
=============  ===  =====  =====  ======  ============================================

The texel of port p, pixel x and partition q is
``ret_texel[((p*4+x)*4+q)*32 +: 32]``, at the same index as its select. For
a select {valid, l, j, i} whose valid bit is set and whose line l is valid,
it equals bits ``q*128 + i*32 +: 32`` of beat j of the fill of line l. In
every other case it is zero. The fill is the one for the miss that brought
the line into the cache, which was sent after the last invalidate or core
reset that ended before the quad was accepted. A quad served in several
passes can take the texels of one line from different fills of that line,
each of which meets this rule.

Every accepted quad is presented exactly once, in one cycle, with
``ret_valid[p]`` high for that cycle. The quads of one port are presented
in the order in which they were accepted. The ports are independent, so
their relative order is free, and up to four quads are presented in one
cycle. There is no ready, and the texture filter must take every return.
The bits of ``ret_texel`` that belong to port p are defined only in a cycle
in which ``ret_valid[p]`` is high. A quad accepted in cycle 0 is presented
no earlier than cycle 9. The latency limit and the quads that it applies to
are given in *Texture L1 cache plan*, section Pipeline.

Miss requests
-------------

==================  ===  =====  =====  ======  ==========================================
port                dir  width  clock  budget  meaning
==================  ===  =====  =====  ======  ==========================================
``miss_valid``      out  1      clk    610 ps  a miss request is offered
``miss_ready``      in   1      clk    610 ps  the miss sink takes it
``miss_line_addr``  out  32     clk    610 ps  line address of the miss
==================  ===  =====  =====  ======  ==========================================

``miss_valid`` and ``miss_line_addr`` are register outputs and do not
depend on ``miss_ready`` in the same cycle. Once ``miss_valid`` is high, it
stays high with the same address until a cycle in which ``miss_ready`` is
high, unless a core reset intervenes. After each handshake ``miss_valid`` is
low for at least one cycle, so the port carries at most one miss every two
cycles, which is more than the fills can follow. The sink may hold
``miss_ready`` low for any time. Misses are sent in the order in which they
were allocated, and the misses that one pass of a quad allocates are
allocated in the order of its lines.

A miss is outstanding from its handshake until the fourth beat of its fill
has been transferred. At most 16 misses are outstanding, and no two of them
name the same line. A later miss for a line is sent only after the line has
been evicted, which needs its earlier fill to be complete.

Fills
-----

===============  ===  =====  =====  ======  =============================================
port             dir  width  clock  budget  meaning
===============  ===  =====  =====  ======  =============================================
``fill_valid``   in   1      clk    610 ps  a fill beat is on ``fill_data``
``fill_data``    in   512    clk    610 ps  one beat, two tile rows of a line
``fill_credit``  out  1      clk    610 ps  one buffer entry has been freed
===============  ===  =====  =====  ======  =============================================

A line is filled in four beats, k = 0 to 3, in that order, and the beats of
different lines do not interleave. Lines are filled in the order of their
miss handshakes. Beats may have gaps between them. In beat k, bits
``q*128 + i*32 +: 32`` of ``fill_data`` hold the texel at tile column
2*i + q[0] and row 2*k + q[1].

The fill source keeps a credit count, which is zero after a core reset.
Every cycle with ``fill_credit`` high adds one, and every cycle with
``fill_valid`` high takes one. ``fill_valid`` may be high only in a cycle
that starts with a count above zero, so a credit pulse can be used from the
next cycle on. After each core reset the block issues eight credits in
eight consecutive cycles once the tag clear has ended, and afterwards one
credit for every beat that it has written into its banks.

Control port
------------

The control port is an AXI4-Lite slave without the PROT signals, with
``axi_`` before each standard name. Every signal is on ``ctrl_clk`` with a
budget of 1,100 ps.

===================  ===  =====  ==========================================
port                 dir  width  meaning
===================  ===  =====  ==========================================
``axi_awvalid``      in   1      write address valid
``axi_awready``      out  1      write address ready
``axi_awaddr``       in   12     write address
``axi_wvalid``       in   1      write data valid
``axi_wready``       out  1      write data ready
``axi_wdata``        in   32     write data
``axi_wstrb``        in   4      write strobes, bit 0 only
``axi_bvalid``       out  1      write response valid
``axi_bready``       in   1      write response ready
``axi_bresp``        out  2      write response
``axi_arvalid``      in   1      read address valid
``axi_arready``      out  1      read address ready
``axi_araddr``       in   12     read address
``axi_rvalid``       out  1      read data valid
``axi_rready``       in   1      read data ready
``axi_rdata``        out  32     read data
``axi_rresp``        out  2      read response
===================  ===  =====  ==========================================

Addresses are decoded on bits 11:2, and bits 1:0 are ignored. The fields
of ``PORT_ENABLE`` and ``INVALIDATE`` lie in byte 0, so a write to either
takes effect only when ``axi_wstrb[0]`` is high. Bits 3:1 of the strobe and
bits 31:4 of ``axi_wdata`` are ignored. A write with ``axi_wstrb[0]`` low is
answered as any other write to its address. A counter is cleared by any
write, whatever the strobe holds. A write's address
and data may arrive in either order or together, and the write is carried
out once both have been taken. The slave takes one write and one read at a
time, so it takes no new write address or data until the response of the
previous write has been accepted, and no new read address until the
previous read data has been accepted. The write is carried out in the cycle
after its last part is taken, and the response is presented in the cycle
after that. The read data is presented in the
cycle after the read address is taken, from a registered multiplexer. The
response is OKAY (``2'b00``) or SLVERR (``2'b10``), and read data is zero
with SLVERR.

Scan
----

============  ===  =====  =========  ===================  ============================
port          dir  width  clock      budget               meaning
============  ===  =====  =========  ===================  ============================
``scan_en``   in   1      clk        222 ps, 3.0 ns in    shift enable, 0 in
                                     shift                functional use
``scan_in``   in   40     per chain  222 ps, 3.0 ns in    chain inputs
                                     shift
``scan_out``  out  40     per chain  222 ps, 3.0 ns in    chain outputs
                                     shift
============  ===  =====  =========  ===================  ============================

Bits ``6*q +: 6`` are the chains of partition q, bits 38 to 24 the top's
core-domain chains on ``clk``, and bit 39 the top's control-domain chain on
``ctrl_clk``. A chain uses the same bit of ``scan_in`` and ``scan_out``. In
shift both clocks run at 10 ns. In the RTL ``scan_out`` is zero and
``scan_in`` is unused, and the chains exist only in the stitched netlist.

Control registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 8 48

   * - offset
     - register
     - bits
     - access
     - reset
     - meaning
   * - ``0x000``
     - ``PORT_ENABLE``
     - 3:0
     - RW
     - ``0xF``
     - bit p enables request port p
   * - ``0x004``
     - ``INVALIDATE``
     - 0
     - RW
     - live
     - writing 1 starts an invalidate, reads 1 while one is pending or running
   * - ``0x008``
     - ``STATUS``
     - 0
     - RO
     - live
     - invalidate pending or running
   * - ``0x008``
     - ``STATUS``
     - 1
     - RO
     - live
     - core domain in reset
   * - ``0x010``
     - ``HIT_COUNT``
     - 31:0
     - RW
     - 0
     - valid lines of accepted quads that allocated no miss, cleared by any
       write
   * - ``0x014``
     - ``MISS_COUNT``
     - 31:0
     - RW
     - 0
     - valid lines of accepted quads that allocated a miss, cleared by any
       write
   * - ``0x018``
     - ``REPLAY_COUNT``
     - 31:0
     - RW
     - 0
     - eligible slots that were not granted, cleared by any write

Bits that no field names read as zero, and writing them has no effect.
Every other offset is unmapped.

=======================  =======================  =====================================
register                 core domain running      core domain in reset
=======================  =======================  =====================================
``PORT_ENABLE``          OKAY                     OKAY
``STATUS``               OKAY, writes ignored     OKAY, writes ignored
``INVALIDATE``           OKAY                     SLVERR, no effect
counters                 OKAY                     SLVERR, no effect
unmapped                 SLVERR, no effect        SLVERR, no effect
=======================  =======================  =====================================

The core domain counts as in reset for a read when ``STATUS`` bit 1 is set
in the cycle in which its address is taken, and for a write when bit 1 is
set in the cycle after its last part is taken, in which the write is
carried out. Bit 1 is set from no later than the fourth rising edge of
``ctrl_clk`` after ``rst_n`` is asserted until the tag clear after the
release has ended, and it has fallen by the first ``fill_credit`` pulse
after the reset. ``INVALIDATE`` and ``STATUS`` show live core state and have
no reset value of their own. ``PORT_ENABLE`` returns to ``0xF`` on a control
reset and keeps its value through a core reset.

PORT_ENABLE
~~~~~~~~~~~

A port whose bit is cleared gives no ``req_ready`` from the third core
cycle after the write response is accepted, and the quads that it accepted
before are all presented. A port whose bit is set counts as enabled for
``req_ready`` no later than the third core cycle after the write response
is accepted.

INVALIDATE
~~~~~~~~~~

Writing 1 to bit 0 starts an invalidate, and writing 0 has no effect. From
the third core cycle after the write response is accepted, no port gets
``req_ready`` until the invalidate ends. The quads accepted before are all
presented, and every miss sent before is filled, which needs the fill
source to go on delivering. The valid bits of all 512 lines are cleared in
64 core cycles, starting once every quad accepted before has been granted
and every miss sent before is filled, and acceptance then resumes. Bit 0 reads 1 in every
read whose address is taken after the write response and before the clear
ends. A quad accepted from the third core cycle after the write response
is accepted is served only from lines whose misses were sent after the
write's last part was taken. A write of 1 while bit 0 reads 1 is
absorbed into the running invalidate. An invalidate answered OKAY is still
dropped when a core reset reaches the core domain before it does, which can
happen when ``rst_n`` falls shortly before the write's address is taken and
``STATUS`` bit 1 is not yet set. The reset clears every line itself, so no
line is served afterwards from a fill sent before the write.

Counters
~~~~~~~~

Each valid line of an accepted quad counts once over all passes of its
quad, in ``HIT_COUNT`` or in ``MISS_COUNT``, in the pass of the tag stage
that resolves it and takes its last texel. It counts as a miss if any pass
allocated a miss for it, and otherwise as a hit, which includes a line that
waits on a miss already outstanding and a line that repeats an earlier line
of its quad. ``REPLAY_COUNT`` counts, in every core cycle, each slot that was
eligible for a grant and was not granted, whether it lost to an older slot
or to a fill write, so it grows by at most four per cycle.

The counters are 32 bits wide, sit in the core domain and are cleared by a
core reset. A counter saturates at ``0xFFFFFFFF``. An increment that would
carry it past that value leaves it at ``0xFFFFFFFF``, and it holds that
value under further increments until a write or a core reset clears it. A
profiling read that comes late therefore shows that the count overflowed
instead of a small number. A read returns the value held in the core cycle
that ends with the rising edge at which its address is taken. A write of
any value clears the counter at one core clock edge between the later of
the write's address and data handshakes and the second core cycle after its
response is accepted. The
increment of that cycle is dropped, so the counter then holds only the
events of later cycles. A read whose address is taken after the response
never includes an event from before the write's handshake.

Resets
------

Each domain can be reset alone. The table gives what the ports do from the
assertion of each reset until it has ended. Edges are rising edges of the
domain's own clock, counted from the assertion of its reset, and an output
that is low from edge N is low in the cycle that ends with edge N and in
every later cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - interface
     - core reset (``rst_n``)
     - control reset (``ctrl_rst_n``)
   * - quad requests
     - ``req_ready`` is low from the third edge until the tag clear after
       the release has ended, which is at least 64 core cycles after
       ``rst_n`` rises. Quads in the ingress queues are discarded.
     - Not affected, but ``PORT_ENABLE`` returns to ``0xF``, so every port
       is enabled again.
   * - texel returns
     - ``ret_valid`` is low from the fifth edge. A quad accepted before the
       reset is never presented after that.
     - Not affected.
   * - miss requests
     - ``miss_valid`` is low from the fifth edge. Misses not yet taken are
       discarded.
     - Not affected.
   * - fills
     - ``fill_credit`` is low from the third edge. Beats sent before are
       discarded, and eight credits are issued after the tag clear.
     - Not affected.
   * - control port
     - Answers, as the register table gives. A request that reaches the
       core domain while it is in reset is dropped.
     - ``axi_bvalid`` and ``axi_rvalid`` are low while ``ctrl_rst_n`` is
       low. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low
       from the third edge and rise within eight control cycles after
       ``ctrl_rst_n`` rises. Address and data already taken are discarded
       and get no response. A write whose response was not accepted before
       the reset may or may not have taken effect.
   * - core state
     - Slots, miss table, fill buffers and counters are emptied, a running
       invalidate ends, and all 512 lines are cleared in 64 cycles after
       the release.
     - Keeps running. An invalidate in progress completes, and
       ``INVALIDATE`` still reads 1 until it ends.

No port accepts a transfer while the logic behind it is in reset. Each
reset synchronizer drops the ready outputs of its domain one cycle before
it resets the logic behind them, and the readies rise only after that logic
has set them again.

The block's neighbours must be reset with the domain that they talk to,
because a reset of one domain discards transfers that the other side would
otherwise pair with later ones:

* The request sources and the texture filter are reset with the core
  domain. Returns carry no identifier, so a filter that still expected the
  discarded quads would take the texels of later quads for them.
* The fill source and the miss sink are reset with the core domain. Their
  credit count and the list of outstanding misses start again from zero.
* The AXI master is reset with the control domain and drops any transfer in
  progress. A master that kept ``axi_wvalid`` high across the reset would
  have its data taken as the data of its next write address, and would
  never get the response of the discarded write.

A transfer offered in the first cycle after a reset ends is held until the
ready rises and is then carried out normally. The first quad after a core
reset misses on every line, and the first control access after a control
reset sees ``PORT_ENABLE`` at ``0xF``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Quads of two ports need one line.
     - Both return the line's texels. If the line is absent, one miss is
       sent and the quad looked up second waits on it, so one lookup counts
       as a miss and the other as a hit. The order of the two returns is
       free.
   * - Two valid lines of one quad have the same address.
     - The later line takes the result of the earlier one. There is one
       lookup and at most one miss, and the later line counts as a hit.
   * - A quad hits a line whose fill is still outstanding.
     - The quad waits for that fill and returns its data. No second miss is
       sent, the line counts as a hit, and the latency limit does not
       apply.
   * - A line misses in a set whose two ways are both held by slots,
       outstanding misses or quads in the tag stage.
     - The line is deferred and its quad retried until a way is released.
       The miss is sent and counted then. Later quads of the same port are
       presented after it, and quads of other ports pass it unless the
       reservation below holds them back.
   * - A line misses while every miss table entry is in use.
     - As for a set with no free way: the line is deferred and its quad
       retried until an entry is freed.
   * - A quad's line has been deferred, and other quads keep its set's ways
       or the miss table's entries in use.
     - One port at a time, in round-robin order among the ports whose last
       pass left a line deferred, holds a reservation for its first
       deferred line. Lines of other ports' quads in that line's set are
       then deferred as well, except that they hit when their quad finds
       no older quad of its port in the cache, has taken no slot in an
       earlier pass, hits every valid line on a fill that has been
       completely written, needs at most one lookup in each tag bank and
       needs one row of each bank. Every quad that the latency limit
       covers is such a quad. Such a quad is served as without the
       reservation and holds the set's ways only until its slot is
       granted. Once the holder has lacked a miss table entry, every miss
       of another port is deferred. If the holder is retried and finds no
       free way while a way of its set is held by no outstanding miss and
       only by slots ready to be granted, the block takes no quad and
       retries no quad of another port until the holder's next retry. The
       reserved line is resolved no later than 64 cycles after a way of its
       set is held by no outstanding miss, and by no slot or quad in the
       enter stage that waits for a fill or for an older quad of its port,
       while a slot is free and, where it lacked an entry, an entry is
       free. Other ports cannot keep this from arising: their lines in the
       set allocate nothing, and their quads that hit there wait neither
       for a fill nor for an older quad of their port. The reservation
       then passes on.
   * - A fill write and a read need the same bank in one cycle.
     - The fill write goes first and the read is retried in the next cycle,
       counting one replay. A slot that has lost once to a fill write does
       not lose to one again.
   * - Two quads need one bank of one partition at different rows.
     - The older eligible slot is granted first and the other slot later,
       counting one replay for each cycle that it waits.
   * - A quad needs two rows of one bank, or more lines of one set than
       there are ways.
     - The quad is served in several passes, which are merged and presented
       once, in port order. The latency limit does not apply.
   * - A quad has no valid line, or no valid texel.
     - It is presented once, in port order, with zero in every texel that
       no valid line supplies.
   * - AXI write address and data arrive in either order.
     - Both orders, and the two together, give the same write.
   * - A read and a write of one register are in progress at once.
     - A read whose address is taken before the write response is accepted
       returns the old or the new value. A read whose address is taken
       after it returns the new value, subject to the rules of the live
       registers above.
   * - An access arrives during a reset.
     - As given under Resets and in the register table.
   * - An invalidate is written while quads are in flight or offered.
     - As given under INVALIDATE. Quads accepted before are served
       normally, and later ones wait until the clear has ended.
   * - A port is disabled while its quads are in flight.
     - Its accepted quads complete and are presented, as given under
       PORT_ENABLE.
   * - An increment meets a counter at or near ``0xFFFFFFFF``.
     - The counter stops at ``0xFFFFFFFF``, whether the increment is of one
       event or of four, and stays there under later increments.
   * - A clear meets an increment, with the counter at ``0xFFFFFFFF`` or
       in the cycle in which it reaches it.
     - The clear takes effect and the increment of its cycle is dropped, as
       at any other value. The counter then holds only the events of later
       cycles.
   * - A read is taken in the cycle in which a counter reaches
       ``0xFFFFFFFF``.
     - The read returns the value before that cycle or ``0xFFFFFFFF``, all
       32 bits from one core cycle.
   * - A reset arrives while a counter is at ``0xFFFFFFFF``.
     - A core reset clears the counter. A control reset alone leaves it at
       ``0xFFFFFFFF``.

Protocol errors
---------------

The outcome is undefined when ``fill_valid`` is high without a credit, when
a beat arrives for which no miss is outstanding, when ``scan_en`` is high in
functional operation, and when a reset is shorter than four cycles of its
clock.
