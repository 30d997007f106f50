# HISQ normal-operator cluster

This repository holds one block of a lattice QCD accelerator: the cluster
that applies the even-odd preconditioned staggered (HISQ) operator and
runs the vector algebra of a conjugate-gradient solver on a local
lattice of 2,048 sites. It is eight identical hop tiles (`hisq_tile`)
under one top (`hisq_cluster`) with 20 SRAMs, built for ASAP7 at
850 MHz. A chip carries 16 clusters.

![placed hop tile](doc/pictures/hisq_tile_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Both levels are written in full size, the
tile is placed, and the cluster is being placed. See *Open items*.

| target | limit | measured | run |
|---|---|---|---|
| tile setup WNS at SS, placed | within 5% of 1.176 ns (-59 ps) | +24.1 ps | 15b2bfd, `make tile-place tile-report` |
| tile cells, synthesized | 52,000 (planned 26,000) | 17,078 | 15b2bfd, `make tile-synth` |
| tile SLVT / RVT share, placed | at most 28% / at least 30% | 6% / 70% | 15b2bfd, `make tile-place tile-report` |
| iteration cycles (model estimate) | 21,500 | 21,290 | e999fa7, `python3 model/stalls.py` |

## Building and testing

The test command is `make ci`; `.ci/run` calls it on a clean checkout.
It needs the installed `signoff` command (the project's sign-off), the
team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3
with NumPy. Build results go to `build/`.

| command | result |
|---|---|
| `make ci` | model tests, the tile flow through placement with its checks, early sign-off, equivalence |
| `make tile-place` | the tile from RTL to detailed placement |
| `make tile-report` | timing, cells and utilization of the placed tile |
| `make tile-views` | the placed tile's LEF and Liberty at SS and FF |

## Open items

Listed in `signoff/pending` and `tb/pending` as they are measured.
