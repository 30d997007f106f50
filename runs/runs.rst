Runs
====

Each row is one run of the flow or of the model that decided something.
Figures are at SS (0.63 V, 100 C) with 5% on-chip variation and 35 ps of
setup uncertainty, with ideal clocks before the clock tree. A dash is a
figure that the stage does not have yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - commit, command
   * - `tile_place_1 <tile_place_1.rst>`_
     - hisq_tile
     - detailed placement
     - +24.1 ps
     - 0
     - +19.1 ps
     - --
     - --
     - core 93.96 x 46.98 um, 60.6%
     - 15b2bfd, ``make tile-place tile-report``
   * - `tile_route_1 <tile_route_1.rst>`_
     - hisq_tile
     - GDS, sign-off timing
     - +39.6 ps
     - 0
     - +6.05 ps at FF
     - 0
     - 0
     - core 93.96 x 46.98 um
     - c7266cd with the routing stages, ``make tile-gds``
   * - `tile_signoff_1 <tile_signoff_1.rst>`_
     - hisq_tile
     - GDS, whole sign-off, pass
     - +25.1 ps
     - 0
     - +9.2 ps at FF
     - 0
     - 0
     - core 93.96 x 46.98 um, 62.8%
     - 30e2161 with the routing stages, ``make tile-gds tile-signoff``: SIGNOFF PASS
   * - `cluster_route_1 <cluster_route_1.rst>`_
     - hisq_cluster
     - final DEF, on the placed tile's views
     - +10.8 ps
     - 0
     - +7.9 ps at FF
     - 0
     - 0
     - die 416.88 x 297.00 um, 115,739 cells
     - 30e2161 with the cluster's routing stages, ``make cluster-finish CPUS=8-14``
   * - `cluster_place_1 <cluster_place_1.rst>`_
     - hisq_cluster
     - detailed placement
     - +24.4 ps
     - 0
     - +20.8 ps
     - --
     - --
     - die 416.88 x 297.0 um, 63.6%
     - 3468666, ``make cluster-place cluster-report``
   * - `cluster_route_2 <cluster_route_2.rst>`_
     - hisq_cluster
     - GDS, on the routed tile's views, flat timing
     - +12.1 ps (flat +10.3 ps)
     - 0
     - +11.8 ps at FF (flat +9.3 ps)
     - 0
     - 0
     - die 416.88 x 297.00 um, 110,450 cells
     - 9285a21 with the changes of the record, ``make cluster-gds cluster-flat-timing cluster-vt-mix CPUS=8-14``
   * - `cluster_signoff_1 <cluster_signoff_1.rst>`_
     - hisq_cluster
     - GDS, whole sign-off: SIGNOFF PASS
     - +23.5 ps
     - 0
     - +12.0 ps at FF
     - 0
     - 0
     - die 416.88 x 297.00 um, 65.7%
     - 9285a21 with the changes of the record, ``signoff run signoff/hisq_cluster.toml -j 4 --record``
   * - `feeder_rule <feeder_rule.rst>`_
     - model
     - stall count
     - --
     - --
     - --
     - --
     - --
     - --
     - e999fa7, ``python3 model/stalls.py --jobs 4``
   * - `halo_ahead <halo_ahead.rst>`_
     - hisq_cluster
     - testbench, halo_out held across the end of a hop pass
     - --
     - --
     - --
     - --
     - --
     - --
     - 00feeeb fails, b79212d passes, ``make bench-cluster``
   * - `release_1 <release.rst>`_
     - both
     - GDS, whole sign-off of both levels and release checks: SIGNOFF PASS
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - die 416.88 x 297.00 um, 65.7%
     - de290da, ``make signoff``
   * - `release_2 <release.rst>`_
     - both
     - GDS, whole sign-off: tile SIGNOFF PASS, cluster SIGNOFF FAIL on the record only
     - +22.5 ps
     - 0
     - +8.4 ps at FF
     - 0
     - 0
     - die 416.88 x 297.00 um, 66.1%
     - b79212d, ``make signoff``
   * - `release_3 <release.rst>`_
     - both
     - GDS, whole sign-off of both levels and release checks: SIGNOFF PASS
     - +22.5 ps (flat +10.2 ps)
     - 0
     - +8.4 ps at FF (flat +9.0 ps)
     - 0
     - 0
     - die 416.88 x 297.00 um, 66.1%
     - 0673f78, ``make signoff SIGNOFF_FLAGS=--record``
   * - `release_bars_1 <release_bars_1.rst>`_
     - both
     - sign-off at the release bars with the new limits, on the layouts of release_3: SIGNOFF PASS
     - +22.5 ps
     - 0
     - +8.4 ps at FF
     - 0
     - 0
     - die 416.88 x 297.00 um, goal 123,814 um2 met
     - d8e9919 limits on the 0673f78 layouts, ``signoff run signoff/NAME.toml --release``
   * - `monitors_1 <monitors_1.rst>`_
     - both
     - RTL, internal monitors in all twelve runs: outer pass at most 16 cycles, no survivor's condition reached
     - --
     - --
     - --
     - --
     - --
     - --
     - 35c7063, ``make bench-monitors bench-monitors-fault``
   * - `cluster_sram_clock <cluster_sram_clock.rst>`_
     - hisq_cluster
     - GDS, sign-off slack, clocks and electrical: clocks fail on clock slew
     - +19.0 ps (flow +12.1 ps)
     - 0
     - +7.1 ps at FF (flow +8.5 ps)
     - 0
     - 0
     - die 416.88 x 297.00 um
     - 4e3ee51, ``make CPUS=4-10 THREADS=8 cluster-gds``, ``signoff run signoff/hisq_cluster.toml --only slack,clocks,electrical -j 4 --out build/cts_slack``
   * - `release_4 <release.rst>`_
     - both
     - GDS, whole sign-off of both levels at the release bars: SIGNOFF PASS at both; release checks fail on the hand-off check only
     - +19.1 ps (flat +10.3 ps)
     - 0
     - +7.3 ps at FF (flat +8.4 ps)
     - 0
     - 0
     - die 416.88 x 297.00 um, 66.2%
     - 92c5225, ``make tile-signoff``, ``make cluster-signoff release-checks``
   * - `release_5 <release.rst>`_
     - both
     - GDS, whole sign-off of both levels at the release bars and every release check, the hand-off check counted from the mean arrival: all pass (release 1.0)
     - +19.1 ps (flat +10.3 ps)
     - 0
     - +7.3 ps at FF (flat +8.4 ps)
     - 0
     - 0
     - die 416.88 x 297.00 um, 66.2%
     - 7282112, ``make signoff CPUS=0-7 THREADS=8``
   * - `release_5 record <release.rst>`_
     - hisq_cluster
     - partial sign-off with ``--record`` on the release layout: twelve figures written to runs/signoff.csv
     - +19.1 ps
     - 0
     - +7.3 ps at FF
     - 0
     - 0
     - die 416.88 x 297.00 um
     - 7282112, ``signoff run signoff/hisq_cluster.toml -j 4 --record --only placement,routing,parasitics,slack,constrained,exceptions,power``
   * - `handoff_check_review <release.rst>`_
     - hisq_cluster
     - hand-off check and its fault run on the release's hand-off after the arc-failure change: pass, ten broken views each fail
     - +58.0 ps (port budgets at the mean)
     - 0
     - +30.3 ps at FF (port budgets at the mean)
     - --
     - --
     - --
     - f1e8c6c, ``make handoff-check handoff-check-fault``
   * - `release_6 <release.rst>`_
     - both levels
     - release 1.0.1: SIGNOFF PASS at both levels and every release check, 219 minutes; DEFs byte-identical to release 1.0's
     - +19.1 ps
     - 0
     - +7.3 ps at FF
     - 0
     - 0
     - die 416.88 x 297.00 um
     - f223212, ``make signoff CPUS=0-7 THREADS=8`` in a fresh clone
   * - `audit_time <release.rst>`_
     - hisq_cluster
     - constraint audit alone, timed by phase: func 52.7 min, shift 49.9 min; 81% in one search per port
     - --
     - --
     - --
     - --
     - --
     - --
     - 7282112, ``signoff run signoff/hisq_cluster.toml -j 4 --only sdc``
   * - eco_signoff_dev
     - hisq_cluster_iteration_limit
     - whole ECO sign-off on the development build: 28 passed; failed design (20 bench runs, at most 12), levels (tile report from another build folder), record (no row); not a release
     - +19.3 ps
     - 0
     - +7.3 ps at FF
     - 0
     - 0
     - die 416.88 x 297.00 um
     - 7d261e5 with the bench patch as it stood before 3a46a67, ``make eco-signoff CPUS=8-14 THREADS=4 ECO_FROM_RELEASE=1``
   * - `eco_record <release.rst>`_
     - hisq_cluster_iteration_limit
     - partial ECO sign-off with ``--record`` on the development build (ECO database byte-identical to the release run's): 14 figures written to runs/signoff.csv
     - +19.3 ps
     - 0
     - +7.3 ps at FF
     - 0
     - --
     - die 416.88 x 297.00 um
     - 1a685b3, ``signoff run signoff/hisq_cluster_iteration_limit.toml -j 7 --only design,size,placement,routing,parasitics,slack,sdc,clocks,constrained,exceptions,power,bench,levels --record``
   * - `release_1_1 <release.rst>`_
     - hisq_cluster_iteration_limit
     - release 1.1: ECO on release 1.0's routed cluster, SIGNOFF PASS (31 passed) with the tile's run as its level, every release check passed, hand-off check +58.0 / +30.0 ps with its fault run; exit 0 in 243 minutes; 81 cells added, 28 removed, none moved, 239 nets rerouted
     - +19.3 ps
     - 0
     - +7.3 ps at FF
     - 0
     - 0
     - die 416.88 x 297.00 um
     - 645afec, ``make release-1.1 CPUS=8-14 THREADS=8`` in a clean clone built at dc387f8
   * - `eco_rebuild <release.rst>`_
     - hisq_tile, hisq_cluster, hisq_cluster_iteration_limit
     - fresh clone rebuilt to GDS in 1,516 s: DEFs and netlists of all three byte-identical to release 1.1's run, GDS equal but for record dates
     - --
     - --
     - --
     - --
     - --
     - unchanged
     - cb9e511, ``make cluster-gds eco-gds CPUS=0-14 THREADS=8``
   * - `ci_lanes <ci.rst>`_
     - all
     - CI on clean clones: three lanes 1,666 s on 15 cores; six lanes 1,167 s, then 872, 961 and 962 s with the early sign-off widened (36 checks pass); 1,231 s pinned to eight cores
     - --
     - --
     - --
     - --
     - --
     - --
     - 49f3c85, d84ca5e, 5c0e112, ff77d92, aebebb0, cb9e511; ``.ci/run`` (``taskset -c 0-7`` for eight cores)
   * - `grade_1ghz_trial <grade_1ghz_trial.rst>`_
     - hisq_tile at 1 GHz
     - trial: release 1.1's RTL and flow at 1.000 ns in release 1.1's outline, to global routing
     - +34.3 ps placed, +20.8 ps at global routes
     - 0
     - +12.0 ps at FF, global routes
     - 0
     - --
     - die 96.12 x 48.06 um, 62.5% placed
     - 8ec8168, ``make g1-trial g1-trial-route-global CPUS=0-7 THREADS=8``
   * - `grade_1ghz_trial <grade_1ghz_trial.rst>`_
     - hisq_cluster at 1 GHz
     - trial: as the tile's, around release 1.1's tile; 38,728 hold buffers and a clock spread of 254 ps at global routes
     - -36.4 ps placed, -278.7 ps at global routes
     - -100.8 ps placed, -70.9 ns at global routes
     - -58.6 ps at FF, global routes
     - 0
     - --
     - die 416.88 x 297.00 um, 63.3% placed
     - 8ec8168, ``make g1-trial g1-trial-route-global CPUS=0-7 THREADS=8``
   * - `grade_1ghz_closure <grade_1ghz_closure.rst>`_
     - hisq_tile at 1 GHz
     - the speed grade's tile to GDS and views with the release's flow, on four threads
     - +26.0 ps after the ECO, extracted
     - 0
     - +11.5 ps at FF
     - 0
     - --
     - die 96.12 x 48.06 um
     - 5d30f60, ``make g1-tile-gds g1-tile-views CPUS=8-11``
   * - `grade_1ghz_closure <grade_1ghz_closure.rst>`_
     - hisq_cluster at 1 GHz
     - four closure attempts to global routing: 1, LVT clock tree and leakage price 0.05 (kept); 2, placement aimed 60 ps past zero; 3, 2 with ICGx3 LVT gates; 4, 1 with those gates
     - -129.8, -222.5, -1,828.8 and -256.3 ps at global routes
     - -6.4, -11.7, -396.9 and -19.0 ns
     - --
     - 0
     - --
     - die 416.88 x 297.00 um
     - 5d30f60 to 75ba669, ``make g1-cluster-global-route g1-report-route-global CPUS=0-7 THREADS=8``
   * - `grade_1ghz_bench <grade_1ghz_bench.rst>`_
     - hisq_cluster and hisq_tile at 1 GHz
     - the bench at +period_ns=1.0: twenty runs pass in four states, from random starts and with the monitors; twelve monitor fault cases fail; coverage 99.3 / 98.8% and mutants 26 of 30, 19 of 20 at the cluster, 100 / 100% and 30 of 30, 19 of 20 at the tile
     - --
     - --
     - --
     - --
     - --
     - --
     - 5d30f60 with the bench targets uncommitted, ``make g1-bench g1-bench-tile g1-bench-four-state g1-bench-limit g1-bench-random-start g1-bench-monitors g1-bench-monitors-fault CPUS=12-14``
   * - `grade_1ghz_signoff <grade_1ghz_signoff.rst>`_
     - hisq_tile at 1 GHz
     - whole sign-off at the release bars: SIGNOFF PASS, 29 checks; the first run (79bd636) failed IR drop (0.55%) and the record
     - +24.2 ps
     - 0
     - +10.6 ps
     - --
     - 0
     - die 96.12 x 48.06 um, 64.7%
     - 6a789c6, ``make g1-tile-signoff CPUS=0-7 THREADS=8``
   * - `grade_1ghz_signoff <grade_1ghz_signoff.rst>`_
     - hisq_cluster at 1 GHz
     - routed with attempt 1's settings; the sign-off's slack check alone, open on tb/pending
     - -103.5 ps
     - -31.05 ns
     - +7.4 ps
     - 0
     - --
     - die 416.88 x 297.00 um
     - 6a789c6, ``make g1-cluster-finish CPUS=8-14 THREADS=7``; ``signoff run signoff/hisq_cluster_1ghz.toml --only slack -j 4``
   * - `release_1_2 tile <release_1_2.rst>`_
     - hisq_tile, release 1.0's layout
     - whole sign-off at the release bars with release 1.2's constraints: SIGNOFF PASS, 28 checks; the first run failed the record (no row), a run with --record wrote it
     - +25.1 ps
     - 0
     - +9.2 ps
     - 0
     - 0
     - die 96.12 x 48.06 um, 62.8%
     - 6693e01, ``make ECO=corrections eco-tile-signoff CPUS=0-7 THREADS=8``
   * - `release_1_2 cluster <release_1_2.rst>`_
     - hisq_cluster_corrections
     - ECO on release 1.1's final database to GDS; whole sign-off at the release bars: SIGNOFF PASS, 31 checks; the first run failed crossings in shift mode and was stopped
     - +19.3 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - die 416.88 x 297.00 um
     - 760cdda, ``make ECO=corrections eco-gds eco-signoff CPUS=0-7 THREADS=8``
