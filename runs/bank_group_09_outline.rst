Partition run 20 and sign-off run 21: outline of RTL freeze
===========================================================

Run 20 is the partition built from an empty build folder at commit
``d5624d8`` on the outline of RTL freeze, 147.84 x 208.98 um, with the fill
beat register behind its own clock gate. Sign-off run 21 judged it at
commit ``973b0ec``, which differs from ``d5624d8`` only in the sign-off's
port budget of ``fill_valid`` (850 ps, as the constraints give since the pin
moved to the middle channel). A first sign-off run at ``d5624d8`` failed
``sdc`` on exactly that budget and was stopped.

::

    SIGNOFF PASS tl1_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 327 s
    PASS  drc          3 of 3 items passed, 974 s
            note: the deck ran on 63 of the die's 315 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  goals        2 of 2 items passed, 0 s

=====================================  =====================  =====================
figure                                 sign-off run 19        sign-off run 21
=====================================  =====================  =====================
outline                                140.4 x 208.98 um      147.84 x 208.98 um
die area                               29,341 um2             30,896 um2
utilization                            48.8%                  45.5%
placed cells                           19,323                 16,873
hold buffers                           about 2,100            670
setup slack, worst corner              +22.2 ps               +18.3 ps
hold slack, worst corner               +11.6 ps               +10.9 ps
clock latency (sign-off's)             not read               288 ps
port register skew                     16.1 ps                13.5 ps
static IR drop at full load            0.26%, 0.29%           0.36%
power at full load (TT)                12.40 mW               11.98 mW
flops behind a clock gate              92.7%                  97.4% (synthesized)
=====================================  =====================  =====================

The utilization is below the 46% of the derivation, which took run 19's
cell area. This run holds 670 hold buffers against about 2,100 there, with
the delay cells HB1xp67 to HB4xp67 now free for hold repair.
The worst setup path at the repair stage is ``fill_valid`` into the beat
valid register, which takes 850 ps outside the partition and pays 5% OCV on
both the reference and the capturing branch of a 300 ps tree.

Release run 22 (``signoff run --release``, at ``973b0ec``, with its own
output folder) compared the run's figures with the record that run 21 wrote::

    SIGNOFF PASS tl1_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked here: DRC ran on the deck's sample of 63 windows, as every
sign-off run does.
