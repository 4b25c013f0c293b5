# cameron-tl1: texture L1 cache

The texture L1 cache of one texture processor of a desktop GPU, in ASAP7 at
900 MHz. Four quad request ports feed a tag stage with eight tag SRAMs, eight
tag-ahead slots with an age-ordered arbiter, and four identical hardened
bank-group partitions (`tl1_bank_group`, eight 256x128 SRAMs each) under the
top level (`tl1_top`). A conflict-free hit is presented nine cycles after it
is accepted, ten at most. Misses leave on a 32-bit request port and fills
return on a 512-bit credit port. A 32-bit AXI4-Lite port on the half-rate
control clock carries port enables, invalidate and counters.

![top level after routing](runs/top_09_route.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the units in
[doc/microarchitecture.rst](doc/microarchitecture.rst), the integration notes
in [doc/integration.rst](doc/integration.rst), the power and IR reports in
[doc/power.rst](doc/power.rst) and [doc/ir.rst](doc/ir.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst). The RTL is frozen at commit `bf468ff`.

**The design is not signed off.** The partition is signed off
(SIGNOFF PASS). Both levels reach GDS. The top's first full sign-off run
(run 16) passed 26 checks and failed routing and DRC at the partitions'
pins, levels and record. Its second (run 18), on the current abstract, passed
27 checks, routing, LVS, IR, slack, clocks and mutants among them, and
failed DRC on the same via spacing and levels. The open items stand in
[signoff/pending](signoff/pending) and in the list under the table.

## Targets and measured results

Partition figures come from sign-off runs 18 and 19 (layout of the flow at
`a18c762`). Top figures come from sign-off run 18 (layout of the flow at `fd0c253`,
with the partition abstract that joins each pin's own wire to the pin), and
where named from run 16 (layout of the flow at `d89dd34`). The project's own checks ran on
the layouts that the last column names. Power and IR figures rest on the
stated SRAM power and are estimates.

| target | limit | measured | commit, run |
|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 | `a18c762`, partition sign-off run 18, `bench` |
| quads presented per cycle while slots drain | 4 | 4 | `a18c762`, run 18, `bench` |
| conflict-free hit latency | at most 10 cycles | 10 | `a18c762`, run 18, `bench`, largest over all runs |
| bench on the RTL and the routed netlists, both levels | every run passes | passed | runs 18 and 16, `bench` and `gatesim` |
| line and branch coverage | 90% | partition 100%, 100%; top 100%, 99.58% | `f83a985`, `make ci` on a clean clone |
| mutants caught, all and control | 85% and 70% | partition 29 of 30, 19 of 20; top 28 of 30, 20 of 20 | `f83a985`, `make ci` on a clean clone |
| setup and hold at SS, TT and FF, both modes, routed | no negative slack | partition +22.2 ps, +11.6 ps | `a18c762`, run 18, `slack` |
| the same at the top, with the partition's views | no negative slack | setup +23.1 ps, hold +3.5 ps | `fd0c253`, run 18, `slack` |
| the same flat across both levels | no negative slack | setup +2.5 ps, hold +8.0 ps | `fd0c253`, run 18, own check `check-flat-timing` |
| port register skew, clock slew | 55.6 ps, 60 ps | partition 16.1 ps, 26.3 ps | `a18c762`, run 18, `clocks` |
| static IR drop of the partition at full load | 0.6% | VDD 0.26%, VSS 0.29% | `a18c762`, run 18, `ir` |
| static IR drop of the top at full load | 1.8% | passed (VDD 0.87%, VSS 0.77% in run 16) | `fd0c253`, run 18, `ir` |
| static IR drop at 1.25 times full load, levels added | 3% per rail | VDD 1.37%, VSS 1.30% | `fd0c253`, run 18, own check `check-ir-map` |
| DRC and LVS | no class of error beyond a stock block's | partition passed; top LVS passed (run 18), DRC 42 via spacing markers at the partitions' pins (open) | partition run 19, top run 18 |
| router's DRC at the top | no marker | passed (6,415 markers in run 16, before the abstract's fix) | `fd0c253`, run 18, `routing` |
| idle and quarter-load power against full load | 15% and 40% | 15.9% (open; the fill beat register is gated from `0fe0600`, whose layouts are not built yet) and 37.5%, full load 24.2 mW | `fd0c253`, run 18, own check `check-power` |
| flops behind clock gates | at least 92% | partition 97.4%, top 97.0%, block 97.2% | `0fe0600`, own check `check-gated-flops` on the synthesized netlists |
| SLVT share of cells | at most 35% | partition 0.3%, top 4.3%, block 2.2% | `fd0c253`, run 18, own check `check-slvt` |
| partition utilization | 46% | 48.8% on the trial outline (open) | `a18c762`, run 18 |
| channels between partitions | at most 12 um | 9.94 um | `fd0c253`, run 18, own check `check-utilization` |
| scan chains | 6 in each partition, 16 at the top | every scan flop on a chain, shift passes; partition 447 to 449 flops, top 63 to 658 | `fd0c253`, run 18, own check `check-scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | `7e7124d`, own check `check-four-state` on the RTL |
| cells, partition | 48,000 locked (24,000 planned) | 13,760 synthesized, 19,323 routed | `a18c762`, run 18 |
| cells, top's own logic | 32,000 locked (16,000 to 22,000 planned) | 38,507 synthesized, 70,746 routed | `d89dd34`, run 16, `size` and `placement` |

Open items:
- The levels check of run 18 finds no partition run on the partition's
  GDS, although partition run 19 passed on a file with the same SHA-256.
  The cause is not found yet.
- DRC counts 42 via spacing markers (V4, V5) where the top's vias on the
  partitions' edge pins meet the partition's own vias, which the abstract
  does not show.
- Flat setup has 2.5 ps left at SS on `fill_data` into `u_bank_group3`
  (it missed by 7.9 ps on the layout of run 15). The far partition's clock
  pin is reached about 174 ps after its target, and the path holds ten
  hold buffers.
- Idle power is 15.8% of full load. The fill beat registers of the
  partitions are clocked in every cycle.
- The partition is at 48.8% utilization on the trial outline. The outline
  that 46% gives at RTL freeze is derived in the plan and not built yet.
- One protocol counterexample rule (a last fill beat held until its tag is
  written) is reached neither by the models nor by the bench
  ([doc/protocol_models.rst](doc/protocol_models.rst)).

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
| `make signoff` | every level from its netlist to GDS, the full sign-off of both levels, then the project's own checks |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each of them on a bad input |
| `make model` | the protocol models (outside CI) |
| `make handoff`, `make handoff-bad` | the hand-off views in `build/handoff` from the final databases, read back and held against the routed top; and a model read at the wrong corner, which must fail |
| `make handoff-docs HANDOFF_RUN=... HANDOFF_COMMIT=...` | the generated tables of the power, IR and integration documents, naming the layouts' runs and commit |

CI runs `.ci/run`, which calls `make ci`. On a clean clone of `f83a985`,
with `CI_JOBS=2` on a shared machine, it passed all six steps in 1,197 s,
of which the function step, beside the others, took 1,195 s and the early
step 542 s.
