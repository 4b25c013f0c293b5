Runs
==============================  ================  =========  =========  ========  ========  =====  ===========  =======
run                             stage reached     WNS        TNS        hold      overflow  DRC    area         RTL
==============================  ================  =========  =========  ========  ========  =====  ===========  =======
`bank_group_01_place`_          placement         -6.8 ps    -40.1 ps   +5.1 ps   not run   \-     13,912 um2   \-
`bank_group_02_place`_          placement         +67.9 ps   0          +5.1 ps   not run   \-     13,912 um2   \-
`bank_group_03_cts`_            clock tree        +44.7 ps   0          +15.0 ps  44        \-     13,958 um2   \-
`bank_group_04_place`_          clock tree        +48.0 ps   0          +15.0 ps  57        \-     13,965 um2   \-
`bank_group_05_pins`_ 5         clock tree        +45.5 ps   0          +11.4 ps  66        \-     13,972 um2   \-
`bank_group_05_pins`_ 6         clock tree        +3.5 ps    0          +14.8 ps  106       \-     13,977 um2   \-
`bank_group_05_pins`_ 7         clock tree        +12.5 ps   0          +15.0 ps  120       \-     13,989 um2   \-
`bank_group_06_sram_clock`_ 8   placement         +52.8 ps   0          +6.4 ps   564       \-     13,768 um2   ae451f1
`bank_group_06_sram_clock`_ 10  clock tree        not read   not read   +7.8 ps   527       \-     13,768 um2   ae451f1
`bank_group_07_route`_ 11       routed, repaired  +8.8 ps    0          +10.4 ps  214       0      14,291 um2   ae451f1
`bank_group_07_route`_ 13       routed, repaired  +33.7 ps   0          -2.1 ps   not read  0      14,272 um2   ae451f1
`bank_group_08_signoff`_ 19    signed off        +22.2 ps   0          +11.6 ps  329       0      14,210 um2   bf468ff
`bank_group_09_outline`_ 20    routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`bank_group_09_outline`_ 21    signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`bank_group_09_outline`_ 22    released          +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_0`_ 23              routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_0`_ 24              signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_0`_ 25              released          +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`top_11_padding`_ 26           routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`top_11_padding`_ 27           signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`top_12_tree`_ 28               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`top_12_tree`_ 29               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_1_candidate`_ 30     routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_1_candidate`_ 31     signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_1_candidate`_ 32     release bars      +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`top_01_place`_                 placement         -170.4 ps  -52.3 ns   +5.6 ps   not run   \-     125,656 um2  \-
`top_02_place`_                 placement         -65.1 ps   -427 ps    +5.8 ps   3,022     \-     125,634 um2  \-
`top_03_place`_                 placement         -76.0 ps   -615 ps    +5.9 ps   0         \-     125,604 um2  \-
`top_04_place`_ 4               placement         -274.2 ps  -1,634 ps  +5.5 ps   0         \-     125,589 um2  \-
`top_04_place`_ 5               placement         -164.8 ps  -1,119 ps  +5.2 ps   0         \-     125,587 um2  \-
`top_05_cts`_                   clock tree        -205.5 ps  -975 ps    +1.1 ps   not run   \-     not read     \-
`top_06_place`_                 placement         -20.5 ps   -40.6 ps   +5.6 ps   0         \-     125,121 um2  ae451f1
`top_07_cts`_ 6                 clock tree        -129.0 ps  -613 ps    -80.0 ps  0         \-     not read     ae451f1
`top_07_cts`_ 8                 clock tree        +24.4 ps   0          +3.0 ps   0         \-     not read     ae451f1
`top_08_route`_ 10              routed, repaired  +13.4 ps   0          +9.5 ps   386       4,104  127,858 um2  ae451f1
`top_08_route`_ 11              routed, repaired  +20.9 ps   not read   +9.0 ps   40        4,104  not read     ae451f1
`top_09_signoff`_ 13            routed, repaired  -3.3 ps    -23 ps     +10.3 ps  375       4,104  not read     bf468ff
`top_09_signoff`_ 16            sign-off, failed  +10.9 ps   0          +3.6 ps   34        42     127,382 um2  bf468ff
`top_09_signoff`_ 17            routed, repaired  +15.2 ps   0          +6.4 ps   32        4,104  not read     bf468ff
`top_09_signoff`_ 18            sign-off, failed  +23.1 ps   0          +3.5 ps   32        42     not read     bf468ff
`top_10_clock`_ 19              routed, repaired  +25.0 ps   0          +12.4 ps  1         4,104  not read     fdc0991
`top_10_clock`_ 20              sign-off, failed  +27.5 ps   0          +11.6 ps  1         0      132,774 um2  fdc0991
`top_10_clock`_ 21              routed, repaired  +25.0 ps   0          +12.4 ps  1         4,104  not read     fdc0991
`top_10_clock`_ 22              sign-off, failed  +26.6 ps   0          +11.6 ps  1         \-     not read     fdc0991
`top_10_clock`_ 23              routed, repaired  +25.0 ps   0          +12.4 ps  1         4,104  not read     fdc0991
`top_10_clock`_ 24              signed off        +26.6 ps   0          +11.6 ps  1         0      132,774 um2  fdc0991
`top_10_clock`_ 25              released          +26.6 ps   0          +11.6 ps  1         0      132,774 um2  fdc0991
`release_1_0`_ 26              routed, repaired  +25.0 ps   0          +12.4 ps  1         4,104  not read     fdc0991
`release_1_0`_ 27              signed off        +26.6 ps   0          +11.6 ps  1         0      132,774 um2  fdc0991
`release_1_0`_ 28              released          +26.6 ps   0          +11.6 ps  1         0      132,774 um2  fdc0991
`top_11_padding`_ 29           routed, repaired  +24.6 ps   0          +12.4 ps  1         4,104  not read     fdc0991
`top_11_padding`_ 30           signed off        +29.7 ps   0          +11.9 ps  1         0      132,800 um2  fdc0991
`top_12_tree`_ 31               routed, repaired  +29.8 ps   0          not read  not read  4,104  not read     fdc0991
`top_12_tree`_ 32               routed, repaired  +11.3 ps   not read   not read  not read  lost   not read     fdc0991
`top_12_tree`_ 33               routed, repaired  +33.9 ps   0          +11.9 ps  not read  4,104  not read     fdc0991
`top_12_tree`_ 34               routed, repaired  +37.2 ps   0          +11.6 ps  not read  4,104  not read     fdc0991
`top_12_tree`_ 35               routed, repaired  +50.0 ps   0          +11.6 ps  not read  4,104  not read     fdc0991
`top_12_tree`_ 36               routed, repaired  +38.6 ps   0          +11.7 ps  not read  4,104  not read     fdc0991
`top_12_tree`_ 37               routed, repaired  +45.2 ps   0          +11.2 ps  6         4,104  not read     fdc0991
`top_12_tree`_ 38               slack check only  +44.1 ps   0          +8.7 ps   6         \-     not read     fdc0991
`release_1_1_candidate`_ 39     routed, repaired  +45.2 ps   0          +11.2 ps  6         4,104  not read     fdc0991
`release_1_1_candidate`_ 40     signed off        +44.1 ps   0          +8.7 ps   6         0      132,699 um2  fdc0991
`release_1_1_candidate`_ 41     cut off           \-         \-         \-        \-        \-     \-           fdc0991
`top_13_recovery`_ 44           routed, repaired  +45.2 ps   0          +11.2 ps  6         4,104  not read     fdc0991
`top_13_recovery`_ 45           routed, repaired  +25.0 ps   0          +12.4 ps  1         4,104  not read     fdc0991
`top_13_recovery`_ 46           power and IR      \-         \-         \-        \-        \-     \-           fdc0991
`top_13_recovery`_ 47           power and IR      \-         \-         \-        \-        \-     \-           fdc0991
`top_13_recovery`_ 48           routed, repaired  +34.4 ps   0          +9.0 ps   6         4,104  not read     fdc0991
`top_13_recovery`_ 49           slack check only  +34.4 ps   0          +9.0 ps   \-        \-     not read     fdc0991
`top_13_recovery`_ 50           routed, repaired  +35.1 ps   0          +8.9 ps   3         4,104  not read     fdc0991
`top_13_recovery`_ 51           slack, power, IR  +35.1 ps   0          +8.9 ps   \-        \-     not read     fdc0991
`top_13_recovery`_ 52           routed, repaired  +39.3 ps   0          +8.6 ps   3         4,104  not read     fdc0991
`top_13_recovery`_ 53           slack check only  +39.3 ps   0          +8.6 ps   \-        \-     not read     fdc0991
`release_1_1_build`_ 33         routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_1_build`_ 34         signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_1_build`_ 35         release bars      +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_1_build`_ 54         routed, repaired  +34.5 ps   0          +11.6 ps  3         4,104  not read     fdc0991
`release_1_1_build`_ 55         signed off        +39.3 ps   0          +8.6 ps   3         0      132,616 um2  fdc0991
`release_1_1_build`_ 56         release bars      +39.3 ps   0          +8.6 ps   3         0      132,616 um2  fdc0991
`release_1_1`_ 36               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_1`_ 37               signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_1`_ 38               release bars      +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_2`_ 39               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_2`_ 40               signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_2`_ 41               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_2`_ 42               signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_2`_ 43               release bars      +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_1`_ 57               routed, repaired  +34.5 ps   0          +11.6 ps  3         4,104  not read     fdc0991
`release_1_1`_ 58               signed off        +39.3 ps   0          +8.6 ps   3         0      132,616 um2  fdc0991
`release_1_1`_ 59               release bars      +39.3 ps   0          +8.6 ps   3         0      132,616 um2  fdc0991
`release_1_2`_ 60               routed, repaired  +34.5 ps   0          +11.6 ps  3         4,104  not read     fdc0991
`release_1_2`_ 61               ECO trials        \-         \-         \-        \-        4,104  not read     ECO
`release_1_2`_ 62               sign-off, failed  +39.1 ps   0          +7.5 ps   3         0      132,627 um2  ECO
`release_1_2`_ 63               slack check only  +39.3 ps   0          +8.6 ps   \-        \-     not read     fdc0991
`release_1_2`_ 64               figures recorded  +39.1 ps   0          +7.5 ps   \-        \-     132,627 um2  ECO
`release_1_2`_ 65               routed, repaired  +34.5 ps   0          +11.6 ps  3         4,104  not read     fdc0991
`release_1_2`_ 66               ECO               +29.3 ps   0          +11.5 ps  \-        4,104  not read     ECO
`release_1_2`_ 67               sign-off, failed  +39.1 ps   0          +7.5 ps   3         0      132,627 um2  ECO
`release_1_2`_ 68               stopped           \-         \-         \-        \-        \-     not read     ECO
`release_1_2`_ 69               signed off        +39.1 ps   0          +7.5 ps   3         0      132,627 um2  ECO
`release_1_2`_ 70               release bars      +39.1 ps   0          +7.5 ps   3         0      132,627 um2  ECO
`release_1_3`_ 44               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_3`_ 45               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_3`_ 46               signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_3`_ 47               release bars      +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_3`_ 71               routed, repaired  +2.8 ps    0          +1.2 ps   not read  4,104  not read     351b15f
`release_1_3`_ 72               slack check only  +6.8 ps    0          -3.0 ps   \-        \-     not read     351b15f
`release_1_3`_ 73               routed, repaired  +21.5 ps   0          -6.0 ps   not read  4,104  not read     351b15f
`release_1_3`_ 74               routed, repaired  +19.6 ps   0          +15.0 ps  not read  4,104  not read     351b15f
`release_1_3`_ 75               slack check only  +26.4 ps   0          +13.9 ps  \-        \-     not read     351b15f
`release_1_3`_ 76               function checks   \-         \-         \-        \-        \-     \-           351b15f
`release_1_3`_ 77               slack check only  +26.4 ps   0          +13.9 ps  \-        \-     not read     351b15f
`release_1_3`_ 78               routed, repaired  +37.2 ps   0          +14.2 ps  not read  4,104  not read     351b15f
`release_1_3`_ 79               signed off        +40.8 ps   0          +15.4 ps  not read  0      132,743 um2  351b15f
`release_1_3`_ 80               release bars      +40.8 ps   0          +15.4 ps  not read  0      132,743 um2  351b15f
`release_1_4`_ 48               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_4`_ 49               signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_4`_ 50               release bars      +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_4`_ 81               function checks   \-         \-         \-        \-        \-     \-           bb4d72a
`release_1_4`_ 82               routed, repaired  +29.2 ps   0          +15.7 ps  not read  4,104  not read     bb4d72a
`release_1_4`_ 83               sign-off, failed  +34.8 ps   0          +9.3 ps   not read  0      132,668 um2  bb4d72a
`release_1_4`_ 84               routed, repaired  +29.2 ps   0          +15.7 ps  not read  4,104  not read     bb4d72a
`release_1_4`_ 85               signed off        +34.8 ps   0          +9.3 ps   not read  0      132,668 um2  bb4d72a
`release_1_4`_ 86               release bars      +34.8 ps   0          +9.3 ps   not read  0      132,668 um2  bb4d72a
`release_1_5`_ 51               routed, repaired  +16.3 ps   0          +11.1 ps  521       0      not read     fdc0991
`release_1_5`_ 52               signed off        +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_5`_ 53               release bars      +18.3 ps   0          +10.9 ps  521       0      13,957 um2   fdc0991
`release_1_5`_ 87               routed, repaired  +21.8 ps   0          +15.8 ps  not read  4,104  not read     6db732a
`release_1_5`_ 88               sign-off, failed  +31.1 ps   0          +15.4 ps  not read  0      132,941 um2  6db732a
`release_1_5`_ 89               routed, repaired  +21.8 ps   0          +15.8 ps  not read  4,104  not read     6db732a
`release_1_5`_ 90               signed off        +31.1 ps   0          +15.4 ps  not read  0      132,941 um2  6db732a
`release_1_5`_ 91               release bars      +31.1 ps   0          +15.4 ps  not read  0      132,941 um2  6db732a
`release_1_5`_ 92               function checks   \-         \-         \-        \-        \-     \-           6db732a
`release_1_5`_ 93               function checks   \-         \-         \-        \-        \-     \-           6db732a
==============================  ================  =========  =========  ========  ========  =====  ===========  =======

Rows that share a record are numbered by run. For runs that reached the
clock tree, WNS and hold are those after the repair that follows the tree.
For routed runs they are sign-off's where a sign-off run read them, and
otherwise the repair stage's own, and the overflow is that of the global
route after its repair. The DRC column of a run without a sign-off DRC run
gives the router's markers. Every router marker of the top lies at a return pin
on the notch's edges (see the top's routing record). The RTL column gives
the RTL commit that synthesis read; ``ECO`` is release 1.1's RTL with the
counters' patch of release 1.2 (``eco/rtl.patch``), and ``351b15f`` holds
that patch and the mends of release 1.3, ``bb4d72a`` adds release 1.4's and ``6db732a`` release 1.5's. Commit ``bf468ff``, at which the RTL is
frozen, differs from ``ae451f1`` only in holding the RTL's assertions off
until the first reset.

.. _bank_group_01_place: bank_group_01_place.rst
.. _bank_group_02_place: bank_group_02_place.rst
.. _bank_group_03_cts: bank_group_03_cts.rst
.. _bank_group_04_place: bank_group_04_place.rst
.. _top_01_place: top_01_place.rst
.. _top_02_place: top_02_place.rst
.. _top_03_place: top_03_place.rst
.. _bank_group_05_pins: bank_group_05_pins.rst
.. _top_04_place: top_04_place.rst
.. _top_05_cts: top_05_cts.rst
.. _bank_group_06_sram_clock: bank_group_06_sram_clock.rst
.. _bank_group_07_route: bank_group_07_route.rst
.. _bank_group_08_signoff: bank_group_08_signoff.rst
.. _top_09_signoff: top_09_signoff.rst
.. _top_06_place: top_06_place.rst
.. _top_07_cts: top_07_cts.rst
.. _bank_group_09_outline: bank_group_09_outline.rst
.. _top_10_clock: top_10_clock.rst
.. _top_08_route: top_08_route.rst
.. _release_1_0: release_1_0.rst
.. _release_1_3: release_1_3.rst
.. _release_1_4: release_1_4.rst
.. _release_1_5: release_1_5.rst
.. _top_11_padding: top_11_padding.rst
.. _top_12_tree: top_12_tree.rst
.. _release_1_1_candidate: release_1_1_candidate.rst
.. _top_13_recovery: top_13_recovery.rst
.. _release_1_1_build: release_1_1_build.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
