Tile, first placement
=====================

The tile RTL at commit 7a7c883 was taken through synthesis, floorplan,
power grid, scan swap, global placement, scan stitching and detailed
placement with ``make tile-place tile-report`` at commit 15b2bfd, on 8
threads.

Synthesis gave 17,078 cells (2,364 flops, 33 clock gates), well under
the 26,000 of the plan, so the outline shrank from the plan's
108 x 54 um to 96.12 x 48.06 um at 58% of the core. The placed tile has
18,145 cells and 612 taps, 60.6% of the core with taps.

============================  ===========  ===========
figure                        synthesis    placement
============================  ===========  ===========
setup WNS, func, SS           --           +24.1 ps
setup TNS                     --           0
hold WNS, ideal clocks        --           +19.1 ps
RVT / LVT / SLVT              82 / 17 / 1  70 / 24 / 6
============================  ===========  ===========

The five worst paths run from a shift count of the accumulator lanes
into the one-cycle accumulator, the risk that the specification names::

    Startpoint: lanes[3].count_low[5]$_DFF_P_
    Endpoint: sums[159]$_DFF_P_
      49   25.8   86.6   60.5  198.9 v _22838_/Y (INVx3_ASAP7_75t_L)
    slack 24.1 ps

The inverter that drives 49 loads is the shift count's fanout into the
shifter of one accumulator half. Placement repair turned 6% of the cells
to SLVT, against the cap of 28%. Nothing failed. Not run yet: clock
tree, hold repair, routing and sign-off timing with parasitics.
