Tile, first route
=================

The placed tile of `tile_place_1 <tile_place_1.rst>`_ was taken through the clock tree,
global and detailed routing, fill and stream with the new stages
(``flow/cts.tcl`` to ``flow/finish.tcl``) on 8 threads, at first with a
hold margin of 6 ps in the repair on global routes. Every repair timed
SS and FF together. The sign-off's timing group ran on the result with
``signoff run signoff/hisq_tile.toml --only timing --out
build/signoff_tile_timing`` and passed all 99 items.

The tree has 33 gated branches under a BUFx12f root. Its latency is
267 ps at SS and 139 ps at FF, and the registers' arrivals spread by
8 ps. The input registers stand behind their own clock gate, 25 ps
after the reference register at FF, and the 5% derates add 10% of the
latency between the two, so each beat input took three hold buffers
(430 after the tree). Global routing ended with no overflow, at 30% of
the tracks (M4 40%), and detailed routing with no marker after eight
iterations.

=====================  ==========  ==========  ==========  ==========
figure                 tree        global      routed      sign-off
=====================  ==========  ==========  ==========  ==========
setup WNS, SS          +35.6 ps    +20.5 ps    +29.6 ps    +39.6 ps
hold WNS, FF           +8.3 ps     +10.0 ps    +6.0 ps     +6.05 ps
clock skew, SS         6 ps        15 ps       9 ps        8 ps
clock slew, TT         --          --          --          26.3 ps
=====================  ==========  ==========  ==========  ==========

The routed figures are the router's own extraction. Hold read 4 ps
better on global routes than after extraction, so the tile arrived at
+6 ps, under the 8 ps that the ECO keeps for flat timing in the cluster
(a block's hold reads 4 to 6 ps worse there). The ECO then padded 228
hold buffers and reached +13.9 ps::

    [INFO RSZ-0046] Found 5 endpoints with hold violations.
        final |      13 |     228 |            0 |    +0.6% |  14.205 |   0.000 | normalizer.exponent\[6\]$_DFF_P_/SI

The hold margin of the repair on global routes was raised from 6 to
10 ps, so that the routed tile meets the ECO's margin without an ECO.
Setup agreed with the sign-off within 10 ps, the router's extraction
being the more pessimistic. Power, drop, DRC and LVS were not run on
this layout.
