Tile, routed and signed off
===========================

The tile was built from its placement to GDS with ``make tile-gds`` on
8 threads, with the global-route hold margin at 10 ps after
`tile_route_1 <tile_route_1.rst>`_, and the whole sign-off ran with ``signoff run
signoff/hisq_tile.toml --out build/signoff/hisq_tile --record`` and
again with ``make tile-signoff``. The stages from the clock tree to the
stream took 61 s, of which leakage recovery took 31 s. A whole sign-off
took 7 to 10 minutes.

==================  ============  ============  ============  ============  ============
figure              tree          global        routed        recovered     sign-off
==================  ============  ============  ============  ============  ============
setup WNS, SS       +35.6 ps      +20.5 ps      +30.7 ps      +20.1 ps      +25.1 ps
setup TNS           0             0             0             0             0
hold WNS, FF        +8.3 ps       +11.9 ps      +9.1 ps       +9.1 ps       +9.2 ps
hold WNS, SS        +30.3 ps      +34.1 ps      +29.8 ps      +29.3 ps      +28.7 ps
overflow            --            0             --            --            --
DRC markers         --            --            0             0             0
RVT / LVT / SLVT    72 / 22 / 6   75 / 20 / 5   75 / 20 / 5   92 / 6 / 2    92 / 6 / 2
==================  ============  ============  ============  ============  ============

Stage figures are the router's, on placement estimates, global routes
and its own extraction, with SS and FF timed in each session. Global
routing used 30% of the tracks and cleared its first 442 overflowing
tracks. Detailed routing ended clean after nine iterations with
92,208 um of wire, none in the M6 corridor. The ECO found nothing under
its margins (+10 ps setup, +8 ps hold) and changed nothing.

Leakage recovery swapped 2,676 LVT cells and 434 SLVT cells to RVT and
112 SLVT cells to LVT, each kept only while setup at SS stayed at
+20 ps or more. The flavors share every shape but the implant, so no
wire moved. ``make tile-vt-mix`` on the routed tile before recovery
(10_eco) and after it (12_final):

=========  =================  =================
flavor     before recovery    after recovery
=========  =================  =================
RVT        14,233 (75.5%)     17,343 (92.0%)
LVT        3,686 (19.5%)      1,122 (5.9%)
SLVT       939 (5.0%)         393 (2.1%)
leakage    11.04 uW at TT     5.80 uW at TT
=========  =================  =================

The sign-off's own figures: clock latency 267 ps at SS and 139 ps at
FF, skew 8.3 ps, clock slew 26.3 ps at TT, port skew 3.7 ps, power
5.25 mW (leakage 6.0 uW), static drop 0.42% (2.96 mV, limit 0.5%),
utilization 62.8%, LVS and DRC clean (12,717 markers of rules that
stock blocks break too are not judged).

The first whole run failed on gate simulation alone, besides the record
that did not exist yet. Every run stopped at 1 ns from the first random
start, on the synthesized netlist as on the routed one, and passed from
the other starts::

    fail synth/test=workload: fails from seed1: %Error: hisq_results.sv:94: Assertion failed in
        hisq_cluster_tb.dut.u_results.at_most_one_result: 'assert' failed.

The cluster's assertions were armed while the random start held rst at
0, before reset had acted, and saw several tiles' random result_valid.
Once they waited for the reset pin (commit 30e2161) the same layout
passed every check, with the figures written to ``runs/signoff.csv`` by
the run before::

    PASS  gatesim      22 of 22 items passed, 386 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS hisq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``make tile-scan-shift`` passed on the routed netlist, both chains of
1,182 flops shifting 65 bits with none wrong, and the floorplan check
passed on the routed DEF, corridor included. The DRC deck ran on 36 of
the 50 windows of the die. The cluster's views of the routed tile were
written only in a scratch folder, since the cluster was being built on
those of the placed tile.
