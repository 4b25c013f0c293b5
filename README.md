# cameron-tl1: texture L1 cache

The texture L1 cache of one texture processor of a desktop GPU, in ASAP7 at
900 MHz. Four quad request ports feed a tag stage with eight tag SRAMs, eight
tag-ahead slots with an age-ordered arbiter, and four identical hardened
bank-group partitions (`tl1_bank_group`, eight 256x128 SRAMs each) under the
top level (`tl1_top`). A conflict-free hit is presented nine cycles after it
is accepted, ten at most. Misses leave on a 32-bit request port and fills
return on a 512-bit credit port. A 32-bit AXI4-Lite port on the half-rate
control clock carries port enables, invalidate and counters.

![top level of release 1.0 after routing](runs/release_1_0_top.png)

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

**Status.** Release 1.0 is commit `4bde52d`. On a clean clone of it,
with an empty build folder, `make signoff` built both levels to GDS
(partition run 23, top run 26), signed off the partition (sign-off run 24,
SIGNOFF PASS, 28 passed) and then the top (sign-off run 27, SIGNOFF PASS,
29 passed), and the project's own checks passed (9 of 9). `signoff run
--release` then passed at both levels (partition run 25, 29 passed; top
run 28, 30 passed), and `make handoff` built the 22 hand-off
views and read them back (PASS). The record is
[runs/release_1_0.rst](runs/release_1_0.rst). The layouts are the same as
those of partition run 20 and top run 23, which earlier sign-off runs had
judged. The list of open items is [tb/pending](tb/pending), which is empty;
the aims that are still missed are listed under the table. Release 1.0
stays buildable: in a clean clone, `git checkout 4bde52d`, then `make
signoff` with an empty build folder (about 2.5 hours on 15 cores).

**Since release 1.0.** Commit `2b8d5d6` padded the partition clock pins
that hang on the top's tree first (top run 29, sign-off run 30, SIGNOFF
PASS; record [runs/top_11_padding.rst](runs/top_11_padding.rst)). Commits
`ce17e04` and `fea21c0` change the top's clock and repair: the western
partitions are mirrored so that every partition clock pin faces the channel
of the clock pins, the partitions are fed by chains of BUFx16f, the return
registers are clocked one stage after the mean and the ingress queue
entries one cell flavour before it, `ctrl_clk` is trimmed on the routed
wires, and hold is repaired on the routed database (record
[runs/top_12_tree.rst](runs/top_12_tree.rst), with the reading of the
trees, the floor and the trials). `make signoff` of `fea21c0` on a clean
clone ended SIGNOFF PASS at both levels (partition run 31, top run 40),
all nine of the project's own checks passed, and `signoff run
--release` passed at the partition (run 32); the top's `--release` run 41
was cut off when its machine was shut down, and was not run again. That
build is **not released**: against
release 1.0 it shortens the top's mean clock arrival from 548 to 509 ps at
SS, removes 2,600 hold buffers and raises flat setup from +14.5 to +33.2
ps, but it gives up part of the margin of the SLVT share (12.6% of the
top's own cells against 7.9%), the top's IR drop (0.95% against 0.82%) and
the idle ratio (13.9% against 12.5%), and its clock network draws more
power (5.17 against 4.93 mW at full load). The record is
[runs/release_1_1_candidate.rst](runs/release_1_1_candidate.rst), and
`runs/signoff.csv` holds the figures of partition run 31 and top run 40.
The main branch builds that candidate; release 1.0 stays `4bde52d`.

## Targets and measured results

The release 1.0 column comes from the release build of commit `4bde52d`:
partition run 23 with sign-off run 24, top run 26 with sign-off run 27, and
the project's own checks that `make signoff` ran on those layouts. The
candidate column comes from `make signoff` of commit `fea21c0` on a clean
clone: partition run 30 with sign-off run 31, top run 39 with sign-off run
40, and the own checks on those layouts (partition run 32 passed the
release bars; the top's release run 41 was cut off by a shutdown of the
machine and has no verdict); a run named there is of that build, and "the
same" means the same figure as release 1.0. Power and IR figures rest on
the stated SRAM power and are estimates.

| target | limit | release 1.0 | candidate, `fea21c0` (not released) | release 1.0 commit, run |
|---|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 | 1.000 (run 31) | `4bde52d`, partition sign-off run 24, `bench` |
| quads presented per cycle while slots drain | 4 | 4 | 4 (run 31) | `4bde52d`, run 24, `bench` |
| conflict-free hit latency | at most 10 cycles | 10 | 10 (run 31) | `4bde52d`, run 24, `bench`, largest over all runs |
| bench on the RTL and the routed netlists, both levels | every run passes | passed | passed (runs 31, 40) | `4bde52d`, partition run 24, top run 27, `bench` and `gatesim` |
| line and branch coverage | 90% | partition 100%, 100%; top 100%, 99.58% | the same (runs 31, 40) | `4bde52d`, partition run 24, top run 27, `coverage` |
| mutants caught, all and control | 85% and 70% | partition 29 of 30, 19 of 20; top 28 of 30, 20 of 20 | the same (runs 31, 40) | `4bde52d`, partition run 24, top run 27, `mutants` |
| setup and hold at SS, TT and FF, both modes, routed | no negative slack | partition +18.3 ps, +10.9 ps | +18.3 ps, +10.9 ps (run 31) | `4bde52d`, partition sign-off run 24, `slack` |
| the same at the top, with the partition's views | no negative slack | setup +26.6 ps, hold +11.6 ps | +44.1 ps, +8.7 ps (run 40) | `4bde52d`, top sign-off run 27, `slack` |
| port register skew at the top, clock slew | 55.6 ps, 60 ps | 47.3 ps, 27.4 ps | 32.8 ps, 33.5 ps (run 40) | `4bde52d`, top sign-off run 27, `clocks` |
| the same flat across both levels | no negative slack | setup +14.5 ps (SS), hold +10.9 ps (FF) | +33.2 ps (SS), +8.7 ps (FF) (runs 39, 30) | `4bde52d`, runs 26 and 23, own check `check-flat-timing` |
| partitions' registers against the top's mean clock arrival | within about 20 ps | +1.1 to +26.9 ps at SS, +2.8 to +15.3 ps at FF | -14.5 to +3.9 ps at SS, -16.2 to +4.2 ps at FF at the clock tree step (run 39); +3.6 to +22.3 ps at SS, -4.4 to +12.1 ps at FF on the routed layout (run 37) | `4bde52d`, top run 26, clock tree step |
| port register skew, clock slew | 55.6 ps, 60 ps | partition 13.5 ps, 27.1 ps | partition 13.5 ps, 27.1 ps (run 31) | `4bde52d`, partition run 24, `clocks` |
| static IR drop of the partition at full load | 0.6% | 0.36% | 0.36% (run 31) | `4bde52d`, partition run 24, `ir` |
| static IR drop of the top at full load | 1.8% | 0.82%, with the partitions at their own run's power | 0.95% (run 40) | `4bde52d`, top sign-off run 27, `ir` |
| static IR drop at 1.25 times full load, levels added | 3% per rail | VDD 1.30%, VSS 1.41% | VDD 1.36%, VSS 1.63% (runs 40 and 31) | `4bde52d`, runs 27 and 24, own check `check-ir-map` |
| DRC and LVS | no class of error beyond a stock block's | passed at both levels | passed (runs 31, 40) | `4bde52d`, partition run 24, top run 27, `drc`, `lvs` |
| router's DRC | no marker | sign-off's `routing` check passed at both levels (0 rule violations, 0 shorts, 0 opens). The router's own report is empty for the partition, but lists 4,104 markers at the top: an end-of-line spacing and a short on M4 and on M5 at each of the 1,028 and 1,024 return pins on the notch's two edges, because it counts the notch as a blockage that those pins touch (the pins must end on that edge; see the top's routing record) | the same (runs 31, 40) | `4bde52d`, partition run 24, top run 27, `routing`; the router's reports read in partition run 26 and top runs 10 to 12 and 29 |
| idle and quarter-load power against full load | 15% and 40% | 12.5% and 35.1%, full load 23.12 mW (standard cells, TT) | 13.9% and 36.3%, full load 23.29 mW (runs 39, 30) | `4bde52d`, runs 26 and 23, own check `check-power` |
| flops behind clock gates | at least 92% | partition 97.4%, top 97.0%, block 97.2% | the same (runs 39, 30) | `4bde52d`, own check `check-gated-flops` on the signed-off netlists |
| SLVT share of cells | at most 35% | partition 0.2%, top 7.9%, block 3.9% | partition 0.2%, top 12.6%, block 6.1% (runs 39, 30) | `4bde52d`, own check `check-slvt` |
| partition utilization | 46% | 45.5% | 45.5% (run 31) | `4bde52d`, partition run 24, `placement`, and own check `check-utilization` |
| outline | partition 30,800 to 30,900 um2, top 247,000 to 247,800 um2 | partition 147.84 x 208.98 um (30,896 um2), top 629.6 x 393.5 um (247,748 um2 bounding box) | the same (runs 31, 40) | `4bde52d`, partition run 24, top run 27, `goals` |
| channels between partitions | at most 12 um | 9.98 um | 9.98 um | `4bde52d`, own check `check-utilization` |
| scan chains | 6 in each partition, 16 at the top | every scan flop on a chain, shift passes; partition 448 to 449 flops, top 63 to 658 | every scan flop on a chain, shift passes; the same lengths | `4bde52d`, own check `check-scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | none unknown | `4bde52d`, own check `check-four-state` on the RTL |
| hand-off views, read back and held against the routed block | every view reads; models within 5 ps | 22 views, PASS; largest difference 2.2 ps (SS) | not run (not released) | `4bde52d`, `make handoff` on the release build |
| hold buffers | fewer than 3,000 at the top (aim; 5,000 for release 1.0) | top 7,482, partition 670 | top 4,883, partition 670 (runs 39, 30) | `4bde52d`, runs 26 and 23, `scripts/hold_trace.py` |
| cells, partition | 48,000 locked (24,000 planned) | 13,757 synthesized, 16,873 placed | 13,757 synthesized, 16,873 placed (run 31) | `4bde52d`, partition run 24, `size` and `placement` |
| cells, top's own logic | 32,000 locked (16,000 to 22,000 planned) | 38,414 synthesized, 62,506 placed | 38,414 synthesized, 61,219 placed (run 40) | `4bde52d`, top run 27, `size` and `placement` |

Open items (aims that are missed; every limit of the specification is met):
- Release 1.1 is not out. The candidate at `fea21c0` is signed off and
  passes the release bars, but gives up part of release 1.0's margin on
  three targets: SLVT share of the top's own cells 12.6% (7.9%; the repair
  now aims setup at 20 ps, and a dev build with 0 ps had 9.8% and +3.7 ps
  of setup), the top's IR drop 0.95% (0.82%; 1.63% on VSS at 1.25
  times with the levels added, against 1.41%; at `u_bank_group1`'s east
  side by the clock pins' channel, cause not isolated) and the idle ratio
  13.9% (12.5%), with the clock network at 5.17 mW at full load and
  2.46 mW idle (4.93 and 2.15 mW): the builder's tree on the new
  placement has 842 nets against 714. See the candidate's record.
- The top's mean clock arrival is 508.6 ps at SS in the candidate (548.4 ps
  in release 1.0), against the aim of 450 ps. The partitions set the
  floor: their registers are clocked their own mean insertion (274 ps at
  SS in their view) after their pins, which the feed chains reach at 238
  to 257 ps, and must lie within 20 ps of the top's mean. With the fastest
  feed seen in the trials the floor is about 455 to 470 ps, and the
  partition's tree did not go below about 286 ps (estimate) under any
  setting of the tree builder that was tried (see the top's clock record).
- Hold buffers at the top: 4,883 in the candidate (7,482 in release 1.0),
  against the aim of fewer than 3,000. 2,762 sit on the 976 request input
  bits, about three delay cells a bit where one HB4xp67 would cover most,
  and 844 on paths into the late return registers. Clocking the ingress
  entries earlier gained 6 ps at FF only, inside the port register bar.
- Placed cells of the top's own logic: 61,219 in the candidate, 2.7% below
  top run 30's 62,933, against the aim of 10%.
- `ctrl_clk` is trimmed on the flow's extraction, which reads `clk`'s tree
  11 to 13 ps early: at sign-off it lies +2.8 ps at SS and -29.4 ps at FF
  from `clk`'s mean (+40 and -15 ps in release 1.0). The partitions, padded
  on the placement estimate, lie +3.6 to +22.3 ps after the top's mean at
  SS on the routed layout, one 2.3 ps over the 20 ps aim.
- The partition's own setup is +18.3 ps, against the aim of 22 ps (2% of
  the period); flat setup is +33.2 ps in the candidate (+14.5 ps in
  release 1.0). All pass.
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
