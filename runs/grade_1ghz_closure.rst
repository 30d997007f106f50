Speed grade at 1 GHz, closure
=============================

The attempts at closing the speed grade's cluster at 1.000 ns, each
judged at global routing against the budgets of the specification
(*Speed grade at 1 GHz*, Budgets) and against the trial (run record
*Speed grade at 1 GHz, trial*). Figures are the timing report's
(``make g1-report-place g1-report-route-global``: func mode, SS alone,
placement or global-routing parasitics) unless a row names the flow's
own stage summary, which loads SS and FF together.

The tile
--------

The speed grade's tile is release 1.1's RTL with the release's flow and
settings (``grade_1ghz/settings/hisq_tile``, a copy) in release 1.1's
outline, on four threads. ``make g1-tile-gds g1-tile-views CPUS=8-11``
at commit 5d30f60 (with the settings copy, uncommitted then, equal to
the release's) took it to GDS and views:

=======================================  ==========
figure                                   value
=======================================  ==========
setup WNS at SS, placed                  +34.3 ps
setup WNS at SS, global routes           +20.8 ps
setup WNS at SS, extracted, after ECO    +26.0 ps
hold WNS at FF, extracted, after ECO     +11.5 ps
clk insertion inside the tile, SS / FF   220.7 / 115.9 ps
=======================================  ==========

The tile needs no change of its own; the cluster is built around this
tile's views.

Attempt 1: Vt of the clock tree and of synthesis
------------------------------------------------

Reason: the trial's cluster lost 90 ps from placement to the tree and
another 150 ps at global routing, where 23,012 hold buffers and their
congestion spread the clock arrivals over 254 ps. A tree of 525 ps
costs setup twice at 1 GHz: its uncommon part under 5% on-chip
variation, and its branches' spread once routed. LVT clock buffers
shorten it; and synthesis at a leakage price of 0.05 instead of 0.3
maps the longest logic to faster cells before placement.

Change: ``grade_1ghz/settings/hisq_cluster/cts.tcl`` takes the LVT twins
of the release's clock and SRAM-branch buffers; the cluster's synthesis
runs with ``G1_CLUSTER_LEAK_PRICE=0.05``. Command, on eight threads, at
commit 5d30f60 with the speed grade's settings folder not yet committed
(``grade_1ghz/settings`` as committed in the next commit, but for
``place.tcl``, which was the release's); the cluster's stages then ran
through the release's own make rules on the grade's folder, which the
grade's own stage rules have since replaced with the same scripts::

    make g1-cluster-global-route CPUS=0-7 THREADS=8 G1_CLUSTER_LEAK_PRICE=0.05
    make g1-report-route-global CPUS=0-7 THREADS=8

=============================================  ================  ================
figure                                         trial             attempt 1
=============================================  ================  ================
clk mean insertion at SS, after the tree       523.6 ps          418.6 ps
register arrivals at SS, after the tree        510.7 to 536.2    409.0 to 433.6
hold buffers, tree                             15,716            10,012
setup WNS at SS after the tree (flow's own)    -127.5 ps         -121.0 ps
register arrivals at SS, global routes,        504.5 to 665.5    412.4 to 460.1
before repair
hold WNS at FF, global routes, before repair   -104.6 ps         -2.2 ps
buffers removed by setup repair / hold         5,223 / 23,012    3,487 / 5,312
buffers, global routes
register arrivals at SS, global routes         511.8 to 765.8    417.5 to 503.6
setup WNS at SS, global routes                 -278.7 ps         -129.8 ps
setup TNS at SS, global routes                 -70.9 ns          -6.4 ns
endpoints under 0 / under -50 ps               1,186 / 595       193 / 56
cells, global routes                           128,845           103,061
RVT / LVT / SLVT, global routes                76.3 / 11.7 /     73.4 / 14.4 /
                                               12.0%             12.2%
overflow, global routes                        0                 0
=============================================  ================  ================

Worst paths at global routing, by class:

=============================  =========  ===========================================================================
class                          worst      what limits it
=============================  =========  ===========================================================================
vector-unit multiplier         -129.8 ps  lane 2's partner_word[10] to its multiplier: 315 ps of seven buffers from
                                          the slot register to the multiplier, 540 ps of logic, and the capture
                                          clock 87.7 ps before the launch
port scan_out                  -105.3 ps  a tile's scan output across the die to its port: 862 ps against the 40% of
                                          the period that scan ports have in every mode
SRAM address and write data    -94.5 ps   u_sequencer.beat[8] to u_sram_p0's address: 958 ps of data path
port link_valid                -78.5 ps   link_valid into the clock gates of the link slots, whose clock pins lie a
                                          level up the tree
port halo_in_ready             -64.2 ps   the ready register 456 ps from its port
port halo_out_ready            -52.7 ps   halo_out_ready into halo_out's clock gate
feeder                         -49.2 ps   u_sequencer.beat[8] to the gather's queue count: 950 ps of data path
vector unit                    -29.7 ps   dot sum, group_sum to running
port link_data                 -24.7 ps   link_data[408] to a link slot register
port red_sum_data              -16.6 ps   u_dot_sum.running[12] to its port
=============================  =========  ===========================================================================

Attempt 1 cut the miss from 279 to 130 ps and the failing endpoints
from 1,186 to 193: the tree stays within 48 ps once routed, and hold
repair needs a quarter of the trial's buffers. What is left is long
wires across the die (the multiplier operands, the sequencer's beat
count into the SRAMs and the gather, the tiles' scan outputs) and ports
that enter clock gates or leave from registers far from their pins.
