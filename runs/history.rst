Release history
===============

Release 1.4
-----------

Release 1.4 is commit ``a55d6be`` (record `release_1_4`_). It let
conflict-free hits of other ports into a reserved set meet the latency
limit, by letting a line of another port hit there when its quad found no
older quad of its port in the cache, and laid the top out again from its
RTL; the partition was release 1.2's. That exemption also served quads
whose other lines missed, whose slots then kept the set's ways in use, so
the deferred line could wait without limit; release 1.5 mends it. The
table and open items below are those that the README gave for release 1.4
(in Markdown, as they stood there).

.. code-block:: markdown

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

Release 1.3
-----------

Release 1.3 is commit ``e43d6cb`` (record `release_1_3`_). It mended three
faults of release 1.2's own logic (a starved deferred line, the counts of
multi-pass quads, the response valids in a control reset) and laid the top
out again from its RTL; the partition was release 1.2's. Its reservation
held back conflict-free hits of other ports, which release 1.4 mends. The
table and open items below are those that the README gave for release 1.3
(in Markdown, as they stood there).

.. code-block:: markdown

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

Release 1.2
-----------

Release 1.2 is commit ``71f39c3`` (record `release_1_2`_). It made the
event counters saturate, as an ECO on release 1.1's routed top. Its ECO
scripts, patches and sign-off configuration stay in the tree (``eco/``,
``scripts/eco.mk``, ``scripts/eco_checks.mk``, ``signoff/tl1_top_eco1.toml``)
and run at that commit; from release 1.3 on the counters' change is in the
RTL. The table and open items below are those that the README gave for
release 1.2 (in Markdown, as they stood there).

.. code-block:: markdown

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

Release 1.1
-----------

Release 1.1 is commit ``164ca55`` (record
`release_1_1`_). On a clean clone of it,
with an empty build folder and an empty HOME, ``make signoff`` built both
levels to GDS (partition run 36, top run 57), signed off the partition
(sign-off run 37, SIGNOFF PASS, 28 passed) and then the top (sign-off
run 58, SIGNOFF PASS, 29 passed), and the project's own checks passed
(9 of 9); ``signoff run --release`` passed at both levels (partition run 38,
top run 59); ``make handoff`` built the 22 hand-off views, and its read-back
passed every check but one port slack of the SS Liberty model (below).
Both levels' layouts are byte for byte those of the earlier release build
of ``71c9905`` (`release_1_1_build`_),
whose figures the table gives. The aims of the release that are missed
after the attempts that the records describe (the top's mean clock
arrival, hold buffers, placed cells, the clock network's power) and three
figures a fraction of a point behind release 1.0's margin stand under the
open items below, each with its best figure and cause. Release 1.0 is
commit ``4bde52d`` (record `release_1_0`_)
and stays buildable: in a
clean clone, ``git checkout 4bde52d``, then ``make signoff`` with an empty
build folder (about 2.5 hours on 15 cores).

Release 1.1 against release 1.0
-------------------------------

The table and open items below are those that the README gave for release
1.1 (in Markdown, as they stood there).

.. code-block:: markdown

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

Between releases 1.0 and 1.1
----------------------------

Commit ``2b8d5d6`` padded the partition clock pins
that hang on the top's tree first (`top_11_padding`_).
Commits ``ce17e04`` and ``fea21c0`` changed the top's clock and repair: the
partitions are fed by chains of BUFx16f, the return registers are clocked
one stage after the mean and the ingress queue entries one cell flavour
before it, ``ctrl_clk`` is trimmed on the routed wires, and hold is repaired
on the routed database (`top_12_tree`_).
That candidate, with the western partitions mirrored, was signed off but
gave up part of release 1.0's margin of the SLVT share, the top's IR drop
and the idle ratio (`release_1_1_candidate`_).
Commit ``71c9905`` stands the partitions unmirrored again, which removes the
chains of delay buffers that the tree builder had put beside the clock's
root and the IR rise, and swaps the low-Vt cells that the setup repair left
back to LVT wherever 40 ps of setup remain
(`top_13_recovery`_). Against release
1.0, its build brings the top's mean clock arrival from 548.4 to 514.5 ps
at SS, removes 2,739 hold buffers, raises setup at the top from +26.6 to
+39.3 ps and flat from +14.5 to +37.7 ps, and takes the SLVT share of the
block from 3.9% to 0.4%. Its standard cells draw 22.89, 8.07 and 2.88 mW
at full, quarter and idle load (23.12, 8.12 and 2.88 mW), so the idle and
quarter-load ratios rise from 12.5% and 35.1% to 12.6% and 35.3% because
full load fell; the VSS drop at 1.25 times with the levels added is 1.42%
against 1.41%. The clock network's power is not recovered (4.89 mW at
full load against 4.93, 2.20 mW idle against 2.15).

Continuous integration runs
---------------------------

CI runs ``.ci/run``, which calls ``make ci``. On a clean clone of ``1b6c199``
(release 1.0 and its records) with an empty HOME, on an otherwise idle
machine with 15 cores, it passed all six steps in 551 s, of which the
function step, beside the others, took 549 s and the early step 218 s. A clean
clone of ``e56a8d0`` (the clock step of ``2b8d5d6`` and its records) passed
the same six steps in 616 s, beside the last of the project's own checks
of top run 29.
A clean clone of ``fea21c0`` (the candidate's flow) passed the same six
steps in 708 s, beside the candidate's clean build and partition sign-off.
A clean clone of ``71c9905`` (the flow of the release 1.1 build) passed the
same six steps in 370 s, beside the dev layouts' checks. A clean clone of
``4b65af8`` (that flow with its records and the open item in ``tb/pending``)
passed them in 410 s, and a clean clone of ``1cc9fce`` (release 1.1 and its
records) in 406 s on an otherwise idle machine. A clean clone of
``86133c2`` (release 1.1 with its records and the hand-off read-back's
last script changes) passed them in 587 s on an otherwise idle machine.
From release 1.2 the steps are seven. A clean clone of ``bee9a6e``
(release 1.2's build commit) passed them in 407 s, beside the release
build of the same commit, and one of ``713c610`` (release 1.2 with its
records) in 385 s. A clean clone of ``0d854cb`` (release 1.3's first
constraints) failed its early step, whose sign-off found a max delay of
1.5 ns against the limit of 1 ns, and passed the other six in 463 s; a clean
clone of ``cea202a`` (release 1.3's build commit) passed all seven in
406 s, beside the release build's partition sign-off, and one of
``c7a51ec`` (release 1.3 with most of its records) in 438 s, beside the
top's release run. A clean clone of ``263f1ab`` (release 1.4's build
commit with the protocol models' document) passed all seven in 393 s,
beside the release build's top sign-off, and one of ``e15edf9`` (release
1.4 with its records) in 331 s on an otherwise idle machine. A clean
clone of ``5b03b6f`` (the testbench's acceptance wait made one task, logs
of every bench run unchanged) passed all seven in 374 s. A clean clone of
``0b1fafb`` (release 1.5's build commit) passed all seven in 947 s, beside
the release build's top sign-off and the partition's release run, and one
of ``4f114b9`` (release 1.5 with its records) in 932 s.

.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _release_1_3: release_1_3.rst
.. _release_1_1_build: release_1_1_build.rst
.. _release_1_1_candidate: release_1_1_candidate.rst
.. _top_12_tree: top_12_tree.rst
.. _top_13_recovery: top_13_recovery.rst
.. _top_11_padding: top_11_padding.rst
.. _release_1_4: release_1_4.rst
