Release runs
============

A release run is ``make signoff`` in a fresh clone with an empty build
folder and an empty home, on eight cores (``CPUS=0-7``, ``THREADS=8``).
It builds both levels from RTL to GDS, runs the whole sign-off of the
tile and then of the cluster, and then the release checks: Vt mix and
leakage of both levels before and after recovery, scan shift through
every chain of both routed netlists, flat timing across both levels,
the four-state simulation, the internal monitors, the hand-off views
and the hand-off check. Five runs were made.

First run, commit de290da
-------------------------

The first run ended with SIGNOFF PASS at both levels (27 checks passed
in the tile, 30 in the cluster, record included) and every release
check passed, in 81.6 minutes. Its figures lay within 2% of those
recorded by `cluster_signoff_1 <cluster_signoff_1.rst>`_. Its report
folders were on a cache that was lost with a restart of the
machine, so only the figures below, taken from its log, are kept:

==================================  =========================  =========================
figure                              ``hisq_tile``              ``hisq_cluster``
==================================  =========================  =========================
RVT / LVT / SLVT before recovery    75.5 / 19.5 / 5.0%         82.8 / 8.4 / 8.8%
RVT / LVT / SLVT after recovery     92.0 / 5.9 / 2.1%          92.4 / 3.6 / 4.0%
leakage at TT, before / after       11.04 / 5.80 uW            0.141 / 0.073 mW
flat timing, SS setup / FF hold     --                         +10.3 / +9.3 ps
scan chains shifted                 2                          17
==================================  =========================  =========================

The testbench run ``halo_ahead`` then found the sequencer fault of
`halo_ahead <halo_ahead.rst>`_, and commit b79212d fixed it. That commit
is the RTL freeze.

Second run, commit b79212d
--------------------------

The tile passed unchanged. The cluster passed 29 checks and failed one:

::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 15336, recorded as 14904 (within 298)
            fail wire_length_um: 1.2871e+06, recorded as 1.2591e+06 (within 2.52e+04)
    SIGNOFF FAIL hisq_cluster (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded figures were those of the layout before the sequencer
change. The change brought a new synthesis of the top (50,742 cells
against 50,898) and a new layout whose standard cells took 2.9% more
area and 2.2% more wire, within every limit: setup +22.5 ps at SS, hold
+8.4 ps at FF, static drop 0.96%. The release checks were not reached.
A cluster sign-off with ``--record`` and the release checks were then
started on this run's databases, the checks on other cores with
``THREADS=7``. The checks began to rebuild the tile, because the thread
count is part of each layout stage's stamp, and both were stopped. The
release checks must run with the thread count of the layout.

Commit 0673f78 lets ``make signoff`` pass ``--record`` to the sign-off,
so that the run after an intended change writes its own figures to
``runs/signoff.csv``.

Third run, commit 0673f78
-------------------------

The third run is the release. It took 87.4 minutes and ended with
SIGNOFF PASS at both levels, each with every check passed or not
applicable, and every release check passed::

    SIGNOFF PASS hisq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hisq_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The layouts and every sign-off figure equal those of the second run,
and the cluster's new figures are those now in ``runs/signoff.csv``.

==================================  =========================  =========================
figure                              ``hisq_tile``              ``hisq_cluster``
==================================  =========================  =========================
setup slack at SS                   +25.1 ps                   +22.5 ps
hold slack at FF                    +9.2 ps                    +8.4 ps
clock latency at SS / FF            267 / 139 ps               483 / 269 ps
clock skew / port skew              8.3 / 3.7 ps               55.8 / 27.3 ps
clock slew at TT                    26.3 ps                    35.2 ps
static drop                         0.42% (2.96 mV)            0.96% (6.72 mV)
utilization                         62.8%                      66.1%
logic cells at sign-off             17,076                     50,640 (the top's own)
line / branch coverage              100 / 100%                 99.3 / 98.8%
mutants caught, all / control       30 of 30 / 19 of 20        27 of 30 / 19 of 20
workload power (estimate)           5.25 mW                    162.0 mW
DRC, LVS                            clean                      clean
==================================  =========================  =========================

The release checks gave:

==================================  =========================  =========================
figure                              ``hisq_tile``              ``hisq_cluster``
==================================  =========================  =========================
RVT / LVT / SLVT before recovery    75.5 / 19.5 / 5.0%         82.6 / 8.1 / 9.2%
RVT / LVT / SLVT after recovery     92.0 / 5.9 / 2.1%          92.5 / 3.1 / 4.4%
leakage at TT, before / after       11.04 / 5.80 uW            0.149 / 0.082 mW
leakage at TT with macros           --                         2.81 / 2.71 mW (estimate)
scan chains shifted                 2 of 1,182 flops each      16 on clk (2,129 to 2,132
                                                               flops), 1 on cfg_clk (177)
flat timing, func                   --                         setup +10.2 ps at SS,
                                                               hold +9.0 ps at FF
flat timing, shift                  --                         hold +22.9 ps at SS,
                                                               +9.0 ps at FF
four-state simulation               --                         registers, workload,
                                                               core_reset, cfg_reset pass
==================================  =========================  =========================

Leakage counts the placed standard cells of the level, with taps, fill
and decap left out. The cluster's leakage with macros adds the tiles'
and the SRAMs' views, so it rests on the SRAMs' typical-only model.
``make handoff`` wrote the cluster's GDS, LEF, Liberty at SS and FF,
netlist, SPEF and SDC by mode, the tile's views and both levels'
Vt-mix reports, with SHA256SUMS.

The sign-off left these out, by its own notes, and nothing here checks
them further:

- DRC ran on a draw of windows (36 of 50 in the tile, 252 of 1,260 in
  the cluster) and does not judge markers of the rules that stock
  blocks break too (12,717 and 284,000).
- Equivalence of RTL and netlist rests on 20,000 random cycles for 578
  of 7,199 compare points of the tile and 103 of 50,258 of the cluster,
  and compares only with scan_en low.
- Power comes from a simulation without cell delays, so glitch power is
  left out, and the SRAMs' power and the paths that touch them rest on
  their typical-only view.
- Coverage leaves 11 lines and 8 branches of the cluster unreached,
  most of them default arms of case statements.

Flat timing ran with 1,324 drivers left without parasitics. A probe on
this run's netlists found every one of them to be an output with no
load, so no timed net is among them. The cluster's timing models leave
out the clock-crossing bounds, which are ``set_max_delay`` between the
two clocks.

The routed levels are pictured in ``doc/pictures/hisq_tile_final.png``
and ``doc/pictures/hisq_cluster_final.png``, drawn by ``make
tile-picture-final cluster-picture-final`` from this run's databases.

Fourth run, release candidate, commit 92c5225
---------------------------------------------

The fourth run was made as release 1.0 and is superseded by the fifth
run, since its hand-off check failed. It was made in a fresh clone with an
empty build folder and an empty home, on eight cores with eight threads,
and it applies the release bars at both levels (``SIGNOFF_FLAGS`` is
``--release`` by default now). It came in four steps on the one build
folder, because ``--release`` and ``--record`` can't be given together
and the clock-tree change of the SRAMs had moved the cluster's wire
length by 2.8%:

1. ``make tile-gds tile-views`` at commit a480538
   and ``make cluster-gds`` at d5b1852 built both levels from RTL to GDS.
   The cluster's sign-off netlist then failed the sign-off's reader,
   because the new clock leaf split gave its buffer and its net one name
   (``ERROR: Cannot add cell `\clock_leaf_split_0' because a signal with
   the same name was already created``), and commit 2a6b61f gave the net
   a name of its own.
2. The cluster's new figures were recorded in ``runs/signoff.csv`` by a
   sign-off run of the placement, routing, slack, constraint and
   exception checks with ``--record`` on the layout of d5b1852 (commit
   92c5225). Its power check failed on the netlist fault above, so
   ``power_mw`` keeps the figure of the third run.
3. ``make cluster-gds`` at 92c5225 built the cluster again, and
   ``make tile-signoff`` ran the tile's sign-off at the release bars.
4. ``make cluster-signoff release-checks`` ran the cluster's sign-off
   at the release bars and the release checks.

The tile's inputs are the same at every commit of these steps, and its
databases are byte-identical to those of the third run. The cluster's
placement is byte-identical to the third run's. Its final layout
differs from that of step 2 by the split net's name, and the reroute of
the nets after the split came out a little differently: setup at SS is
+19.1 ps here against +15.2 ps there, hold +7.3 ps at both. The record
check passed on all 16 figures, power among them (162.5 mW against
162.0 recorded).

::

    SIGNOFF PASS hisq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hisq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpt of the cluster's sign-off at the release bars::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  crossings    8 of 8 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  macros       11 of 11 items passed, 589 s
    PASS  coverage     3 of 3 items passed, 882 s
    PASS  parasitics   3 of 3 items passed, 1016 s
    PASS  electrical   13 of 13 items passed, 1016 s
    PASS  slack        36 of 36 items passed, 1019 s
    PASS  corners      11 of 11 items passed, 1020 s
    PASS  bench        16 of 16 items passed, 1024 s
    PASS  rtl          7 of 7 items passed, 1055 s
    PASS  power        4 of 4 items passed, 1217 s
    PASS  ir           2 of 2 items passed, 1889 s
    PASS  routing      6 of 6 items passed, 2414 s
    PASS  gatesim      24 of 24 items passed, 2718 s
    PASS  exceptions   3 of 3 items passed, 2810 s
    PASS  clocks       16 of 16 items passed, 2810 s
    PASS  constrained  19 of 19 items passed, 2810 s
    PASS  sdc          21 of 21 items passed, 2811 s
    PASS  mutants      2 of 2 items passed, 4148 s
    PASS  drc          3 of 3 items passed, 4624 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    FAIL link inputs: setup slack -2.7 ps at SS

==================================  =========================  =========================
figure                              ``hisq_tile``              ``hisq_cluster``
==================================  =========================  =========================
setup slack at SS                   +25.1 ps                   +19.1 ps
hold slack at FF                    +9.2 ps                    +7.3 ps
clock latency at SS                 267 ps                     486 ps
clock skew / port skew              8.3 / 3.7 ps               71.1 / 49.1 ps
clock slew at TT                    26.3 ps                    52.2 ps
static drop                         0.42% (2.96 mV)            0.96% (6.75 mV)
utilization                         62.8%                      66.2%
line / branch coverage              100 / 100%                 99.3 / 98.8%
mutants caught, all / control       30 of 30 / 19 of 20        27 of 30 / 19 of 20
workload power (estimate)           5.25 mW                    162.5 mW
DRC, LVS                            clean                      clean
==================================  =========================  =========================

The release checks gave:

==================================  =========================  =========================
figure                              ``hisq_tile``              ``hisq_cluster``
==================================  =========================  =========================
standard cells against ceiling      17,078 of 34,200           50,742 of 101,400
RVT / LVT / SLVT before recovery    75.5 / 19.5 / 5.0%         79.5 / 9.0 / 11.5%
RVT / LVT / SLVT after recovery     92.0 / 5.9 / 2.1%          90.9 / 3.4 / 5.8%
leakage at TT, before / after       11.04 / 5.80 uW            0.180 / 0.096 mW
leakage at TT with macros           --                         2.85 / 2.72 mW (estimate)
scan chains shifted                 2                          16 on clk (2,129 to 2,132
                                                               flops), 1 on cfg_clk (177)
flat timing, func                   --                         setup +10.3 ps at SS,
                                                               hold +8.4 ps at FF
flat timing, shift                  --                         hold +23.7 ps at SS,
                                                               +8.4 ps at FF
four-state simulation               --                         registers, workload,
                                                               core_reset, cfg_reset pass
internal monitors                   --                         pass, outer pass at most
                                                               16 cycles
hand-off check                      --                         FAIL: link inputs -2.7 ps
                                                               at SS; FF hold passes
==================================  =========================  =========================

The release checks ran on the same commit and layouts in two places:
in the clean clone after the cluster's sign-off (step 4, 94.9 minutes
with the sign-off), and in a development build at 92c5225 (``make
cluster-gds release-checks``) whose cluster DEF is byte-identical to the
clone's. Both gave the same figures. Both passed every step up to the
hand-off check, which failed in both::

    handoff_check: clk reaches the cluster's registers 438.2 to 530.8 ps after its pin at SS
    FAIL link inputs: setup slack -2.7 ps at SS
    handoff_check: 1 faults

The check takes the chip's registers at the latest arrival of the
cluster's registers, which the SRAM clock branches spread further than
before (434.6 to 513.5 ps in the third run, when the link inputs had
+11.5 ps). The specification counts the budgets from the mean arrival,
against which the cluster's sign-off meets them. The check was left as
it is and the miss stands open. Run on its own at FF it passed, every
hold slack positive (worst +24.0 ps, register port inputs), and
``make handoff-check-fault`` failed on each of its broken views. The
hand-off itself, with SHA256SUMS, was written before the check.

The sign-off left out what its notes say (a draw of DRC windows, random
cycles for some equivalence points, glitch power, the SRAMs' typical
view), as in the third run, and nothing here checks those further.
The routed cluster is pictured in ``doc/pictures/hisq_cluster_final.png``,
drawn by ``make cluster-picture-final`` from this layout.

Fifth run, release 1.0, commit 7282112
--------------------------------------

The fifth run is release 1.0. Commit 7282112 changes only the hand-off:
the cluster's timing-view sessions also write each clock's mean arrival
at the registers (``hisq_cluster_ss_clocks.rpt``,
``hisq_cluster_ff_clocks.rpt``), and the hand-off check counts the port
budgets from that mean, as the specification does (*HISQ cluster
interface*, Port timing), printing the fourth run's reading at the worse
end of the arrivals for information only. The run was ``make signoff
CPUS=0-7 THREADS=8`` in a fresh clone at 7282112, with an empty build
folder and an empty home, in one step. It took 192.5 minutes, longer
than the fourth run's steps together, because for its first 35 minutes
a CI run shared the machine (on cores 8 to 14), and for 70 minutes of
the cluster's sign-off a partial sign-off run with ``--record`` did
(below). Its exit status was 0.

::

    SIGNOFF PASS hisq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hisq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels' final DEFs and the cluster's final netlist are
byte-identical to those of a development build at 7282112 (``make
handoff``), and every sign-off figure below equals the fourth run's:
the layouts did not change.

Excerpt of the cluster's sign-off at the release bars (seconds are
cumulative)::

    PASS  size         2 of 2 items passed, 65 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 866 s
    PASS  lvs          7 of 7 items passed, 896 s
    PASS  bench        16 of 16 items passed, 1153 s
    PASS  power        4 of 4 items passed, 1661 s
    PASS  slack        36 of 36 items passed, 1688 s
    PASS  ir           2 of 2 items passed, 2240 s
    PASS  routing      6 of 6 items passed, 3066 s
    PASS  gatesim      24 of 24 items passed, 4310 s
    PASS  clocks       16 of 16 items passed, 4830 s
    PASS  sdc          21 of 21 items passed, 4833 s
    PASS  mutants      2 of 2 items passed, 6798 s
    PASS  drc          3 of 3 items passed, 7760 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

==================================  =========================  =========================
figure                              ``hisq_tile``              ``hisq_cluster``
==================================  =========================  =========================
setup slack at SS                   +25.1 ps                   +19.1 ps
hold slack at FF                    +9.2 ps                    +7.3 ps
clock latency at SS                 267 ps                     486 ps
clock skew / port skew              8.3 / 3.7 ps               71.1 / 49.1 ps
clock slew at TT                    26.3 ps                    52.2 ps
static drop                         0.42% (2.96 mV)            0.96% (6.75 mV)
utilization                         62.8%                      66.2%
line / branch coverage              100 / 100%                 99.3 / 98.8%
mutants caught, all / control       30 of 30 / 19 of 20        27 of 30 / 19 of 20
iteration cycles, bench workload    21,149                     21,149
workload power (estimate)           5.25 mW                    162.5 mW
DRC, LVS                            clean                      clean
==================================  =========================  =========================

The cluster's clock report of the final stage
(``build/cluster/reports/12_final/clock.rpt``) puts the 28 SRAM and
tile clock pins at -18.6 to +16.0 ps from the registers' mean at SS and
-12.0 to +8.2 ps at FF, within the 20 ps aimed at.

The release checks gave:

==================================  =========================  =========================
figure                              ``hisq_tile``              ``hisq_cluster``
==================================  =========================  =========================
standard cells against ceiling      17,078 of 34,200           50,742 of 101,400
RVT / LVT / SLVT before recovery    75.5 / 19.5 / 5.0%         79.5 / 9.0 / 11.5%
RVT / LVT / SLVT after recovery     92.0 / 5.9 / 2.1%          90.9 / 3.4 / 5.8%
leakage at TT, before / after       11.04 / 5.80 uW            0.180 / 0.096 mW
leakage at TT with macros           --                         2.85 / 2.72 mW (estimate)
scan chains shifted                 2 (2,364 flops)            17 (34,256 flops, tiles'
                                                               included)
flat timing, func                   --                         setup +10.3 ps at SS,
                                                               hold +8.4 ps at FF
flat timing, shift                  --                         hold +23.7 ps at SS,
                                                               +8.4 ps at FF
four-state simulation               --                         registers, workload,
                                                               core_reset, cfg_reset pass
internal monitors                   --                         pass, outer pass at most
                                                               16 cycles (11 runs)
hand-off check, at the mean         --                         setup +58.0 ps at SS (link
                                                               inputs), hold +30.3 ps at
                                                               FF (register port inputs)
hand-off check fault run            --                         each of 9 broken copies
                                                               fails with its message
==================================  =========================  =========================

The hand-off check's lines of the clocks::

    handoff_check: clk reaches the cluster's registers 428.2 to 519.2 ps after its pin at SS, mean 460.5 ps
    handoff_check: cfg_clk reaches the cluster's registers 134.6 to 151.2 ps after its pin at SS, mean 143.9 ps
    handoff_check: pass at SS
    handoff_check: clk reaches the cluster's registers 241.4 to 300.8 ps after its pin at FF, mean 259.3 ps
    handoff_check: cfg_clk reaches the cluster's registers 75.2 to 85.3 ps after its pin at FF, mean 80.9 ps
    handoff_check: pass at FF

The arrivals are those of the views, written without a driver at the
clock pins; the sign-off's latency (486 ps at SS) counts the
specification's BUFx2_ASAP7_75t_R at the pin. At the worse end of the
arrivals, which the check prints for information, the link inputs have
-0.7 ps of setup at SS (the fourth run's check, with the driver, read
-2.7 ps); at the mean they have +58.0 ps. Every group's slack in both
readings is in the integration notes, *Figures*.

Record
~~~~~~

While the cluster's sign-off ran, a partial sign-off run on the same
build folder (another clone at 7282112, cores 8 to 14, ``signoff run
signoff/hisq_cluster.toml -j 4 --record --only
placement,routing,parasitics,slack,constrained,exceptions,power``, 70
minutes) wrote twelve of the cluster's figures to ``runs/signoff.csv``.
Against the figures recorded before, on the layout of d5b1852, only two
moved: setup slack 0.015151 to 0.019095 ns and power 161.968 to
162.541 mW. The release's record check had compared against the older
figures and passed (16 of 16).

::

    SIGNOFF PARTIAL hisq_cluster (not signed off): 7 passed; not applicable: record; not run: lock, design, ...

After the release
~~~~~~~~~~~~~~~~~

Commit f1e8c6c changes the hand-off check after release 1.0: in the
released check, a pin without an arc would have failed twice, once in
each reading, and no broken view reached that failure. It now fails
once, in the reading at the mean, and a tenth broken view (an output of
the SS view kept without its timing groups) fails with ``reduction_sum:
u_cluster/red_sum_valid has no setup arc in the model``. On the
development build at f1e8c6c, whose hand-off is the release's,
``make handoff-check`` gave the release run's slacks line for line, and
``make handoff-check-fault`` passed with all ten broken views. The
release run was not repeated for it.

Sixth run, release 1.0.1, commit f223212
----------------------------------------

Release 1.0 passed its release run on this machine, but a clean rebuild
of it (``make signoff CPUS=0-7 THREADS=8`` in a fresh clone, on another
machine of the same kind: 15 cores, 47 GB) did not pass the cluster's
sign-off: the constraint audit of the func mode at SS was stopped at
the sign-off's 60-minute time-out, and the four checks that read it
(sdc, exceptions, clocks, constrained) and the record check failed. A
time-out is a failure, so release 1.0 is not reproducible. The tile
passed there with the release's figures.

Why the audit takes so long
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off writes the audit once for each mode, at SS, in one session
on one thread. In the fifth run both audits ran side by side, 28 minutes
into the cluster's sign-off, beside the other checks of ``-j 4`` on the
eight pinned cores: func took 3,155 s (52.6 minutes) and shift 2,983 s
(49.7), against the 60-minute time-out. A run of the audit alone
(``signoff run signoff/hisq_cluster.toml -j 4 --only sdc`` on the fifth
run's build, cores 8 to 14, commit 7282112) took 52.7 and 49.9 minutes,
so the other checks did not slow it. Its table, sampled every 20
seconds, gives the phases of the func audit:

================================================  ==========
phase                                             minutes
================================================  ==========
read the design, data pins, SDC read back         4.8
paths between each two clocks, before exceptions  1.9
one search from each of 1,268 ports, before       19.1
what each of the 7 path exceptions reaches        3.4
one search from each of 1,267 ports, after        23.5
registers at ports, timed endpoints               0.3
================================================  ==========

Four fifths of the time goes into 2,535 searches, one from each port
before and one after the path exceptions. A profile of the session
(``perf record`` at 200 Hz, 40 s in the port searches) puts it in
visiting path ends: every search walks all 34,650 timed endpoints
(the data and scan inputs of 15,344 flops, SRAM and tile pins), whatever
the port reaches, at about one second a search. The cost is the number
of ports, which the specification fixes, times the number of endpoints,
which the scan flops double; nothing in the constraints adds to it.

The clk to cfg_clk relation is not a cause. With the exceptions held
back, the paths between the two clocks are timed as if related, and
their periods (1.176 and 5.0 ns) have no common period within the
timer's search, which writes STA-1010 a thousand times, until its
message limit, in the first minutes. The cycle accounting behind those
warnings took 0.3% of the samples of the clock-pair phase and none of
the port searches.

The fix
~~~~~~~

The project cannot shorten the audit without changing the design or its
constraints, and neither is wrong. Commit f223212 gives the cluster's
sign-off configuration ``patience = 4``, with its reason in a comment:
every time-out of the cluster's sign-off is four times the default, 240
minutes for the audit, three times the slowest audit seen (about 80
minutes on the other machine, from how far its searches had come at the
time-out), so that it finishes with at least twice its own time in hand.
The tile keeps the default: its longest session took 10.2 minutes (a
DRC window), its audits 4.5 and 5.6.

The run
~~~~~~~

The sixth run is release 1.0.1: ``make signoff CPUS=0-7 THREADS=8`` in a
fresh clone at f223212, with an empty build folder and an empty home,
in one step, with nothing else on cores 0 to 7 (partial sign-off runs,
bench runs and layout work of the ECO shared cores 8 to 14). It took
219 minutes; its exit status was 0.

::

    SIGNOFF PASS hisq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hisq_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In this run the cluster's audits started 1,593 s into its sign-off and
took 3,716 s (func) and 4,043 s (shift), beside the other checks of
``-j 4``; the time-out was 240 minutes. Both levels' final DEFs are
byte-identical to the fifth run's, and every figure of both sign-off
reports equals the fifth run's but the bench's simulation time (setup
+19.1 / hold +7.3 ps at the cluster, +25.1 / +9.2 ps at the tile). Every
release check passed again (flat timing +10.3 ps setup at SS in func
mode), with the hand-off check's fault run now holding the ten broken
views of commit f1e8c6c.

Time of each check group, from its first tool log to its last (seconds;
groups overlap under ``-j 4``)::

    group        hisq_tile  hisq_cluster
    bench              486         1,188
    coverage           382         1,175
    mutants            975         7,445
    gatesim            936         4,648
    rtl                766         1,716
    equiv               70            22
    crossings          113           342
    macros              --           688
    grid                30           153
    routing            206         5,233
    power              981         2,049
    ir                  36           874
    drc                844         8,053
    parasitics          14           119
    timing             771         5,494

CI (``.ci/run``, which calls ``make ci``) on a clean clone at f223212,
with an empty home, pinned to cores 0 to 7 (``CPUS=0-7``) while a
partial sign-off of the ECO and bench runs used cores 8 to 14, passed
all 28 checks in 2,389 s (39.8 minutes), one after another. The longest
were the cluster's bench with coverage and mutants (530 s), the
cluster's early sign-off (376 s), the random-start runs (277 s), the
cluster's placement (263 s) and the tile's bench (204 s).

Release 1.1, commit 645afec
---------------------------

Release 1.1 adds COMMAND operation LIMIT (*HISQ cluster interface*,
Iteration limit) to release 1.0.1 as an ECO. The frozen sources stay as
released (``make release-sources-check``: 137 files against their
SHA-256 sums), the change is a patch in ``eco/iteration_limit/``, and
the ECO's layout scripts (``eco/*.tcl``) start from release 1.0's routed
cluster database as ``make`` rebuilds it. The tile is release 1.0's.

The patch's difference
~~~~~~~~~~~~~~~~~~~~~~

The RTL patch changes the register port's core side (LIMIT accepted
only while a SOLVE runs, and the count copied then), its cfg side (a
flop that a configuration reset clears and an ITERATIONS write sets;
until it is set a LIMIT crosses as an operation that the core refuses)
and the sequencer (an iteration is the last when DONE reaches the count
or passes it, in 17 bits). The patched RTL is synthesized with the
release's script and settings, and ``eco/cone_patch.py`` compares it with
the release's netlists from the pins whose function the patch changes
(``eco/iteration_limit/changes.txt``: four pins or pin groups, 21 pins):

==============================================  ==========================
cones                                           size
==============================================  ==========================
patched netlist                                 101 cells and 2 new
                                                sources, 192 nets
release's synthesized netlist                   101 cells, 170 nets
release's routed netlist                        124 cells, 193 nets
==============================================  ==========================

It writes 76 new cells (among them the new register
``u_register_port.u_cfg_side.iterations_written`` and the clock gate
``u_register_port.u_core_side.iterations_gate`` of the copied count)
and 90 new nets, reuses 80 of the release's nets, and leaves 25 of the
124 old cells without loads. The edit removes 28 old cells, places the
new ones within 6.93 um of their places (the clock gate 6.9 um away, the
nearest free site) without moving any other, clocks the new gate beside
the release's gate of the neighboring registers through copies of that
branch's buffers, stitches the new register into the cfg_clk scan chain
and routes 198 nets again; the repair adds or resizes two cells and
routes three more nets. The block has no spare cells, so the ECO changes
the base layers: the GDS, netlist and parasitics all change.

The goals on the difference were set from the patch's synthesized
difference before the first ECO run and kept: at most 103 cells added,
101 removed, none moved, 362 nets rerouted. They were derived twice: the
design review found L1 (*Design review*, Review of the iteration limit),
the patch changed, and the goals were set again from the changed patch,
still before any ECO run on it.

The run
~~~~~~~

Release 1.1's run was made in a clean clone with an empty build folder
and an empty home, pinned to cores 8 to 14 with eight threads (cores 0
to 7 ran a CI test and bench runs meanwhile). The clone was made at
dc387f8, where ``make cluster-gds eco-gds CPUS=0-7 THREADS=8`` built
release 1.0's tile and cluster and the ECO to GDS in 29 minutes. Both
levels' final DEFs and netlists, and both synthesized netlists, are
byte-identical to those of release 1.0's run (the fifth) and of 1.0.1's
(the sixth), so release 1.0 still builds as released (a whole ``make
signoff`` was not repeated).
The clone was then moved to 645afec, which adds the ECO's row in
runs/signoff.csv, checks and documents, and changes no input of a layout
stage, and ``make release-1.1 CPUS=8-14 THREADS=8`` ran there: it
rebuilt nothing (every stage's stamp held), ran the tile's whole
sign-off at the release bars, the ECO's whole sign-off at the release
bars with that tile run as its level, and the ECO's release checks. It
started at 17:30 and ended with exit status 0 after 14,596 s (243
minutes). The ECO's sign-off took
9,787 s (163 minutes), its constraint audits ending 5,566 s in::

    SIGNOFF PASS hisq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 8015 s
    PASS  drc          3 of 3 items passed, 9787 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hisq_cluster_iteration_limit: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check found no change to the ports, pins, pin order, outline
or clock tree beyond the 21 listed exceptions (the new clock gate and
register, the branch copies that clock the gate, and the copied count's
registers behind it). The goals held: 81 cells added (at most 103), 28
removed (101), none moved (0) and 239 nets rerouted (362), with no cell
resized. At the release bars the LIMIT runs do not count, and the twelve
release runs gave 99.3% of the lines, 98.8% of the branches, and 26 of 30
and 19 of 20 mutants caught.

Release checks of the ECO in the same run, in order: size (51,376
cells, ceiling 101,400), Vt mix and leakage (5.7% SLVT, 3.4% LVT, 90.9%
RVT; 0.096 mW of the top's cells at TT, 2.72 mW with tiles and SRAMs,
an estimate), scan shift through all 17 chains (chain 16 on cfg_clk: 178
flops, not inverted; the 16 on clk: 2,129 to 2,132 flops), flat timing
across both levels (+10.3 ps setup at SS and +8.4 ps hold at FF in both
modes; the least hold slack on cfg_clk, 14.5 ps at FF, starts at the new
register), the four-state runs, the eight LIMIT runs in four states, the
monitors in the twenty runs and both monitor fault cases: all passed.
The hand-off of the ECO cluster was written (views one corner a
session, sums) and the hand-off check passed at SS and FF: worst port
slack +58.0 ps setup at SS (link inputs) and +30.0 ps hold at FF
(register port inputs) with the chip's registers at the mean arrival;
at the worse end of the spread, printed for information, the register
port inputs read -10.9 ps of hold at FF (release 1.0: +24.6). Its fault
run failed each of its ten broken views with its own message.

Rebuild at cb9e511
~~~~~~~~~~~~~~~~~~

Since the release run's clone was built at dc387f8 and moved forward, a
fresh clone at cb9e511 (empty build folder and home) ran ``make
cluster-gds eco-gds CPUS=0-14 THREADS=8`` alone on the machine: exit 0
after 1,516 s. Its tile, cluster and ECO final DEFs and netlists and the
three synthesized netlists are byte-identical to the release run's
(SHA-256). Its three GDS files have the release run's sizes and differ
only in the creation dates of the library and structure records: with
those dates zeroed, their SHA-256 sums are equal. So the commits after
645afec change nothing of what release 1.1's sign-off judged. No single
``make release-1.1`` from an empty build folder at one commit has been
run; the four hours that it takes did not fit.

Figures
~~~~~~~

==================================  =========================  =========================
figure                              release 1.0.1              release 1.1
==================================  =========================  =========================
sign-off                            SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed
setup WNS, SS                       +19.1 ps                   +19.3 ps
hold WNS, FF                        +7.3 ps                    +7.3 ps
flat timing, SS setup / FF hold     +10.3 / +8.4 ps            +10.3 / +8.4 ps
synthesized cells (top)             50,742                     51,376
placed cells                        116,740                    116,793
cell area                           15,465.2 um2               15,470.5 um2
wire length                         1,323,457 um               1,324,081 um
vias                                1,175,946                  1,176,629
workload power (estimate)           162.5 mW                   162.5 mW
cells added / removed / moved       --                         81 / 28 / 0
nets rerouted                       --                         239
scan chains                         16 on clk, 177 on cfg_clk  16 on clk, 178 on cfg_clk
                                    (inverted)                 (not inverted)
Vt mix of the top, SLVT / RVT       5.8% / 90.9%               5.7% / 90.9%
top's own leakage at TT             0.096 mW                   0.096 mW
hand-off check, SS setup / FF hold  +58.0 / +30.3 ps           +58.0 / +30.0 ps
==================================  =========================  =========================

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- The first whole sign-off of the ECO, on the development build at
  7d261e5 with the bench patch before 3a46a67 (``make eco-signoff
  CPUS=8-14 THREADS=4 ECO_FROM_RELEASE=1``), passed 28 checks and failed
  three: design (the bench had 20 runs, and the sign-off allows twelve:
  the eight LIMIT runs became a second bench, ``[[extra_bench]]``, which
  counts for coverage and mutants but not at a release, and ``make
  eco-bench-limit`` runs them), levels (the tile's sign-off report had
  been copied from another build folder, so no run of the tile had judged
  that GDS, and the tiles' power was left out: 120.5 mW against 162.5)
  and record (no row for the ECO in runs/signoff.csv).
- The row was written by a partial sign-off with ``--record`` (the
  placement, routing, parasitics, slack, constraint, exception, power,
  bench, size and design checks, ``-j 7`` on cores 8 to 14) on the
  development build at 1a685b3, after a tile sign-off there and the ECO
  rebuilt at eight threads; its ECO, cluster and tile DEFs and the ECO's
  netlist were byte-identical to those of the clean clone of the run
  below. ``--release`` and ``--record`` can't be given together.
