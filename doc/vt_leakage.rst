HISQ cluster Vt mix and leakage
===============================

Both levels of the cluster are built from the three threshold flavors of
the ASAP7 standard cells: RVT, LVT and SLVT. Synthesis takes flops and
clock gates in RVT and prices SLVT by its leakage, so that it is used on
late paths only, and the clock tree is built of RVT buffers. After
routing and the ECO, leakage recovery swaps LVT and SLVT cells to
their RVT twins (in the tile, an SLVT cell to LVT where RVT fails), with
the most slack first, and keeps a swap only while
setup at SS and hold at FF stay above the stage's floors. A swap changes
the implant alone, so it keeps every wire. The target at each level is
SLVT at most 28% and RVT at least 30% of the placed standard cells, with
all timing met, so that the 16 clusters of a chip fit the package's
leakage budget.

Counting
--------

A level counts the standard cells of its own DEF. Taps, fill and decap
are left out, as are the macros: in the top, the eight tiles and the 20
SRAMs. The state before recovery is the database after the ECO
(``10_eco.def``), and the state after recovery the final one
(``12_final.def``). Recovery changes flavors only, so a level has the
same cells before and after it.

Leakage is that of the TT views of the kit at the placed cells. For the
top it is given twice: for its own cells, and with the macros. A tile
counts with the leakage of its own report. An SRAM counts with the
leakage of its Liberty view, which is typical only, so every figure that
includes the SRAMs is an estimate.

The script is the Vt-mix check of the release checks,
``make cluster-vt-mix`` on the routed databases, as ``make
release-checks`` runs it. It fails a level whose final database breaks
either limit, and reports the database before recovery without judging
it.

Figures
-------

The figures below are from the release run of release 1.0 at commit
7282112 (RTL of commit b79212d), recorded in *Release runs*, and its
release checks (``make signoff``). The reports are ``vt_mix_before.rpt`` and
``vt_mix.rpt`` of each level in the hand-off. Shares are of the level's
standard cells.

Standard cells by flavor:

==============  =================  =================  =================  =================
flavor          tile, before       tile, after        top, before        top, after
==============  =================  =================  =================  =================
RVT             14,233 (75.5%)     17,343 (92.0%)     92,817 (79.5%)     106,092 (90.9%)
LVT             3,686 (19.5%)      1,122 (5.9%)       10,514 (9.0%)      3,933 (3.4%)
SLVT            939 (5.0%)         393 (2.1%)         13,409 (11.5%)     6,715 (5.8%)
all             18,858             18,858             116,740            116,740
left out        612                59,834             189,728            189,728
==============  =================  =================  =================  =================

The cells left out are taps in the tile before recovery, and taps, fill
and decap elsewhere. The top's macros are 28 (eight tiles and 20 SRAMs).

Leakage at TT:

=======================================================  ===============  ===============
figure                                                   before recovery  after recovery
=======================================================  ===============  ===============
tile, its own cells                                      11.04 uW         5.80 uW
top, its own cells                                       0.180 mW         0.096 mW
eight tiles, from the tile's report                      0.088 mW         0.046 mW
20 SRAMs, typical view (estimate)                        2.578 mW         2.578 mW
cluster, all of it (estimate)                            2.846 mW         2.721 mW
standard cells of one cluster, top and eight tiles       0.268 mW         0.143 mW
16 clusters of a chip (estimate)                         45.54 mW         43.53 mW
standard cells of 16 clusters                            4.29 mW          2.28 mW
=======================================================  ===============  ===============

The chip figures are 16 times those of one cluster. The SRAMs' leakage
does not change with recovery and is most of the cluster's.

Timing after recovery, from the sign-off of the routed levels and the
project's flat timing of both levels together, with extracted
parasitics, 5% on-chip variation and the uncertainties of the
specification:

=====================================  ===============  ===============
check                                  setup at SS      hold at FF
=====================================  ===============  ===============
``hisq_tile`` sign-off                 +25.1 ps         +9.2 ps
``hisq_cluster`` sign-off              +19.1 ps         +7.3 ps
flat timing, func mode                 +10.3 ps         +8.4 ps
flat timing, shift mode                --               +8.4 ps
=====================================  ===============  ===============

Both sign-off runs, which time both modes at SS, TT and FF, ended
SIGNOFF PASS. Every level thus meets the limits of the Vt mix after
recovery with all timing met.
