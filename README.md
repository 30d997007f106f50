# HISQ normal-operator cluster

This repository holds one block of a lattice QCD accelerator: the cluster
that applies the even-odd preconditioned staggered (HISQ) operator and
runs the vector algebra of a conjugate-gradient solver on a local
lattice of 2,048 sites. It is eight identical hop tiles (`hisq_tile`)
under one top (`hisq_cluster`) with 20 SRAMs, built for ASAP7 at
850 MHz. A chip carries 16 clusters.

![routed cluster floorplan without wires: the band of 20 SRAMs in the north, the logic strip, eight tiles in a 3 x 3 grid around the free center slot of the feeder and sequencer, the channels between them, and pin groups on the north, south and west edges](doc/pictures/hisq_cluster_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst), the Vt-mix and
leakage report in [doc/vt_leakage.rst](doc/vt_leakage.rst), the verification
plan in [doc/verification.rst](doc/verification.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst). Runs that
decided something are recorded in [runs/](runs/runs.rst); the release
run is [runs/release.rst](runs/release.rst).

## Status

Release 1.2 is the release to integrate: release 1.1 with three faults
mended and a fourth listed as a miss, made as an ECO on release 1.1's
routed cluster, with release 1.0's tile signed off again under
constraints that time scan_en in shift mode. Both levels of release 1.2
are signed off at 850 MHz: the whole sign-off of each at the release
bars ended SIGNOFF PASS, and the ECO's release checks passed (see
*Release 1.2* below). The chip takes its hand-off (`make eco-handoff`).
Releases 1.1, 1.0.1 and 1.0 below are as they were released.

Release 1.0.1 is commit f223212: release 1.0's layouts and figures, with
every time-out of the cluster's sign-off four times the default. Release
1.0 (commit 7282112) passed its release run here, but a clean rebuild on
another machine of this kind failed the cluster's sign-off: the
constraint audit of each mode, which searches once from every port
before and after the path exceptions over all 34,650 timed endpoints,
takes 50 to 53 minutes here and was stopped there at the 60-minute
time-out. Nothing in the constraints or the netlist adds to that time,
and the clk to cfg_clk relation costs none of it (runs/release.rst,
*Sixth run*). The release run of f223212 (`make signoff CPUS=0-7
THREADS=8` in a fresh clone, 219 minutes) ended SIGNOFF PASS at both
levels with every release check, its DEFs byte-identical to release
1.0's. CI on a clean clone at f223212 passed its 28 checks in 39.8
minutes (runs/release.rst, *Sixth run*).

Release 1.1 is commit 645afec: a functional ECO on release 1.0 that
adds COMMAND operation LIMIT (end or extend a running solve; *HISQ
cluster interface*, Iteration limit), signed off with `make
release-1.1` on a clean clone (exit 0, 243 minutes): see *Release 1.1*
below. The tile and the
figures below are release 1.0's unless a row says otherwise.

Release 1.0 is commit 7282112. The RTL is frozen at commit b79212d;
from there on an RTL change needs a reason from a report, a review or a
failing test, and CI measures coverage. An earlier release candidate,
commit 92c5225, passed both sign-offs but failed the project's hand-off
check, which read the port budgets from the latest clock arrival of the
cluster's registers instead of the mean that the specification counts
them from. Commit 7282112 delivers each clock's mean arrival beside the
timing views and counts the check from it; the layouts are the same.

The release run, recorded in [runs/release.rst](runs/release.rst), built
both levels from RTL to GDS in a fresh clone with an empty build folder
and an empty home, on eight cores with eight threads, with `make
signoff`, which ran `signoff run --release` on each, the tile first.
Both ended SIGNOFF PASS with the specification's limits and outline
goals, with nothing on the sign-off's pending list and no row in
`tb/pending`. On the same databases the release checks passed the size
checks, the Vt mix and leakage of both levels before and after
recovery, scan shift through all 2 + 17 chains, flat timing across both
levels at SS and FF in both modes, the four-state simulation, the
internal monitors, the hand-off with its checksums and the hand-off
check with its fault run. Both levels are signed off at 850 MHz.
After the release, commit f1e8c6c made the hand-off check report a pin
without an arc once instead of twice and added a broken view that
reaches that failure; its slacks on the release's hand-off are
unchanged (runs/release.rst, *After the release*).

In the table, "release" stands for the release run at 7282112 (`make
signoff CPUS=0-7 THREADS=8`, see [runs/release.rst](runs/release.rst)).
The release run of 1.0.1 at f223212 gave the same figures, with
byte-identical DEFs (runs/release.rst, *Sixth run*).

| target | limit | measured | run |
|---|---|---|---|
| tile whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | release |
| cluster whole sign-off, release bars, levels check included | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | release |
| setup WNS at SS, tile / cluster | 0 | +25.1 / +19.1 ps | release |
| hold WNS at FF, tile / cluster | 0 | +9.2 / +7.3 ps | release |
| flat timing across both levels, SS setup / FF hold, both modes | 0 | +10.3 ps / +8.4 ps | release |
| static IR drop, tile / cluster | 0.5% / 1.5%, together 2% a rail | 0.42% / 0.96% | release |
| SLVT / RVT of the tile, after recovery | at most 28% / at least 30% | 2.1% / 92.0% | release |
| SLVT / RVT of the top's own cells, after recovery | at most 28% / at least 30% | 5.8% / 90.9% | release |
| tile leakage at TT, before / after recovery | reported | 11.04 / 5.80 uW | release |
| top's own leakage at TT, before / after recovery | reported | 0.180 / 0.096 mW (2.85 / 2.72 mW with tiles and SRAMs, an estimate) | release |
| SRAM and tile clock pins against the registers' mean arrival, SS and FF | within 20 ps | -18.6 to +16.0 ps at SS, -12.0 to +8.2 ps at FF (worst SRAM x3 at SS) | release, `build/cluster/reports/12_final/clock.rpt` |
| clock slew at register pins, TT | 60 ps | 52.2 ps | release |
| port register skew, cluster | 58.8 ps | 49.1 ps | release |
| scan shift, 2 tile chains and 17 cluster chains | every chain | pass, every chain | release |
| four-state simulation, control outputs after reset | none unknown | pass | release |
| iteration cycles, testbench workload | at most 21,500 | 21,149 | release |
| outer-pass latency to red_sum | at most 18 cycles | 16, worst of 11 runs with an outer pass | release, `make bench-monitors` |
| line / branch coverage, cluster | 90% / 90% | 99.3% / 98.8% | release |
| line / branch coverage, tile | 90% / 90% | 100% / 100% | release |
| mutants caught, cluster | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | release |
| mutants caught, tile | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | release |
| tile cells, synthesized | ceiling 34,200 | 17,078 | release, `make tile-size` |
| top's own cells, synthesized | ceiling 101,400 | 50,742 | release, `make cluster-size` |
| tile outline | goal 4,620 um2; 2:1, 58% utilization | 4,619.5 um2; 2.00:1, 58% of the synthesized area at sizing, 62.8% routed | release |
| cluster outline | goal 123,814 um2; 1.4:1, channels at most 10 um | 123,813 um2; 1.404:1, channels 9.72 and 9.99 um | release |
| DRC and LVS, both levels | clean | clean | release |
| workload power, cluster | reported | 162.5 mW (estimate) | release |
| hand-off check, worst port slack of the cluster's Liberty model with the chip's registers at the mean arrival, SS setup / FF hold | 0 | +58.0 ps (link inputs) / +30.3 ps (register port inputs) | release, `make handoff-check` |

Setup figures are at SS (0.63 V, 100 C) and hold at FF, from the
sign-off's extracted parasitics with 5% on-chip variation and 35 ps of
setup and 8 ps of hold uncertainty. Leakage at TT counts the placed
standard cells, with taps, fill and decap left out; power and leakage
that include the SRAMs rest on their typical-only model and are
estimates.

The frozen outlines are those of the release run:

| figure | `hisq_tile` | `hisq_cluster` |
|---|---|---|
| die | 96.12 x 48.06 um | 416.88 x 297.00 um |
| core | 93.96 x 46.98 um | 414.72 x 294.84 um |
| aspect ratio | 2.00:1 | 1.404:1 |
| utilization, routed | 62.8% | 66.2% |
| channels | none | 9.72 um between tile columns, 9.99 um between tile rows |
| routing layers | M2 to M6, a third of M6 left to the top | M2 to M7, supply on M8 and M9 |

## Building and testing

The test command is `make ci`; `.ci/run` calls it on a clean checkout and
it ends with a count of passed and failed checks. It needs the installed
`signoff` command (the project's sign-off, of which only SIGNOFF PASS is
signed off), the team's synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator
and Python 3 with NumPy. Build results go to `build/`. Runs are pinned
to the cores in `CPUS` (default 0-7) with `THREADS` threads (default 8);
`make ci` instead splits the cores that it may use among its seven lanes
(`scripts/ci.sh`, runs/ci.rst): run it as `taskset -c LIST make ci` to
give it fewer.

| command | result |
|---|---|
| `make ci` | in seven lanes side by side (runs/ci.rst): model tests and cases of the release and of the ECO (release 1.2's), the release sources against their sums, the bench with coverage and mutants of the tile and of the ECO cluster, the LIMIT runs, the reset-access run, the workload at N = 2 to 6, four-state and random-start runs, the internal monitors of both benches and their fault runs, both levels through placement with their checks and size checks, early sign-off, equivalence; the speed grade's fault cases and both of its levels through placement with their early sign-off; the released cluster's bench (`make bench-cluster-release`) is left out, as runs/ci.rst says |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of each at the release bars (tile first), the release checks and the hand-off |
| `make handoff` | `build/handoff/`: cluster GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC by mode, the tile's views, the Vt-mix reports and SHA256SUMS |
| `make handoff-check`, `make handoff-check-fault` | the hand-off read as chip integration reads it, with the kit alone, and the cluster's Liberty timed against its port budgets; the fault run must fail on each bad view |
| `make tile-signoff`, `make cluster-signoff` | one level to GDS and its whole sign-off (`SIGNOFF_FLAGS=` runs it without the release bars) |
| `make tile-place`, `make cluster-place` | a level from RTL to detailed placement |
| `make tile-size`, `make cluster-size` | a level's synthesized standard cells against the specification's ceiling |
| `make cluster-flat-timing` | timing across both levels at SS and FF, both modes |
| `make tile-scan-shift`, `make cluster-scan-shift` | a shift through every scan chain of a netlist |
| `make cluster-vt-mix` | Vt mix and leakage at TT of both levels, of the placed databases unless others are named, as `make signoff` does |
| `make bench-four-state`, `make bench-random-start` | the testbench in the simulator |
| `make bench-monitors`, `make bench-monitors-fault` | the twelve runs with the internal monitors bound in: outer-pass latency and the surviving mutants' conditions |
| `python3 model/gen_cases.py` | the test cases under `tests/cases/`, from the model |
| `make release-1.2` | release 1.2: release 1.0's cluster and release 1.1's ECO to GDS, release 1.2's ECO on it, the tile's whole sign-off with the new constraints, the cluster's whole sign-off at the release bars and its release checks |
| `make release-1.1` | release 1.1: release 1.0's tile with its whole sign-off, its cluster to GDS, the ECO, the ECO's whole sign-off at the release bars and its release checks |
| `make eco-sources`, `make eco-gds`, `make eco-signoff` | the patched copies of the RTL, bench, model, cases, constraints and scripts; the ECO from its start (release 1.1's routed cluster for release 1.2) to GDS; its whole sign-off. `ECO=corrections` (release 1.2) is the default, `ECO=iteration_limit` is release 1.1 |
| `make eco-tile-signoff` | release 1.0's routed tile, whole sign-off with the ECO's constraints (release 1.2) |
| `make eco-release-checks` | the ECO's size, Vt mix, scan shift, flat timing, four-state runs, LIMIT runs, monitors with their fault cases, its own runs (release 1.2: the reset-access run and the workload at N = 2 to 6), hand-off and hand-off check |
| `make eco-bench`, `make eco-bench-limit`, `make eco-bench-monitors`, `make eco-bench-monitors-fault` | the patched bench with coverage and mutants; the eight LIMIT runs in four states; the patched monitors in the twenty runs (twenty-one in release 1.2); their fault cases |
| `make eco-bench-reset-access`, `make eco-bench-multipliers` | release 1.2's register accesses that meet a core reset; the workload with VECTOR_MULTIPLIERS of 2 to 6, with the vector passes' lengths |
| `make release-sources-check`, `make release-sources-check-fault` | the sources that build release 1.0.1 against their recorded SHA-256 sums; a changed copy must fail |

## Release 1.2

Release 1.2 is release 1.1 with these changes (run record
[runs/release_1_2.rst](runs/release_1_2.rst)):

| item | change | test |
|---|---|---|
| VECTOR_MULTIPLIERS = 2 | the sequencer's slot counter takes its width from the longer vector-pass slot; at N = 2 it was three bits for a 9-cycle slot, a site was read every cycle and every solve failed. At N = 3 the netlist is unchanged | the workload at N = 2 to 6 (`make eco-bench-multipliers`): fails at N = 2 on release 1.1, passes at every N |
| a register access that meets a core reset | a local access (a cfg-side register or STATUS_CLEAR) that has acted is held while the core reset lasts and acknowledged after it, once; a refusal that meets a core reset is not counted. Release 1.1 repeated the access, so a STATUS_CLEAR cleared CORE_RESET a second time | `+test=core_reset_access` (`make eco-bench-reset-access`, and a third bench of the sign-off): fails on release 1.1 |
| scan_en at sign-off | shift mode leaves scan_en free at both levels, and the cluster times it on clk and cfg_clk with 40% of the 10 ns period, setup and hold, to every scan flop and clock gate; the layout mode times it on both clocks with the whole core period | the sign-off's shift mode at both levels |
| vector passes at N = 4 to 6 | not changed: the slots of ceil(18 / N) and max(2, ceil(6 / N)) cycles a site meet 24,576 / N cycles at N = 2 and 3 only (a miss at N = 4 to 6, *Open items*) | figures of `make eco-bench-multipliers` |

The ECO (`eco/corrections`, `make eco-gds`) starts from release 1.1's
routed cluster: it placed 24 cells and removed 4, with no cell moved and
nothing to repair; the sign-off counts 63 nets rerouted (goals 39, 38, 0
and 121, set from the cones' counts before the first layout step). The
tile is release 1.0's layout. Timing of scan_en needed no change to
either layout.

![area of release 1.2's ECO cells in the routed cluster, the 24 cells that the ECO placed highlighted in green near the register port](doc/pictures/hisq_cluster_corrections.png)

The picture is made by `make eco-picture` from the ECO's final DEF
against release 1.1's.

| target | limit | measured | run |
|---|---|---|---|
| tile whole sign-off, release bars, new constraints | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | 6693e01, `make eco-tile-signoff CPUS=0-7 THREADS=8` |
| tile setup WNS at SS / hold WNS at FF, func | 0 | +25.1 / +9.2 ps | same |
| tile scan_en in shift mode, setup at SS / hold at FF | 0 | +5,351 ps / +9.2 ps (the mode's worst hold) | same |
| tile static IR drop / power | 0.5% / reported | 0.42% / 5.25 mW | same |
| cluster whole sign-off, release bars, levels with that tile run | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (frozen ports, pins, pin order, outline and clock tree, goals and record included) | 760cdda, `make ECO=corrections eco-signoff CPUS=0-7 THREADS=8` |
| cluster setup WNS at SS / hold WNS at FF, func | 0 | +19.3 / +7.3 ps (release 1.1: +19.3 / +7.3) | same |
| cluster scan_en in shift mode, setup at SS / the mode's hold at FF | 0 | +4,865 ps / +7.3 ps | same |
| ECO cells added / removed / moved, nets rerouted | 39 / 38 / 0 / 121 | 24 / 4 / 0 / 63 | same |
| cluster static IR drop / workload power | 1.5% / reported | 0.96% / 162.5 mW (estimate) | same |
| line / branch coverage, cluster | 90% / 90% | 99.3% / 98.7% | same |
| mutants caught, cluster | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | same |
| release checks: size, Vt mix, scan shift, flat timing, four-state, LIMIT, monitors, reset-access, N = 2 to 6, hand-off and its check | each passes | each passed (runs/release_1_2.rst) | 6693e01, `make ECO=corrections eco-release-checks CPUS=8-14 THREADS=8` |
| flat timing across both levels, func setup at SS / hold at FF | 0 | +10.3 / +8.4 ps | same |
| flat timing, shift mode with scan_en free | 0 | +4,476.8 / +8.4 ps | same |
| SLVT / RVT after recovery, tile / top | at most 28% / at least 30% | 2.1% / 92.0%, 5.7% / 90.9% | same |
| hand-off check at the mean, SS setup / FF hold | 0 | +58.0 ps (link inputs) / +30.0 ps (register port inputs) | same |
| iteration cycles at N = 2 / 3 / 4 / 5 / 6, workload | 21,500 at N of 3 or more | 25,246 / 21,149 / 20,125 / 19,102 / 18,075 | same, `make eco-bench-multipliers` |
| CI on a clean clone | 20 minutes | 44 passed in 737 s on 15 cores (1,015 s on 7 cores at 760cdda, beside the cluster's sign-off on the other 8) | 3e3c62b, `.ci/run` |

## Release 1.1

Release 1.1 is commit 645afec: release 1.0.1 with COMMAND operation
LIMIT, which ends or extends a running solve (*HISQ cluster interface*,
Iteration limit; integration notes, *Release 1.1*), made as an ECO on
release 1.0's routed cluster. The frozen RTL, bench, model, constraints
and flow scripts stay as released (`make release-sources-check`, in
CI), and release 1.0 still builds as released: in a clean clone at
dc387f8, `make cluster-gds eco-gds` built both levels' final DEFs and
netlists byte-identical to those of the release run of 7282112 and of
1.0.1 (a whole `make signoff` was not repeated). The change is a patch
in `eco/iteration_limit/` (RTL, bench, model; `make eco-sources` applies
it to copies) and scripts on the routed database (`eco/*.tcl`, `make
eco-gds`), which synthesize the patched RTL, apply only its difference
from the release netlist, route the changed nets and repair. The tile is
release 1.0's.

Its release run (runs/release.rst, *Release 1.1*): a clean clone,
built at dc387f8 and moved to 645afec (which changes no layout input),
ran `make release-1.1 CPUS=8-14 THREADS=8`. The tile's sign-off ended
SIGNOFF PASS (28 passed) and the ECO cluster's `signoff run --release`
SIGNOFF PASS (31 passed, levels with that tile run, frozen ports, pins,
pin order, outline and clock tree, the goals and the record included):
81 cells added, 28 removed, none moved, 239 nets rerouted (goals 103,
101, 0, 362, set before the first ECO run); setup +19.3 ps at SS (release
1.0: +19.1) and hold +7.3 ps at FF (+7.3); wire 1,324,081 um (+624 um);
162.5 mW (estimate); coverage 99.3% of lines and 98.8% of branches, 26
of 30 and 19 of 20 mutants with the twelve release runs. The ECO's release checks in that run passed: size (51,376 cells),
Vt mix (5.7% SLVT, 90.9% RVT), scan shift through all 17 chains, flat
timing across both levels (+10.3 ps setup at SS, +8.4 ps hold at FF),
the four-state runs, the eight LIMIT runs and the monitors with their
fault cases, and the hand-off check of its hand-off (+58.0 ps setup at
SS, +30.0 ps hold at FF at the mean arrival) with its fault run. The
target ended with exit status 0 after 243 minutes.
The block has no spare cells, so the ECO changes the base layers; the
chip takes release 1.1's hand-off (`make eco-handoff`). Scan chain 16
now has 178 flops and no inversion.

![area of the ECO's cells in the routed cluster, the cells that the ECO placed highlighted in green among the release's cells west of the tile grid, near the register port](doc/pictures/hisq_cluster_eco.png)

The picture is made by `make eco-picture` from the ECO's final DEF: it
highlights the 81 cells whose names release 1.0's final DEF lacks, fill,
decap and taps left out, as many as the sign-off counts added.

## Release 2.0, the speed grade at 1 GHz (in progress)

Release 2.0 is to be the same cluster with its core clock at 1.000 ns at
SS, as a drop-in for release 1.1: release 1.1's function, ports, pins and
outlines, everything else as specified (*HISQ normal-operator cluster*,
Speed grade at 1 GHz). It is not released: its cluster does not meet
1 GHz yet.

- Sources: `grade_1ghz/` holds everything of its own. Its RTL is the
  default ECO's patched copy, release 1.2's since commit 92934bf (`make
  g1-sources`, no RTL change of its own yet); every figure of the speed
  grade below was made on release 1.1's copy, before that commit. Its
  constraints are a copy of release 1.1's, whose shift mode holds scan_en
  at 1 (release 1.2's timing of scan_en is not carried into them), with
  the core period at
  1.000 ns and the tile's port budgets at 0.60 ns each way; its settings
  source the release's and change only what its runs called for (the
  cluster's LVT clock buffers, the tile's M5 strap pitch); its tile
  floorplan keeps release 1.1's outline. Its sign-off configurations are
  `signoff/hisq_tile_1ghz.toml` and `signoff/hisq_cluster_1ghz.toml`,
  with the specification's limits, and a [frozen] table that holds both
  levels to release 1.1's ports, pins, pin order and outline, from an
  extract of release 1.1's routed DEFs (`grade_1ghz/release_1.1`, made by
  `make g1-outline-extract`, checked by `make g1-outline-check`).
- Trial (runs/grade_1ghz_trial.rst, at 8ec8168): release 1.1's RTL and flow
  at 1.000 ns placed the tile at +34.3 ps and the cluster at -36.4 ps at
  SS; through the clock tree and global routing the tile held +20.8 ps
  and the cluster fell to -278.7 ps.
- Tile: with the release's flow, the 1 GHz tile reached GDS and its
  views at +26.0 ps of setup at SS and +11.5 ps of hold at FF after its
  ECO, extracted (`make g1-tile-gds g1-tile-views`, at 5d30f60). Its
  first whole sign-off met timing but read 0.55% of static drop against
  0.5%; with its M5 straps at half the pitch (e3861ed) its whole sign-off
  with `--record` ended SIGNOFF PASS, 28 checks passed (`make
  g1-tile-signoff SIGNOFF_FLAGS=--record CPUS=0-7 THREADS=8`), and wrote
  its figures to `runs/signoff.csv`. At 6a789c6 the same tile's whole
  sign-off at the release bars (`make g1-tile-signoff CPUS=0-7
  THREADS=8`, the tile built on four threads) ended SIGNOFF PASS, 29
  checks passed, lock and record among them: +24.2 ps of setup at SS,
  +10.6 ps of hold, 0.274% of drop, 6.27 mW, 95,012 um of wire. The
  tile is signed off at 1 GHz; the speed grade is not, since its cluster
  is not.

![routed 1 GHz tile](doc/pictures/hisq_tile_1ghz_final.png)
- Cluster (runs/grade_1ghz_closure.rst): four closure attempts, judged
  at global routing. The best, an LVT clock tree and synthesis at a
  leakage price of 0.05 (the grade's settings now), reads -129.8 ps of
  setup at SS, TNS -6.4 ns, 193 endpoints under zero (trial: -278.7 ps).
  Taken on to its final database (6a789c6, seven threads), the
  sign-off's slack check reads -103.5 ps of setup at SS (1,144 of 34,294
  endpoints, link_valid into a link slot's clock gate the worst) and
  +7.4 ps of hold.
  What limits it needs the plan's RTL changes: the gather's decision into
  the SRAM enables and its queue count, the vector unit's multiplier
  operands, the tiles' scan outputs across the die, and ports into clock
  gates. The miss stands in `tb/pending`.
- Bench at 1 GHz (runs/grade_1ghz_bench.rst): the twelve release runs and
  the eight LIMIT runs pass at `+period_ns=1.0` in four states, from
  random starts and with the monitors, whose twelve fault cases fail as
  they should; the workload's iteration takes 21,172 cycles (21,149 at
  1.176 ns) and the outer pass 16 cycles to red_sum at worst; the
  sign-off's bench with coverage and mutants gives 99.3% of lines, 98.8%
  of branches, 26 of 30 and 19 of 20 mutants at the cluster and 100%,
  100%, 30 of 30 and 19 of 20 at the tile (`make g1-bench g1-bench-tile`).
  These are release 1.1's RTL at the 1 GHz clock ratio.
- Plan and review: the specification's *Speed grade at 1 GHz* gives the
  budgets by class and the RTL changes with their cycle costs; its review
  (*Design review*, Speed grade review, G1 to G14) found that the SRAM
  input register alone would take an iteration over 21,500 cycles twice
  over, and what it needs with it.

Figures of the speed grade (sign-off excerpts in runs/grade_1ghz_signoff.rst):

| target | limit | measured | run |
|---|---|---|---|
| tile whole sign-off at 1 GHz, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | 6a789c6, `make g1-tile-signoff CPUS=0-7 THREADS=8` |
| tile setup WNS at SS / hold WNS at FF | 0 | +24.2 / +10.6 ps | same |
| tile static IR drop | 0.5% | 0.274% | same |
| tile power / synthesized cells | reported / 34,200 | 6.27 mW / 17,731 | same |
| cluster setup WNS at SS, sign-off's slack check on its routed database | 0 | -103.5 ps, 1,144 of 34,294 endpoints (open, `tb/pending`) | 6a789c6, `make g1-cluster-finish CPUS=8-14 THREADS=7`, then `signoff run signoff/hisq_cluster_1ghz.toml --only slack` |
| cluster hold WNS, same check | 0 | +7.4 ps | same |
| cluster setup WNS at SS, global routes, best attempt | 0 | -129.8 ps | 7078b2c, attempt 1, `make g1-report-route-global` |
| iteration cycles, bench workload at 1 GHz | at most 21,500 | 21,172 | 5d30f60, `make g1-bench-four-state` |
| outer-pass latency to red_sum at 1 GHz | at most 18 cycles | 16 | 5d30f60, `make g1-bench-monitors` |
| line / branch coverage, cluster / tile | 90% / 90% | 99.3 / 98.8%, 100 / 100% | 5d30f60, `make g1-bench g1-bench-tile` |
| mutants caught, cluster / tile | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 / 30 of 30, 19 of 20 | same |
| CI, clean clone, 15 cores | 20 minutes | 858 s, 42 checks passed (811 s at ce2d8ce) | 49180a2, `.ci/run` |

| command | result |
|---|---|
| `make g1-trial`, `make g1-trial-route-global` | the trial: release 1.1's RTL and flow at 1.000 ns, to placement, then to global routing |
| `make g1-tile-NAME` | the release's tile target NAME (place, gds, views, ...) on the 1 GHz tile |
| `make g1-cluster-NAME` | the release's cluster target NAME (place, global-route, finish, gds, ...) on the 1 GHz cluster, around the 1 GHz tile |
| `make g1-report-place`, `make g1-report-route-global` | timing at SS in the plan's terms: endpoints by slack bin, worst paths by unit and class |
| `make g1-tile-early`, `make g1-cluster-early` | each level's early sign-off on its placement (in CI) |
| `make g1-bench`, `make g1-bench-tile`, `make g1-bench-four-state`, `make g1-bench-limit`, `make g1-bench-random-start`, `make g1-bench-monitors`, `make g1-bench-monitors-fault` | the bench at the 1 GHz clock: sign-off bench with coverage and mutants at each level, the simulator's runs, the monitors and their fault cases |
| `make g1-tile-signoff`, `make g1-cluster-signoff`, `make release-2.0` | the whole sign-off of each level; release 2.0's target runs both, its release checks are not written yet |

## Open items

- Release 1.2's vector passes miss the required 24,576 / N cycles at
  N = 4 to 6 (*HISQ normal-operator cluster*, Iteration and passes): the
  sequencer's slots of ceil(18 / N) and max(2, ceil(6 / N)) cycles a
  site take 7,168, 6,144 and 5,120 cycles against 6,144, 4,915 and
  4,096. In the workload at 92934bf (`make eco-bench-multipliers`) the
  update and direction passes took 5,136 and 2,072 cycles at N = 4,
  4,113 and 2,072 at N = 5 and 3,088 and 2,071 at N = 6, each pass with
  its pipeline and round-trip latency. The delivered N is 3, where they
  are met; meeting them at N = 4 to 6 needs slots that share cycles
  between sites.
- Release 1.2's reset-access run sweeps only RESUME among the commands
  (LIMIT has its own run; LOAD, STORE and SOLVE meeting a core reset are
  not run), checks a MASS or ITERATIONS write taken twice by value only,
  which cannot show a double write of one value, and models no
  metastable sample. The LIMIT runs place their LIMITs for N = 3 and run
  at N = 3 only.
- At the cluster's sign-off the tiles' scan_en pins are no endpoints,
  since the tile's timing view is of func mode; the cluster's scan_en
  tree into the tiles is timed only by the project's flat timing in
  shift mode (+4,476.8 ps of setup at SS, +8.4 ps of hold at FF over
  all shift paths, release 1.2's release checks).
- `make release-1.2` has not been run whole from a clean clone: its
  steps ran one by one in the development build (runs/release_1_2.rst).
- The speed grade's constraints do not time scan_en in shift mode yet.

- Release 2.0, the speed grade at 1 GHz, is not done. Its cluster misses
  1.000 ns by 129.8 ps at global routing after four closure attempts,
  103.5 ps at the sign-off's slack check on its routed database
  (`tb/pending`; runs/grade_1ghz_closure.rst); closing it needs the RTL
  changes of the plan (*Speed grade at 1 GHz*, RTL changes) with what
  the review added to them (*Design review*, G1 and G2), none of which
  is written, and a stitch order that ends each scan chain at a flop of
  the top near its port. Not yet run or written for the speed grade: the
  cluster's whole sign-off (only its slack check ran); the release checks
  on the 1 GHz databases (size, Vt mix and leakage, scan shift, flat
  timing, hand-off views and hand-off check against the 1 GHz budgets);
  leakage of 16 clusters at 1 GHz in the Vt-mix report; the integration
  notes' 1 GHz figures; a whole `make release-1.1` beside it in one
  clone. The review's rows G3 to G14 are open (*Design review*, Speed
  grade review).

- Release 1.1's run reused a clone built at dc387f8 and moved to
  645afec rather than cloning 645afec afresh; the commits between change
  no input of a layout stage, and make rebuilt nothing. A fresh clone at
  cb9e511 rebuilt tile, cluster and ECO (`make cluster-gds eco-gds`)
  with DEFs and netlists byte-identical to the release run's and GDS
  equal but for record dates (runs/release.rst, *Rebuild at cb9e511*);
  a whole `make release-1.1` from an empty build at one commit has not
  been run.
- The ECO's LIMIT runs stand in the sign-off as a second bench, which
  counts for coverage and mutants but not at a release (the sign-off
  takes at most twelve runs in a bench); `make eco-bench-limit` and
  `make eco-bench-monitors` run them in the release checks and in CI.
- In the ECO database the new register `iterations_written` takes its
  clock from an early cfg_clk leaf, 74 ps before the other cfg_clk
  registers at SS; timing meets (flat timing's least cfg_clk hold
  slack, 14.5 ps at FF, starts there), but the delivered view's earliest
  cfg_clk arrival drops (75.2 to 39.7 ps at FF, 134.6 to 65.2 ps at SS,
  in release 1.1's run). In that run's hand-off check, at the worse end
  of the spread, the register port inputs read -10.9 ps of hold at FF
  and the cfg_clk scan input -6.7 ps (information only; the check holds
  to the mean, +30.0 and +34.3 ps; release 1.0: +24.6 and +28.8). A chip
  tree balanced to cfg_clk's mean arrival, as the specification counts
  the budgets, keeps the mean's margins; the integration notes say so
  (*Figures of release 1.1*). Moving the register to a later leaf would
  take another ECO round and sign-off.

- The chip's clock tree must be balanced to the cluster's mean clock
  arrival, which the hand-off gives beside the timing views
  (`hisq_cluster_ss_clocks.rpt`, `hisq_cluster_ff_clocks.rpt`: clk
  460.5 ps at SS and 259.3 ps at FF after the pin, undriven). The
  Liberty views carry only the earliest and the latest arrival (428.2
  to 519.2 ps at SS), which the SRAM clock branches spread over 91 ps;
  a chip tree balanced to the latest arrival would leave the link
  inputs 0.7 ps short of setup at SS (hand-off check, the reading at
  the worse end, printed for information). The integration notes say
  so (*Port timing*, *Figures*). The hand-off check takes the delivered
  mean as given: it only requires it to lie between the view's earliest
  and latest arrival, and nothing compares it with the sign-off's own
  mean (486.3 ps at SS with the specification's driver at the pin,
  25.8 ps above the undriven 460.5 ps).
- The SRAM and tile clock pins are within 20 ps of the registers' mean
  at SS and FF by 1.4 ps only (x3 at -18.6 ps). The branches are aimed
  on placement estimates, which misjudge the tree's branches by up to
  34 ps against extraction (runs/cluster_sram_clock.rst). The change
  cost port skew (49.1 of 58.8 ps, against 27.3 before), and setup and
  hold margin.
- Five mutants survive: 2, 4, 25 and 100 at the cluster and 92 at the
  tile. Their conditions can't be reached from the ports within the
  specification, and monitors bound into the testbench show that they
  never arise in the twelve runs (verification plan, *Internal
  monitors* and *Mutants*); this is shown by runs, not proved.
- The cluster's figures in `runs/signoff.csv` come from partial
  sign-off runs with `--record`, since `--release` and `--record` can't
  be given together. Twelve were written by a run of the placement,
  routing, parasitics, slack, constraint, exception and power checks on
  the release run's own layout (only setup slack and power changed);
  the bench's cycle count and the synthesized cells stand from earlier
  runs of the same RTL (runs/release.rst).
- The cluster's timing models leave out the clock-crossing bounds,
  which are `set_max_delay` between clk and cfg_clk, and shift mode
  (integration notes, *Port timing*). A plain timing session of the
  delivered shift constraints finds endpoints without a clock behind
  the clock gates; the sign-off times shift mode itself.
- Power, leakage with macros, IR drop and the timing of paths through
  the SRAMs rest on the SRAMs' typical-only model and are estimates.
- The sign-off's DRC judges a draw of windows (36 of 50 in the tile,
  252 of 1,260 in the cluster), its RTL equivalence leaves 578 compare
  points of the tile and 103 of the cluster to 20,000 random cycles,
  and its power leaves out glitches. Nothing here checks these further.
- Coverage leaves 11 lines and 8 branches of the cluster unreached.
- CI meets its aim of 20 minutes on this machine's 15 cores: on a clean
  clone at 49180a2, with the speed grade's lane, the 42 checks passed in
  858 s (14.3 minutes; 811 s at ce2d8ce); without it, 36 checks had taken 872 s at 5c0e112
  and 961 s at ff77d92. Pinned to eight cores (cb9e511, six lanes) they
  took 1,231 s, 31 s over the aim; eight cores have not been measured
  with the seventh lane. Run one after another they had taken 39.8
  minutes; lanes, each pinned to its share of the cores, fixed that
  (runs/ci.rst). The released cluster's bench with coverage left CI: its
  sources are held to their sums there, the ECO cluster's bench runs the
  same twelve runs, and `make signoff` still runs it.
