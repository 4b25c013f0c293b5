# cameron-tl1: texture L1 cache

The texture L1 cache of one texture processor of a desktop GPU, in ASAP7 at
900 MHz. Four quad request ports feed a tag stage with eight tag SRAMs, eight
tag-ahead slots with an age-ordered arbiter, and four identical hardened
bank-group partitions (`tl1_bank_group`, eight 256x128 SRAMs each) under the
top level (`tl1_top`). A conflict-free hit is presented nine cycles after it
is accepted, ten at most. Misses leave on a 32-bit request port and fills
return on a 512-bit credit port. A 32-bit AXI4-Lite port on the half-rate
control clock carries port enables, invalidate and counters.

![top level of release 1.1 (commit 164ca55) after routing](runs/release_1_1_build_top.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the units in
[doc/microarchitecture.rst](doc/microarchitecture.rst), the integration notes
in [doc/integration.rst](doc/integration.rst), the power and IR reports in
[doc/power.rst](doc/power.rst) and [doc/ir.rst](doc/ir.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst). The RTL was frozen at commit `bf468ff`; two
changes followed, each with its reason in its commit (the fill beat
register's clock gate, `0fe0600`, and an assertion in the miss table,
`fdc0991`).

**Status.** Release 1.1 is commit `164ca55` (record
[runs/release_1_1.rst](runs/release_1_1.rst)). On a clean clone of it,
with an empty build folder and an empty HOME, `make signoff` built both
levels to GDS (partition run 36, top run 57), signed off the partition
(sign-off run 37, SIGNOFF PASS, 28 passed) and then the top (sign-off
run 58, SIGNOFF PASS, 29 passed), and the project's own checks passed
(9 of 9); `signoff run --release` passed at both levels (partition run 38,
top run 59); `make handoff` built the 22 hand-off views, and its read-back
passed every check but one port slack of the SS Liberty model (below).
Both levels' layouts are byte for byte those of the earlier release build
of `71c9905` ([runs/release_1_1_build.rst](runs/release_1_1_build.rst)),
whose figures the table gives. The aims of the release that are missed
after the attempts that the records describe (the top's mean clock
arrival, hold buffers, placed cells, the clock network's power) and three
figures a fraction of a point behind release 1.0's margin stand under the
open items below, each with its best figure and cause. Release 1.0 is
commit `4bde52d` (record [runs/release_1_0.rst](runs/release_1_0.rst))
and stays buildable: in a
clean clone, `git checkout 4bde52d`, then `make signoff` with an empty
build folder (about 2.5 hours on 15 cores).

**Since release 1.0.** Commit `2b8d5d6` padded the partition clock pins
that hang on the top's tree first ([runs/top_11_padding.rst](runs/top_11_padding.rst)).
Commits `ce17e04` and `fea21c0` changed the top's clock and repair: the
partitions are fed by chains of BUFx16f, the return registers are clocked
one stage after the mean and the ingress queue entries one cell flavour
before it, `ctrl_clk` is trimmed on the routed wires, and hold is repaired
on the routed database ([runs/top_12_tree.rst](runs/top_12_tree.rst)).
That candidate, with the western partitions mirrored, was signed off but
gave up part of release 1.0's margin of the SLVT share, the top's IR drop
and the idle ratio ([runs/release_1_1_candidate.rst](runs/release_1_1_candidate.rst)).
Commit `71c9905` stands the partitions unmirrored again, which removes the
chains of delay buffers that the tree builder had put beside the clock's
root and the IR rise, and swaps the low-Vt cells that the setup repair left
back to LVT wherever 40 ps of setup remain
([runs/top_13_recovery.rst](runs/top_13_recovery.rst)). Against release
1.0, its build brings the top's mean clock arrival from 548.4 to 514.5 ps
at SS, removes 2,739 hold buffers, raises setup at the top from +26.6 to
+39.3 ps and flat from +14.5 to +37.7 ps, and takes the SLVT share of the
block from 3.9% to 0.4%. Its standard cells draw 22.89, 8.07 and 2.88 mW
at full, quarter and idle load (23.12, 8.12 and 2.88 mW), so the idle and
quarter-load ratios rise from 12.5% and 35.1% to 12.6% and 35.3% because
full load fell; the VSS drop at 1.25 times with the levels added is 1.42%
against 1.41%. The clock network's power is not recovered (4.89 mW at
full load against 4.93, 2.20 mW idle against 2.15).

## Targets and measured results

The first column is release 1.1's. Its layouts are byte for byte those of
the release build of commit `71c9905`, and the figures come from that
build: partition run 33 with sign-off run 34, top run 54 with sign-off
run 55, and the project's own checks that `make signoff` ran on those
layouts; a run named there is of that build. The build of `164ca55`
(partition run 36 with sign-off run 37, top run 57 with sign-off run 58)
gave the same verdicts and figures (see its record). The second column is
release 1.0's, from the release build of commit `4bde52d`: partition run 23 with sign-off run 24,
top run 26 with sign-off run 27, and the own checks on those layouts; "the
same" means the same figure as in the first column. Power and IR figures
rest on the stated SRAM power and are estimates.

| target | limit | release 1.1, `164ca55` | release 1.0, `4bde52d` | source |
|---|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 (partition run 34) | the same | partition sign-off, `bench` |
| quads presented per cycle while slots drain | 4 | 4 (run 34) | the same | `bench` |
| conflict-free hit latency | at most 10 cycles | 10 (run 34) | the same | `bench`, largest over all runs |
| bench on the RTL and the routed netlists, both levels | every run passes | passed (runs 34, 55) | the same | `bench` and `gatesim` |
| line and branch coverage | 90% | partition 100%, 100%; top 100%, 99.58% (runs 34, 55) | the same | `coverage` |
| mutants caught, all and control | 85% and 70% | partition 29 of 30, 19 of 20; top 28 of 30, 20 of 20 (runs 34, 55) | the same | `mutants` |
| setup and hold at SS, TT and FF, both modes, routed | no negative slack | partition +18.3 ps, +10.9 ps (run 34) | the same | `slack` |
| the same at the top, with the partition's views | no negative slack | setup +39.3 ps, hold +8.6 ps (run 55) | +26.6 ps, +11.6 ps | `slack` |
| port register skew at the top, clock slew | 55.6 ps, 60 ps | 35.4 ps, 31.9 ps (run 55) | 47.3 ps, 27.4 ps | `clocks` |
| the same flat across both levels | no negative slack | setup +37.7 ps (SS), hold +10.9 ps (FF) (runs 54, 33) | +14.5 ps, +10.9 ps | own check `check-flat-timing` |
| partitions' registers against the top's mean clock arrival | within about 20 ps | -13.6 to +15.4 ps at SS, -3.5 to +5.9 ps at FF on the routed layout; -2.3 to +8.6 ps at SS and -5.2 to +22.5 ps at FF at the clock tree step (run 54) | +1.1 to +26.9 ps at SS, +2.8 to +15.3 ps at FF (clock tree step) | pin arrivals with sign-off's extraction plus the view's insertion; clock tree step |
| port register skew, clock slew | 55.6 ps, 60 ps | partition 13.5 ps, 27.1 ps (run 34) | the same | `clocks` |
| static IR drop of the partition at full load | 0.6% | 0.36% (run 34) | the same | `ir` |
| static IR drop of the top at full load | 1.8% | 0.82% (VDD 0.817%, VSS 0.774%), with the partitions at their own run's power (run 55) | 0.82% | `ir` |
| static IR drop at 1.25 times full load, levels added | 3% per rail | VDD 1.30%, VSS 1.42% (runs 55, 34) | VDD 1.30%, VSS 1.41% | own check `check-ir-map` |
| DRC and LVS | no class of error beyond a stock block's | passed at both levels (runs 34, 55) | the same | `drc`, `lvs` |
| router's DRC | no marker | sign-off's `routing` check passed at both levels (0 rule violations, 0 shorts, 0 opens; runs 34, 55). The router's own report is empty for the partition, but lists 4,104 markers at the top (run 54's repair stage): an end-of-line spacing and a short on M4 and on M5 at each of the 1,028 and 1,024 return pins on the notch's two edges, because it counts the notch as a blockage that those pins touch (the pins must end on that edge; see the top's routing record) | the same | `routing`; the router's reports |
| idle and quarter-load power against full load | 15% and 40% | 12.6% and 35.3%, full load 22.89 mW (standard cells, TT; runs 54, 33) | 12.5% and 35.1%, full load 23.12 mW | own check `check-power` |
| flops behind clock gates | at least 92% | partition 97.4%, top 97.0%, block 97.2% | the same | own check `check-gated-flops` |
| SLVT share of cells | at most 35% | partition 0.2%, top 0.5%, block 0.4% | partition 0.2%, top 7.9%, block 3.9% | own check `check-slvt` |
| partition utilization | 46% | 45.5% (run 34) | the same | `placement`, own check `check-utilization` |
| outline | partition 30,800 to 30,900 um2, top 247,000 to 247,800 um2 | partition 147.84 x 208.98 um (30,896 um2), top 629.6 x 393.5 um (247,748 um2 bounding box) (runs 34, 55) | the same | `goals` |
| channels between partitions | at most 12 um | 9.98 um | the same | own check `check-utilization` |
| scan chains | 6 in each partition, 16 at the top | every scan flop on a chain, shift passes; partition 448 to 449 flops, top 63 to 658 | the same | own check `check-scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | the same | own check `check-four-state` on the RTL |
| hand-off views, read back and held against the routed block | every view reads; models within 5 ps | 22 views; FAIL: the SS model asks 5.1 ps more hold than the block at one of 7,472 port slacks (`req_valid[3]`, falling; the model writer's delay of one cell arc, see the open items), TT and FF within 1.3 and 0.8 ps | 22 views, PASS; largest difference 2.2 ps (SS) | `make handoff` on the release build |
| clock insertion of the Liberty view, min to max | none (integration notes) | SS 440 to 625 ps, TT 336 to 457 ps, FF 273 to 361 ps | SS 412 to 626 ps, TT 307 to 454 ps, FF 245 to 356 ps | hand-off views, integration notes |
| hold buffers | fewer than 3,000 at the top (aim; 5,000 for release 1.0) | top 4,743, partition 670 (runs 54, 33) | top 7,482, partition 670 | `scripts/hold_trace.py` |
| cells, partition | 48,000 locked (24,000 planned) | 13,757 synthesized, 16,873 placed (run 34) | the same | `size` and `placement` |
| cells, top's own logic | 32,000 locked (16,000 to 22,000 planned) | 38,414 synthesized, 60,265 placed (run 55) | 38,414 synthesized, 62,506 placed | `size` and `placement` |

Open items (aims that are missed; every limit of the specification is met):
- The hand-off read-back misses on one port slack at SS (listed in
  [tb/pending](tb/pending)): the SS Liberty model gives `req_valid[3]` a
  hold requirement for a falling input 5.1 ps above the routed block's own
  (398.69 against 393.60 ps), over the read-back's 5 ps; the rising one is
  exact, and the TT and FF models are within 1.3 and 0.8 ps everywhere.
  The cause lies in the model writer of the layout tool: it computes the
  falling B2-to-Y arc of an `AO32x1_ASAP7_75t_SL`, the last cell before
  that port's three worst endpoints, about 5.35 ps faster than the fastest
  of that arc's seven conditional tables, which the timer takes; with those
  arcs held at the timer's delays the model equals the block (the probe in
  [tools/](tools/README.rst) and the build's record). The error is on the
  safe side for the chip, and the tolerance is kept.
- Three figures sit a fraction of a point behind release 1.0's margin. The
  idle and quarter-load ratios are 12.6% and 35.3% against 12.5% and
  35.1%: idle power is the same 2.88 mW and quarter load fell from 8.12 to
  8.07 mW, but full load fell further, from 23.12 to 22.89 mW, mostly with
  2,739 fewer hold buffers (see the power report). The VSS drop at 1.25
  times with the levels added is 1.42% against 1.41% (an estimate, limit
  3%): the top's own worst VSS drop at that power rose from 0.96% to 0.97%
  and the partition's part is the same; the cause of that 0.01 point was
  not analysed.
- The clock network's power is not recovered: 4.89, 2.99 and 2.20 mW at
  full, quarter and idle load against 4.93, 2.97 and 2.15 mW. The shorter
  tree saved no buffers: the tree builder still makes about 570 of them,
  and the feed chains of BUFx16f and the return stage's BUFx4 add about
  0.04 mW that toggles at idle too.
- The top's mean clock arrival is 514.5 ps at SS (548.4 ps in release
  1.0), against the aim of 450 ps. The partitions set the floor: their
  registers are clocked their own mean insertion (274.4 ps at SS in their
  view) after their pins, which the feed chains reach at 227 to 256 ps, and
  must lie within 20 ps of the top's mean. With the fastest feed seen in
  the trials the floor is about 455 to 470 ps, and the partition's tree did
  not go below about 286 ps (estimate) under any setting of the tree
  builder that was tried (see the top's clock record).
- Hold buffers at the top: 4,743 (7,482 in release 1.0), against the aim
  of fewer than 3,000. 3,240 sit on the 976 request input bits, about three
  delay cells a bit, and 412 on paths into the late return registers.
  Clocking the ingress entries earlier gained 6 ps at FF only, inside the
  port register bar.
- Placed cells of the top's own logic: 60,265, 4.2% below top run 30's
  62,933, against the aim of 10%.
- `ctrl_clk` is trimmed on the flow's extraction, which reads `clk`'s tree
  11 to 13 ps early: at sign-off it lies +2.9 ps at SS and -34.3 ps at FF
  from `clk`'s mean (+40 and -15 ps in release 1.0). The crossings pass;
  their worst hold at FF, read on sign-off's extraction with the flow's
  timer, is +17.5 ps (`ctrl_clk` to `clk`) and +43.9 ps (`clk` to
  `ctrl_clk`).
- `u_bank_group0`'s feed chain of 482 um runs unpadded, and its wire,
  whose delay does not scale from SS to FF, puts it +22.5 ps from the
  top's mean at FF at the clock tree step; on the routed layout it lies
  -13.6 ps at SS and -0.5 ps at FF (DR41 in the review table).
- The partition's own setup is +18.3 ps, against the aim of 22 ps (2% of
  the period); flat setup is +37.7 ps. All pass.
- The mutant survivors (partition 1 of 30 and 1 of 20, top 2 of 30) have
  written arguments in the verification plan that they are equivalent at
  the ports, but no proof.

## Building and testing

The project needs the machine's design tools, listed with their versions and
the step each runs in [tools/README.rst](tools/README.rst), the `signoff`
command, which is the project's sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME`, and Rumur for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through placement with its floorplan and equivalence checks, and the early sign-off of both levels; ends with `N passed, N failed`. The function checks run beside the layout steps, and each pair of sign-off runs goes side by side with `CI_JOBS` threads each (4) |
| `make synth`, `make place`, `make route`, `make gds` | the flow stages of both levels |
| `make eco` | the repair stage on each routed database, which gives the DEF and GDS that sign-off reads |
| `make views` | the partition's abstract and timing views, from its repaired database |
| `make signoff` | every level from its netlist to GDS, the full sign-off of both levels, then the project's own checks; `SIGNOFF_JOBS` sets the sign-off's threads (4) and `SIGNOFF_FLAGS` adds options such as `--record` |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each of them on a bad input |
| `make model` | the protocol models (outside CI) |
| `make handoff`, `make handoff-bad` | the hand-off views in `build/handoff` from the final databases, read back and held against the routed top; and a model read at the wrong corner, which must fail |
| `make handoff-docs HANDOFF_RUN=... HANDOFF_COMMIT=...` | the generated tables of the power, IR and integration documents, naming the layouts' runs and commit |

CI runs `.ci/run`, which calls `make ci`. On a clean clone of `1b6c199`
(release 1.0 and its records) with an empty HOME, on an otherwise idle
machine with 15 cores, it passed all six steps in 551 s, of which the
function step, beside the others, took 549 s and the early step 218 s. A clean
clone of `e56a8d0` (the clock step of `2b8d5d6` and its records) passed
the same six steps in 616 s, beside the last of the project's own checks
of top run 29.
A clean clone of `fea21c0` (the candidate's flow) passed the same six
steps in 708 s, beside the candidate's clean build and partition sign-off.
A clean clone of `71c9905` (the flow of the release 1.1 build) passed the
same six steps in 370 s, beside the dev layouts' checks. A clean clone of
`4b65af8` (that flow with its records and the open item in `tb/pending`)
passed them in 410 s, and a clean clone of `1cc9fce` (release 1.1 and its
records) in 406 s on an otherwise idle machine. A clean clone of
`86133c2` (release 1.1 with its records and the hand-off read-back's
last script changes) passed them in 587 s on an otherwise idle machine.
