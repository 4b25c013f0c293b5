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

![top level of release 1.5 (build of commit 0b1fafb)](runs/release_1_5_top.png)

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

Release 1.5 is commit `4f114b9` (record
[runs/release_1_5.rst](runs/release_1_5.rst)). Its design, flow,
constraints and sign-off configuration are those of `0b1fafb`, whose clean
build the record gives. Its testbench is that of `8f783bd`: `4ac5592`
added a case to `reserved_hit` that the release run of the top's sign-off
read, and `8f783bd` one more, for a mutant that survived that run. The
other commits between add the figures of `runs/signoff.csv` that the build
wrote, the generated tables, the pictures and the records; later commits
change documents and records only. It mends
one fault of release 1.4: other ports' quads that hit in a reserved set
while missing elsewhere kept its ways in use, and the deferred line was
never served. A line of another port in that set now hits only for a quad
served in one pass, with every line a hit on a written fill and no older
quad of its port in the cache (every quad under the latency limit is one),
and when the holder is retried against ways held only until grants,
admission takes no quad and retries no other port until its next retry.
The top is laid out again from its RTL; the partition is release 1.2's,
byte for byte.

Release 1.4 is commit `a55d6be` (record
[runs/release_1_4.rst](runs/release_1_4.rst)), which let conflict-free
hits of other ports into a reserved set meet the latency limit and laid the
top out again from its RTL.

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

The release 1.5 column comes from the release build of commit `0b1fafb`,
made from a clean clone with an empty build folder and an empty HOME:
partition run 51 with sign-off run 52, top run 89 with sign-off run 90 (both
with `--record`), the project's own checks that `make signoff` ran on those
layouts, `make handoff` on the same build, and the release bars in runs 53
(partition) and 91 (top), which the same clone ran after moving to `4ac5592`
(one more `reserved_hit` case; the layouts unchanged). Bench, gate-level,
coverage and mutant figures are run 91's; runs 92 (mutants) and 93 (bench
and coverage) are sign-off's checks on the RTL with the testbench of
`8f783bd`, which adds one more case. The release 1.4 column is that of
its release ([runs/history.rst](runs/history.rst) gives it against release
1.3); "the same" means the same figure as release 1.5's. Power and IR
figures rest on the stated SRAM power and are estimates.

| target | limit | release 1.5, `0b1fafb` | release 1.4, `94e226b` | source |
|---|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 (runs 52, 91) | the same | `bench` |
| quads presented per cycle while slots drain | 4 | 4 (runs 52, 91) | the same | `bench` |
| conflict-free hit latency | at most 10 cycles | 10 (runs 52, 91) | the same | `bench`, largest over all runs |
| the same for a hit into a set that another port holds reserved | at most 10 cycles | 9 in each of the eight cases of `reserved_hit` on the RTL (run 93), and in the seven of run 91 on the routed netlist | 9 in each of its six cases | bench run `reserved_hit,reserved_ways,starvation` |
| a reserved line's quad while other ports keep quads in its set (`reserved_ways`) | presented (every accepted quad is presented); the bench's bound 364 cycles | 75 to 143 cycles after acceptance in the six cases (run 91) | not presented in 3,000 cycles in five of the six cases (bench on a copy with release 1.4's RTL) | bench run `reserved_hit,reserved_ways,starvation` |
| bench on the RTL and the routed netlists, both levels | every run passes | passed, 12 runs at the top, `reserved_hit`, `reserved_ways` and `starvation` in one (runs 52, 91) | passed, 12 runs | `bench` and `gatesim` |
| a deferred line's wait once a way of its set is held only until grants, with a slot (and entry) free | at most 64 cycles (doc/interface.rst) | assertion held in every run; longest wait 16 cycles over the bench runs (`make probe-reserve`), 24 over 400 drawn cases (`make probe-reserve-sweep`) | from a free way, as then specified: 8 cycles | RTL assertion `reserve_progress`, bench run `reserved_hit,reserved_ways,starvation` |
| port 3's deferred quad in `starvation`: one port, three ports, full miss table | within 308, 308 and 408 cycles | 24, 33 and 64 cycles | 24, 36 and 64 cycles | bench run `reserved_hit,reserved_ways,starvation` |
| counter saturation: increments of 1 to 4 at the top, clears and resets | as doc/interface.rst gives | passed on the RTL, and fails on a copy whose counters wrap; not run on the netlist, where equivalence stands in | the same | own check `check-saturation` |
| protocol models | no error; each broken variant caught | both pass (2,282,104 and 907,148 states), 11 of 11 variants caught (`make model`, `make -C formal faults` on the models of `4ac5592`, unchanged) | the same | Rumur |
| equivalence of the routed top with its netlist and RTL | proved | passed (runs 90, 91) | the same | `equiv`, `rtl` |
| line and branch coverage | 90% | partition 100%, 100%; top 99.82%, 98.90% (run 91) | top 99.82%, 98.87% | `coverage` |
| mutants caught, all and control | 85% and 70% | partition 29 of 30, 19 of 20; top 26 of 30, 20 of 20 (runs 52, 91), 27 of 30 and 20 of 20 with the testbench of `8f783bd` (mutant check run 92) | top 28 of 30, 20 of 20 | `mutants` |
| setup and hold at SS, TT and FF, both modes, routed | no negative slack | partition +18.3 ps, +10.9 ps (run 52) | the same | `slack` |
| the same at the top, with the partition's views | no negative slack | setup +31.1 ps, hold +15.4 ps (run 90) | +34.8 ps, +9.3 ps | `slack` |
| mean clock arrival of the top's registers at SS | 450 ps (aim) | 498.2 ps (run 90) | 519.8 ps | `clocks` figures |
| port register skew at the top, clock slew | 55.6 ps, 60 ps | 42.9 ps, 27.4 ps (run 90) | 32.6 ps, 27.0 ps | `clocks` |
| the same flat across both levels | no negative slack | setup +14.9 ps (SS), hold +10.9 ps (FF) | +26.9 ps, +9.3 ps | own check `check-flat-timing` |
| port register skew, clock slew | 55.6 ps, 60 ps | partition 13.5 ps, 27.1 ps (run 52) | the same | `clocks` |
| static IR drop of the partition at full load | 0.6% | 0.36% (run 52) | the same | `ir` |
| static IR drop of the top at full load | 1.8% | 0.82% (VDD 0.817%, VSS 0.774%), with the partitions at their own run's power (run 90) | 0.73% (VDD 0.708%, VSS 0.731%) | `ir` |
| static IR drop at 1.25 times full load, levels added | 3% per rail | VDD 1.30%, VSS 1.42% | VDD 1.34%, VSS 1.45% | own check `check-ir-map` |
| DRC and LVS | no class of error beyond a stock block's | passed at both levels (runs 52, 90) | the same | `drc`, `lvs` |
| idle and quarter-load power against full load | 15% and 40% | 12.4% and 35.2%; 23.51, 8.27 and 2.91 mW at full, quarter and idle load (standard cells, TT) | 12.7% and 35.4%; 23.48, 8.31 and 2.99 mW | own check `check-power` |
| flops behind clock gates | at least 92% | partition 97.4%, top 96.8%, block 97.1% | block 97.2%, others the same | own check `check-gated-flops` |
| SLVT share of cells | at most 35% | partition 0.2%, top 0.9%, block 0.5% | top 0.8%, others the same | own check `check-slvt` |
| partition utilization | 46% | 45.5% (run 52) | the same | `placement`, own check `check-utilization` |
| outline | partition 30,800 to 30,900 um2, top 247,000 to 247,800 um2 | partition 147.84 x 208.98 um (30,896 um2), top 629.6 x 393.5 um (247,748 um2 bounding box) | the same | `goals` |
| channels between partitions | at most 12 um | 9.98 um | the same | own check `check-utilization` |
| scan chains | 6 in each partition, 16 at the top | every scan flop on a chain, shift passes; partition 448 to 449 flops, top 63 to 666 | the same | own check `check-scan-shift` |
| control outputs after reset, four states | none unknown | none unknown | the same | own check `check-four-state` on the RTL |
| hand-off views, read back and held against the routed block | every view reads; models within 5 ps | 22 views; 7,472 port slacks within 2.0, 1.3 and 0.8 ps at SS, TT and FF | 22 views; within 4.3, 3.3 and 2.5 ps | `make handoff` on the release build |
| clock insertion of the Liberty view, min to max | none (integration notes) | SS 399 to 597 ps, TT 302 to 444 ps, FF 245 to 355 ps | SS 452 to 602 ps, TT 337 to 435 ps, FF 265 to 341 ps | hand-off views, integration notes |
| hold buffers | fewer than 3,000 at the top (aim) | top 6,186 (top run 89), partition 670 | top 4,963, partition 670 | `scripts/hold_trace.py` |
| cells, partition | 48,000 locked (24,000 planned) | 13,757 synthesized, 16,873 placed (run 52) | the same | `size` and `placement` |
| cells, top's own logic | 32,000 locked (16,000 to 22,000 planned) | 39,789 synthesized, 64,094 placed (run 90) | 38,930 synthesized, 60,638 placed | `size` and `placement` |

Open items (aims that are missed; every limit of the specification is met):
- The new layout moved some margins the wrong way, each within its limit:
  the top's setup fell from +34.8 to +31.1 ps and the flat setup from +26.9
  to +14.9 ps (both on a request input into the ready logic,
  `req_line_addr` to `u_admit.ready_last`), the port register skew rose
  from 32.6 to 42.9 ps, the top's IR drop from 0.73% to 0.82%, the top's
  SLVT share from 0.8% to 0.9%, the hold buffers from 4,963 to 6,186 (most
  on the request inputs into admission) and the top's placed cells from
  60,638 to 64,094; synthesis gives 859 more cells, mostly the comparators
  that find which ways of the reserved set are held for long. The record
  gives each.
- The bound of 64 cycles is checked by an assertion inside the RTL, which
  sign-off's bench runs carry; at the ports, `starvation`, `reserved_hit`
  and `reserved_ways` check a looser bound that includes the fill. The
  full-miss-table case of `starvation` did not fail on release 1.2's RTL.
- The saturation testbench presets the counters by a deposit on registers
  that only the RTL names, so it runs on the RTL and not on the routed
  netlist, where the equivalence proofs stand in. Sign-off's coverage and
  mutant checks do not count it. The top's unreached lines are the
  saturating branch (two lines); its unreached branches are that branch and
  the saturation of two assertion counters that only a failing run would
  reach (the slot table's watchdog and the reservation's wait).
- A new top mutant survives (the enter register's term in finding the
  reserved set's ways held for long, stuck at 0): it can only raise the
  admission hold for one retry more in a case where a reservation begins
  while its holder is in compare, which the specification's `req_ready`
  rule does not fix to the cycle, so no bench run tells it apart. It has a
  written argument in the verification plan and no proof.
- Hold buffers at the top stay above the 3,000 aim (6,186), since the
  routed repair pads hold to 12 ps.
- From release 1.1: the mean clock arrival against the 450 ps aim (the
  partitions set a floor of about 455 to 470 ps), the top's placed cells
  2.5% above release 1.0's 62,506 against the 10% reduction aim, the clock
  network's power (5.00 mW at full load against 4.93 mW in release 1.0),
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
| `make probe-reserve-sweep` | the same probe over drawn cases of other ports keeping a reserved set's ways in use (`SWEEP_CASES`, `SWEEP_SEED`, `PROBE_JOBS`; outside sign-off and CI) |
| `make handoff`, `make handoff-bad` | the hand-off views in `build/handoff` from the final databases, read back and held against the routed top; and a model read at the wrong corner, which must fail |
| `make handoff-docs HANDOFF_RUN=... HANDOFF_COMMIT=...` | the generated tables of the power, IR and integration documents, naming the layouts' runs and commit |

CI runs `.ci/run`, which calls `make ci`. On a clean clone of `0b1fafb`
(release 1.5's build commit) with an empty HOME it passed its seven steps
in 947 s, beside the release build's top sign-off and the partition's
release run, and on a clean clone of `4f114b9` (release 1.5 with its
records) in 932 s; the bench's new cases make its mutant runs longer.
Earlier CI runs are listed in
[runs/history.rst](runs/history.rst).
