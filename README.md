# cameron-tl1: texture L1 cache

The texture L1 cache of one texture processor of a desktop GPU, in ASAP7 at
900 MHz. Four quad request ports feed a tag stage with eight tag SRAMs, eight
tag-ahead slots with an age-ordered arbiter, and four identical hardened
bank-group partitions (`tl1_bank_group`, eight 256x128 SRAMs each) under the
top level (`tl1_top`). A conflict-free hit is presented nine cycles after it
is accepted, ten at most. Misses leave on a 32-bit request port and fills
return on a 512-bit credit port. A 32-bit AXI4-Lite port on the half-rate
control clock carries port enables, invalidate and the event counters, which
saturate from release 1.2 on.

![top level of release 1.2 (commit 71f39c3) after the ECO](runs/release_1_2_top.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the units in
[doc/microarchitecture.rst](doc/microarchitecture.rst), the integration notes
in [doc/integration.rst](doc/integration.rst), the power and IR reports in
[doc/power.rst](doc/power.rst) and [doc/ir.rst](doc/ir.rst), the protocol
models in [doc/protocol_models.rst](doc/protocol_models.rst), the
verification plan in [doc/verification.rst](doc/verification.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst), and the history of the releases and of
the CI runs is in [runs/history.rst](runs/history.rst).

## Releases

Release 1.2 is commit `71f39c3` (record
[runs/release_1_2.rst](runs/release_1_2.rst)). Its design, flow and
scripts are those of `bee9a6e`, whose clean build the record gives; the
commits between add records, documents, the generated tables and the one
row of `runs/signoff.csv` that the release build wrote. It makes `HIT_COUNT`,
`MISS_COUNT` and `REPLAY_COUNT` saturate at `0xFFFFFFFF` instead of wrapping,
as an ECO on release 1.1's routed top. `rtl/`, `tb/` and the layout scripts
are release 1.1's. The RTL, reference model and test changes are patches in
`eco/`, which `make eco-sources` applies to a copy in
`build/tl1_top_eco1/src`. The patched top is synthesized, and the ECO stage
(`flow/scripts/function_eco_tl1_top.tcl`) replaces the counters' next-state
cones of release 1.1's routed top with those of the patched netlist, after
checking that the start's DEF is release 1.1's (`eco/start.sha256`). The
partition is release 1.1's. The ECO is signed off with its own configuration,
`signoff/tl1_top_eco1.toml`, which includes the top's limits and adds a frozen
table and bounds on the cells and nets that the ECO may change.

Release 1.1 is commit `164ca55` (record
[runs/release_1_1.rst](runs/release_1_1.rst)). `make` still rebuilds its
databases from the committed scripts: `make eco-tl1_top` gives release 1.1's
routed top, whose DEF is byte for byte that of a build of `164ca55`, and
`make signoff-release-1-1` signs it off with `signoff/tl1_top.toml`. To
rebuild release 1.1 exactly as it was released, run `make signoff` with an
empty build folder in a clean clone after `git checkout 164ca55`.

## Targets and measured results

The release 1.2 column comes from the release build of commit
`bee9a6e`, made from a clean clone with an empty build folder:
partition run 41 with sign-off run 42, release 1.1's top rebuilt as top run
65, the ECO as top run 66 with sign-off run 67, and the project's own checks
that `make signoff` ran on those layouts. Run 67 failed only its record
check, because the committed figures of the new configuration lacked one
row; sign-off run 69 with `--record` passed on the same files, and the
release bars passed in runs 43 (partition) and 70 (top). The release 1.1 column is that of
its release ([runs/history.rst](runs/history.rst) gives it against release
1.0); "the same" means the same figure as release 1.2's. Power and IR
figures rest on the stated SRAM power and are estimates.

| target | limit | release 1.2, `71f39c3` | release 1.1, `164ca55` | source |
|---|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 (runs 42, 67) | the same | `bench` |
| quads presented per cycle while slots drain | 4 | 4 (runs 42, 67) | the same | `bench` |
| conflict-free hit latency | at most 10 cycles | 10 (runs 42, 67) | the same | `bench`, largest over all runs |
| bench on the RTL and the routed netlists, both levels | every run passes | passed (runs 42, 67), with the saturating model | passed | `bench` and `gatesim` |
| counter saturation: increments of 1 to 4 at the top, clears and resets | as doc/interface.rst gives | passed on the patched RTL, and fails on release 1.1's; not run on the netlist, where equivalence stands in | \- | own check `check-saturation` |
| equivalence of the routed top with the patched netlist and RTL | proved | passed (run 67) | passed against release 1.1's | `equiv`, `rtl` |
| line and branch coverage | 90% | partition 100%, 100%; top 99.80%, 99.17% (runs 42, 67) | top 100%, 99.58% | `coverage` |
| mutants caught, all and control | 85% and 70% | partition 29 of 30, 19 of 20; top 28 of 30, 20 of 20 (runs 42, 67) | the same | `mutants` |
| ECO: cells added, removed, moved, resized; nets routed again | at least 361 and at most 450, at most 293, 0, 0; at most 1,000 (the ECO's own bounds) | 397, 229, 0, 0; 836 (run 67) | \- | `frozen`, `goals` |
| the counters' paths: setup at SS, hold at FF | no negative slack | +46.9 ps, +17.1 ps (parasitics of sign-off run 62, whose DEF is run 66's) | +47.1 ps, +20.8 ps (run 63) | `make eco-counter-paths`, on each release's sign-off parasitics |
| setup and hold at SS, TT and FF, both modes, routed | no negative slack | partition +18.3 ps, +10.9 ps (run 42) | the same | `slack` |
| the same at the top, with the partition's views | no negative slack | setup +39.1 ps, hold +7.5 ps (run 67) | +39.3 ps, +8.6 ps | `slack` |
| mean clock arrival of the top's registers at SS | 450 ps (aim) | 516.5 ps (parasitics of sign-off run 62) | 514.5 ps (run 58) | clock reading on sign-off's parasitics |
| port register skew at the top, clock slew | 55.6 ps, 60 ps | 35.4 ps, 31.9 ps (run 67) | the same | `clocks` |
| the same flat across both levels | no negative slack | setup +37.0 ps (SS), hold +10.9 ps (FF) | +37.7 ps, +10.9 ps | own check `check-flat-timing` |
| port register skew, clock slew | 55.6 ps, 60 ps | partition 13.5 ps, 27.1 ps (run 42) | the same | `clocks` |
| static IR drop of the partition at full load | 0.6% | 0.36% (run 42) | the same | `ir` |
| static IR drop of the top at full load | 1.8% | 0.82% (VDD 0.817%, VSS 0.774%), with the partitions at their own run's power (run 67) | the same | `ir` |
| static IR drop at 1.25 times full load, levels added | 3% per rail | VDD 1.30%, VSS 1.42% | the same | own check `check-ir-map` |
| DRC and LVS | no class of error beyond a stock block's | passed at both levels (runs 42, 67) | the same | `drc`, `lvs` |
| idle and quarter-load power against full load | 15% and 40% | 12.6% and 35.3%; 22.89, 8.08 and 2.89 mW at full, quarter and idle load (standard cells, TT) | 12.6% and 35.3%; 22.89, 8.07 and 2.88 mW | own check `check-power` |
| flops behind clock gates | at least 92% | partition 97.4%, top 97.0%, block 97.2% | the same | own check `check-gated-flops` |
| SLVT share of cells | at most 35% | partition 0.2%, top 0.5%, block 0.4% | the same | own check `check-slvt` |
| partition utilization | 46% | 45.5% (run 42) | the same | `placement`, own check `check-utilization` |
| outline | partition 30,800 to 30,900 um2, top 247,000 to 247,800 um2 | partition 147.84 x 208.98 um (30,896 um2), top 629.6 x 393.5 um (247,748 um2 bounding box) | the same | `goals` |
| channels between partitions | at most 12 um | 9.98 um | the same | own check `check-utilization` |
| scan chains | 6 in each partition, 16 at the top | every scan flop on a chain, shift passes; partition 448 to 449 flops, top 63 to 658 | the same | own check `check-scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | the same | own check `check-four-state` on the RTL |
| hand-off views, read back and held against the routed block | every view reads; models within 5 ps | 22 views; the SS model 5.1 ps over at one of 7,472 port slacks (`req_valid[3]`, falling, as in release 1.1), TT and FF within 1.3 and 0.8 ps | 22 views; the SS model 5.1 ps over at one of 7,472 port slacks, TT and FF within 1.3 and 0.8 ps | `make handoff` on the release build |
| clock insertion of the Liberty view, min to max | none (integration notes) | SS 442 to 627 ps, TT 338 to 459 ps, FF 274 to 362 ps | SS 440 to 625 ps, TT 336 to 457 ps, FF 273 to 361 ps | hand-off views, integration notes |
| change of the hand-off views from release 1.1 | none asked for | LEF and pins byte for byte the same; port slacks of the timing models moved by at most 10.6 ps at SS, 7.9 ps at TT and 6.8 ps at FF (`miss_line_addr[1]` setup), most by 1 to 3 ps | \- | `scripts/reports/model_change.py` |
| hold buffers | fewer than 3,000 at the top (aim) | top 4,744 (top run 61's netlist, whose DEF is run 66's), partition 670 | top 4,743, partition 670 | `scripts/hold_trace.py` |
| cells, partition | 48,000 locked (24,000 planned) | 13,757 synthesized, 16,873 placed (run 42) | the same | `size` and `placement` |
| cells, top's own logic | 32,000 locked (16,000 to 22,000 planned) | 38,745 synthesized, 60,433 placed (run 67) | 38,414 synthesized, 60,265 placed | `size` and `placement` |

Open items (aims that are missed; every limit of the specification is met):
- The hand-off read-back misses on one port slack at SS (listed in
  [tb/pending](tb/pending)), as in release 1.1: the SS Liberty model gives
  `req_valid[3]` a hold requirement for a falling input 5.1 ps above the
  routed block's own, over the read-back's 5 ps. The cause lies in the model
  writer of the layout tool, which computes the falling B2-to-Y arc of an
  `AO32x1_ASAP7_75t_SL` on that port's worst paths about 5.35 ps faster than
  the fastest of that arc's conditional tables (the probe in
  [tools/](tools/README.rst)). The error is on the safe side for the chip.
- The saturation testbench presets the counters by a deposit on registers
  that only the RTL names, so it runs on the patched RTL and not on the
  routed netlist, where the equivalence proofs stand in. Sign-off's coverage
  and mutant checks do not count it, and the saturating branch (two lines)
  is all that the sign-off benches leave unreached of the top's lines.
- The ECO's new wires lie beside the first trunk of `clk` at the bottom edge:
  the whole tree arrives 1.9 ps later at SS (mean 516.5 ps against 514.5),
  and the top's hold fell from +8.6 to +7.5 ps at a request input whose
  budget counts from that mean. The ports nearest the counters moved most in
  the timing models (`miss_line_addr[1]` setup 10.6 ps at SS).
- From release 1.1 and unchanged: the mean clock arrival against the 450 ps
  aim (the partitions set a floor of about 455 to 470 ps), 4,744 hold
  buffers against fewer than 3,000 (3,240 on the 976 request input bits),
  placed cells of the top's own logic 4.2% below release 1.0's against the
  10% aim, the clock network's power (4.89 mW at full load against 4.93 mW
  in release 1.0), `ctrl_clk` at -34.3 ps from `clk`'s mean at FF (the
  crossings pass), the partition's own setup of +18.3 ps against the 22 ps
  aim, and the mutant survivors (partition 1 of 30 and 1 of 20, top 2 of
  30), which have written arguments but no proof. The history gives each
  with its cause.

## Building and testing

The project needs the machine's design tools, listed with their versions and
the step each runs in [tools/README.rst](tools/README.rst), the `signoff`
command, which is the project's sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME`, and Rumur for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through placement with its floorplan and equivalence checks, the early sign-off of both levels, and the ECO's lock, design and bench checks with the saturation testbench; ends with `N passed, N failed` |
| `make synth`, `make place`, `make route`, `make gds`, `make eco` | the flow stages of both levels, and the repair stage on each routed database (release 1.1's layouts) |
| `make views` | the partition's abstract and timing views, from its repaired database |
| `make eco-sources`, `make eco-synth`, `make eco-layout` | release 1.2: the patched sources, their synthesis, and the ECO on release 1.1's routed top, after the check of its DEF |
| `make signoff` | every level from its netlist to GDS, the ECO, the full sign-off of the partition and of the ECO's top, then the project's own checks; `SIGNOFF_JOBS` sets the sign-off's threads (4) and `SIGNOFF_FLAGS` adds options such as `--record` |
| `make signoff-release-1-1` | release 1.1's top signed off as it was released |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each of them on a bad input; `top_signoff=tl1_top` points them at release 1.1's top |
| `make check-saturation`, `make check-saturation-bad` | the saturation testbench on the patched RTL, and on release 1.1's RTL, where it must fail |
| `make eco-counter-paths` | the counters' worst setup and hold before and after the ECO |
| `make model` | the protocol models (outside CI) |
| `make handoff`, `make handoff-bad` | the hand-off views in `build/handoff` from the final databases, read back and held against the routed top; and a model read at the wrong corner, which must fail |
| `make handoff-docs HANDOFF_RUN=... HANDOFF_COMMIT=...` | the generated tables of the power, IR and integration documents, naming the layouts' runs and commit |

CI runs `.ci/run`, which calls `make ci`. On a clean clone of `bee9a6e`
(release 1.2's build commit) with an empty HOME it passed its seven steps in
407 s, beside the release build of the same commit, and on a clean clone of
`713c610` (release 1.2 with its records) in 385 s on an otherwise idle
machine. Earlier CI runs are listed in
[runs/history.rst](runs/history.rst).
