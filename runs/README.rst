Runs
====

Each run that decided something has a record beside this table. Slacks are
at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for
hold, with 5% derates, 10% on the SRAMs, and the locked uncertainties. Placed
runs use ideal clocks. Overflow is from a global route of the placed
database, counted as gcell edges over the adjusted capacity. No run has been
routed yet, so there is no DRC count. Area is the flow's design area, macros
included, and for the top the partitions' full outlines.

=========================  ==============  =========  =========  ========  ==========  =====  ===============
run                        stage reached   WNS        TNS        hold      overflow    DRC    area
=========================  ==============  =========  =========  ========  ==========  =====  ===============
`bank_group_01_place`_     placement       -6.8 ps    -40.1 ps   +5.1 ps   not run     \-     13,912 um2
`bank_group_02_place`_     placement       +67.9 ps   0          +5.1 ps   not run     \-     13,912 um2
`bank_group_03_cts`_       clock tree      +44.7 ps   0          +15.0 ps  44          \-     13,958 um2
`bank_group_04_place`_     clock tree      +48.0 ps   0          +15.0 ps  57          \-     13,965 um2
`bank_group_05_pins`_ 5    clock tree      +45.5 ps   0          +11.4 ps  66          \-     13,972 um2
`bank_group_05_pins`_ 6    clock tree      +3.5 ps    0          +14.8 ps  106         \-     13,977 um2
`bank_group_05_pins`_ 7    clock tree      +12.5 ps   0          +15.0 ps  120         \-     13,989 um2
`top_01_place`_            placement       -170.4 ps  -52.3 ns   +5.6 ps   not run     \-     125,656 um2
`top_02_place`_            placement       -65.1 ps   -427 ps    +5.8 ps   3,022       \-     125,634 um2
`top_03_place`_            placement       -76.0 ps   -615 ps    +5.9 ps   0           \-     125,604 um2
`top_04_place`_ 4          placement       -274.2 ps  -1,634 ps  +5.5 ps   0           \-     125,589 um2
`top_04_place`_ 5          placement       -164.8 ps  -1,119 ps  +5.2 ps   0           \-     125,587 um2
`top_05_cts`_              clock tree      -205.5 ps  -975 ps    +1.1 ps   not run     \-     not read
=========================  ==============  =========  =========  ========  ==========  =====  ===============

Rows that share a record are numbered by run. For runs that reached the
clock tree, WNS and hold are those after the repair that follows the tree.
The partition's current state is run 7: placed slack +17.3 ps, utilization
with macros 47.5% of a 140.4 x 208.98 um core, and every overflowing edge
with free tracks left. The top's clock tree runs were trials whose results are
not used yet; the row gives the last, with its clocks balanced, and its hold
figure is after 11,118 hold buffers.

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
