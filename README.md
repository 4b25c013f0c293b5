# cameron-tl1: texture L1 cache

The texture L1 cache of one texture processor of a desktop GPU, in ASAP7 at
900 MHz. Four quad request ports feed a tag stage with eight tag SRAMs, eight
tag-ahead slots with an age-ordered arbiter, and four identical hardened
bank-group partitions (`tl1_bank_group`, eight 256x128 SRAMs each) under the
top level (`tl1_top`). A conflict-free hit is presented nine cycles after it
is accepted. Misses leave on a 32-bit request port and fills return on a
512-bit credit port. A 32-bit AXI4-Lite port on the half-rate control clock
carries port enables, invalidate and counters.

![top level after placement](runs/top_05_place.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the units in
[doc/microarchitecture.rst](doc/microarchitecture.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

**The design is not signed off.** Both levels are placed; routing, GDS and the
whole sign-off run are still open, and so are the items in
[signoff/pending](signoff/pending).

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| sustained hit rate | 1.0 quad per cycle | 1.000 | 1eddca8, bench `test=hit_stream` |
| quads presented per cycle while slots drain | 4 | 4 | 1eddca8, bench `test=drain` |
| conflict-free hit latency | at most 10 cycles | 10 | 1eddca8, bench, largest over all runs |
| bench on the RTL, both levels | every run passes | 10 of 10 | 1eddca8, sign-off `bench` |
| line and branch coverage | 90% | passed at both levels | 1eddca8, sign-off `coverage` |
| mutants, top | 26 of 30, and 14 of 20 in control | 23 of 30 (open), control passed | 0485d69 bench, sign-off `mutants` |
| mutants, partition | 26 of 30, and 14 of 20 in control | passed | 1eddca8, sign-off `mutants` |
| core clock at SS with OCV | 1.111 ns | partition placed +17.3 ps; top placed -164.8 ps (older netlist, open) | runs `bank_group_05_pins` 7, `top_04_place` 5 |
| partition utilization | 46% | 47.5% placed | run `bank_group_05_pins` 7 |
| channels between partitions | at most 12 um | 9.9 um by floorplan | flow/tl1_top floorplan |
| SLVT share of cells | at most 35% | partition 1.0%, top 3.1% at synthesis | first synthesis, runs/README.rst |
| cells, partition | 24,000 planned (48,000 locked, bar 1.5x) | 13,515 | first synthesis |
| cells, top's own logic | 16,000 to 22,000 planned (32,000 locked) | 36,214 | first synthesis |
| flops behind clock gates | at least 92% | not measured yet | open |
| idle and quarter-load power | 15% and 40% of full load | not measured yet | open |
| static IR drop at 1.25x full-load power | 3% per rail | not measured yet | open |
| setup and hold at SS and FF, routed | no negative slack | not routed yet | open |

Figures that rest on the SRAM power and timing views, which are typical only
and abstract, are estimates.

## Building and testing

The project needs the machine's design tools, listed with their versions and
the step each runs in [tools/README.rst](tools/README.rst), the `signoff`
command, which is the project's sign-off, and OpenROAD-flow-scripts at
`$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through placement with its floorplan and equivalence checks, and the early sign-off of both levels; ends with `N passed, N failed` |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make views` | the partition's abstract and timing views |
| `make model` | the protocol models (outside CI) |

CI runs `.ci/run`, which calls `make ci`.
