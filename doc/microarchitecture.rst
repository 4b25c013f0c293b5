Texture L1 cache microarchitecture
==================================

This manual gives the unit partitioning, the signals between units and the
rules that each unit implements. The block plan in the Plan document gives
the external view, the floorplan and the budgets. Where this manual refines
the plan, the refinement is listed in the last section.

Cycle numbers count from the accept cycle of a quad (cycle 0). Cycle N ends
with the clock edge that registers its results. All logic is clocked by the
rising edge. Every register uses a synchronous reset, or none.

Units
-----

==========================  ===========================================================
module                      function
==========================  ===========================================================
``tl1_top``                 top level: hub, return stage, four partitions, control port
``tl1_reset_sync``          reset synchronizer with an early hold output
``tl1_clock_gate``          wrapper of ICGx1_ASAP7_75t_R
``tl1_tag_sram``            wrapper of fakeram7_64x28
``tl1_data_sram``           wrapper of fakeram_256x128
``tl1_admit``               req_ready, ingress queues, replay issue, select schedule
``tl1_tag_stage``           select, tag SRAMs, compare, victim bits, enter register, tag writes
``tl1_miss_table``          16-entry miss table, miss port, fill tracking, credits
``tl1_slot_table``          slots, conflict and age matrices, arbiter, fill write choice
``tl1_return_stage``        merging of slot lanes and the ret_* outputs
``tl1_core_ctrl``           core-domain counters, invalidate, tag clear after reset
``tl1_ctrl_regs``           AXI4-Lite slave and control registers (ctrl_clk)
``tl1_bank_group``          partition: slot mirror, fill buffer, banks, crossbar, lanes
==========================  ===========================================================

The partition may be divided into further modules (``tl1_slot_mirror``,
``tl1_fill_buffer``, ``tl1_texel_xbar``) by its author.

Common encodings
----------------

A line slot is ``{bank[1:0], set[5:0], way}`` (9 bits), where ``bank`` is
``line_addr[1:0]`` and ``set`` is ``line_addr[7:2]``. The tag is
``line_addr[31:8]``. A tag SRAM word is ``{3'b000, valid, tag[23:0]}``.

A texel field names one texel that a slot reads in one partition. It is 14
bits, packed as ``{valid, bank[1:0], macro, row[7:0], word[1:0]}`` with valid
in bit 13. For the texel select ``{valid, line_sel[1:0], j[1:0], i[1:0]}`` of
a line whose slot is ``{b, s, w}``:

* bank = ``{j[1], b[0]}``
* macro = ``j[0]``
* row = ``{s, w, b[1]}``
* word = ``i``

A slot's partition fields for partition q are the four texel fields of
pixels 0 to 3, pixel x at bits ``x*14 +: 14`` (56 bits). Texel (x, q) of a
quad has the index ``x*4+q`` in 16-bit texel masks.

The lanes of a partition are 16 words of 32 bits: port p, pixel x at bits
``(p*4+x)*32 +: 32`` of the 512-bit lane vector.

Partition interface
-------------------

``tl1_bank_group`` has these ports. The hub drives every input from a
register (fill_wr_expected through one inverter), and the partition
registers every input except the mirror write port, which writes the mirror
directly at the end of cycle 4.

=====================  =====  =====  ==================================================
port                   dir    bits   use
=====================  =====  =====  ==================================================
clk                    in     1      core clock
rst                    in     1      synchronous reset, active high, from the top
mirror_wr_valid        in     1      write a slot's fields into the mirror
mirror_wr_slot         in     3      slot index
mirror_wr_fields       in     56     the partition fields of that slot
grant_valid            in     4      per port: a slot of this port was granted
grant_slot             in     12     per port: the granted slot, port p at 3*p
fill_wr_valid          in     1      write a buffered beat into one macro
fill_wr_entry          in     3      fill buffer entry
fill_wr_bank           in     2      bank
fill_wr_macro          in     1      macro of the bank
fill_wr_row            in     8      row
fill_wr_expected       in     1      a fill beat can arrive from the next cycle on
fill_valid             in     1      a fill beat is on fill_data
fill_data              in     128    this partition's slice of the beat
lanes                  out    512    lane register
scan_en                in     1      scan shift enable, also every clock gate's test enable
scan_in                in     6      scan chain inputs
scan_out               out    6      scan chain outputs, tied low in the RTL
=====================  =====  =====  ==================================================

Timing inside the partition:

* cycle 5: grant and fill-write inputs are registered.
* cycle 6: for each port p with grant_valid, the mirror entry of its slot is
  read. Each bank takes its row from the granted texels that name it (the
  arbiter guarantees one row per bank) or from the fill write, which never
  shares a bank with a granted texel. A macro's ce_in is high exactly when a
  granted texel names it or the fill write names it; we_in only for the fill
  write, whose data is the fill buffer entry fill_wr_entry. Per lane, the
  texel field (valid, bank, macro, word) is registered as the crossbar
  select, valid only when its port was granted.
* cycle 7: each lane takes word ``word`` of the read data of macro
  ``{bank, macro}``, or zero when its select is not valid, into the lane
  register. The lane register of port p loads only when port p's select
  registers were loaded in cycle 6.

The fill buffer holds eight 128-bit entries. Each beat is registered at the
partition's edge in the cycle fill_valid is high and written in order, from
entry 0 after reset, in the next cycle. The hub keeps the matching read
order.

The beat register is clocked through its own gate, whose enable is
fill_wr_expected registered in the partition. fill_valid cannot enable it,
because a gate's enable is checked about 170 ps before the registers' mean
clock edge and fill_valid has a 900 ps budget outside the partition. The
beat register therefore also loads in cycles without a beat, which is
harmless because an entry loads only from a beat that fill_valid marked.
The fill buffer asserts that fill_valid is never high outside that window.

Macro numbering in a partition: macro ``{bank, macro}`` is instance
``u_bank{bank}_m{macro}`` of ``tl1_data_sram``.

Hub
---

Admission and ingress queues (tl1_admit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has an ingress queue of three entries. An entry holds the quad as
accepted (line addresses, line valid bits, texel selects) and three progress
masks, ``line_done[3:0]``, ``texel_done[15:0]`` and ``line_alloc[3:0]`` (the
lines for which a pass allocated a miss), all zero on accept. An
entry leaves the queue only when its final pass enters a slot. The queue
depth covers the quad that compare sends back and the two quads of its
port that can be accepted behind it before req_ready falls.

``req_ready`` is a register. In each cycle t it is computed for cycle t+1 and
given to at most one port, the next in round-robin order after the last
chosen port among the ports whose req_valid is high in cycle t and for which
all of these hold (a port that cannot take a quad is skipped, so it never
holds up the others):

* the port is enabled, the core domain is out of reset and its tag clear has
  ended, no invalidate is pending or running, and no select bubble is asked
  for,
* the port's queue will have a free entry in cycle t+1 and the port is not
  replaying. A port replays from the cycle in which compare sends one of its
  quads back until its queue is empty; every quad in its queue is then
  issued to select again, one at a time, in order,
* at least one slot is free counting, as one slot each, the quads in select,
  compare and enter, the quad accepted in cycle t and a planned replay,
* the select stage is free in cycle t+2. The quad accepted in cycle t (seen
  at the pins) occupies select from cycle t+1 for as many cycles as it needs
  lookups; a replay issued for cycle t+1 occupies it then.

So a quad accepted in cycle t is always in select in cycle t+1 and never
waits in its queue. The one exception is a quad accepted in the cycle in
which compare sends a quad of the same port back: it stays in the queue and
is replayed in order behind that quad, so that the port's order holds.

The select stage takes, in each cycle, exactly one of: the next lookup round
of the quad already in select, the quad accepted in the previous cycle, or a
replay. A replay is the head entry of a replaying port. It is planned one
cycle ahead: when the admission logic decides in cycle t that a replay will
take select in cycle t+2, it gives no req_ready for cycle t+1. Replays are
issued only while no quad of their port is in select or compare, and in
round-robin order over the replaying ports. A replay is planned in any cycle
in which no port would be given req_ready, and at least once every eight
cycles while a port replays, so that replays are not starved.

The number of lookup rounds of a quad is the largest number of distinct sets
among its not-yet-done valid lines in any one tag bank, and at least one.
Lines of one bank and set share a lookup. A replay is planned only while a
slot is free for it, counting the quads in flight.

Tag stage (tl1_tag_stage)
~~~~~~~~~~~~~~~~~~~~~~~~~

Select (cycle 1, one cycle per round). Both ways of a tag bank are read in
each round that has a line in that bank; the SRAM address is the line's set.
Tags read in earlier rounds are captured into registers; the compare cycle
uses the SRAM output directly for the last round.

Compare (the cycle after the last round). For each valid line that is not
done:

1. Duplicate lines: a line whose address equals an earlier valid line of
   the same quad takes that line's result and allocates nothing.
2. Effective tag of way w: a miss table entry with line slot {b, s, w} whose
   tag has not yet been written to the SRAM gives its tag with valid set;
   otherwise the SRAM word.
3. A hit in way w gives line slot {b, s, w}. If a valid miss table entry
   holds that line slot, the line waits on that entry.
4. A miss looks for a victim among the ways of its set that are not
   referenced by an occupied slot, a valid miss table entry, the quad in
   enter, a hit of any line of this quad, or an allocation of an earlier
   line of this quad. With both ways free the set's round-robin victim bit
   picks the way and then toggles. Allocation also needs a free miss table
   entry. A line that finds no victim or no entry is deferred.
5. Reservation: a port starves from a pass that leaves one of its lines
   unresolved until a pass that leaves none. While no port holds the
   reservation, it goes to the next starving port in round-robin order
   after the last holder, one cycle after the starving flags are set, and
   it stays until that port no longer starves. It names the set of the
   holder's first unresolved line in its latest pass, and whether any of
   its passes since it began to starve lacked an entry. In a quad of
   another port, a line of that set allocates no entry and, when the
   holder lacked an entry, no line allocates. A line of that set hits only
   when its quad is exempt: no older quad of its port is in the cache (the
   port's count of quads that have left compare and are not yet presented
   is zero), none of its lines is done from an earlier pass, every active
   line hits a way whose fill is not outstanding (no live miss table entry
   and no allocation in the cycle before names it), its active lines need
   one lookup in each tag bank, and its texels need one row of each bank.
   Otherwise the line is unresolved (no hit, no allocation) and the quad is
   deferred. An exempt quad is resolved in one pass, and its slot enters
   ready and as the oldest of its port, so it is eligible at once and
   holds the set's ways only until its grant; every quad under the latency
   limit is exempt. A way of the reserved set is held long when a valid
   miss table entry, an occupied slot that is not eligible (the slot
   table's eligibility vector) or the enter register with a non-zero wait
   mask names it. When the holder's pass leaves its reserved line without
   a way and with no entry lacking, while one way is not held long, the
   tag stage sets ``reserve_hold`` until the holder's next pass: admission
   then gives ``req_ready`` to no port and retries only the holder's quad,
   so the grants free the way before any new quad of another port can
   take it. An assertion requires the holder to resolve its line within
   64 cycles after a way of its set is not held long while a slot and,
   where needed, an entry are free.
6. Texels: a valid texel whose line is not valid is done and returns zero.
   A texel of a resolved line is taken, in pixel order per partition, unless
   an earlier taken texel of the same partition uses the same bank at
   another row; such a texel is deferred.

The pass enters one slot holding the taken texels and waiting on the
misses and pending lines of the lines it resolved. The slot's last flag is
set when no texel and no line of the quad remains. A pass that leaves
nothing of its quad enters a slot even when it carries no texel (a quad with
no valid line or texel is presented once, with zero texels). A pass that
resolves nothing and takes nothing while something remains is sent back
without a slot. When anything
remains, the quad is sent back to its queue with updated done masks
(deferral), and the quad of the same port that is in select in that cycle is
squashed.

A quad in compare also drops from its wait mask the entries whose last fill
beat is written in that cycle (``wait_clear``), and so does the quad in
enter.

A line counts once, in the pass that finishes it (it is resolved and its
last texel taken), which is the pass that sets its ``line_done`` bit or the
quad's last pass. It counts as a miss if that pass or an earlier one
allocated an entry for it (``line_alloc``), else as a hit. A repeated line
of a quad counts as a hit. A counter
clear in the same cycle as an increment wins, and the increment is lost.

Enter (the cycle after compare). The enter register holds the slot. The slot
table writes it into the lowest slot that is free at the start of the enter
cycle (a slot granted in the enter cycle is not reused until the next one),
and registers the four partitions' fields with that slot index as the mirror
write of cycle 4.

Tag writes. An allocation's tag is written to the SRAM of its bank and way
in a later cycle in which select does not read that bank. Tag writes and
select share the single port of each SRAM. When an allocation has waited
four cycles for its tag write, the tag stage asks for a select bubble.
The miss table entry keeps the tag until it is written; the last fill beat
of a line is not written before its tag.

Miss table (tl1_miss_table)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen entries, allocated in order, each with its line slot, line address
and a tag-pending flag. Misses leave on the miss port in allocation order,
from a registered miss_valid and miss_line_addr. A miss is loaded only in a
cycle after miss_valid was low, so that miss_ready feeds miss_valid alone.
fill_valid is registered once in the miss table before it is counted, and
the partitions register each beat at their edge and write it into the fill
buffer one cycle after it arrives. Fills arrive in the same
order, four beats a line, beat k carrying slice row j = k. The miss table
keeps, parallel to the partitions' fill buffers, the miss entry and beat
number of each buffered beat, and offers the oldest buffered beat to the
slot table as the fill write candidate: bank ``{k[1], b[0]}``, macro
``k[0]``, row ``{s, w, b[1]}``.

When the slot table takes the candidate, the beat leaves the buffer. When
it is the last beat of its line, the entry completes in that cycle: its bit
is set in ``wait_clear`` for one cycle and the entry is freed.

The miss table drives fill_wr_expected to the partitions while any entry is
in use (``mt_free_count`` below 16). An entry is in use from its
allocation, which is at least two cycles before the miss handshake, to the
write of its last beat, so the flag is set in the cycle before every beat
arrives, and the partition's copy of it covers the beat's cycle. In idle
the flag is low and the partitions' beat registers are not clocked.

fill_credit is a registered pulse. Eight pulses, one per cycle, follow the
tag clear after a core reset. Afterwards one pulse is sent in cycle g+3 for
a beat written in grant cycle g, since the partition reads the buffer entry
in cycle g+2.

Slot table and arbiter (tl1_slot_table)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight slots. A slot holds its port, last flag, fill-bar flag, wait mask (16
bits, one per miss table entry), the line slots it references (four, each
with a valid bit), and the bank-row summary that the conflict logic uses: for
each partition and bank a valid bit and the row.

Enter: the slot takes the lowest free index. Its conflict row and column are
written against every occupied slot: bit (a, b) is set when a and b use one
bank of one partition at different rows. Its age row and column make it
younger than every occupied slot.

Grant (cycle 4, one cycle):

* ready: the wait mask is zero.
* eligible: ready and no older occupied slot of the same port.
* fill write: the candidate beat's bank B is written in this cycle unless an
  eligible slot whose fill-bar flag is set uses bank B in any partition.
* granted: eligible, does not use the fill write's bank in any partition,
  and no older eligible slot conflicts with it.
* an eligible slot that is not granted counts one replay. If the fill write
  used one of its banks, its fill-bar flag is set and stays set until it is
  granted.
* a granted slot is released at the end of the cycle; the grant per port
  (at most one) and the fill write are registered for the partitions, and
  the port's arrival (valid, last) is delayed to reach the return stage in
  cycle 8.

The fill-bar rule bounds a slot's loss to fills at one cycle.

Return stage (tl1_return_stage)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle 8, for each port with an arriving slot, the return register of the
port loads the partitions' lanes, ORed into the present contents when the
previous arriving slot of the port was not last. ``ret_valid[p]`` is set
for one cycle when the arriving slot is last. Lanes that a slot does not
carry are zero, so merging by OR is exact.

Core control (tl1_core_ctrl) and control registers (tl1_ctrl_regs)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control domain signals an invalidate or a counter clear to the core
domain with a pulse held for one ctrl_clk cycle; the core domain acts on its
rising edge. The core domain's counters, invalidate state and reset state
are read by the control domain directly, as timed synchronous paths.

Each counter adds its registered increment of up to four in every cycle in
which its clock gate opens. It saturates: the carry out of
the sum is found from the low three bits with the increment and the
all-ones of bits 31 to 3, in parallel with the adder, and sets all ones.

Invalidate: a request while one is pending or running is absorbed into it.
Acceptance stops; when the ingress queues, the select, compare
and enter stages, the slots and the miss table are all empty, the tag stage
writes zero words to all eight tag SRAMs at sets 0 to 63 in 64 cycles, and
acceptance resumes. After a core reset the same clear runs before req_ready
can rise and before the credits are issued.

Resets
------

``tl1_reset_sync`` synchronizes an active-low asynchronous reset on its
clock with two flops, for assertion and release. Its ``hold`` output is the
synchronized reset; its ``reset`` output is ``hold`` delayed by one cycle.
Ready outputs (req_ready, fill_credit, axi_awready, axi_wready, axi_arready)
are gated by ``hold`` after their registers, so they fall one cycle before the
logic behind them is reset, and rise only once that logic sets them again.
The core domain's valid outputs (ret_valid, miss_valid) are not gated and
fall when their registers are reset. The neighbours are reset with the
domain and held for at least four cycles, so none of them can take such a
transfer. The response valids (axi_bvalid, axi_rvalid) are gated by
``ctrl_rst_n`` itself after their registers, so they are low for the whole
control reset, as AXI asks of a slave. The gate is the only path from a
reset pin to an output, and the constraints bound it to 400 ps.

Clock gating
------------

Every register group with a load enable is clocked through a
``tl1_clock_gate`` instance with that enable and ``scan_en`` as test enable:
ingress queue entries, slot fields, mirror entries, fill buffer entries, the
fill beat register, miss table entries, lane registers, return registers,
counters and the control registers. Free-running registers are pipeline
valid bits and state.

Refinements of the plan
-----------------------

* The ingress register of each port is a queue of three entries, and a quad
  that compare cannot complete is sent back to it and replayed, while other
  ports' quads pass it. This removes the late hold of the tag stage.
* Admission reserves the select cycle of every accepted quad, so no accepted
  quad waits for select. A quad that needs more than one lookup in a tag
  bank meets a tag bank conflict and is outside the latency bound.
* A quad that needs two rows of one bank, or more lines of a set than there
  are ways, is split by deferral: each pass enters one slot.
* Tag writes are delayed to free SRAM cycles and bypassed from the miss
  table until written.
* Once an eligible slot loses to a fill write, fill writes are barred from
  all of its banks until it is granted.
* Invalidate waits for the ingress queues and the select, compare and enter
  stages as well as the slots and the miss table.

Signals between hub units
-------------------------

All vectors are packed with element k at ``k*W +: W``. Signals marked
registered leave their unit from a register.

Miss table to tag stage and admission:

=======================  =====  ====================================================
signal                   bits   meaning
=======================  =====  ====================================================
mt_valid                 16     entry holds an outstanding miss
mt_line_slot             144    line slot of each entry
mt_tag                   384    tag of each entry (line_addr[31:8])
mt_tag_pending           16     the entry's tag is not yet in the SRAM
mt_alloc_ptr             4      index that the next allocation takes
mt_free_count            5      free entries
mt_empty                 1      no valid entry and no buffered beat
tw_valid                 8      per tag SRAM {bank, way}: a tag write is offered
tw_set                   48     its set
tw_tag                   192    its tag
tag_bubble_req           1      a tag write has waited four cycles
wait_clear               16     entries whose last beat is written in this cycle
=======================  =====  ====================================================

Tag SRAM k is bank ``k[2:1]``, way ``k[0]``.

Tag stage to miss table:

=======================  =====  ====================================================
alloc_valid              4      allocation n of this compare cycle (packed from 0)
alloc_line_slot          36     its line slot
alloc_line_addr          128    its line address
tw_done                  8      the offered tag write was done in this cycle
=======================  =====  ====================================================

Allocation n takes entry ``mt_alloc_ptr + n``. The miss table registers the
allocations at the end of the compare cycle.

Tag stage to slot table (the enter register, registered):

=======================  =====  ====================================================
enter_valid              1      a pass enters a slot in this cycle
enter_port               2      its port
enter_last               1      final pass of the quad
enter_wait               16     miss table entries it waits on
enter_line_valid         4      line slots that it references
enter_line_slot          36     those line slots
enter_fields             224    partition q's 56-bit fields at q*56
=======================  =====  ====================================================

Slot table to tag stage and admission:

=======================  =====  ====================================================
slot_valid               8      occupied slots
slot_line_valid          32     slot a, line n at a*4+n
slot_line_slot           288    slot a, line n at (a*4+n)*9
slot_free_count          4      free slots at the start of the cycle
=======================  =====  ====================================================

Miss table and slot table (fill write, cycle 4):

=======================  =====  ====================================================
fc_valid                 1      a buffered beat is offered
fc_entry                 3      its fill buffer entry
fc_bank                  2      bank {k[1], b[0]}
fc_macro                 1      macro k[0]
fc_row                   8      row {s, w, b[1]}
fc_take                  1      the slot table writes it in this cycle
=======================  =====  ====================================================

Slot table outputs (registered): mirror_wr_valid, mirror_wr_slot,
mirror_wr_fields (224 bits, partition q at q*56), grant_valid (4),
grant_slot (12), fill_wr_valid, fill_wr_entry, fill_wr_bank, fill_wr_macro,
fill_wr_row, arrive_valid (4) and arrive_last (4) timed for cycle 8, and
replay_inc (3 bits, 0 to 4).

Tag stage to core control: hit_inc and miss_inc (3 bits each, 0 to 4, which
core control registers once before adding them),
pipe_empty (queues, select, compare and enter empty). Core control to the
hub: accept_enable (out of reset, tag clear ended, no invalidate pending or
running), port_enable (4), tag_clear_valid and tag_clear_set (6 bits, a
zero word into all eight tag SRAMs), credit_init (one cycle, starts the
eight credits).

Wrapper ports
-------------

=====================  ==================================================================
module                 ports
=====================  ==================================================================
tl1_clock_gate         clk, enable, test_enable (in); gated_clk (out)
tl1_reset_sync         clk, rst_n (in); hold, reset (out, active high)
tl1_tag_sram           clk, ce, we, addr[5:0], wdata[27:0] (in); rdata[27:0] (out)
tl1_data_sram          clk, ce, we, addr[7:0], wdata[127:0] (in); rdata[127:0] (out)
=====================  ==================================================================

The SRAM wrappers instantiate the platform macros (instance ``u_macro``) and
add nothing else. The simulation models of both macros overwrite the
addressed word on a write, return the addressed word one cycle after a read,
and keep rdata unchanged in a cycle with ce low.

Control and core domains
------------------------

``tl1_ctrl_regs`` (ctrl_clk) and ``tl1_core_ctrl`` (clk) exchange:

=======================  =====  ======  ==============================================
signal                   bits   from    meaning
=======================  =====  ======  ==============================================
port_enable              4      ctrl    PORT_ENABLE register
invalidate_req           1      ctrl    high for one ctrl_clk cycle: start an invalidate
clear_hit_req            1      ctrl    high for one ctrl_clk cycle: clear HIT_COUNT
clear_miss_req           1      ctrl    the same for MISS_COUNT
clear_replay_req         1      ctrl    the same for REPLAY_COUNT
hit_count                32     core    HIT_COUNT, registered
miss_count               32     core    MISS_COUNT, registered
replay_count             32     core    REPLAY_COUNT, registered
invalidate_busy          1      core    an invalidate is pending or running, registered
core_in_reset            1      core    from reset assertion until the tag clear ends
=======================  =====  ======  ==============================================

The control domain registers core_in_reset once more before using it. A
core-domain request is taken on the rising edge of the control signal, so a
pulse held for two clk cycles acts once. Requests that reach the core domain
while it is in reset are dropped; the control port answers SLVERR to them.
