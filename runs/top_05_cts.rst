Top clock tree trials: ctrl_clk against clk
===========================================

The clock tree step of the flow was run on top placements 4 and 5 to see
what the tree does to the crossings between the two clocks. It is not part
of the top's placement target, and its results are not used yet.

On placement 5 the clk tree reached its pins with 241 to 648 ps of latency
and the ctrl_clk tree its 66 registers with 110 to 112 ps. Before repair the
worst hold slack was -502 ps, at ``u_core_ctrl.request_seen[2]``, and the
repair added 11,306 hold buffers.

Cause
-----

The clk tree balances the top's registers against the partitions' own
insertion delay, so the hub's registers are clocked about 650 ps after the
pin, while the ctrl_clk tree reaches its 66 registers in 110 ps. The two
clocks share an origin and are timed together, so every crossing from the
control domain to the core domain misses hold by up to 500 ps and the repair
fills them with buffers. The clk figure of 408 ps of skew is the partitions'
clock pins against the top's registers, not skew between registers.

Fix
---

Two runs that allowed the router's tree builder to delay one tree for
another changed neither tree. The script that runs after the tree now
measures each clock's mean latency at the slow corner and inserts buffers at
the root of any clock that arrives more than 20 ps before the latest one.
On placement 5 that took 16 buffers and brought ctrl_clk's mean latency to
608 ps against 612 ps for clk::

    clock clk: mean latency 612.3 ps after 0 balancing buffers
    clock ctrl_clk: mean latency 608.2 ps after 16 balancing buffers

The worst hold slack before repair rose from -502 ps to -79 ps, and it is no
longer on a crossing. The repair still added 11,118 hold buffers: the worst
endpoints are now the admission queues' entries, which load straight from
the request pins with a minimum input delay of 0 while the clk tree reaches
some of them 36 ps after its mean. Bringing the port registers to the mean,
as the port skew limit of 55 ps asks anyway, is the next step.

============================  =============  ==============  ==============
figure                        placement 4    placement 5     placement 5,
                                                             balanced
============================  =============  ==============  ==============
clk latency                   268-646 ps     241-648 ps      241-648 ps
ctrl_clk mean latency         136 ps         111 ps          608 ps
hold WNS before repair        -474 ps        -502 ps         -79 ps
hold TNS before repair        \-             -195.7 ns       -159.1 ns
hold buffers                  10,459         11,306          11,118
setup WNS after repair        -170 ps        -204 ps         -205 ps
============================  =============  ==============  ==============
