# cameron-tl1: texture L1 cache

The texture L1 cache of one texture processor of a desktop GPU, in ASAP7 at
900 MHz. Four quad request ports feed a tag stage with eight tag SRAMs, eight
tag-ahead slots with an age-ordered arbiter, and four identical hardened
bank-group partitions (`tl1_bank_group`, eight 256x128 SRAMs each) under the
top level (`tl1_top`). A conflict-free hit is presented nine cycles after it
is accepted, ten at most. Misses leave on a 32-bit request port and fills
return on a 512-bit credit port. A 32-bit AXI4-Lite port on the half-rate
control clock carries port enables, invalidate and the saturating event
counters.

![top level of release 1.4 (build of commit 94e226b)](runs/release_1_4_top.png)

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

Release 1.4 is commit `a55d6be` (record
[runs/release_1_4.rst](runs/release_1_4.rst)). Its design, flow,
constraints and sign-off configuration are those of `94e226b`, whose clean
build the record gives; the commits between change only the protocol
models' document, add the figures of `runs/signoff.csv` that the build
wrote, the generated tables, the pictures and the records, and take the
hand-off row under which nothing failed out of `tb/pending`. It mends one fault of
release 1.3: the reservation of a deferred line held back conflict-free
hits of other ports into the reserved set past the latency limit. A line
of another port in that set now hits when its quad finds no older quad of
its port in the cache, and is deferred otherwise, so the deferred line's
wait stays bounded. The top is laid out again from its RTL; the partition
is release 1.2's, byte for byte.

Release 1.3 is commit `e43d6cb` (record
[runs/release_1_3.rst](runs/release_1_3.rst)), which mended three faults
of release 1.2 and laid the top out again from its RTL. Release 1.2 is
commit `71f39c3` (record [runs/release_1_2.rst](runs/release_1_2.rst)), an
ECO on release 1.1's routed top. That ECO's patches, scripts and sign-off
configuration stay in the tree (`eco/`, `scripts/eco.mk`,
`scripts/eco_checks.mk`, `flow/scripts/function_eco_tl1_top.tcl`,
`signoff/tl1_top_eco1.toml`) but are no longer part of the build or CI:
they run at `71f39c3`. To rebuild an earlier release exactly, run `make
signoff` with an empty build folder in a clean clone after `git checkout`
of its commit.

## Targets and measured results

The release 1.4 column comes from the release build of commit `94e226b`,
made from a clean clone with an empty build folder and an empty HOME:
partition run 48 with sign-off run 49, top run 84 with sign-off run 85 (both
with `--record`), the project's own checks that `make signoff` ran on those
layouts, the release bars in runs 50 (partition) and 86 (top), and `make
handoff` on the same build. The release 1.3 column is that of its release
([runs/history.rst](runs/history.rst) gives it against release 1.2); "the
same" means the same figure as release 1.4's. Power and IR figures rest on
the stated SRAM power and are estimates.

| target | limit | release 1.4, `94e226b` | release 1.3, `cea202a` | source |
|---|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 (runs 49, 85) | the same | `bench` |
| quads presented per cycle while slots drain | 4 | 4 (runs 49, 85) | the same | `bench` |
| conflict-free hit latency | at most 10 cycles | 10 (runs 49, 85) | the same | `bench`, largest over all runs |
| the same for a hit into a set that another port holds reserved | at most 10 cycles | 9 in each of the six cases of `reserved_hit`, on the RTL and the routed netlist (run 85) | 13 to 25 cycles (bench on a copy with release 1.3's RTL) | bench run `reserved_hit,starvation` |
| bench on the RTL and the routed netlists, both levels | every run passes | passed, 12 runs at the top, `reserved_hit` with `starvation` in one (runs 49, 85) | passed, 12 runs | `bench` and `gatesim` |
| a deferred line's wait once a way (and entry) of its set is free | at most 64 cycles (doc/interface.rst) | assertion held in every run; longest wait 8 cycles (`make probe-reserve` on the RTL) | the same, by a probe not committed | RTL assertion `reserve_progress`, bench run `reserved_hit,starvation` |
| port 3's deferred quad in `starvation`: one port, three ports, full miss table | within 308, 308 and 408 cycles | 24, 36 and 64 cycles | 24, 29 and 64 cycles | bench run `reserved_hit,starvation` |
| counter saturation: increments of 1 to 4 at the top, clears and resets | as doc/interface.rst gives | passed on the RTL, and fails on a copy whose counters wrap; not run on the netlist, where equivalence stands in | the same | own check `check-saturation` |
| protocol models | no error; each broken variant caught | both pass (2,282,104 and 907,148 states), 11 of 11 variants caught (`make model`, `make -C formal faults` on the models of `94e226b`) | not run (Rumur was not installed) | Rumur |
| equivalence of the routed top with its netlist and RTL | proved | passed (run 85) | the same | `equiv`, `rtl` |
| line and branch coverage | 90% | partition 100%, 100%; top 99.82%, 98.87% (runs 49, 85) | top 99.82%, 98.86% | `coverage` |
| mutants caught, all and control | 85% and 70% | partition 29 of 30, 19 of 20; top 28 of 30, 20 of 20 (runs 49, 85) | the same | `mutants` |
| setup and hold at SS, TT and FF, both modes, routed | no negative slack | partition +18.3 ps, +10.9 ps (run 49) | the same | `slack` |
| the same at the top, with the partition's views | no negative slack | setup +34.8 ps, hold +9.3 ps (run 85) | +40.8 ps, +15.4 ps | `slack` |
| mean clock arrival of the top's registers at SS | 450 ps (aim) | 519.8 ps (run 85) | 499.1 ps | `clocks` figures |
| port register skew at the top, clock slew | 55.6 ps, 60 ps | 32.6 ps, 27.0 ps (run 85) | 33.3 ps, 30.6 ps | `clocks` |
| the same flat across both levels | no negative slack | setup +26.9 ps (SS), hold +9.3 ps (FF) | +28.4 ps, +10.9 ps | own check `check-flat-timing` |
| port register skew, clock slew | 55.6 ps, 60 ps | partition 13.5 ps, 27.1 ps (run 49) | the same | `clocks` |
| static IR drop of the partition at full load | 0.6% | 0.36% (run 49) | the same | `ir` |
| static IR drop of the top at full load | 1.8% | 0.73% (VDD 0.708%, VSS 0.731%), with the partitions at their own run's power (run 85) | 0.89% (VDD 0.817%, VSS 0.885%) | `ir` |
| static IR drop at 1.25 times full load, levels added | 3% per rail | VDD 1.34%, VSS 1.45% | VDD 1.30%, VSS 1.56% | own check `check-ir-map` |
| DRC and LVS | no class of error beyond a stock block's | passed at both levels (runs 49, 85) | the same | `drc`, `lvs` |
| idle and quarter-load power against full load | 15% and 40% | 12.7% and 35.4%; 23.48, 8.31 and 2.99 mW at full, quarter and idle load (standard cells, TT) | 13.1% and 35.8%; 23.27, 8.32 and 3.04 mW | own check `check-power` |
| flops behind clock gates | at least 92% | partition 97.4%, top 96.8%, block 97.2% | top 97.0%, others the same | own check `check-gated-flops` |
| SLVT share of cells | at most 35% | partition 0.2%, top 0.8%, block 0.5% | partition 0.2%, top 0.3%, block 0.3% | own check `check-slvt` |
| partition utilization | 46% | 45.5% (run 49) | the same | `placement`, own check `check-utilization` |
| outline | partition 30,800 to 30,900 um2, top 247,000 to 247,800 um2 | partition 147.84 x 208.98 um (30,896 um2), top 629.6 x 393.5 um (247,748 um2 bounding box) | the same | `goals` |
| channels between partitions | at most 12 um | 9.98 um | the same | own check `check-utilization` |
| scan chains | 6 in each partition, 16 at the top | every scan flop on a chain, shift passes; partition 448 to 449 flops, top 63 to 666 | the same, top 63 to 665 | own check `check-scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | the same | own check `check-four-state` on the RTL |
| hand-off views, read back and held against the routed block | every view reads; models within 5 ps | 22 views; 7,472 port slacks within 4.3, 3.3 and 2.5 ps at SS, TT and FF | 22 views; within 2.0, 1.3 and 1.0 ps | `make handoff` on the release build |
| clock insertion of the Liberty view, min to max | none (integration notes) | SS 452 to 602 ps, TT 337 to 435 ps, FF 265 to 341 ps | SS 429 to 580 ps, TT 329 to 424 ps, FF 254 to 338 ps | hand-off views, integration notes |
| hold buffers | fewer than 3,000 at the top (aim) | top 4,963 (top run 84), partition 670 | top 5,060, partition 670 | `scripts/hold_trace.py` |
| cells, partition | 48,000 locked (24,000 planned) | 13,757 synthesized, 16,873 placed (run 49) | the same | `size` and `placement` |
| cells, top's own logic | 32,000 locked (16,000 to 22,000 planned) | 38,930 synthesized, 60,638 placed (run 85) | 38,932 synthesized, 62,065 placed | `size` and `placement` |

Open items (aims that are missed; every limit of the specification is met):
- The new layout moved some margins the wrong way, each within its limit:
  the top's hold fell from +15.4 to +9.3 ps (FF, on the counter clear's
  crossing from `u_ctrl_regs.clear_miss_req` into the core, a control-clock
  launch), the flat hold from +10.9 to +9.3 ps, the top's setup from +40.8
  to +34.8 ps, the mean clock arrival rose from 499.1 to 519.8 ps at SS,
  `ctrl_clk` now arrives 36.7 ps before `clk`'s mean at FF (29.8 in release
  1.3), and the top's SLVT share rose from 0.3% to 0.8%. The record gives
  each.
- The reservation's wait is bounded only once a way of its set is free, as
  the specification states it: three or more other ports that each keep
  one quad in the cache at a time, hitting both ways of the set in turn,
  could keep both ways referenced and the holder waiting without that
  bound applying. No bench run builds that case; `starvation`'s three-port
  case (ports that stream) is served in 36 cycles.
- The bound of 64 cycles is checked by an assertion inside the RTL, which
  sign-off's bench runs carry; at the ports, `starvation` and
  `reserved_hit` check a looser bound that includes the fill. The
  full-miss-table case of `starvation` did not fail on release 1.2's RTL.
- The saturation testbench presets the counters by a deposit on registers
  that only the RTL names, so it runs on the RTL and not on the routed
  netlist, where the equivalence proofs stand in. Sign-off's coverage and
  mutant checks do not count it. The top's unreached lines are the
  saturating branch (two lines); its unreached branches are that branch and
  the saturation of two assertion counters that only a failing run would
  reach (the slot table's watchdog and the reservation's wait).
- Hold buffers at the top stay above the 3,000 aim (4,963), since the
  routed repair pads hold to 12 ps.
- From release 1.1: the mean clock arrival against the 450 ps aim (the
  partitions set a floor of about 455 to 470 ps), the top's placed cells
  3.0% below release 1.0's 62,506 against the 10% reduction aim, the clock
  network's power (5.11 mW at full load against 4.93 mW in release 1.0),
  the partition's own setup of +18.3 ps against the 22 ps aim, and the
  mutant survivors (partition 1 of 30 and 1 of 20, top 2 of 30, the same
  two as before), which have written arguments but no proof. The history
  gives each with its cause.

## Building and testing

The project needs the machine's design tools, listed with their versions and
the step each runs in [tools/README.rst](tools/README.rst), the `signoff`
command, which is the project's sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME`, and Rumur for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through placement with its floorplan and equivalence checks, the early sign-off of both levels, and the saturation testbench; ends with `N passed, N failed` |
| `make synth`, `make place`, `make route`, `make gds`, `make eco` | the flow stages of both levels, and the repair stage on each routed database |
| `make views` | the partition's abstract and timing views, from its repaired database |
| `make signoff` | every level from its netlist to GDS, the full sign-off of the partition and of the top, then the project's own checks; `SIGNOFF_JOBS` sets the sign-off's threads (4) and `SIGNOFF_FLAGS` adds options such as `--record` |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each of them on a bad input |
| `make check-saturation`, `make check-saturation-bad` | the saturation testbench on the RTL, and on a copy whose counters wrap, where it must fail |
| `make model` | the protocol models (outside CI) |
| `make probe-reserve` | every bench run on the RTL with a probe of the reservation's wait (outside sign-off and CI) |
| `make handoff`, `make handoff-bad` | the hand-off views in `build/handoff` from the final databases, read back and held against the routed top; and a model read at the wrong corner, which must fail |
| `make handoff-docs HANDOFF_RUN=... HANDOFF_COMMIT=...` | the generated tables of the power, IR and integration documents, naming the layouts' runs and commit |

CI runs `.ci/run`, which calls `make ci`. On a clean clone of `263f1ab`
(release 1.4's build commit with the protocol models' document) with an
empty HOME it passed its seven steps in 393 s, beside the release build's
top sign-off, and on a clean clone of `e15edf9` (release 1.4 with its
records) in 331 s on an otherwise idle machine, and on a clean clone of
`5b03b6f` (the testbench's acceptance wait made one task) in 374 s. Earlier
CI runs are listed
in [runs/history.rst](runs/history.rst).
