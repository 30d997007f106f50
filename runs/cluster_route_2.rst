Cluster on the routed tile
==========================

The cluster was built again from synthesis on the views of the routed
tile (``build/tile/12_final``), written one corner a session by the
tile's own views script, with ``make cluster-gds CPUS=8-14``. The tile's
view gives 241 to 295 ps of clock insertion at SS and 132 to 156 ps at
FF, by the slew at its pin, and the tree builder counted it: each tile's
clock pin is reached that much ahead of the top's registers.

Three changes followed from the first runs on these views. The search
for each SRAM pair's feed net tried up to 12 nets and left the pairs
p0/p1 and t2/t3 at +37 and +45 ps against the registers after routing;
with up to 30 tries every pair lies within 30 ps. Leakage recovery was
added after the ECO: cells of the LVT and SLVT flavors with 40 ps or more
of setup slack go to RVT in batches of 1,000, and a batch that takes
setup at SS under 12 ps or hold at FF under its starting slack is undone
and tried again in halves. A first form of it, the repair's own power
recovery restricted to cells of the same footprint, changed no cell.
The reset pins, which the port buffering had passed over, get a buffer
of their own after the tree, kept from the repairs (see
`cluster_signoff_1 <cluster_signoff_1.rst>`_).

Results
-------

================  ==========  ==========  ==========  ==========  ==========
figure            tree        global      routed      ECO         recovered
================  ==========  ==========  ==========  ==========  ==========
setup WNS, SS     +26.4 ps    -36.3 ps    +16.5 ps    +16.4 ps    +12.1 ps
hold WNS, SS      +21.5 ps    +29.2 ps    +8.5 ps     +39.6 ps    +39.5 ps
hold WNS, FF      +12.0 ps    +3.8 ps     +3.4 ps     +11.8 ps    +11.8 ps
overflow          --          0           --          --          --
router markers    --          --          0           0           0
================  ==========  ==========  ==========  ==========  ==========

Global routing left no overflow; after its repair, which added 6,320
hold buffers, 5,931 gcell edges use part of the tracks that the layer
adjustments keep back. The ECO added 3,150 hold buffers and routed
1,048 nets again. Recovery moved 10,654 of 18,985 LVT and SLVT cells to
RVT. The router's check and the wiring
trace of the final database find nothing.

Clock at SS on the final wires (arrival at the pin, and for a tile its
own insertion added):

==========================  ==========  ============================
sinks                       arrival     against the registers' mean
==========================  ==========  ============================
registers (15,153)          475 ps      from -19 to +26 ps
tile clock pins             229-248 ps  from -4.4 to +14.4 ps
SRAM clock pins             452-504 ps  from -22.5 to +29.1 ps
cfg_clk registers (177)     168 ps      spread 4.5 ps
==========================  ==========  ============================

At FF the tiles lie within -5.4 and +8.0 ps and the SRAMs within -10.9
and +21.4 ps of the registers' mean of 266 ps.

Threshold mix and leakage at TT of the cluster's own cells, from
``make cluster-vt-mix``:

==============  ==========  ==========  ===============
database        SLVT        RVT         own leakage
==============  ==========  ==========  ===============
after the ECO   8.8%        82.8%       0.141 mW
recovered       4.0%        92.4%       0.073 mW
==============  ==========  ==========  ===============

With the 20 SRAMs and the eight tiles, each at its own report, the
cluster leaks 2.81 mW before and 2.70 mW after recovery, of which the
SRAMs' typical view gives 2.58 mW.

Flat timing across both levels (``make cluster-flat-timing``), both
final netlists with each level's extracted parasitics and the tile's
read under each of the eight copies, passes in both modes. Its worst
setup path lies inside a tile and its worst hold path too::

    func  SS  setup wns     10.3 ps  tns        0.0 ps
    func  FF  hold  wns      9.3 ps  tns        0.0 ps
    10.3 u_tile3/sums[79]$_DFF_P_ -> u_tile3/normalizer.mantissa[28]$_DFF_P_
    9.3 u_tile0/lanes[3].count_high[4]$_DFF_P_ -> u_tile0/sums[142]$_DFF_P_

On the first cluster, built on the placed tile's views, the same script
read -195.1 ps of setup and -85.5 ps of hold.
