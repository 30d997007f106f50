Speed grade bench at 1 GHz
==========================

The speed grade's testbench runs are release 1.1's twelve release runs
and eight LIMIT runs, with the release's four-state, random-start and
monitor runs and their fault cases, on the grade's sources and with clk
at 1.000 ns. cfg_clk stays at 5.0 ns, so the register port's crossings
see five clk cycles to a cfg_clk cycle instead of 4.25. The release's
targets give the simulator +period_ns=1.176 in their recipes, so the
grade has its own (``grade_1ghz/bench.mk``), which take the period from
the grade's design file. The sign-off's bench adds that period to every
run by itself.

The grade has no patch of its own yet, so its sources
(``build/grade_1ghz/src``, ``make g1-sources``) are release 1.1's
patched RTL, bench, model and cases, equal file for file to
``build/eco/iteration_limit/src``. These runs therefore show release
1.1's RTL at the grade's clock ratio. A patch of the grade needs them
again.

Commands, each pinned to three cores::

    make g1-bench-four-state CPUS=12-14
    make g1-bench-limit CPUS=12-14
    make g1-bench-random-start CPUS=12-14
    make g1-bench-monitors CPUS=12-14
    make g1-bench-monitors-fault CPUS=12-14
    make g1-bench CPUS=12-14
    make g1-bench-tile CPUS=12-14

The first runs started with the working tree at 5d30f60, with
``grade_1ghz/bench.mk`` and the Makefile's line that includes it
uncommitted. Commits up to 75ba669 landed while they ran. None of them
changes an input of the bench (RTL, testbench, model, the grade's design
files and sign-off configurations). They add
the case folder ``tests/cases/grade_1ghz_summary``, so ``make
g1-bench-tile`` copied the sources again, at 75ba669. The random-start
and monitor targets were run a second time at 75ba669 with the same
results, and their logs in ``build/grade_1ghz/sim`` are from that
second run.

Results
-------

==============================  =======================  ======================================================  ======
target                          runs                     figures                                                 time
==============================  =======================  ======================================================  ======
``g1-bench-four-state``         4 of 4 pass              ``FIGURE iteration_cycles 21172`` (workload)            26 s
``g1-bench-limit``              8 of 8 pass              the four LIMITs of limit_timing taken 2 and 1 cycles    67 s
                                                         before, in and 1 cycle after an iteration's last cycle
``g1-bench-random-start``       6 of 6 pass              seeds 1 to 3, registers and core_reset                  260 s
``g1-bench-monitors``           20 of 20 pass,           ``FIGURE outer_to_reduction_cycles 16 (worst of 19      232 s
                                every count printed      runs)``
``g1-bench-monitors-fault``     12 of 12 fault cases     each with its monitor's report                          232 s
                                fail
``g1-bench``                    12 of 12 pass, 8 LIMIT   lines 99.3%, branches 98.8% (twelve runs; 99.3% and     1,413 s
                                runs pass                99.0% with the LIMIT runs); mutants 26 of 30 and 19 of
                                                         20; ``bench_iteration_cycles=21172``
``g1-bench-tile``               12 of 12 pass            lines and branches 100%; mutants 30 of 30 and 19 of     506 s
                                                         20; ``bench_iteration_cycles=21172``
==============================  =======================  ======================================================  ======

Times are wall-clock times of the first runs on cores 12 to 14. The limit and random-start
targets ran side by side, and so did the two monitor targets. Both
sign-off runs ended SIGNOFF PARTIAL with lock, design, bench, coverage
and mutants passed, at the release's bars (90% of lines and branches,
85% and 70% of the mutants). The sign-off's bench log of the workload
reads ``test workload, seed 1, clk 1.000 ns, cfg_clk 5.000 ns``, and its
LIMIT runs (a second bench, which counts for coverage and mutants) each
ended in BENCH PASS at 1.000 ns.

The survivors are release 1.1's: 2, 4, 25 and 27 at the cluster, with
control mutant 101 (``hop_pass`` stuck at 1), and control mutant 92 at
the tile (*HISQ cluster verification plan*, Mutants). With the LIMIT
runs, 11 of the cluster's 1,636 lines and 7 of its 673 branches are not
reached (``coverage/uncovered.txt`` of the run).

Against release 1.1's period
----------------------------

The same targets at 1.176 ns on the same sources give release 1.1's
bench::

    make g1-bench-four-state CPUS=12-14 G1_PERIOD_NS=1.176 G1_SIM_DIR=build/grade_1ghz/sim/period_1176
    (and g1-bench-limit, g1-bench-random-start, g1-bench-monitors, g1-bench-monitors-fault in the same way)

All 38 runs passed and the 12 fault cases failed. The logs of the
four-state, LIMIT and monitor runs and of the ECO's two fault cases
match line for line, apart from source paths, those that release 1.1's
own targets (``make eco-bench-four-state``, ``eco-bench-limit``,
``eco-bench-monitors``, ``eco-bench-monitors-fault``) had left in
``build/eco/iteration_limit/sim``, whose commit is not recorded.
Release 1.1 has no such logs of the random-start runs or of release
1.0's ten fault cases.

================================================  ======================  ======================
figure                                            1.176 ns                1.000 ns
================================================  ======================  ======================
workload iteration cycles, four states            21,149                  21,172
longest halo round trip in the workload           23 cycles               24 cycles
outer-pass latency, worst of 19 runs              16 cycles               16 cycles
tile resets, shortest                             424, 32 cycles          424, 32 cycles
tile resets begun with a sum in the search stage  1 (limit_resets)        0
highest leading bit, hop sums / vector sums       35 / 30                 35 / 30
square queue                                      27,648 words, never     27,648 words, never
                                                  more than one           more than one
cycles outside a hop pass, none with work         449,373                 453,250
array advances, none off column 0 when inactive   356,121                 356,181
loads of the iteration count while busy           18                      19
busy_after_last fault report                      iteration 2, cycle      iteration 2, cycle
                                                  45,822                  45,957
other 11 fault cases                              first report and count  the same
                                                  of reports
================================================  ======================  ======================

Every fault case fails at 1.000 ns where it fails at 1.176 ns. The
busy_after_last fault is reported on the same iteration, 135 clk cycles
later in the run. Of the other counts, only the cycles outside a hop
pass differ in every run, and they grow with the clk cycles that the
register accesses take. The rest differ in limit_resets alone, whose
resets are placed at the cfg_clk edges of an access and so meet the core
in other cycles.

The workload's iteration figure is 23 cycles higher, still within the
goal of 21,500. The halo agent draws halo_out_ready in every clk cycle,
and each face's delay at the start of a pass, from one random stream, so
the delays depend on how many clk cycles pass before the solve. The
longest round trip was 24 cycles instead of 23. This cause was read
from the testbench and the two logs, and no run isolates it.

Checks of the targets
---------------------

Each simulator target was run once on a bad input and failed. A run
named ``no_such_run`` failed ``g1-bench-four-state`` with
``bench: 2 runs, failed:`` and ``g1-bench-monitors`` with the run's line
and ``monitors: no run measured an outer pass``. A mutant fault name
that forces nothing (``MUTANT_FAULTS=no_such_fault/never.reported``)
failed ``g1-bench-monitors-fault``, because that run passed. The
limit and random-start targets use the same run macro as the
four-state target.

The random-start runs leave out the simulator's own seed option, which
release 1.0's target gives. A run of ``random_2_core_reset`` with that
option gave a log equal byte for byte to the target's.

Not run or not covered
----------------------

- The runs are RTL simulations without delays. They check the
  register port's handshakes and the resets at the new ratio, not the
  synchronizers' timing, and no gate-level run at 1 GHz was made
  (the sign-off's gatesim needs the grade's netlists).
- Every run takes the cfg_clk phase of seed 1, as the release's runs
  do. Other phases of cfg_clk against clk at this ratio were not run.
- The testbench reads its cases from ``tests/cases`` at the project's
  root, not from the copies under ``build/grade_1ghz/src``. The two are
  equal now. A patch of the grade's cases would not reach these runs.
