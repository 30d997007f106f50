# HISQ normal-operator cluster

This repository holds one block of a lattice QCD accelerator: the cluster
that applies the even-odd preconditioned staggered (HISQ) operator and
runs the vector algebra of a conjugate-gradient solver on a local
lattice of 2,048 sites. It is eight identical hop tiles (`hisq_tile`)
under one top (`hisq_cluster`) with 20 SRAMs, built for ASAP7 at
850 MHz. A chip carries 16 clusters.

![placed cluster: the SRAM band in the north, eight tiles in a 3 x 3 grid](doc/pictures/hisq_cluster_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst), the verification
plan in [doc/verification.rst](doc/verification.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst). Runs that
decided something are recorded in [runs/](runs/runs.rst).

## Status

The design is not signed off. Both levels are written at full size and
placed at 1.176 ns; the testbench passes every run on the RTL; no level
has a clock tree, routing or GDS yet, so no whole sign-off run exists.
The RTL is not frozen.

| target | limit | measured | commit, command |
|---|---|---|---|
| iteration cycles, testbench workload | at most 21,500 | 21,149 | 692a89e, `signoff run signoff/hisq_cluster.toml --only bench` |
| iteration cycles, model estimate | at most 21,500 | 21,290 | e999fa7, `python3 model/stalls.py` |
| tile setup WNS at SS, placed | within 5% of the period (-59 ps) | +59.9 ps | 692a89e, `make tile-place tile-report` |
| cluster setup WNS at SS, placed | within 5% of the period (-59 ps) | +24.4 ps | 692a89e, `make cluster-place cluster-report` |
| tile cells, synthesized | ceiling 52,000 | 17,078 | 692a89e, `make tile-synth` |
| top's own cells, synthesized | ceiling 38,000 | 51,968 (over) | 692a89e, `make cluster-synth` |
| tile SLVT / RVT, placed | at most 28% / at least 30% | 7.1% / 70.3% | 692a89e, `make tile-vt-mix` |
| cluster SLVT / RVT, placed | at most 28% / at least 30% | 7.7% / 83.5% | 692a89e, `make cluster-place cluster-report` |
| tile leakage at TT, placed, before recovery | reported | 0.0132 mW | 692a89e, `make tile-vt-mix` |
| outer-pass latency to red_sum | at most 18 cycles | 16 | 3468666, RTL count in the vector unit and feeder |
| cluster outline | 1.4:1, channels at most 10 um | 416.88 x 297.0 um, 1.404:1, channels 9.72 and 9.99 um | e36bcaf, `make cluster-floorplan` |
| mutants caught, cluster | 85% of 30, 70% of 20 | passes | 692a89e, `make bench-cluster` |
| mutants caught, tile | 85% of 30, 70% of 20 | 25 of 30 (open) | 692a89e, `make bench-tile` |

Setup figures are at SS (0.63 V, 100 C) with 5% on-chip variation and
35 ps of uncertainty, with ideal clocks. Leakage of the SRAMs rests on
their typical-only model and is an estimate.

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

- No clock tree, routing, GDS or whole sign-off run at either level.
- The top's own logic is 51,968 cells against the plan's ceiling of
  38,000 (see the specification, *Sizes*).
- The tile's mutants: 25 of 30 caught, one short of the bar; the
  survivors are rounding and range corners of the normalizer
  (`tb/pending`).
- The cluster's surviving mutants (five) still need better tests.
- Leakage recovery, flat timing, IR drop and the hand-off views are not
  done.
