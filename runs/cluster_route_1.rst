Cluster, first route
====================

The placed cluster was taken through the new stages ``flow/cluster/cts.tcl``
to ``flow/cluster/finish.tcl`` with ``make cluster-finish CPUS=8-14``, on
the tile's placed views, whose clock insertion is zero. Every stage after
the tree times SS and FF in one session. The run was repeated five times
in all, each from placement, since each change below reached back to the
tree or the floorplan. A whole run from synthesis to the final DEF takes
about five minutes.

SRAM clock
----------

The SRAMs' clock pins are taken off the clock before the tree and hung
on it after. A single buffer at the mouth of each channel, fed by the net
above the nearest ungated leaf buffer, clocked the pins 128 to 163 ps
after the registers at SS. The pins sit at the north end of the band and
load 25 fF each at the end of 84 um of wire. Hold repair then took
12,801 buffers for 9,266 ends, most of them SRAM inputs.

Each pair now has two buffers, one at the mouth and one beside the pins,
fed by the tree net within 120 um whose arrival, with the branch's
measured delay, lands nearest the registers' mean. Up to twelve nets are
tried and the best is kept::

    cts: SRAMs x0 x1 from clknet_6_1__f_clk, 499.7 ps against the registers' 510.5 ps
    cts: SRAMs t0 t1 from clknet_leaf_18_clk, 535.0 ps against the registers' 510.5 ps

After the tree every SRAM lay within 19 ps of the mean at SS and FF.

Scan enable in the layout mode
------------------------------

The layout mode leaves scan_en free so that its tree and the shift paths
are repaired. Its budget of 40% of the func period then bound the
register port's SE pins through the 1,176 ps crossing bound, at
-146.8 ps after the tree. scan_en switches only in shift, where it has
4 ns, so the layout mode gives it no budget of the func period.

Repair on global routes and on extracted wires
----------------------------------------------

Routing all nets again after the repair on global routes moved the clock
nets, and the tree's spread at SS grew to 181 ps (setup -109.6 ps, hold
at FF -90.7 ps). Routing only what the repair touched, inside an
incremental session, ended at +5.9 ps setup and +5.4 ps hold at FF.

The ECO's limit repair on extracted wires strung up to fifteen BUFx2 in
series on the feeder's issue net, which loads 1,536 link slot muxes, and
setup fell from +30.3 to -319.5 ps (TNS -34,760 ps). No slew or
capacitance limit was broken after routing, so the ECO now repairs
limits only where one is broken.

SRAM pairs and fill
-------------------

Neighbouring pairs stood 0.02 um apart, and their M4 obstructions broke
the spacing rule along the whole band edge: nine router markers and
3,951 of the router's own check. The pair channel went from 8.01 to
7.80 um and the 0.22 um so won keeps the pairs apart, with a hard
blockage over each gap, at the same die width. Plain fillers came to
1,139,995 cells, so decaps fill the wide gaps, 178,271 cells in all.

Results
-------

================  ==========  ==========  ==========  ==========
figure            tree        global      routed      ECO
================  ==========  ==========  ==========  ==========
setup WNS, SS     +2.4 ps     -51.7 ps    +10.7 ps    +10.8 ps
hold WNS, SS      +22.4 ps    +27.4 ps    +7.5 ps     +28.3 ps
hold WNS, FF      +11.7 ps    +8.6 ps     -8.9 ps     +7.9 ps
overflow          --          0           --          --
router markers    --          --          0           0
================  ==========  ==========  ==========  ==========

Flat timing across both levels failed on this layout, since the tree
gave the tiles' clock pins no lead over the top's registers while the
routed tile has 241 ps of its own insertion at SS: setup -195.1 ps at SS,
hold -85.5 ps at SS and -70.8 ps at FF. The next run builds the tree on
the routed tile's views. Power, drop, DRC and LVS were not run on this
layout.
