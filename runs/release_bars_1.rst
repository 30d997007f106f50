Release bars on the layouts of 0673f78
======================================

The specification's limits now carry a cell ceiling of twice each
level's synthesized size (34,200 for the tile, 101,400 for the top's own
logic) and the frozen outline of each level as a goal on
``die_area_um2`` (4,620 um2 for the tile, 123,814 um2 for the cluster).
With these limits, ``signoff run --release`` was run on the databases
of the third release run (commit 0673f78, ``make signoff
SIGNOFF_FLAGS=--record``, RTL of b79212d), the tile first:

::

    signoff run signoff/hisq_tile.toml -j 8 --release --out build/signoff/hisq_tile
    signoff run signoff/hisq_cluster.toml -j 4 --release --out build/signoff/hisq_cluster

The release bars add three things to a plain run: the goals are judged,
the record check compares the run's figures with ``runs/signoff.csv``,
and an item on the pending list fails the run instead of leaving it
open. Faults marked for the release run too, and none is listed.

Report lines
------------

::

    PASS  size         2 of 2 items passed
            note: the design has 17076 of the 34200 cells planned
    PASS  goals        ... die_area_um2 4619.5 (at most 4620)
    PASS  record       ...
    SIGNOFF PASS hisq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  size         2 of 2 items passed
            note: cells inside hisq_tile are not counted
    PASS  goals        2 of 2 items passed: bench_iteration_cycles 21149 (at most 21500),
                       die_area_um2 1.2381e+05 (at most 1.2381e+05)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS hisq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile took 8.2 minutes on eight cores and the cluster 76.3 minutes on
four, of which the mutant check was 69 minutes.

Diagnosis and result
--------------------

Nothing failed at the release bars, so there was nothing to burn down
by class. The project's own size check (``make tile-size
cluster-size``) passes against the new ceilings, with 17,078 and
50,742 standard cells, so the pending row of the top's ceiling was
removed and ``tb/pending`` is empty. The outline goals pass with no
margin to spare, as the outlines are the frozen ones.

==============================  ====================  ====================
figure                          plain run (0673f78)   release bars
==============================  ====================  ====================
tile checks passed              26                    28
cluster checks passed           29                    30
tile die area                   4,619.5 um2           4,619.5 um2, goal met
cluster die area                123,813 um2           123,813 um2, goal met
top's cells against ceiling     50,742 of 38,000      50,742 of 101,400
pending rows                    1                     0
==============================  ====================  ====================

These runs judged the old layouts. The release run that closes the
release bars builds both levels again from a clean checkout with the
clock-tree change of the SRAMs, and is recorded in
`release <release.rst>`_.
