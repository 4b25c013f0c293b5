Top run 19: outline of RTL freeze and the designed clock
========================================================

Run 19 is the top built from an empty build folder at commit ``d5624d8`` on
the outline of RTL freeze (629.6 x 393.5 um, notch 251.8 x 157.4 um), with
partition run 20 as its block. It is the layout of top sign-off run 20. The
clock of trial run 17 was the stock tree from a pin at the foot of the
channel between ``u_bank_group0`` and ``u_bank_group1``, with one chain of
buffers of its own for each partition.

Clock
-----

Both clocks now enter side by side at the foot of the channel between
``u_bank_group1`` and ``u_bank_group2``. The tree builder builds the top's
own tree from there. Each partition pin then hangs on the latest buffer of
that tree from which a chain of BUFx12f still reaches it early enough, so
that the levels share the tree up to that buffer. A partition that is early
gets BUFx4 stages in front of its pin while the worse of the two corners
comes closer, and the top's tree would be delayed behind its root for a
partition that is late even from the root. The clock tree step reports::

    clock tree: top's mean latency 555.5 ps at SS, 324.6 ps at FF, 96 taps on the free tree
    clock tree: u_bank_group0 on clk (0.0 ps at SS) over 6 buffers along 482 um
    clock tree: u_bank_group1 on clknet_3_0_0_clk (238.4 ps at SS) over 0 buffers along 25 um
    clock tree: u_bank_group2 on clknet_3_1_0_clk (231.4 ps at SS) over 0 buffers along 64 um
    clock tree: u_bank_group3 on clknet_1_0_0_clk (100.2 ps at SS) over 4 buffers along 322 um
    clock tree: balanced, u_bank_group0 registers 26.9 ps at SS, 15.3 ps at FF from the top's mean
    clock tree: balanced, u_bank_group1 registers 1.1 ps at SS, 2.8 ps at FF from the top's mean
    clock tree: balanced, u_bank_group2 registers 26.9 ps at SS, 5.8 ps at FF from the top's mean
    clock tree: balanced, u_bank_group3 registers 10.4 ps at SS, 10.5 ps at FF from the top's mean
    clock ctrl_clk: mean latency 583.6 ps after 15 balancing buffers

``u_bank_group0`` and ``u_bank_group2`` end 27 ps late at SS, over the
20 ps that the plan allows. Each was 31 and 41 ps early before its one
BUFx4, and that stage added about 58 ps at SS, because it drives the
partition's clock pin. The padding step takes no stage whose predicted
step would make the worse corner worse, but it cannot predict the first.
A smaller first stage is the fix, and it is not in this run.
(The record of top run 29 finds another cause: the top's mean moved 22 ps
forward as the other partitions were padded.)

================================================  ===================  =====================
figure                                            trial run 17         run 19
================================================  ===================  =====================
clock pin                                         foot of channel 0-1  foot of channel 1-2
top's mean latency at SS                          about 537 ps         582.6 ps
top's tree (builder's report)                     not read             550.4 to 583.5 ps,
                                                                       depth 11 to 13
partition registers from the top's mean, SS       up to +174 ps        +1.1 to +26.9 ps
partition registers from the top's mean, FF       not read             +2.8 to +15.3 ps
hold buffers at the top                           17,012               7,482
hold buffers in a partition                       about 2,100          670
top's repair stage, setup and hold                +15.2 ps, +6.4 ps    +25.0 ps, +12.4 ps
================================================  ===================  =====================

Run 17's hold buffers were counted on the layout of sign-off run 18 with
``scripts/hold_trace.py``, and run 19's on its repaired netlist. The
latency of trial run 17 is the figure that the README gave for it.

Hold buffers
------------

The trace of run 19 by cause (``scripts/hold_trace.py``)::

    7482 hold buffers in build/tl1_top/orfs/results/asap7/tl1_top/base/7_eco.v
       2533  logic in top level -> port ret_texel
       1791  port req_line_addr -> data into u_admit
       1426  port req_texel_sel -> data into u_admit
        274  logic in top level -> data into u_tag_stage
        233  flop in u_miss_table -> logic in top level
        207  logic in top level -> logic in u_tag_stage
        165  logic in top level -> logic in top level
        144  port fill_data -> u_bank_group0 fill_data
        120  logic in top level -> data into u_ctrl_regs

Scan links, 8,083 buffers in trial run 12, are down to 49, because each
chain now runs through one clock gate's flops before the next gate's. The
rest pays for the port budgets, which count from the mean clock arrival
with no minimum delay outside. An input's hold check sees the reference
register early and the capturing register late, 5% each way of a tree of
about 325 ps at FF, and the returns see the same on the launch side, so a
request bit needs about three delay cells and a return bit about one. The
plan's aim of fewer than 5,000 is missed by the 5,750 on these two port
groups. A shorter top tree is the lever, since the pessimism is a share of
its latency. The delay cells HB1xp67 to HB4xp67 are now free for repair.
The resizer uses them for port buffers and rebuffering too, 993 input and
1,389 output buffers among them in an earlier build of this outline.

Not done in this run: the first padding stage of a partition pin is not
sized to its step.

Sign-off run 20
---------------

Top sign-off run 20 judged run 19 at commit ``973b0ec``, with partition
sign-off run 21 as its block::

    PASS  drc          3 of 3 items passed, 5781 s
            note: the deck ran on 504 of the die's 2520 windows; --seed draws others
            note: 190480 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  clocks       15 of 16 items passed, 4833 s
            fail port_skew/func/SS/clk: 0.056719 ns (at most 0.05555), u_core_ctrl.g_counter[0].value[0]$_DFF_P_/CLK at 0.6055, mean 0.5488; 28 of 9867 port registers over
    SIGNOFF FAIL tl1_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The via spacing at the partitions' pins (42 markers in run 18) is gone:
the abstract now carries every via of the partition within 1 um of its
edge as a cut-layer obstruction, and no V4.S or V5.S marker lies in the
504 windows. Levels passes, because the partition's run had ended before
this one began.

================================================  ===================  =====================
figure                                            sign-off run 18      sign-off run 20
================================================  ===================  =====================
setup, hold (partition views)                     +23.1 ps, +3.5 ps    +27.5 ps, +11.6 ps
setup, hold flat across both levels (own check)   +2.5 ps, +8.0 ps     +14.4 ps, +10.9 ps
clock latency, skew (sign-off's)                  not read             588 ps, 76.7 ps
port register skew at SS                          passed               56.7 ps (at most 55.6)
DRC markers beyond a stock block's                42                   0
static IR drop at full load                       0.87%, 0.77%         0.82%
placed cells of the top's own logic               70,746               62,506
utilization of the top (sign-off's)               not read             53.8%
================================================  ===================  =====================

Run 18's IR drop left out the partitions' current, which run 20 counts
with each partition's own run's power (58.96 mW for the block at full
load).

Clock round
-----------

The 28 late port registers are the counters and port enables of
``u_core_ctrl`` and ``fill_credit``. Their clocks pass twelve levels of the
free tree and then a clock gate and a buffer behind it. The repair stage of
the top now ends with a clock round (``flow/scripts/clock_eco_tl1_top.tcl``)
that puts the cells between the leaf and the clock pin of every register
clocked more than 45 ps after the mean at SS into LVT. The flavours share
their layout, so no wire moves. On run 19's database::

    clock eco: mean 530.6 ps at SS, 30 registers more than 45 ps later
    clock eco: 3 clock cells swapped to LVT
    clock eco: mean 530.5 ps at SS, latest of those registers 22.3 ps after it
    clock eco: setup 25.0 ps (slow), hold 12.4 ps (fast)

The round's arrivals come from the flow's extraction, whose mean lies
18 ps below sign-off's. Run 21 is run 19 with this round, built at
``4bd0955`` from run 19's routed database, and top sign-off run 22 judges it.

Sign-off run 22
---------------

Top sign-off run 22 judged run 21 at commit ``4bd0955``, whose bench also
holds the directed case that kills the ``bank_used`` mutant. Every check
that ended passed but one::

    PASS  slack        36 of 36 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 1241 s
    PASS  ir           2 of 2 items passed, 1988 s
    FAIL  clocks       15 of 16 items passed, 4086 s
            fail port_skew/func/SS/clk: 0.056115 ns (at most 0.05555), u_core_ctrl.increment[2][1]$_DFF_P_/CLK at 0.6048, mean 0.5487; 1 of 9867 port registers over

The round had left this register alone, because the flow's extraction put
it 42.1 ps after the mean, 14 ps closer than sign-off's. The run was
stopped during DRC, once the verdict was known. The round now starts at
35 ps after the mean. Run 23 is run 19 with that round, built at
``2e0b732``::

    clock eco: mean 530.6 ps at SS, 137 registers more than 35 ps later
    clock eco: 21 clock cells swapped to LVT
    clock eco: mean 530.2 ps at SS, latest of those registers 33.2 ps after it
    clock eco: setup 25.0 ps (slow), hold 12.4 ps (fast)

Top sign-off run 24 judges run 23.

The project's own checks passed on run 21's layout (flat setup +13.5 ps at
SS, hold +10.9 ps at FF, idle 12.4% and quarter load 35.1% of full load,
IR 1.30% and 1.41% at 1.25 times, levels added) once the scan shift
harness had a model of the LVT clock gate that the round brings in.

Sign-off run 24
---------------

Top sign-off run 24 judged run 23 at commit ``2e0b732``, with partition
sign-off run 21 as its block::

    PASS  slack        36 of 36 items passed, 690 s
    PASS  clocks       16 of 16 items passed, 4268 s
    PASS  drc          3 of 3 items passed, 4946 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================================  ===================  =====================
figure                                            sign-off run 20      sign-off run 24
================================================  ===================  =====================
setup, hold (partition views)                     +27.5 ps, +11.6 ps   +26.6 ps, +11.6 ps
setup, hold flat across both levels (own check)   +14.4 ps, +10.9 ps   +14.5 ps, +10.9 ps
clock latency, skew (sign-off's)                  588 ps, 76.7 ps      588 ps, 66.9 ps
port register skew at SS                          56.7 ps              47.3 ps
mutants caught, all and control                   28 of 30, 19 of 20   28 of 30, 20 of 20
================================================  ===================  =====================

The project's own checks all passed on run 23's layout at ``2e0b732``.
Run 23 was built in a clean clone of ``2e0b732`` from the databases of
runs 19 and 20, which that commit's flow gives unchanged up to the top's
repair stage, so only that stage ran again.

Release run 25 (``signoff run --release`` at ``2e0b732``, with its own
output folder) compared its figures with the record that run 24 wrote::

    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
