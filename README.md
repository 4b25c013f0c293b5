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

![top level of release 1.3 (build of commit cea202a)](runs/release_1_3_top.png)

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

Release 1.3 is commit `e43d6cb` (record
[runs/release_1_3.rst](runs/release_1_3.rst)). Its design, flow,
constraints and sign-off configuration are those of `cea202a`, whose clean
build the record gives; the commits between add records, documents, the
generated tables, the figures of `runs/signoff.csv` that the build wrote,
and one change of the hand-off read-back (ctrl_rst_n starts at its pin in
both of its sessions). It mends three faults of release 1.2: a line
deferred for want of a way or a miss table entry now gets a reservation
with a bounded wait, the counters count each valid line once over its
quad's passes, and `axi_bvalid` and `axi_rvalid` are low during a control
reset. The top is laid out again from its RTL, which now holds release
1.2's saturating counters; the partition is release 1.2's, byte for byte.

Release 1.2 is commit `71f39c3` (record
[runs/release_1_2.rst](runs/release_1_2.rst)), an ECO on release 1.1's
routed top. Its ECO's patches, scripts and sign-off configuration stay in
the tree (`eco/`, `scripts/eco.mk`, `scripts/eco_checks.mk`,
`flow/scripts/function_eco_tl1_top.tcl`, `signoff/tl1_top_eco1.toml`) but are
no longer part of the build or CI: they run at `71f39c3`. To rebuild an
earlier release exactly, run `make signoff` with an empty build folder in a
clean clone after `git checkout` of its commit.

## Targets and measured results

The release 1.3 column comes from the release build of commit `cea202a`,
made from a clean clone with an empty build folder and an empty HOME:
partition run 45 with sign-off run 46, top run 78 with sign-off run 79 (both
with `--record`), the project's own checks that `make signoff` ran on those
layouts, the release bars in runs 47 (partition) and 80 (top), and `make
handoff` on the same build. The release 1.2 column is that of its release
([runs/history.rst](runs/history.rst) gives it against release 1.1); "the
same" means the same figure as release 1.3's. Power and IR figures rest on
the stated SRAM power and are estimates.

| target | limit | release 1.3, `cea202a` | release 1.2, `71f39c3` | source |
|---|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 (runs 46, 79) | the same | `bench` |
| quads presented per cycle while slots drain | 4 | 4 (runs 46, 79) | the same | `bench` |
| conflict-free hit latency | at most 10 cycles | 10 (runs 46, 79) | the same | `bench`, largest over all runs |
| bench on the RTL and the routed netlists, both levels | every run passes | passed, 12 runs at the top with `starvation` and `pass_counts,control_reset_valids` (runs 46, 79) | passed, 10 runs | `bench` and `gatesim` |
| a deferred line's wait once a way (and entry) of its set is free | at most 64 cycles (doc/interface.rst) | assertion held in every run; longest wait 8 cycles (probe on the RTL) | no bound: a line starved while another port hit its set | RTL assertion `reserve_progress`, bench run `starvation` |
| the new bench runs on release 1.2's RTL | fail | `starvation`, `pass_counts,control_reset_valids` and `resets` fail (13 of 16 bench items) | \- | `bench` on a copy with release 1.2's RTL |
| counter saturation: increments of 1 to 4 at the top, clears and resets | as doc/interface.rst gives | passed on the RTL, and fails on a copy whose counters wrap; not run on the netlist, where equivalence stands in | passed on the patched RTL | own check `check-saturation` |
| equivalence of the routed top with its netlist and RTL | proved | passed (run 79) | passed | `equiv`, `rtl` |
| line and branch coverage | 90% | partition 100%, 100%; top 99.82%, 98.86% (runs 46, 79) | top 99.80%, 99.17% | `coverage` |
| mutants caught, all and control | 85% and 70% | partition 29 of 30, 19 of 20; top 28 of 30, 20 of 20 (runs 46, 79) | the same | `mutants` |
| setup and hold at SS, TT and FF, both modes, routed | no negative slack | partition +18.3 ps, +10.9 ps (run 46) | the same | `slack` |
| the same at the top, with the partition's views | no negative slack | setup +40.8 ps, hold +15.4 ps (run 79) | +39.1 ps, +7.5 ps | `slack` |
| mean clock arrival of the top's registers at SS | 450 ps (aim) | 499.1 ps (run 79) | 516.5 ps | `clocks` figures |
| port register skew at the top, clock slew | 55.6 ps, 60 ps | 33.3 ps, 30.6 ps (run 79) | 35.4 ps, 31.9 ps | `clocks` |
| the same flat across both levels | no negative slack | setup +28.4 ps (SS), hold +10.9 ps (FF) | +37.0 ps, +10.9 ps | own check `check-flat-timing` |
| port register skew, clock slew | 55.6 ps, 60 ps | partition 13.5 ps, 27.1 ps (run 46) | the same | `clocks` |
| static IR drop of the partition at full load | 0.6% | 0.36% (run 46) | the same | `ir` |
| static IR drop of the top at full load | 1.8% | 0.89% (VDD 0.817%, VSS 0.885%), with the partitions at their own run's power (run 79) | 0.82% (VDD 0.817%, VSS 0.774%) | `ir` |
| static IR drop at 1.25 times full load, levels added | 3% per rail | VDD 1.30%, VSS 1.56% | VDD 1.30%, VSS 1.42% | own check `check-ir-map` |
| DRC and LVS | no class of error beyond a stock block's | passed at both levels (runs 46, 79) | the same | `drc`, `lvs` |
| idle and quarter-load power against full load | 15% and 40% | 13.1% and 35.8%; 23.27, 8.32 and 3.04 mW at full, quarter and idle load (standard cells, TT) | 12.6% and 35.3%; 22.89, 8.08 and 2.89 mW | own check `check-power` |
| flops behind clock gates | at least 92% | partition 97.4%, top 97.0%, block 97.2% | the same | own check `check-gated-flops` |
| SLVT share of cells | at most 35% | partition 0.2%, top 0.3%, block 0.3% | partition 0.2%, top 0.5%, block 0.4% | own check `check-slvt` |
| partition utilization | 46% | 45.5% (run 46) | the same | `placement`, own check `check-utilization` |
| outline | partition 30,800 to 30,900 um2, top 247,000 to 247,800 um2 | partition 147.84 x 208.98 um (30,896 um2), top 629.6 x 393.5 um (247,748 um2 bounding box) | the same | `goals` |
| channels between partitions | at most 12 um | 9.98 um | the same | own check `check-utilization` |
| scan chains | 6 in each partition, 16 at the top | every scan flop on a chain, shift passes; partition 448 to 449 flops, top 63 to 665 | the same, top 63 to 658 | own check `check-scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | the same | own check `check-four-state` on the RTL |
| hand-off views, read back and held against the routed block | every view reads; models within 5 ps | 22 views; 7,472 port slacks within 2.0, 1.3 and 1.0 ps at SS, TT and FF | 22 views; the SS model 5.1 ps over at `req_valid[3]` | `make handoff` on the release build |
| clock insertion of the Liberty view, min to max | none (integration notes) | SS 429 to 580 ps, TT 329 to 424 ps, FF 254 to 338 ps | SS 442 to 627 ps, TT 338 to 459 ps, FF 274 to 362 ps | hand-off views, integration notes |
| hold buffers | fewer than 3,000 at the top (aim) | top 5,060 (top run 78), partition 670 | top 4,744, partition 670 | `scripts/hold_trace.py` |
| cells, partition | 48,000 locked (24,000 planned) | 13,757 synthesized, 16,873 placed (run 46) | the same | `size` and `placement` |
| cells, top's own logic | 32,000 locked (16,000 to 22,000 planned) | 38,932 synthesized, 62,065 placed (run 79) | 38,745 synthesized, 60,433 placed | `size` and `placement` |

Open items (aims that are missed; every limit of the specification is met):
- [tb/pending](tb/pending) still lists the SS hand-off model's miss at
  `req_valid[3]` of releases 1.1 and 1.2. The file is locked, so the row
  stays, but on release 1.3's layout that port is within the tolerance and
  the read-back passes at every corner.
- The saturation testbench presets the counters by a deposit on registers
  that only the RTL names, so it runs on the RTL and not on the routed
  netlist, where the equivalence proofs stand in. Sign-off's coverage and
  mutant checks do not count it. The top's unreached lines are the
  saturating branch (two lines); its unreached branches are that branch and
  the saturation of two assertion counters that only a failing run would
  reach (the slot table's watchdog and the reservation's wait).
- The deferred line's bound of 64 cycles is checked by an assertion inside
  the RTL, which sign-off's bench runs carry; at the ports, `starvation`
  checks a looser bound that includes the fill.
- Hold buffers at the top rose from 4,744 to 5,060 (aim fewer than 3,000),
  since the routed repair now pads hold to 12 ps (the request inputs read
  4 ps lower at sign-off than in the repair stage); the top's placed cells
  rose by 2.7% and its standard-cell power by 1.7% at full load, and the
  flat setup fell from +37.0 to +28.4 ps. The record gives each.
- From release 1.1: the mean clock arrival against the 450 ps aim (the
  partitions set a floor of about 455 to 470 ps), the top's placed cells
  0.7% below release 1.0's 62,506 against the 10% reduction aim, the clock
  network's power (5.06 mW at full load against 4.93 mW in release 1.0),
  `ctrl_clk` at -29.8 ps from `clk`'s mean at FF (the crossings pass), the
  partition's own setup of +18.3 ps against the 22 ps aim, and the mutant
  survivors (partition 1 of 30 and 1 of 20, top 2 of 30, the same two as
  before), which have written arguments but no proof. The history gives
  each with its cause.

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
| `make handoff`, `make handoff-bad` | the hand-off views in `build/handoff` from the final databases, read back and held against the routed top; and a model read at the wrong corner, which must fail |
| `make handoff-docs HANDOFF_RUN=... HANDOFF_COMMIT=...` | the generated tables of the power, IR and integration documents, naming the layouts' runs and commit |

CI runs `.ci/run`, which calls `make ci`. On a clean clone of `cea202a`
(release 1.3's build commit) with an empty HOME it passed its seven steps in
406 s, and on a clean clone of `c7a51ec` (release 1.3 with most of its
records) in 438 s, each beside the release build. Earlier CI runs are
listed in
[runs/history.rst](runs/history.rst).
