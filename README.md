# HISQ normal-operator cluster

This repository holds one block of a lattice QCD accelerator: the cluster
that applies the even-odd preconditioned staggered (HISQ) operator and
runs the vector algebra of a conjugate-gradient solver on a local
lattice of 2,048 sites. It is eight identical hop tiles (`hisq_tile`)
under one top (`hisq_cluster`) with 20 SRAMs, built for ASAP7 at
850 MHz. A chip carries 16 clusters.

![routed cluster: the SRAM band in the north, eight tiles in a 3 x 3 grid](doc/pictures/hisq_cluster_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst), the verification
plan in [doc/verification.rst](doc/verification.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst). Runs that
decided something are recorded in [runs/](runs/runs.rst).

## Status

Both levels have a whole sign-off run that ends SIGNOFF PASS: the tile
(`hisq_tile`, commit cf5d88e, `make tile-signoff`) and the cluster
(`hisq_cluster`, commit a085daa, see
[runs/cluster_signoff_1.rst](runs/cluster_signoff_1.rst)). The cluster's
run read the routed tile's views from a scratch folder
(`-D tile_views=...`), because `build/tile/views` was not yet rewritten
from the routed tile; run `make tile-views` before `make cluster-signoff`.
No single `make signoff` from a clean checkout has been run, the RTL is
not frozen and the hand-off views are not written, so the design is not
released. Cluster figures: setup +23.5 ps at SS, hold +12.0 ps at FF,
IR drop 0.96% against 1.5%, flat timing across both levels +10.3 ps setup
and +9.3 ps hold at FF, SLVT 4.0% and RVT 92.4% of the top's own cells
after recovery, leakage of the top's own cells 0.141 mW before recovery
and 0.073 mW after (2.70 mW with tiles and SRAMs, an estimate since the
SRAMs have a typical-only model).

![routed tile](doc/pictures/hisq_tile_final.png)

| target | limit | measured | commit, command |
|---|---|---|---|
| tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS | cf5d88e, `make tile-gds tile-signoff` |
| tile setup WNS at SS, signed off | 0 | +25.1 ps | cf5d88e, `make tile-signoff` |
| tile hold WNS at FF, signed off | 0 | +9.2 ps | cf5d88e, `make tile-signoff` |
| tile static IR drop | at most 0.5% | 0.42% | cf5d88e, `make tile-signoff` |
| tile SLVT / RVT, routed, after recovery | at most 28% / at least 30% | 2.1% / 92.0% | cf5d88e, `make tile-vt-mix TILE_VT_DESIGN=build/tile/12_final.def` |
| tile leakage at TT, before / after recovery | reported | 11.04 / 5.80 uW | cf5d88e, `make tile-vt-mix TILE_VT_DESIGN=build/tile/12_final.def TILE_VT_BEFORE=build/tile/10_eco.def` |
| iteration cycles, testbench workload | at most 21,500 | 21,149 | 692a89e, `signoff run signoff/hisq_cluster.toml --only bench` |
| iteration cycles, model estimate | at most 21,500 | 21,290 | e999fa7, `python3 model/stalls.py` |
| cluster setup WNS at SS, placed | within 5% of the period (-59 ps) | +24.4 ps | 692a89e, `make cluster-place cluster-report` |
| tile cells, synthesized | ceiling 52,000 | 17,078 | 692a89e, `make tile-synth` |
| top's own cells, synthesized | ceiling 38,000 | 51,968 (over) | 692a89e, `make cluster-synth` |
| cluster SLVT / RVT, placed | at most 28% / at least 30% | 7.7% / 83.5% | 692a89e, `make cluster-place cluster-report` |
| outer-pass latency to red_sum | at most 18 cycles | 16 | 3468666, RTL count in the vector unit and feeder |
| cluster outline | 1.4:1, channels at most 10 um | 416.88 x 297.0 um, 1.404:1, channels 9.72 and 9.99 um | e36bcaf, `make cluster-floorplan` |
| mutants caught, cluster | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | 7c1ca5d, `make bench-cluster` |
| mutants caught, tile | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 7c1ca5d, `make bench-tile` |

Setup figures are at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip
variation and 35 ps of setup and 8 ps of hold uncertainty; placed
figures have ideal clocks. Leakage and power that include the SRAMs rest
on their typical-only model and are estimates.

## Building and testing

The test command is `make ci`; `.ci/run` calls it on a clean checkout and
it ends with a count of passed and failed checks. It needs the installed
`signoff` command (the project's sign-off), the team's synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3
with NumPy. Build results go to `build/`.

| command | result |
|---|---|
| `make ci` | model tests, the bench and its mutants at both levels, four-state and random-start runs, both levels through placement with their checks, early sign-off, equivalence |
| `make tile-place`, `make cluster-place` | a level from RTL to detailed placement |
| `make tile-report`, `make cluster-report` | timing, cells and utilization of a placed level |
| `make tile-views` | the placed tile's LEF and Liberty at SS, FF and TT |
| `make bench-four-state`, `make bench-random-start` | the testbench in the simulator |
| `python3 model/gen_cases.py` | the test cases under `tests/cases/`, from the model |

## Open items

- One `make signoff` from a clean checkout to GDS at both levels, with
  the tile's views written by `make tile-views` from the routed tile.
- The top's own logic is 51,968 cells against the plan's ceiling of
  38,000 (see the specification, *Sizes*).
- Five mutants survive at the cluster level; four are argued unreachable
  and one (a timing-only change in the gather) needs a cycle-exact
  check of the stall count in the bench.
- The hand-off views (cluster GDS, LEF and Liberty at SS and FF) are not
  written by make yet. The SRAM clock pins sit within 30 ps of the
  registers only narrowly (+29.1 ps at SS).
- RTL freeze is not declared.
