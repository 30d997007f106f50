CI time
=======

The aim is CI under 20 minutes on a clean checkout. Each run below is
``.ci/run`` (which calls ``make ci``) in a fresh clone with an empty
build folder and an empty home, on this machine (15 cores, one thread a
core, 8 MiB of shared L3 cache, 48 GiB), with nothing else of the
project's running unless a row says so.

==========  ===========  =====================================  ========  =========
commit      cores        checks                                 time      result
==========  ===========  =====================================  ========  =========
f223212     0 to 7       28, one after another                  2,389 s   all pass
                                                                          (cores 8 to
                                                                          14 busy)
f02758e     0 to 7       37, three lanes                        1,695 s   all pass
49f3c85     all 15       37, three lanes                        1,666 s   all pass
d84ca5e     all 15       37, six lanes                          1,167 s   all pass
5c0e112     all 15       36, six lanes                          872 s     all pass
cb9e511     0 to 7       36, six lanes sharing the eight cores  1,231 s   all pass
ff77d92     all 15       36, six lanes                          961 s     all pass
aebebb0     all 15       36, six lanes                          962 s     all pass
60104bc     all 15       42, seven lanes                        994 s     41 pass,
                                                                          1 fail
ce2d8ce     all 15       42, seven lanes                        811 s     all pass
49180a2     all 15       42, seven lanes                        858 s     all pass
==========  ===========  =====================================  ========  =========

The CI run of the landing of 49f3c85, on the service's own machine,
reported 1,418 s. On all 15 cores CI meets its aim since 5c0e112 (872
and 961 s in two runs of the same lanes); on
eight cores (``taskset -c 0-7 .ci/run``, where every lane has all eight)
it is 31 s over it, the ECO cluster's bench taking 1,229 s.

Cause
-----

Before f02758e the checks ran one after another: most are simulations of
one thread and sign-off sessions that use a few cores, so most cores
idled. Three lanes (f02758e) cut that to 28 minutes on eight cores, but
gave nearly nothing on fifteen (1,666 s): the lane of simulations held
the tile's bench with its mutants, the random-start runs and every
monitor run, 1,657 s of work in one row, while the other two lanes ended
after 1,136 s and 1,311 s. Runs of one thread are also slower when the
machine is full (the random-start runs took 375 s on a lane of two of
eight pinned cores and 541 s on four of fifteen); the cause of that was
not measured.

The lanes
---------

Since d84ca5e (``scripts/ci.sh``) the checks run in six lanes, each on
its share of the allowed cores (weights 6, 3, 2, 2, 1 and 1 of 15, at
least one core a lane, and since aebebb0 what rounding leaves goes to the
bench lane; below twelve cores every lane has them all). Only 15 and
eight cores were measured. A lane runs pinned, so that a
sign-off or check command that its target starts unpinned stays on the
lane's cores. The lane of the tile's and the cluster's placement checks
waits for the placements of the cluster lane (``after:CHECK``); if that
check fails, the checks that wait for it fail unrun (seen on a stub
``make`` that fails ``tile-place``: the twelve tile checks failed with
"not run: tile-place failed", the rest ran).

In the first six-lane run (d84ca5e) the cluster's early sign-off on the
cluster lane's three cores took 737 s, the longest chain. In 5c0e112 it
also takes the tile bench lane's two cores, which that bench leaves
about two minutes later; the release bench's monitors moved to the
models lane; and the released cluster's bench with coverage left CI (see
below). Lanes of the run of 5c0e112, by the sum of their checks' times:

==========  ==========  ======  =================================================
lane        cores       time    longest checks
==========  ==========  ======  =================================================
bench       0 to 5      870 s   ``eco-bench`` 870 s
cluster     6 to 8      773 s   ``cluster-early`` 445 s (on 6 to 8, 11 and 12),
                                ``cluster-place`` 292 s, ``tile-place`` 36 s
layout      9, 10       614 s   ``tile-early`` 268 s, ``tile-vt-mix`` 87 s,
                                then the cluster's checks after its placement
tile bench  11, 12      555 s   ``bench-tile`` 555 s
models      13          525 s   ``bench-random-start`` 308 s, ``bench-monitors``
                                139 s
simulation  14          572 s   ``eco-bench-monitors`` 238 s,
                                ``bench-monitors-fault`` 148 s,
                                ``eco-bench-limit`` 109 s
==========  ==========  ======  =================================================

The ECO cluster's bench with coverage and mutants (the sign-off's bench,
coverage and mutant checks on the patched RTL) is now the longest check:
its mutant bench is built and its mutants run after the coverage builds,
on six cores.

Left out of CI
--------------

``make bench-cluster-release``, the released cluster's bench with
coverage (152 to 257 s on six and two cores): its RTL and bench are
release 1.0.1's, whose sign-off ran them with their mutants, and
``make release-sources-check`` in CI holds them to their SHA-256 sums;
the ECO cluster's bench runs the same twelve runs on the patched RTL.
The cluster's whole sign-off in ``make signoff`` still runs it, with its
mutants.

The speed grade's lane
----------------------

From 7995968 a seventh lane, of weight 2, runs the speed grade's checks:
the fault cases of its outline extract and of its timing summary, its
tile through placement (``g1-tile-place``), its cluster through
placement (``g1-cluster-place``, which takes the tile through routing
and views first) and the cluster's early sign-off on its own cores and
the layout lane's; the layout lane runs the tile's early sign-off after
its own checks. The bench lane went from 6 to 5 of 15 and the tile
bench's from 2 to 1. In the clean clone at 60104bc the 42 checks took
994 s on 15 cores; 41 passed. The one failure was
``release-sources-check``: ``tb/pending`` now holds the speed grade's
open row, and the check held it to release 1.0.1's empty file. From
6a789c6 the check leaves the speed grade's own rows out of that file's
sum. The longest lanes were the tile bench (``bench-tile``, 992 s on one
core, against 555 s on two), the bench (``eco-bench``, 938 s on five
cores) and the speed grade's (``g1-cluster-place`` 393 s on two cores,
``g1-cluster-early`` 404 s on four).

At ce2d8ce, with the check mended, a clean clone passed all 42 checks in
811 s on 15 cores. Its longest checks: ``eco-bench`` 809 s on five cores,
``bench-tile`` 760 s on one, ``cluster-early`` 300 s, ``g1-cluster-place``
299 s and ``g1-cluster-early`` 298 s. Eight cores were not measured with
the seventh lane.
At 49180a2, after the speed grade's cluster went back to the release's
make targets, a clean clone passed the same 42 checks in 858 s.

Release 1.2's checks
--------------------

From 92934bf the ECO checks run on release 1.2's sources, and the
simulation lane adds the reset-access run and the workload at N = 2 to 6
(44 checks). A clean clone at 760cdda passed all 44 in 1,015 s, run
with ``taskset -c 8-14`` (seven cores, where every lane has them all)
beside the cluster's whole sign-off on the other eight cores. Its
longest checks: ``eco-bench`` 1,013 s, ``g1-cluster-place`` 447 s and
``cluster-early`` 438 s.
At 3e3c62b a clean clone passed the same 44 checks in 737 s on all 15
cores.
