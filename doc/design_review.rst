Texture L1 cache design review
==============================

The plan was reviewed before any design work by working concrete cases
through it against the requirements: area and pins against the floorplan,
timing budgets across the levels and corners, the clock and power plans,
and the design's own hazards. Only faults that could be shown with a
failing case were kept, and the plan was then corrected. A second reading
of the plan and the writing of the specification found the later cases. No
case was found by running anything.

The last column names the test or run that covers each case. Bench runs are
named by their plusargs, assertions by their labels in the RTL, and sign-off
checks by their names. The pipeline model is the Murphi model of the hub
and partition pipeline for ``make model``, whose numbered fault variants
each restore one of the broken rules below. The bench runs, sign-off checks
and the project's own checks named here were run on the RTL and layouts
that the README's table of results names.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - In a one-port hit stream, quad A enters slot 0 in cycle 3 and is
       granted in cycle 4, and quad C enters slot 0 in cycle 5. The
       partition reads A's grant in cycle 6 from a mirror that already
       holds C, so A returns C's texels.
     - serious
     - Mirror entries are written one cycle after the slot and read two
       cycles after the grant.
     - ``+test=hit_stream`` with lowest-index slot reuse and ``+test=drain``
       with every slot occupied, texel by texel. Pipeline model, fault 1.
   * - DR2
     - Quad Y hits line A while A's last beat is written in Y's compare or
       enter cycle. Y keeps the wait bit, nothing clears it, and its port
       and then every port stop.
     - serious
     - The last-beat write also clears the wait masks of the quads in
       compare and enter, and a miss table entry is not reused while a
       wait bit can name it.
     - ``+test=hazards`` with the last beat in Y's select, compare, enter
       and grant cycles, and ``+test=random`` with short fill latency.
       Assertions ``slot_granted_in_time`` and
       ``wait_names_valid_miss``. Pipeline model, fault 2.
   * - DR3
     - A quad hits 0x100 in way 0 and misses 0x200 in the same set with the
       victim bit at 0, so it evicts its own hit line. Or quad X in enter
       hits way 0 while quad Y in compare evicts it. Wrong texels follow.
     - serious
     - Replacement skips every way referenced by an occupied slot, an
       outstanding miss, the quad in enter, or any line of the quad in
       compare, hits included.
     - ``+test=hazards`` with both cases, bit-exact, and case B in every
       tag bank, line position and way, checking that no miss is sent
       while both ways are held. Assertions
       ``fill_into_waiting_line`` and ``enter_fill_wait``. Pipeline model,
       fault 3.
   * - DR4
     - With four ports valid and two-entry ingress buffers, a conflict-free
       hit waits up to 8 cycles for select and is presented 15 to 16 cycles
       after acceptance. A hit can also wait a whole miss latency for a
       slot.
     - serious
     - ``req_ready`` is registered, goes to one port per cycle and only
       while a slot is free counting the quads in flight. A slot loses at
       most one cycle to fills. Refined further by DR14 and DR16.
     - ``FIGURE hit_latency_cycles`` at most 10 over every run, in
       ``+test=full_load``, the isolated hits beside busy ports in
       ``+test=hit_stream`` and the slots-full case in ``+test=drain``.
       Sign-off ``goals``.
   * - DR5
     - Port 0 holds S0 waiting on a miss and a ready S1 on bank 2 row 17,
       and port 1 holds S2 on bank 2 row 40. S1 is older and blocks S2,
       while S1 waits behind S0, so bank 2 idles until S0's fill.
     - serious
     - Only an eligible slot, ready and the oldest of its port, can block a
       younger one.
     - ``+test=hazards`` with S2 presented within the latency limit, and
       ``FIGURE peak_quads_per_cycle`` from ``+test=drain``, which also
       checks the grant cycle of every pair of slots.
   * - DR6
     - The platform's 256x128 simulation view ORs a write into the old
       word and drives X after a cycle with ``ce_in`` low, and the 64x28
       view is empty, so every miss fails on RTL and netlists.
     - serious
     - The project's own models of both macros overwrite on write and
       serve every bench, gate-level and mutant run.
     - A fill right after reset in every run, a refill whose new line has
       zeros where the old had ones in ``+test=hazards``, and
       ``+test=random +seed=2`` over more lines than the cache holds. The
       reference model gives complementary data to lines that differ only
       in address bit 8. Sign-off ``bench`` and ``gatesim``, and the
       four-state check of the project's own checks.
   * - DR7
     - ``ctrl_rst_n`` falls 500 ps before a ``ctrl_clk`` edge while
       ``axi_awvalid`` and ``axi_wvalid`` are high. Both handshakes
       complete as the write path resets, and no response follows. The core
       reset state also entered the control domain unsynchronized.
     - serious
     - Each reset is synchronized on its own clock for both edges, the
       readies fall one cycle before the logic resets, and the control
       domain reads a registered core reset state.
     - ``+test=resets`` with resets at swept phases of both clocks while
       every port is busy. Sign-off ``crossings``.
   * - DR8
     - The SRAM Liberty charges each macro in every clock cycle, enabled or
       not, so subtracting it from the stated figures gives negative power
       for every tag macro.
     - serious
     - The stated SRAM figures replace the Liberty's, scaled by the highest
       enable rate in ``+test=full_load``.
     - Sign-off ``power`` and ``ir``. In the partition's sign-off run 18 the
       per-instance listing sums to 3.931 mW, which holds the switching on
       the macros' pins but no macro internal power, and the reported total
       of 12.395 mW equals that sum plus 8 x 1.058 mW.
   * - DR9
     - A 380 to 520 ps clock tree seemed to leave the 610 ps miss budget
       short.
     - not a fault as stated
     - Budgets count from the mean clock arrival. The real bound, added to
       the plan, is that port registers are clocked within 55 ps of the
       mean at every corner.
     - Sign-off ``sdc`` and ``clocks`` at both levels.
   * - DR10
     - The plan's own structures give about 7,650 top flops and 3,000 to
       4,000 return-bus repeaters, so the top's chains were 3.4 times longer
       than the partitions'.
     - minor
     - Top estimate raised to 18,000 to 22,000 cells and 7,000 flops, with
       six chains per partition and 16 at the top.
     - Trial synthesis counts in the run records, and chain lengths from
       the floorplan check and the scan shift check.
   * - DR11
     - With two banks the row needs 9 bits, and a quad whose texels
       straddle j = 1 and 2 needs two rows of one bank, about 0.67 quad per
       cycle.
     - minor
     - Fewer than four banks needs a new mapping, and only 4 is legal until
       it exists.
     - ``+test=hit_stream`` at the chosen bank count, reading
       ``FIGURE hit_quads_per_cycle``.
   * - DR12
     - A ``ctrl_clk`` 20 ps early at FF breaks the hold of a
       control-to-core path repaired to the 8 ps margin, which the block's
       Liberty view cannot show.
     - minor
     - The integration notes require 25 ps at the pins, and the SDC adds 25
       ps of uncertainty between the clocks both ways.
     - Sign-off ``slack`` at SS and FF, and ``sdc``.
   * - DR13
     - After a control-only reset during an invalidate, a reset value of 0
       contradicts "reads 1 until it ends", and STATUS bit 1 could never
       read 1 if STATUS answered SLVERR during a core reset.
     - minor
     - ``STATUS`` and ``INVALIDATE`` show live core state, and ``STATUS``
       and ``PORT_ENABLE`` answer OKAY during a core reset.
     - ``+test=resets`` reads both in the first control cycle after a
       control-only reset during an invalidate and during a held core
       reset.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - answer
     - covered by
   * - DR14
     - Both ways of set 5 have outstanding misses. Port 0 sends A, B and C
       in cycles 0 to 2, and A misses in set 5. Only compare, in cycle 2,
       finds the hold, when ``req_ready`` is already high, so C overwrites
       B. A hit B from port 1 would instead wait for a fill.
     - serious
     - Each port has a three-entry ingress queue. A quad that compare cannot
       finish goes back to its queue and is replayed while other ports'
       quads pass it, and admission reserves the select cycles of every
       accepted quad, so the tag stage is never held.
     - ``+test=hazards`` with this case from one port and from two.
       Assertions ``accept_has_entry`` and
       ``replaying_not_ready``. Pipeline model for the replay order, with
       at most two quads outstanding, so the queue's depth of three is
       checked by the bench alone.
   * - DR15
     - A quad for set 5 is accepted in cycle 0 and an invalidate stops
       acceptance in cycle 1, while the slots and the miss table are empty.
       The clear starts at once and takes the tag SRAM port, and the quad's
       compare sees stale output data, which can match falsely.
     - serious
     - The invalidate also waits for the ingress queues and the select,
       compare and enter stages to be empty.
     - ``+test=control`` with the invalidate written in the cycles around
       an accept. Assertion ``cleared_when_drained``.
   * - DR16
     - A hit needs banks 0 and 2 while a fill streams into banks 0 and 2.
       It loses to beat 1 in cycle 4 and to beat 2 in cycle 5, and is
       presented in cycle 11, or 12 after a one-cycle select wait.
     - serious
     - Once an eligible slot loses to a fill write, fills are barred from
       every bank that it uses until it is granted. No accepted quad waits
       for select (DR14), so the worst case is 9 + 1 = 10 cycles.
     - ``+test=hazards`` with this case, and ``FIGURE hit_latency_cycles``
       under ``+test=full_load`` with fills streaming. Assertion
       ``fill_bar_holds``.
   * - DR17
     - A control reset discards a write address while the master still
       holds ``axi_wvalid`` with 0x3, which is then paired with the next
       address. A core reset discards quads that a filter not reset would
       still expect, so it takes later texels for them.
     - serious
     - The interface specification requires the AXI master to be reset
       with the control domain, and the request sources, texture filter,
       fill source and miss sink with the core domain.
     - ``+test=resets``, with the bench's neighbour models reset with their
       domain, checking that no handshake completes during a reset and that
       the first access after it is served.

Findings from the specification
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR18
     - A point-sampled quad takes pixel 0 from line A in partition 0,
       pixel 1 from line B in partition 1 and pixel 2 from line C in
       partition 2, all in tag bank 1 at sets 3, 4 and 5. It hits, needs one
       slot and meets no bank conflict, but needs three lookups and is
       presented in cycle 11. Two lookups and one loss to a fill also give
       11.
     - minor
     - A quad that needs more than one lookup in a tag bank counts as a
       conflict and is outside the latency limit, as the microarchitecture
       manual states and the plan's definition now says.
     - The reference model's qualifying rule, and ``+test=random``.
   * - DR19
     - Quad X misses line A, and quad Y of another port hits A one cycle
       later through the miss table bypass. Y hits all its lines, takes one
       slot and meets no conflict, yet waits a whole fill latency.
     - minor
     - The latency limit covers only hits on lines whose fill had been
       completely written when the quad was accepted.
     - The reference model's qualifying rule, which counts a line as
       present only once every credit of its fill has returned.
   * - DR20
     - Port 0 is disabled and its source keeps ``req_valid`` high, and port
       1 is valid. If the round-robin picks port 0 among the valid ports and
       the enable then withholds ``req_ready``, the pointer never moves and
       port 1 is never served. A replaying port 0 does the same for a whole
       miss latency.
     - serious
     - The round-robin runs over the ports that are valid, enabled, not
       replaying and have queue room, as the interface specification
       states.
     - ``+test=control`` disabling a port with its valid held high while
       another port streams. Assertion ``ready_onehot``.
   * - DR21
     - A quad with no valid line has zero lookup rounds, so no select cycle
       is defined for it, and compare resolves and takes nothing. It is
       either sent back forever or dropped without a return. The second
       pass of a quad split on bank rows also has no line left to look up.
     - serious
     - Every pass takes at least one select cycle, and a pass that leaves
       nothing of its quad enters a slot even with no texel, so the quad is
       presented once with zero texels.
     - ``+test=hazards`` with a quad with no valid line and a quad split on
       bank rows.
   * - DR22
     - Port 0 alone sends A, B and C in cycles 0 to 2. Compare sends A back
       in cycle 2 and B is squashed in select, but C, accepted in cycle 2,
       enters select in cycle 3 as every accepted quad does. It takes a
       slot before A and B are replayed and is presented first, so the
       filter takes C's texels for A's.
     - serious
     - A quad accepted in the cycle in which compare sends back a quad of
       its port is not issued to select. It waits in the queue and is
       replayed in order.
     - ``+test=hazards`` with this case. Assertion
       ``compare_is_head``. Pipeline model, fault 5.
   * - DR23
     - One slot is free. In cycle t admission plans a replay for select in
       cycle t+2, and in cycle t+1 it counts only the quads in select,
       compare and enter, finds the slot free and gives ``req_ready``. The
       replay and the new quad then both reach enter with one slot. A
       replay is also planned when no slot is free at all.
     - serious
     - The planned replay counts as a quad in flight, and a replay is
       planned only while a slot is free for it.
     - ``+test=drain`` with every slot held while a hit is offered, and
       ``+test=random``.
       Assertions ``enter_has_slot`` and ``enter_into_free_slot``. Pipeline
       model, fault 6.
   * - DR24
     - The plan had the bench check that no macro is enabled without a read
       or write, but the bench sees only the ports, and sign-off forbids it
       to reach inside the design.
     - minor
     - The check moves to the activity of each power run, where every
       macro enable is matched with a read or a write, and the enable
       counts for the power report come from the same activity.
     - The macro enable check of the project's own checks, on
       ``full_load``, ``quarter_load`` and ``idle``. Sign-off ``power``.

Review of the outline and clock distribution
--------------------------------------------

The outline of RTL freeze and the clock distribution of the plan were
reviewed in the same way, against the requirements and the plan alone,
before the layouts were rebuilt. The reviewed text put ``clk`` on the
notch's south edge at its inner corner and gave each partition a trunk of
its own from the root.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR25
     - ``clk`` on the notch's edge can be reached from outside only through
       the texture filter, at least 157 um from its north edge, and stands
       458 um from ``ctrl_clk``. A chip that matches the two at SS with a
       250 ps route against delay cells sees 29 ps between them at FF,
       against the 25 ps that the SDC allows.
     - serious
     - Both clocks enter side by side on the south edge at the foot of the
       channel between ``u_bank_group1`` and ``u_bank_group2``, with the
       miss, control and fill handshake pins. One trunk serves the top and
       the partitions up to its first buffers.
     - Pin placement of top run 19, sign-off ``crossings`` of top sign-off
       runs 20, 22 and 24 and ``clocks`` of run 24. Integration notes, clocks.
   * - DR26
     - A partition whose trunk is short reaches its registers before the
       top's mean, and the plan delayed only the nearer partitions after a
       late one.
     - moderate
     - Every early partition is padded in front of its pin, and the top's
       tree is delayed only where a partition is late even from the root.
     - Clock tree step of top run 19, which reports every partition's
       offset at SS and FF.
   * - DR27
     - Balance made at SS alone does not hold at FF, because buffers speed
       up more than wires. Trimmed to 10 ps at SS, the partitions spread over
       24 ps at FF.
     - moderate
     - Each partition hangs on the latest buffer of the top's own tree that
       can still reach it, so the part of the paths that the levels do not
       share is short, and padding stops where the worse corner would get
       worse. Every partition must be within 20 ps at both corners.
     - Clock tree step of top run 19, offsets at SS and FF: +1.1 to
       +26.9 ps at SS and +2.8 to +15.3 ps at FF; two partitions were
       27 ps late at SS, because padding the partitions that hang on the
       top's tree unloaded it and moved the top's mean forward after the
       others were padded. Those are now padded first, and the first stage
       is sized: clock tree step of top run 29, -8.8 to +10.9 ps at SS and
       -2.1 to +10.5 ps at FF, and sign-off run 30.
   * - DR28
     - The partition's port budgets leave no room for the OCV derate on the
       part of the tree that the levels do not share, nor for a partition
       clocked 20 ps off the top's mean, so a path that meets both levels'
       budgets can fail flat timing by about 56 ps.
     - moderate
     - The shared part of the tree is made as long as the taps allow, and
       flat timing of both levels is checked on every layout.
     - Own check ``check-flat-timing`` on the layouts of top runs 19 and 21
       (setup +14.4 and +13.5 ps at SS, hold +10.9 ps at FF).
   * - DR29
     - ``ctrl_clk`` is matched to ``clk`` at SS only. Its tree is nearly all
       gates, so at FF it can arrive up to 36 ps before ``clk``'s mean.
     - minor
     - None in the tree. The crossings between the two clocks carry 33 ps
       of hold uncertainty, and hold is repaired at FF.
     - Sign-off ``slack`` at FF of top sign-off runs 20 and 24.
   * - DR30
     - The 10 ps target is finer than one BUFx4 stage (about 25 ps at SS).
     - minor
     - The target is 20 ps, and padding stops at the stage that brings the
       worse corner closest.
     - Clock tree step of top run 19.
   * - DR31
     - The top's 16 chains hold about 656 flops each in the core domain,
       against 449 in a partition, so shift takes 46% longer than needed.
     - minor
     - None. The count of 16 chains at the top is the specification's, and
       shift time is not a target.
     - Own check ``check-scan-shift``.
   * - DR32
     - Several figures of the plan were those of the trial outline (notch
       edges, pin densities, channels, margins, bump count, the place of
       the partitions' clock pins).
     - minor
     - Corrected in the plan.
     - The plan, sections RTL freeze and Clock distribution.
   * - DR33
     - 629.6 um is not a multiple of the 50 um bump pitch, so copies placed
       side by side see the bumps at different offsets, while the IR map
       assumes bumps at 25 + 50k um from the block's origin.
     - minor
     - The integration notes require each copy's origin to lie on the
       bump grid, 25 um from the nearest bumps in x and y.
     - Integration notes, supply.

Review of the clock architecture of the release 1.1 candidate
-------------------------------------------------------------

The clock architecture of the release 1.1 candidate (mirrored western
partitions, feed chains of BUFx16f, late return registers, early ingress
entries, the ``ctrl_clk`` trim) was reviewed in the same way, against the
requirements and the plan alone, by working these cases through it: the tree
at SS and FF, the port offsets at both corners, ``ctrl_clk`` against ``clk``
at the pins and across the control crossings, scan shift at 10 ns on the new
tree, and a reset of each domain in mid-traffic. The cases were worked on
the layout of the first version of the change (the return stage's BUFx4 and
the feed chains, with the partitions unmirrored), timed with the flow's own
extraction; the faults DR34 to DR38 were fixed before the candidate was
built, and DR39 and DR40 were found on the candidate's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR34
     - The clock step named each new return-stage clock net after its
       clock gate, whose name holds brackets
       (``u_return_stage.g_port[0]...``). The extracted parasitics of the
       routed top then name nets that the SPEF reader refuses, so neither
       sign-off's timing nor the flat timing check can read the layout.
     - serious
     - The buffers and nets take plain names (``return_clock_late`` and
       the number that the tool appends).
     - Sign-off ``slack`` and ``parasitics`` of top sign-off run 40, and own
       check ``check-flat-timing`` on top run 39, which read that
       extraction.
   * - DR35
     - The step took a partition's offset as the late arrival at its pin
       plus its view's insertion delay at an ideal edge, while the top's
       mean is the midpoint of the early and late arrivals and the feed
       chains give the pin an edge of about 20 ps. The padding then aimed
       each partition at a different point from the one that the mean
       and sign-off's flat timing measure.
     - moderate
     - The offset takes the midpoint of the early and late arrival at the
       pin, and the view's clock tree paths interpolated at a 20 ps edge.
     - Clock tree step of top run 39, which reports every partition's
       offset at SS and FF, and own check ``check-flat-timing``.
   * - DR36
     - Hold was repaired after global routing, against the estimated
       wires, to 5 ps. On the paths from the partitions' lanes into the
       return stage it placed 1,966 hold cells that the routed wires did
       not need.
     - moderate
     - Hold is repaired before routing only where it misses by more than
       40 ps, and to 5 ps on the routed database.
     - ``scripts/hold_trace.py`` on the repaired netlist of top run 39;
       sign-off ``slack`` at FF of top sign-off run 40.
   * - DR37
     - The clock round on the routed top moves any register that is more
       than 35 ps after the mean at SS to low-Vt clock cells. The return
       registers are now late on purpose, up to about +32 ps, so a few ps
       more would have the round undo part of that offset and speed up the
       gates' whole branch.
     - minor
     - None in the round. Its log counts the registers that it moves, and
       sign-off's port register skew bounds the rest.
     - Clock round of top run 39 (no register moved), sign-off ``clocks``
       of top sign-off run 40.
   * - DR38
     - ``ctrl_clk`` was matched to ``clk`` at the step's placement
       estimate. On the routed layout it came out +30.7 ps at SS and
       -19.5 ps at FF from ``clk``'s mean, and after the partitions were
       mirrored, +57.5 ps at SS, because the estimate of ``clk``'s tree of
       long wires is off by 5 to 9% from one tree to the next while the
       chain's is off by 1 to 2%. The crossings' hold at FF was
       +22.6 and +16.5 ps.
     - moderate
     - The repair stage trims the chain on the routed and extracted
       layout, before the hold repair, by faster flavours of the same
       cells (see the plan, Clock distribution).
     - Repair stage of top run 39 (its trim line) and sign-off ``slack``
       and ``crossings`` of top sign-off run 40.
   * - DR39
     - The trim measures on the flow's own extraction, which reads
       ``clk``'s tree 13.3 ps (SS) and 10.9 ps (FF) earlier than sign-off's
       and ``ctrl_clk``'s chain within 3 ps. Trimmed to +17.8 / -17.8 ps
       there, ``ctrl_clk`` lies +2.6 / -29.5 ps from ``clk``'s mean at
       sign-off (top run 37 with sign-off run 38's extraction), so the FF
       offset is larger than release 1.0's (-21.4 ps in top run 29).
     - minor
     - None in the candidate. Hold is repaired after the trim, on the
       trimmed clocks, and the crossings are timed on the propagated
       clocks. Striking the trim on sign-off's extraction is the lever.
     - Sign-off ``slack`` at FF and ``crossings`` of top sign-off run 40.
   * - DR40
     - The step pads the partitions against the placement estimate, which
       reads the top's tree 6.3% high and the partitions' feed chains less.
       Balanced within -14.5 to +3.9 ps at the step, the partitions' registers
       lie +3.6 to +22.3 ps after the top's mean at SS on the routed layout
       (pin arrival with sign-off's extraction plus the view's mean
       insertion), ``u_bank_group1`` 2.3 ps over the 20 ps aim.
     - minor
     - None in the candidate; flat timing across both levels is checked on
       the layout. The lever is the same as for DR39.
     - Own check ``check-flat-timing`` on top run 39 and partition run 30.

Cases worked without a fault: the partitions' registers lay within 20 ps of
the top's mean at both corners; the port registers' worst distance from the
mean was 32.4 ps against sign-off's bar of 55.6 ps; scan shift at 10 ns
needs no new hold cells on the new tree, since each chain still runs through
the flops of one gate before the next; and the reset synchronizers of each
domain are clocked by their own domain's tree, so a reset in mid-traffic
sees the same order of release as before. These are covered by sign-off
``clocks``, own check ``check-scan-shift`` and the bench's ``+test=resets``
in top sign-off run 40.

Review of the release 1.1 changes
---------------------------------

Release 1.1 keeps the candidate's clock structure with the partitions
unmirrored again and adds a recovery of low-Vt cells to the top's repair
stage. One reviewer, given only the requirements and the plan, worked the
same cases through it: the tree at SS and FF, the port offsets at both
corners, ``ctrl_clk`` against ``clk`` at the pins and across the control
crossings, scan shift at 10 ns, a reset of each domain in mid-traffic, and
the low-Vt recovery against hold, crossings, the clock network and the
partition boundary. The plan's wording faults of DR47 were fixed; the
others are covered by the release build (partition runs 33 to 35, top runs
54 to 56) and left as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR41
     - Root stages and pads are chosen on the SS offset, in BUFx4 steps
       of about 21 ps at SS and 12 ps at FF, and a pad's size only on the
       worse corner. A branch whose lateness is wire, which does not
       speed up at FF, can be balanced at SS and miss at FF:
       ``u_bank_group0``'s unpadded chain of 482 um leaves its registers
       +6.7 ps from the top's mean at SS and +22.5 ps at FF at the step.
     - moderate
     - None in release 1.1. The lever is to choose stages on the worse
       corner and to mix added stages with flavour changes, whose SS to
       FF ratios differ.
     - Clock tree step of top run 54; the partitions' offsets on the
       routed layout in the record of the release build; own check
       ``check-flat-timing``.
   * - DR42
     - The 20 ps aim for the partitions is reported only at the clock tree
       step, on the placement estimate, which reads the top's tree 5 to
       9% off from one tree to the next.
     - minor
     - The record of the release build gives each partition's offset at SS and FF on
       sign-off's extraction (pin arrival plus the view's insertion).
     - The record of the release build, from top sign-off run 55's
       parasitics.
   * - DR43
     - The partition ports have maximum budgets only. A partition clocked
       up to 20 ps from the top's mean needs hold delay on its short
       ``fill_data`` and ``scan_in`` nets, which the top must place in the
       3.84 um margin under it, and a port register inside a partition may
       lie its own skew plus the partition's offset from the top's mean.
     - minor
     - None. The top repairs those nets (55 hold cells on
       ``u_bank_group0``'s ``fill_data``, 5 on the other three), and the
       partition's port register skew (13.5 ps) plus its offset stays
       inside the bar of 55.6 ps.
     - Sign-off ``slack`` of top run 55 and partition run 34,
       ``clocks`` of partition run 34, own check ``check-flat-timing``.
   * - DR44
     - The late return registers also capture the short lane paths of
       ``u_bank_group2`` and ``u_bank_group3``, which gain no setup from
       the late clock but need more hold delay.
     - minor
     - None. 412 hold cells sit on paths into the return stage (844 in
       the candidate, 2,533 on the return outputs in release 1.0).
     - ``scripts/hold_trace.py`` on top run 54.
   * - DR45
     - Hold is repaired to 5 ps on the flow's own extraction, which reads
       ``clk``'s tree 11 to 13 ps earlier than sign-off's, so a crossing
       repaired to 5 ps there could miss at sign-off.
     - minor
     - None in the flow: sign-off's hold at SS and FF in both modes is
       the check. The repair stage can also run on sign-off's own
       parasitics (a round started from the last sign-off run).
     - Sign-off ``slack`` and ``crossings`` of top run 55.
   * - DR46
     - The plan sets no bar on ``ctrl_clk``'s offset from ``clk`` inside
       the block; it is about -29 ps at FF at sign-off.
     - minor
     - None. The crossings are timed on the propagated clocks with 55 ps
       of setup and 33 ps of hold uncertainty.
     - Sign-off ``slack`` and ``crossings`` of top run 55.
   * - DR47
     - The plan said that the SDC "adds" 25 ps between the clocks
       without the values, gave the port register bar as 55 ps in one
       place, gave the branch lengths without saying how they were
       measured, named the clock round without defining it, and did not
       say that hold repair covers the shift paths.
     - minor
     - The plan gives 55 and 33 ps, 55.6 ps, the lengths along the feed
       chains from their taps, the clock round's action, and that the
       flow's constraints leave ``scan_en`` free.
     - Reading of the plan, Clocks and Clock distribution.
   * - DR48
     - The low-Vt recovery keeps 40 ps of setup as the flow reads it
       through the partition's views, before hold is repaired. Hold cells
       and sign-off's extraction then take some of it, and a top-side
       path into a partition can grow past its share of a boundary
       budget while the whole path still meets the period.
     - minor
     - None. Sign-off's setup and the flat timing across both levels
       after the whole repair stage are the checks; a changed partition
       is signed off again at the top (sign-off ``levels``).
     - Sign-off ``slack`` of top run 55 and own check
       ``check-flat-timing``.

Cases worked without a fault: scan shift at 10 ns needs no lockup latch,
since every chain stays on one clock and the new offsets put at most about
33 ps of skew on a link, which hold repair covers in the shift mode; a
reset of either domain in mid-traffic releases in the same clock-edge order
as before, since no offset approaches a period; the recovery cannot slow a
clock path, because cells that drive a clock net are left out; and no
multicycle path or exception depends on a swapped cell.

Review of the release 1.2 change
--------------------------------

Release 1.2 makes the three event counters saturate at ``0xFFFFFFFF``
instead of wrapping, as an ECO on release 1.1's routed top. The change was
reviewed against the requirements, the plan and the patch by working the
cases below through the patched RTL cycle by cycle, with a small simulation
of the control port, the crossing and ``tl1_core_ctrl`` with preset
counters, and with a proof that the patch's next state equals
min(value + increment, ``0xFFFFFFFF``) for every 32-bit value and every
3-bit increment.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR49
     - The first patch took the saturation from the carry out of a 33-bit
       sum. The select then waits for the incrementer's whole carry chain
       and drives 32 bits, and on the routed top the counters' paths at SS
       came out at -0.4 to -3.5 ps in trials of the ECO stage, against
       +43.0 ps in release 1.1.
     - moderate
     - The carry out is taken from the low three bits and the all-ones of
       bits 31 to 3, which settle before the sum. Equal for every
       increment of 0 to 7 (the proof above).
     - Sign-off ``slack``, ``equiv`` and ``rtl`` of the ECO's top, own
       check ``check-flat-timing``, ``make check-saturation``.
   * - DR50
     - The ECO's first layouts placed the copied cones across about
       125 by 150 um, drawn by their far inputs (the core reset and the
       clear requests), and connected new loads to the root nets of
       registers whose old loads hung on buffered branches. The counters
       missed setup by 3.5 ps, and the core reset's root net, one new
       load heavier, left a path into the increment registers at
       -128 ps.
     - moderate
     - The cones are placed at the counters they feed. Each input is taken
       from the branch of the register's buffer tree that fed the old
       cones with the same polarity, or else through a buffer beside the
       register. The cones are repaired on estimates with 30 ps more
       uncertainty at the counters, then once more on the routed wires.
     - The ECO stage's log, sign-off ``slack``, ``electrical`` and
       ``frozen`` of the ECO's top.
   * - DR51
     - The 96 counter outputs are rerouted by the ECO. They also start the
       crossing to ``axi_rdata`` in the ``ctrl_clk`` domain, whose hold at
       FF was -18.3 ps before release 1.1's own hold repair, and they drive
       the scan input of the next flop on their chains.
     - minor
     - None beyond the stage's hold repair of its own nets: sign-off reads
       hold at FF in both modes on the ECO's layout.
     - Sign-off ``slack`` and ``crossings`` of the ECO's top, own check
       ``check-scan-shift`` on its layout.
   * - DR52
     - A clear request from the ``ctrl_clk`` domain now reaches the
       counters through new cells, with 33 ps of hold uncertainty between
       the clocks.
     - minor
     - None beyond the stage's hold repair.
     - Sign-off ``slack`` at FF of the ECO's top.
   * - DR53
     - The counters' clock gates keep release 1.1's enable, so a saturated
       counter whose increments go on is still clocked: 30 uW a counter at
       TT (32 scan flops' clock pins and the gate), 90 uW for all three,
       0.39% of the block's full-load power of standard cells.
     - minor
     - Kept, and written down here: it is what a counting counter costs in
       releases 1.0 and 1.1, no workload of the specification reaches the
       top (the hit counter needs at least 2^30 cycles, 1.19 s), and
       closing the gate would take about two cells a counter and widen the
       ECO into the gates' enable nets and a new path to them.
     - Own check ``check-power`` on the ECO's layout (ratios unchanged).
   * - DR54
     - The interface specification still said that the counters wrap, and
       its table of meeting requests had no case at the top.
     - minor
     - The Counters section gives the saturation rule and says that
       releases 1.0 and 1.1 wrap; the table has the cases of an increment,
       a clear, a read and a reset at the top.
     - ``make check-saturation``.

   * - DR55
     - The counters sit at the bottom edge beside ``clk``'s pin, and the
       first trunk of the tree runs up past them. The ECO's new wires
       beside that trunk add 1.0 ps of wire delay to it, so every register
       is clocked 1.9 ps later at SS, and the port budgets, which count
       from the mean arrival, move with it: the top's worst hold, at a
       request input, fell from +8.6 to +7.5 ps.
     - minor
     - None. The trunk is not in the frozen table's reach (its cells and
       wires are release 1.1's), and the shift is within every bar.
     - Sign-off ``clocks`` and ``slack`` of the ECO's top, the clock
       reading and the hand-off's model comparison in the release record.

Cases worked without a fault: a counter preset from ``0xFFFFFFFB`` to
``0xFFFFFFFF`` takes increments of 1 to 4 and stops at ``0xFFFFFFFF`` in
all 60 combinations, then holds it under further increments; a clear in the
cycle of saturation leaves zero and drops that cycle's increment, and a
clear in the cycle after leaves zero; a core reset clears a saturated or a
counting counter, and a read after the release returns zero; a control
reset alone sends no request edge to the core, so a saturated counter still
reads ``0xFFFFFFFF`` and a counting one goes on; a read whose address is
taken in the cycle of saturation returns either the value before that
cycle or ``0xFFFFFFFF``, all 32 bits from one core cycle, since the patch
leaves the path from the counter to ``axi_rdata`` as it was; and scan shift
does not pass through the changed logic, since the counters' flops keep
their cells, scan inputs, scan enable and clock, and the gates keep their
enable and test enable nets.

Function faults of release 1.2
------------------------------

Three rules of the specification did not hold in release 1.2, all in the
top's own logic. The mends change the admission entries, the tag stage and
the top, so the top is laid out again from its RTL. Each row's bench run
fails on release 1.2's RTL and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR56
     - A line deferred for want of a way waits for ever while another port
       keeps both ways of its set referenced (X = ``0x104`` and
       Y = ``0x204`` hit in turn on port 0, Z = ``0x304`` on port 3): each
       slot releases its way when granted, but the next quad of port 0 is
       already in compare or enter, and nothing keeps a released way for
       Z. A line deferred for want of a miss table entry depends on the
       same race.
     - serious
     - A reservation, held by one starving port at a time in round-robin
       order, defers the lines of other ports' quads in the holder's set
       (except the hits of a quad with no older quad of its port in the
       cache, DR59) and, once the holder has lacked an entry, their
       misses. An assertion bounds the holder's wait once a way and an
       entry are free (64 cycles).
     - Bench run ``starvation`` (one port, three ports, a full miss
       table), the assertion ``reserve_progress`` in every run.
   * - DR57
     - A quad served in several passes counted a line again in each pass
       that looked it up, because a resolved line whose texels were not
       all taken is looked up again (two rows of one bank: 3 hits for 2
       lines; four rows: 10 for 4), and a line fetched again between
       passes counted as a miss twice.
     - moderate
     - A line counts once, in the pass that finishes it, as a miss if any
       pass allocated a miss for it. The ingress entry keeps a mask of the
       lines that allocated.
     - Bench run ``pass_counts,control_reset_valids`` (two to four rows,
       a miss behind and ahead of a hit, a line fetched again between
       passes).
   * - DR58
     - ``axi_bvalid`` and ``axi_rvalid`` came from registers that the
       synchronized reset clears at the fourth control edge, so a held
       response stayed valid for up to four cycles of a control reset,
       against AXI's rule that a slave drives them low during reset.
     - moderate
     - Both outputs are gated by ``ctrl_rst_n``. The path from the pin to
       the two outputs is bounded to 400 ps in the constraints, with its
       reason.
     - Bench run ``pass_counts,control_reset_valids`` (eight resets at
       four phases against a held write or read response), and a check in
       the bench's master, in every run, that both valids are low while
       ``ctrl_rst_n`` is low.

Function fault of release 1.3
-----------------------------

The reservation of DR56 also held back hits that the latency limit covers.
The mend changes the tag stage and the top's wiring to it, so the top is
laid out again from its RTL. The row's bench run fails on release 1.3's RTL
and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR59
     - Port 0 hits X = ``0x104`` and Y = ``0x204`` in turn in every cycle,
       port 3 asks for Z = ``0x304`` of the same set from cycle 20 and is
       deferred, and port 1, with no quad in the cache, offers one hit of
       X with one texel from cycle 24 (accepted in cycle 26, while X is
       still present). The reservation defers every line of another port
       in the reserved set before the hit test, so port 1's hit waits for
       port 3's reservation and then for port 0's (which the same blocking
       made starve): presented 13 to 25 cycles after acceptance in the
       six cases of the bench run, against the latency limit of 10.
     - serious
     - The tag stage counts, for each port, the quads that have left
       compare and are not yet presented. A line of another port in the
       reserved set still allocates nothing, but hits when its port's
       count is zero, which holds for every quad that the latency limit
       covers. Quads with an older quad of their port in the cache are
       still deferred there, so the ways still drain for the holder. An
       assertion (``port_cached_range``) checks that the count neither
       wraps nor underflows.
     - Bench run ``reserved_hit,reserved_ways,starvation``
       (``reserved_hit``: seven cases of ports, banks, sets, offsets,
       texel halves and a second line in another tag bank, each with the
       hit's latency and port 3's bound), the assertion
       ``reserve_progress`` in every run.

Function fault of release 1.4
-----------------------------

The exemption of DR59 let other ports keep the reserved set's ways in use.
The mend changes the tag stage, admission, the slot table's outputs and
the top's wiring, so the top is laid out again from its RTL. The row's
bench test fails on release 1.4's RTL and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR60
     - X = ``0x104``, Y = ``0x204`` and Z = ``0x304`` of tag bank 0, set 1,
       fills 60 cycles after their misses. Ports 1 and 2, from cycles 0 and
       40, each offer a quad of X, Y and a new line of tag bank 1, the next
       one after the last is presented; port 3 offers Z from cycle 150 and
       takes the reservation. Each of those quads finds no older quad of
       its port in the cache, so X and Y hit in the reserved set while the
       third line allocates, and its slot keeps both ways referenced until
       that fill is written; the two ports' slots overlap, no way is ever
       free and the 64-cycle bound never starts. Port 3's quad was not
       presented in 3,000 cycles while ports 1 and 2 had 39 and 38 quads
       presented. Quads that each hit X and Y and are offered every eight
       cycles by two or three ports (the open case of release 1.4's
       record) can also keep the holder out once the exemption is
       narrowed, since its retries come every eight cycles too.
     - serious
     - A line of another port hits in the reserved set only when its quad
       is exempt: no older quad of its port in the cache, no earlier pass,
       every line a hit on a way whose fill is not outstanding, one lookup
       in each tag bank, one row of each bank. Its slot enters ready and
       oldest of its port, and keeps the ways only until its grant. When
       the holder's pass finds no way while one way is held only by such
       slots (by no miss table entry, no slot that is not eligible, no
       enter register with a wait), ``reserve_hold`` keeps admission from
       taking quads and from retrying other ports until the holder's next
       pass. The assertion ``reserve_progress`` counts from a way held only
       until grants.
     - Bench run ``reserved_hit,reserved_ways,starvation``:
       ``reserved_ways`` has the case above, two more with other sets,
       ports and tag banks of the third line, and three with ports keeping
       hits of X and Y in the cache (after each presentation, and every
       eight cycles with and without a port hitting another set). On
       release 1.4's RTL the first three and the last two failed; with the
       hold tied off the last two failed and ``reserve_progress`` fired.
       ``make probe-reserve-sweep`` (400 drawn cases, outside sign-off).
