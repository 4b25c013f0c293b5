# cameron-tl1: texture L1 cache

The texture L1 cache of one texture processor of a desktop GPU, in ASAP7 at
900 MHz. Four quad request ports feed a tag stage with eight tag SRAMs, eight
tag-ahead slots with an age-ordered arbiter, and four identical hardened
bank-group partitions (`tl1_bank_group`, eight 256x128 SRAMs each) under the
top level (`tl1_top`). A conflict-free hit is presented nine cycles after it
is accepted, ten at most. Misses leave on a 32-bit request port and fills
return on a 512-bit credit port. A 32-bit AXI4-Lite port on the half-rate
control clock carries port enables, invalidate and counters.

![top level after routing](runs/top_10_route.png)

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

**Status.** The partition is signed off: SIGNOFF PASS in sign-off run 21,
and in release run 22 (`signoff run --release`). The top is not signed off
yet. Its sign-off run 20 passed 28 checks, DRC, LVS, levels, IR and slack
among them, and failed `clocks` on the skew of its port registers: 28 of
9,867 were clocked up to 56.7 ps after the mean at SS, where 55.6 ps is
allowed. The top's repair stage now ends with a clock round that moves the
cells behind late registers' leaves to LVT. On its first layout (sign-off
run 22) one register stayed 56.1 ps after the mean. The round now starts
20 ps short of the limit (commit `2e0b732`), and top sign-off run 24 judges
that layout. Its verdict is not in yet. The open items stand in
[signoff/pending](signoff/pending) and in the list under the table.

## Targets and measured results

All figures come from one build of commit `d5624d8` from an empty build
folder on a clean clone (`make signoff`): partition run 20 and top run 19.
Sign-off judged them at commit `973b0ec`, which changes only the
partition's sign-off budget for `fill_valid` (no input of the layouts):
partition sign-off run 21 and its release run 22, and top sign-off run 20.
The project's own checks ran on the same layouts at `973b0ec`. Power and IR
figures rest on the stated SRAM power and are estimates. Coverage and
mutant figures come from the clean-clone CI of `f83a985`, whose bench adds
one directed case to that of the release.

| target | limit | measured | commit, run |
|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 | `973b0ec`, partition sign-off run 21, `bench` |
| quads presented per cycle while slots drain | 4 | 4 | `973b0ec`, run 21, `bench` |
| conflict-free hit latency | at most 10 cycles | 10 | `973b0ec`, run 21, `bench`, largest over all runs |
| bench on the RTL and the routed netlists, both levels | every run passes | passed | `973b0ec`, runs 21 and 20, `bench` and `gatesim` |
| line and branch coverage | 90% | partition 100%, 100%; top 100%, 99.58% | `f83a985`, `make ci` on a clean clone |
| mutants caught, all and control | 85% and 70% | partition 29 of 30, 19 of 20; top 28 of 30, 20 of 20 | `f83a985`, `make ci` on a clean clone |
| setup and hold at SS, TT and FF, both modes, routed | no negative slack | partition +18.3 ps, +10.9 ps | `973b0ec`, partition sign-off run 21, `slack` |
| the same at the top, with the partition's views | no negative slack | setup +27.5 ps, hold +11.6 ps | `973b0ec`, top sign-off run 20, `slack` |
| port register skew at the top | 55.6 ps | 56.7 ps at SS in run 20, 56.1 ps in run 22 (failed; run 24 judges the wider clock round of `2e0b732`) | `973b0ec` and `4bd0955`, top sign-off runs 20 and 22, `clocks` |
| the same flat across both levels | no negative slack | setup +14.4 ps (SS), hold +10.9 ps (FF) | `973b0ec`, runs 20 and 21, own check `check-flat-timing` |
| partitions' registers against the top's mean clock arrival | within about 20 ps | +1.1 to +26.9 ps at SS, +2.8 to +15.3 ps at FF | `d5624d8`, top run 19, clock tree step |
| port register skew, clock slew | 55.6 ps, 60 ps | partition 13.5 ps, 27.1 ps | `973b0ec`, run 21, `clocks` |
| static IR drop of the partition at full load | 0.6% | 0.36% | `973b0ec`, run 21, `ir` |
| static IR drop of the top at full load | 1.8% | 0.82%, with the partitions at their own runs' power | `973b0ec`, top sign-off run 20, `ir` |
| static IR drop at 1.25 times full load, levels added | 3% per rail | VDD 1.30%, VSS 1.41% | `973b0ec`, runs 20 and 21, own check `check-ir-map` |
| DRC and LVS | no class of error beyond a stock block's | passed at both levels (42 via spacing markers at the partitions' pins in the top's run 18, none now) | `973b0ec`, runs 21 and 20, `drc`, `lvs` |
| router's DRC | no marker | passed at both levels | `973b0ec`, runs 21 and 20, `routing` |
| idle and quarter-load power against full load | 15% and 40% | 12.5% and 35.2%, full load 23.11 mW (standard cells, TT) | `973b0ec`, runs 20 and 21, own check `check-power` |
| flops behind clock gates | at least 92% | partition 97.4%, top 97.0%, block 97.2% | `973b0ec`, own check `check-gated-flops` on the signed-off netlists |
| SLVT share of cells | at most 35% | partition 0.2%, top 7.9%, block 3.9% | `973b0ec`, own check `check-slvt` |
| partition utilization | 46% | 45.5% | `973b0ec`, run 21, `placement`, and own check `check-utilization` |
| outline | partition 30,800 to 30,900 um2, top 247,000 to 247,800 um2 | partition 147.84 x 208.98 um (30,896 um2), top 629.6 x 393.5 um (247,748 um2 bounding box) | `973b0ec`, runs 21 and 20, `goals` |
| channels between partitions | at most 12 um | 9.98 um | `973b0ec`, own check `check-utilization` |
| scan chains | 6 in each partition, 16 at the top | every scan flop on a chain, shift passes; partition 448 to 449 flops, top 63 to 658 | `973b0ec`, own check `check-scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | `973b0ec`, own check `check-four-state` on the RTL |
| hold buffers | fewer than 5,000 at the top (aim) | top 7,482, partition 670 | `d5624d8`, runs 19 and 20, `scripts/hold_trace.py` and the repair logs |
| cells, partition | 48,000 locked (24,000 planned) | 13,757 synthesized, 16,873 placed | `973b0ec`, run 21, `size` and `placement` |
| cells, top's own logic | 32,000 locked (16,000 to 22,000 planned) | 38,414 synthesized, 62,506 placed | `973b0ec`, run 20, `size` and `placement` |

Open items:
- The top's port register skew (56.1 ps against 55.6 ps in sign-off run
  22, on one register) waits for the verdict of top sign-off run 24 on the
  layout with the wider clock round.
- Two partitions' registers are clocked 27 ps after the top's mean at SS,
  over the plan's 20 ps. Each was padded by one BUFx4 stage, which adds
  about 58 ps at SS in front of a partition clock pin, and the padding
  cannot predict its first step.
- The top holds 7,482 hold buffers, against the aim of fewer than 5,000.
  5,750 of them sit on the request inputs and the return outputs, whose
  budgets count from the mean clock arrival with no minimum delay outside
  (see the top's clock record).
- Flat setup is +14.4 ps and the partition's own +18.3 ps, against the
  aim of 22 ps (2% of the period). Both pass.
- The mutant survivors (partition 1 of 30 and 1 of 20, top 2 of 30) have
  written arguments in the verification plan that they are equivalent at
  the ports, but no proof.
- The top's `--release` run was not made: a release run compares with the
  record of an earlier full run, and no full run of the top has passed yet.
  Release 1.0 is therefore not declared.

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

CI runs `.ci/run`, which calls `make ci`. On a clean clone of `c09652c`
with an empty HOME, on a machine that was running a full sign-off of the
top at the same time, it passed all six steps in 857 s, of which the
function step, beside the others, took 855 s and the early step 518 s.
