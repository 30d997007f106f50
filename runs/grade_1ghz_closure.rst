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

Its first whole sign-off at the release bars (``make g1-tile-signoff
CPUS=0-7 THREADS=8`` at 79bd636) passed 27 checks, timing among them
(+25.1 ps of setup at SS, +9.6 ps of hold), and failed two: the static
drop read 0.533% on VDD and 0.551% on VSS against the tile's 0.5%, worst
at the clock's root buffer at (42.3, 18.1) um, inside the M6 corridor,
where only the M5 straps carry the supply from the M6 straps beyond the
corridor; and the record check, since ``runs/signoff.csv`` had no row for
the speed grade's tile yet. With the M5 straps at half the release's
pitch (2.7 um, ``grade_1ghz/settings/hisq_tile/power_grid.tcl``, commit
e3861ed) the rebuilt tile read 0.274% of drop, +24.2 ps of setup at SS
and +10.6 ps of hold at FF (``signoff run signoff/hisq_tile_1ghz.toml
--only ir,slack``). The cluster's attempts below were built around the
tile before that change; the two tiles' views have not been compared.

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
grade's own stage rules replaced for a while with the same scripts, and
which run them again since the mending after 33afcbd::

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

Attempt 2: placement aimed past the losses after it
---------------------------------------------------

Reason: attempt 1's worst paths at global routing are long wires between
registers that placement set far apart, and the cluster lost 50 to 90 ps
from placement to global routing. Placement repair aims 20 ps past zero
in the release.

Change, on attempt 1: placement repair aims 60 ps past zero
(``grade_1ghz/settings/hisq_cluster/place.tcl``), and timing-driven global
placement weights the nets of 20% of the endpoints instead of 10% and
times the ports against the tree's latency
(``grade_1ghz/flow/place_global.tcl``, options from the settings; the
script is at 7078b2c to 7995968, removed once no setting used it).
Command, on eight threads, at 7078b2c with those changes::

    make g1-cluster-global-route CPUS=0-7 THREADS=8 G1_CLUSTER_LEAK_PRICE=0.05
    make g1-report-place g1-report-route-global CPUS=0-7 THREADS=8

=============================================  ================  ================
figure                                         attempt 1         attempt 2
=============================================  ================  ================
setup WNS at SS, placed                        -80.0 ps          -78.5 ps
endpoints under 0, placed                      51                7
worst internal class, placed                   -52.4 ps          -0.4 ps
register arrivals at SS, global routes,        412.4 to 460.1    405.8 to 449.1
before repair
buffers removed by setup repair / hold         3,487 / 5,312     7,411 / 5,806
buffers, global routes
register arrivals at SS, global routes         417.5 to 503.6    419.7 to 584.4
setup WNS at SS, global routes                 -129.8 ps         -222.5 ps
setup TNS at SS, global routes                 -6.4 ns           -11.7 ns
endpoints under 0, global routes               193               297
=============================================  ================  ================

Placement met its aim: only the tiles' scan outputs missed, and the
internal paths were within 0.4 ps. Global routing lost it again. Its
repair spread the clock arrivals from 43 to 165 ps, and the worst paths
are ports and the paths of the branches that came out late: the tiles'
scan outputs (-222.5 ps), the link stream's data and valid into the link
slots (-150.2 and -134.6 ps), lane 1's multiplier operands (-127.8 ps),
halo_in's valid and ready (-120.0 and -110.4 ps). The 288 registers that
arrive after 500 ps at SS all hang on three gated branches of the link
and tile slots; the path of one shows the RTL's clock gate, an ICGx1,
driving its branch's wire at 121 ps of slew and 83 ps of delay.

Attempt 3: stronger clock gates
-------------------------------

Reason: in attempt 2 the late branches at global routing hang on the
RTL's ICGx1 gates, which drive their branches' wires at up to 121 ps of
slew.

Change, on attempt 2: before repair, detailed placement swaps each of the
167 ICGx1 (RVT) gates for ICGx3 LVT, a cell with the same pins
(``grade_1ghz/flow/place_detail.tcl``, at 75ba669 to 7995968 and removed
with the setting; ``clock_gate_master`` in the
settings). Command as for attempt 2, at d8914c3 with that change.

=============================================  ================  ================
figure                                         attempt 2         attempt 3
=============================================  ================  ================
setup WNS at SS after the tree (flow's own)    -118.2 ps         -118.6 ps
hold buffers, tree                             10,696            7,575
register arrivals at SS, global routes,        405.8 to 449.1    411.3 to 471.1
before repair
setup WNS at SS, global routes, before         -103.7 ps         -96.6 ps
repair (flow's own)
overflow before the last reroute of the        not recorded      159,152
global-route stage
setup WNS at SS, global routes                 -222.5 ps         -1,828.8 ps
setup TNS at SS, global routes                 -11.7 ns          -396.9 ns
=============================================  ================  ================

The gates helped up to global routing: fewer hold buffers after the tree
and the best slack before the global-route stage's repair of the four
attempts. The repair then left an overflow of 159,152 for the final
reroute, which took it away by detours: the paths from the link buffer's
count to its slots, from the tiles to the results registers and from the
sequencer to the tiles run 0.7 to 1.8 ns late. The detours, not the
gates, made the result; attempt 4 takes the gates without attempt 2's
placement changes, to tell which.

Attempt 4: stronger clock gates on attempt 1
--------------------------------------------

Reason: to tell whether attempt 3's collapse came from the gates or from
attempt 2's placement.

Change: attempt 1's placement (repair 20 ps past zero, the release's
global placement options) with attempt 3's ICGx3 LVT gates. Command as
before, at 75ba669 with that setting.

=============================================  ================  ================
figure                                         attempt 1         attempt 4
=============================================  ================  ================
setup WNS at SS after the tree (flow's own)    -121.0 ps         -120.1 ps
hold buffers, tree                             10,012            8,594
register arrivals at SS, global routes,        412.4 to 460.1    417.2 to 467.0
before repair
buffers removed by setup repair / hold         3,487 / 5,312     6,591 / 5,350
buffers, global routes
overflow before the last reroute               27,679            50,795
register arrivals at SS, global routes         417.5 to 503.6    425.1 to 527.0
setup WNS at SS, global routes                 -129.8 ps         -256.3 ps
setup TNS at SS, global routes                 -6.4 ns           -19.0 ns
endpoints under 0, global routes               193               519
=============================================  ================  ================

The gates again cut the hold buffers after the tree, and again the
global-route stage's repair, with twice attempt 1's overflow before its
last reroute, left the routes longer: the worst paths are the tiles'
scan outputs (-256.3 ps), the link stream into the link slots (-211.1 ps)
and the link buffer's count into its slots (-195.3 ps). The gates stay
out; attempt 1's settings are the speed grade's.

Where the cluster stands
------------------------

Attempt 1 is the best of the four: -129.8 ps of setup at SS at global
routing, 193 endpoints under zero. Rebuilt at 7995968 with the committed
settings (``make g1-cluster-global-route CPUS=0-7 THREADS=8``, the
gates out again), the flow's own figures at global routing came out as
attempt 1's: -112.0 ps and -5,138.8 ps of TNS at SS with both corners
loaded, +5.7 ps of hold at FF. Three things limit it, and none of
them is left to Vt and sizing, which the placement repair already spends
(12.2% SLVT, 14.4% LVT, most cells on the worst paths SLVT or LVT):

- Logic and wire that exceed the period between two registers: the
  gather's decision into the SRAMs' enables and into its own queue
  count (950 ps of data path from the sequencer's beat count), the
  multiplier operands from the lane slots (315 ps of buffers and 540 ps
  of logic), and the tiles' scan outputs across the die to their ports
  (862 ps against 400). These need the RTL changes of the plan (*Speed
  grade at 1 GHz*, RTL changes) and a stitch order that ends each chain
  at a flop near its port.
- Ports into clock gates (link_valid, halo_out_ready) and ready and valid
  registers far from their pins (halo_in_ready, link_ready): the input
  register of change 2, and registers placed at the edge.
- The global-route stage's repair, whose buffers and legalization detour
  the routes: the four attempts differ most in what that stage does to
  an otherwise similar start (-96.6 to -123.3 ps before it, -129.8 to
  -1,828.8 ps after it). A repair that keeps the tree's and the signals'
  routes, or timing good enough before it that it has little to do, is
  the flow's part of the next attempt.

Not run: detailed routing, extraction and sign-off of the speed grade's
cluster; its figures are the layout tool's at global routing, with the
SRAMs' typical-only model.

The routed cluster
------------------

Attempt 1's settings, at 6a789c6, on seven threads and around the tile
with the denser M5 straps, were taken on to the final database
(``make g1-cluster-finish CPUS=8-14 THREADS=7``) and its timing judged by
the sign-off's slack check alone (``signoff run
signoff/hisq_cluster_1ghz.toml --only slack -j 4``, 842 s), so as to see
what detailed routing and extraction do to the figure at global routing:

=============================================  ================
figure                                         value
=============================================  ================
setup WNS at SS, global routes (flow's own)    -102.4 ps
setup WNS at SS, routed (flow's own)           -127.4 ps
setup WNS at SS, extracted, after the ECO      -92.6 ps
(flow's own)
setup WNS at SS, sign-off, func                -103.5 ps
endpoints that miss setup at SS, sign-off      1,144 of 34,294
setup TNS at SS, sign-off                      -31.05 ns
setup WNS at TT, sign-off                      +25.3 ps
hold WNS, sign-off                             +7.4 ps
=============================================  ================

The sign-off's worst path is link_valid into the clock gate of link
slot 0, a port into a clock gate, the class of RTL change 2. The check
ends open, on the row of ``tb/pending``. The rest of the sign-off was
not run on this database.

Mending after 33afcbd
---------------------

The speed grade's settings now source the release's and set only what
differs (the LVT twins of the cluster's clock buffers, the tile's M5
pitch), the placement scripts that no setting used any more are gone, and
the cluster runs through the release's own make targets again, around
the grade's tile. Rebuilt so (``make g1-cluster-place CPUS=0-7
THREADS=7``), the tile's final DEF, placed DEF and views and the
cluster's synthesized netlist and placed DEF came out byte-identical to
those built before the change.
