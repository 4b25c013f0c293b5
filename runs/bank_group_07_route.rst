Partition runs 11 to 15: routing, repair and sign-off
=====================================================

Run 11 took the partition from its clock tree to GDS: global routing with
repair, detailed routing on M2 to M6, fill, the final database and its GDS,
then the repair stage on the routed database and the views for the top from
it. Global routing left 214 gcell edges over their adjusted capacity, each
with free tracks, and the router ended with no violation.

Sign-off of run 11 (run 12) passed 25 checks, slack, IR, DRC and LVS among
them, and failed two::

    fail port_skew/func/SS/clk: 0.10116 ns (at most 0.05555), fill_entry_q[7]$_SDFF_PP0_/CLK at 0.405, mean 0.3039; 149 of 2692 port registers over
    fail slew/func/TT: 135.98 ps (at most 60), fill_entry_q[7]$_SDFF_PP0_/CLK; 23 of 2692 pins over
    fail final/test=full_load: ... Assertion failed in tl1_tb.dut.u_core_ctrl.g_counter[0].increment_in_range: counter 0 incremented by 5

Cause
-----

The 23 registers with a slow clock share a leaf with an SRAM that was hung
on it after the tree was built. The SRAM's clock pin and up to 52 um of wire
to it load the leaf, whose registers then see 136 ps of slew at the typical
corner and are clocked 100 ps after the mean, and the fill buffer's port
registers are among them.

The gate simulation of the routed netlist failed at 1 ns, before the reset
took effect, on an assertion in the top's RTL that read a register still
holding its random start value. The synthesized netlist passed only because
its random values were drawn in another order. The RTL now starts its
assertions with the first reset, and the gate simulation of run 14 passed.

The repair stage of runs 11 and 13 extracted the routed wires but did not
hand the result to the timer, so it timed placement estimates. It saw hold misses of 22 and 26
ps at the fast corner that the extraction does not show (+4.0 ps), and it
did not see a hold miss at the slow corner on three inputs from the hub,
which sign-off of run 13 (run 14) found::

    fail hold/func/SS: -0.002125 ns (at least 0), mirror_wr_fields[33] to u_slot_mirror.g_entry[6].value[33]$_DFF_P_/D; 3 of 9228 endpoints miss

Fix
---

Run 13 gives each SRAM a BUFx4 of its own, placed beside the nearest sink of
its leaf, so that the leaf drives one buffer input and the buffer drives the
wire to the SRAM. The tree step then needed 1,263 hold buffers instead of
1,658, and the clocks check passed in run 14.

The repair stage now hands its extraction to the timer, and a round that
follows a sign-off run starts from the database that the run read and times
it with the run's own parasitics. Run 15 is such a round on run 13, with the
parasitics of run 14.

=====================================  ==========  ==========  ==========
figure                                 run 11      run 13      run 15
=====================================  ==========  ==========  ==========
hold buffers in the tree step          1,658       1,263       \-
parasitics of the repair stage         estimate    estimate    sign-off's
setup WNS before repair (SS)           +26.5 ps    +24.7 ps    +37.9 ps
hold WNS before repair (FF)            -22.4 ps    -26.1 ps    +4.5 ps
cells changed by the repair            147         1,722       855
setup WNS after repair (SS)            +15.8 ps    +19.3 ps    +27.4 ps
hold WNS after repair (FF)             +9.7 ps     +9.2 ps     +10.7 ps
router violations                      0           0           0
=====================================  ==========  ==========  ==========

==============================  ===============  ===============  ==========
sign-off figure                 run 12 (on 11)   run 14 (on 13)   limit
==============================  ===============  ===============  ==========
setup slack (SS)                +8.8 ps          +33.7 ps         0
hold slack (FF)                 +10.4 ps         +3.9 ps          0
hold slack (SS)                 +11.6 ps         -2.1 ps          0
port register skew (SS)         101.2 ps         passed           55.6 ps
clock slew (TT)                 136.0 ps         passed           60 ps
static IR drop                  0.30% (2.09 mV)  passed           0.6%
power (full_load, estimate)     27.87 mW         passed
utilization                     48.7%            48.7%
router violations, DRC          0, 0             0, not run
==============================  ===============  ===============  ==========

Run 14 was stopped before its DRC and mutant checks ended, to free the
machine for the top. The power and IR figures rest on the stated macro
power, 3.0 mW for each data SRAM at an enable rate of 1.0, and are
estimates.
