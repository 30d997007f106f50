Cluster, whole sign-off
=======================

The cluster of `cluster_route_2 <cluster_route_2.rst>`_ was signed off with ``signoff run
signoff/hisq_cluster.toml -j 4 --record --out build/signoff/hisq_cluster``
on seven cores, alone on the machine. The tile's views were those of its
final database (``-D tile_views=`` a folder of views written from
``build/tile/12_final`` by the tile's own views script), the tile's GDS
was ``build/tile/hisq_tile.gds``, and the tile's own whole run had passed
on it. A run takes 72 to 78 minutes and up to 18 GB; DRC and the mutants
take most of it.

The first run failed three checks:

==========  =================================================================
check       finding
==========  =================================================================
equiv       16 of 3,964 macro inputs differ from the synthesized netlist:
            each tile's ``scan_in``, which the stitch joins to the last top
            flop of its chain
rtl         the same 16 inputs, and 121 registers of the vector unit's
            multipliers left undecided because of them
electrical  ``rst_n`` and ``cfg_rst_n`` meet their synchronizers with no
            buffer between
==========  =================================================================

A tile reads its scan inputs only while scan_en is high, so the sign-off
now holds them like scan_en in its [[inserted]] entry, with that reason.
The port buffering of the placement stage had passed over the two reset
pins; the clock-tree stage gives them a buffer each. In a second run the
buffer on ``cfg_rst_n`` was gone again, taken out by the setup repair,
and that run was stopped. The buffers are now kept from the repairs.

The third run gave SIGNOFF PASS, 29 checks passed and none open:

======================  ==========  ==========
figure                  first run   third run
======================  ==========  ==========
setup slack, SS         +24.0 ps    +23.5 ps
hold slack, FF          +14.1 ps    +12.0 ps
clock latency, SS       --          478 ps
clock skew              --          47 ps
port skew               --          28 ps
clock slew at TT        --          31.6 ps
power                   161.36 mW   161.36 mW
static drop             --          0.96% (6.7 mV)
router violations       0           0
DRC markers judged      0           0
======================  ==========  ==========

The power is the workload's, of which the 20 SRAMs' typical view gives
most (macros 140.6 mW with the tiles), so power and drop are estimates.
The deck ran on 252 of the die's 1,260 windows, and 282,271 markers lie
in the 15 rules that stock blocks break too. Slack is timed with the
tile's Liberty views; across both levels flat, the project's own script
reads +10.3 ps setup at SS and +9.3 ps hold at FF (`cluster_route_2 <cluster_route_2.rst>`_).
The figures are written to ``runs/signoff.csv``.
