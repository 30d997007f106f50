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

The RTL is frozen at commit b79212d. From there on an RTL change needs a
reason from a report, a review or a failing test, and CI measures
coverage.

`make signoff SIGNOFF_FLAGS=--record` at commit 0673f78 (RTL of
b79212d), from a clean checkout on eight cores, built both levels from
RTL to GDS and ended SIGNOFF PASS for the tile (26 checks passed) and
for the cluster (29 checks passed, the levels check among them). The
project's own release checks passed on the same databases: scan shift
through every chain, flat timing across both levels, the four-state
simulation, the Vt-mix and leakage reports, and the hand-off views. The
run took 87 minutes and wrote the cluster's figures to
`runs/signoff.csv`, which the sequencer change had moved. Both levels
are signed off at 850 MHz with the Vt mix met at each. The one target
of the specification that is missed is the size of the top's own logic
(see *Open items*).

| target | limit | measured | commit, command |
|---|---|---|---|
| tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| cluster whole sign-off, levels check included | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| setup WNS at SS, tile / cluster | 0 | +25.1 / +22.5 ps | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| hold WNS at FF, tile / cluster | 0 | +9.2 / +8.4 ps | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| flat timing across both levels, SS setup / FF hold, both modes | 0 | +10.2 ps / +9.0 ps | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| static IR drop, tile / cluster | 0.5% / 1.5%, together 2% a rail | 0.42% / 0.96% | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| SLVT / RVT of the tile, after recovery | at most 28% / at least 30% | 2.1% / 92.0% | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| SLVT / RVT of the top's own cells, after recovery | at most 28% / at least 30% | 4.4% / 92.5% | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| tile leakage at TT, before / after recovery | reported | 11.04 / 5.80 uW | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| top's own leakage at TT, before / after recovery | reported | 0.149 / 0.082 mW (2.81 / 2.71 mW with tiles and SRAMs, an estimate) | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| SRAM and tile clock pins against the registers' mean arrival | within 30 ps | +28.6 ps at worst (SRAM pair p0, p1 at SS) | 0673f78, `make signoff SIGNOFF_FLAGS=--record`, `build/cluster/reports/12_final/clock.rpt` |
| port register skew, cluster | 58.8 ps | 27.3 ps | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| tile clock insertion delay | recorded | 267 ps at SS, 139 ps at FF | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| scan shift, 2 tile chains and 17 cluster chains | every chain | pass, every chain | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| four-state simulation, control outputs after reset | none unknown | pass | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| iteration cycles, testbench workload | at most 21,500 | 21,149 | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| outer-pass latency to red_sum | at most 18 cycles | 16 | 3468666, RTL count in the vector unit and feeder |
| line / branch coverage, cluster | 90% / 90% | 99.3% / 98.8% | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| line / branch coverage, tile | 90% / 90% | 100% / 100% | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| mutants caught, cluster | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| mutants caught, tile | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| tile cells | ceiling 52,000 | 17,076 | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| top's own cells | ceiling 38,000 | 50,640 (over) | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| tile outline | 2:1, 58% utilization | 2.00:1, 58% of the synthesized area at sizing, 62.8% routed | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| cluster outline | 1.4:1, channels at most 10 um | 1.404:1, channels 9.72 and 9.99 um | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| DRC and LVS, both levels | clean | clean | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |
| workload power, cluster | reported | 162.0 mW (estimate) | 0673f78, `make signoff SIGNOFF_FLAGS=--record` |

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
| utilization, routed | 62.8% | 66.1% |
| channels | none | 9.72 um between tile columns, 9.99 um between tile rows |
| routing layers | M2 to M6, a third of M6 left to the top | M2 to M7, supply on M8 and M9 |

## Building and testing

The test command is `make ci`; `.ci/run` calls it on a clean checkout and
it ends with a count of passed and failed checks. It needs the installed
`signoff` command (the project's sign-off, of which only SIGNOFF PASS is
signed off), the team's synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator
and Python 3 with NumPy. Build results go to `build/`. Runs are pinned
to the cores in `CPUS` (default 0-7) with `THREADS` threads (default 8).

| command | result |
|---|---|
| `make ci` | model tests, the bench with coverage and mutants at both levels, four-state and random-start runs, the internal monitors and their fault runs, both levels through placement with their checks and size checks, early sign-off, equivalence |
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

## Open items

- The top's own logic is 50,640 cells against the plan's ceiling of
  38,000 (row `top_cells_ceiling` in `tb/pending`, and the
  specification, *Sizes*). Sign-off's size bar of 57,000 passes.
- Five mutants survive: 2, 4, 25 and 100 at the cluster and 92 at the
  tile. Each changes nothing that the ports show under the
  specification (verification plan, *Mutants*), and no test catches
  them, so they stand as weaknesses of the testbench.
- The clock pins of SRAM pair p0, p1 arrive 28.6 ps after the registers'
  mean at SS, within the 30 ps limit with little margin.
- The cluster's timing models leave out the clock-crossing bounds,
  which are `set_max_delay` between clk and cfg_clk.
- Power, leakage with macros, IR drop and the timing of paths through
  the SRAMs rest on the SRAMs' typical-only model and are estimates.
- The sign-off's DRC judges a draw of windows (36 of 50 in the tile,
  252 of 1,260 in the cluster), its RTL equivalence leaves 578 compare
  points of the tile and 103 of the cluster to 20,000 random cycles,
  and its power leaves out glitches. Nothing here
  checks these further.
- Coverage leaves 11 lines and 8 branches of the cluster unreached.
