Cluster, first placement
========================

The top RTL at commit 3468666 was synthesized with the tile as a
hardened block (its Liberty view from the placed tile) and placed with
``make cluster-place cluster-report``.

Synthesis gave 51,968 cells of the top's own logic with 15,311 flops, and
placement grew it to 79,474 cells, most of them buffers on the long
wires between the SRAM band, the logic strip and the tiles. Without
setup repair the placed top missed by far::

    scan_out[4]                     u_tile2/scan_out         -514.1 ps  481 um
    u_sram_q2.u_macro/addr_in[7]    u_sequencer.hop_pass     -386.3 ps  426 um
    u_sram_x0.u_macro/wd_in[78]     u_banks.first_word       -169.5 ps  345 um
    u_vector_unit.u_dot_sum.running  (one-cycle loop)         -163.5 ps

The first three are wires across the die: the scan outputs of the east
tiles run to the west edge, and the bank addresses and write data run
from the central bank logic to the q and x banks at the ends of the
band. The dot sum is the specification's known risk. Setup repair was
added to the placement stage (``repair_timing`` after ``repair_design``,
aiming 20 ps past zero), and the rerun met timing:

=====================  =============  =============
figure                 before         after
=====================  =============  =============
setup WNS, func, SS    -514.1 ps      +24.4 ps
setup TNS              -22,311 ps     0
hold WNS, ideal        +19.6 ps       +20.8 ps
RVT / LVT / SLVT       --             83.5 / 8.7 / 7.7%
=====================  =============  =============

The tile, placed again with the same change, went from +24.1 to
+59.9 ps. No RTL change was needed for these paths at placement; the
bank address paths are the first to look at if routing moves them.
