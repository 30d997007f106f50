Release 1.2: corrections of release 1.1
=======================================

Release 1.2 mends three faults of release 1.1 and lists a fourth as a
miss. It is made as an ECO on release 1.1's routed cluster
(``eco/corrections``, ``make ECO=corrections eco-gds``); the tile is
release 1.0's layout, signed off again with the new constraints.

VECTOR_MULTIPLIERS = 2
----------------------

The sequencer held ``slot_phase`` in three bits and compared it with
``3'(UPDATE_SLOT - 1)``. At N = 2 the update slot is 9 cycles, and 8
truncates to 0, so ``slot_phase`` stayed 0 and a site was read every
cycle. The workload at N = 2 on release 1.1's RTL:

::

    hisq_vector_unit.sv:669: [ProcAssertFail] ... Scope: hisq_cluster_tb.dut.u_vector_unit.slot_free
    ERROR cycle 93545: solve stopped: 12760 link, 10240 halo_out and 10240 halo_in words, 1 sums and 1 scalars taken

The width of ``slot_phase`` now follows the longer of the two slots
(4, 3, 3, 2 and 2 bits for N = 2 to 6). At N = 3 it stays 3 bits: a
synthesis of the whole cluster with this change alone gave a netlist
byte-identical to release 1.1's. Every other width and constant that
depends on N in the sequencer, the vector unit and its lanes, the p
FIFO, the square queue and the dot sum was read for N = 2 to 6 and
found sound. ``make eco-bench-multipliers`` runs the workload at each N:

===  ===================  ======================  ================
N    update pass, cycles  direction pass, cycles  iteration cycles
===  ===================  ======================  ================
2    9,232                3,096                   25,246
3    6,160                2,072                   21,149
4    5,136                2,072                   20,125
5    4,113                2,072                   19,102
6    3,088                2,071                   18,075
===  ===================  ======================  ================

The update pass is counted from alpha's red_scalar handshake to the
red_sum handshake of ``r' . r'``, the direction pass from beta's
handshake to the next iteration's first halo_out handshake. Every store
matched the case at every N. At N = 3 to 6 release 1.1's RTL gives the
same figures.

The vector passes at N = 4 to 6
-------------------------------

The required vector passes take 24,576 / N cycles. The sequencer gives
each site a slot of ``ceil(18 / N)`` and ``max(2, ceil(6 / N))`` whole
cycles, which meets that at N = 2 and 3 only. At N = 4, 5 and 6 the
slots take 7,168, 6,144 and 5,120 cycles against 6,144, 4,915 and
4,096. Meeting the requirement there would take slots that share cycles
between sites, a new schedule of the vector unit; the project keeps the
slots and lists the shortfall as a miss. The specification's pass table
now gives the slots, with the designed and required cycles at each N.
The host's chip procedure counts an iteration's passes as at least
``12,760 + 1,024 x (ceil(18 / N) + max(2, ceil(6 / N)))`` cycles, which
the figures above keep at every N.

A register access that meets a core reset
-----------------------------------------

The cfg side acts on a local access (a register on the cfg side, or
STATUS_CLEAR) in the cycle in which the access starts. When the core
reset showed in the next cycle, its ACKNOWLEDGE state returned to IDLE
without reg_ack, so that the held request ran again after the reset: a
STATUS_CLEAR of CORE_RESET then cleared the bit that the reset had set.
The run ``core_reset_access`` on release 1.1's RTL:

::

    ERROR cycle 343: reg_rdata: 0x008 STATUS after a STATUS_CLEAR of CORE_RESET with rst_n falling in cycle 0: expected 00008002 seen 00000002 (mask ffffffff)

A local access now stays in ACKNOWLEDGE while the core reset lasts and
is acknowledged after it, once. An access that crosses to the core
(COMMAND, STATUS) is still sent again after the reset, to a core that
the reset has returned to idle. The same cause set REFUSED for a
command refused in its acknowledge cycle and then taken again after the
reset (a SOLVE during a LOAD with rst_n falling 15 to 19 ns after the
request read REFUSED 1 and BUSY 1 in a sweep of the fall): a refusal
that meets a core reset is no longer counted.

The change is two next-state cones of the cfg side (``state[1]`` and
``refused_sticky``). ``make ECO=corrections eco-patch`` counted 39 cells
in the patched netlist's cones, 38 in the start's routed netlist, and
placed 24 new cells, reused 24 nets and left 4 cells without loads; the
goals were set from these counts before the first layout step. The
layout steps on release 1.1's final database:

::

    eco: 24 new cells, 2 pins of the release moved to other nets
    eco: 4 cells of the old cones removed (4 left without loads by the netlists alone)
    eco: new cells legalized within 1.66 um of their places
    eco: 53 nets to route again
    eco route: 0 violations left
    eco repair: nothing to repair

scan_en at sign-off
-------------------

Release 1.1's shift mode set scan_en to 1 by case analysis at both
levels, so the 4 ns input delay of scan_en started no timed path: no
sign-off mode timed the scan-enable tree, and hold of scan_en into the
cfg_clk flops was checked nowhere. Only the layout mode timed it, on
clk, with a budget of 0.

Shift mode now leaves scan_en free at both levels. At the cluster it has
an input delay on clk and one on cfg_clk (``-add_delay``), 4 ns at most
and 0 at least in shift, so setup and hold are checked in each domain;
the paths that it starts on the other clock fall under the crossing
bound of one core period. The layout mode times it on both clocks with
a budget of 0, which leaves the tree one core period against the 6 ns
of shift mode, and has the hold of shift mode, so that hold repair
reaches the cfg_clk flops too. A budget on one clock in the layout mode
would count against the crossing bound into the other clock's flops.

On release 1.1's routed databases, before the ECO (sign-off ``--only``
runs with the patched constraints):

==================  ==================================  ==============  ===========
level, domain       endpoints timed from scan_en        setup at SS     hold at FF
==================  ==================================  ==============  ===========
tile, clk           2,364 flops and 33 clock gates      +5,352 ps       +33.0 ps
cluster, clk        15,167 flops and 162 clock gates    +4,865 ps       +44.6 ps
cluster, cfg_clk    178 flops and 5 clock gates         +5,077 ps       +47.2 ps
==================  ==================================  ==============  ===========

In the layout mode scan_en read +41.2 ps of setup at SS on clk and
+253 ps on cfg_clk, so neither layout needed a change; the ECO's repair
found nothing to do. The cluster's shift-mode constraint audit on its
own passed its exceptions, clocks and constrained checks (50,085 timed
endpoints, 46,791 of them under exceptions, most of them scan_en's paths
under the crossing bound) in 57.5 minutes. The first whole sign-off of
the ECO cluster failed its crossings check in shift mode, where the
reset pins now reach their synchronizers through the scan flops'
functional inputs:

::

    FAIL  crossings    9 of 10 items passed, 557 s
            fail unlisted/shift: 3 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
            u_register_port.u_cfg_side.u_cfg_reset_sync.stage[0] (cfg_clk), rst_n (asynchronous) to ...

The configuration lists them for shift mode, as it does for func; the
run was stopped and started again.

At the cluster the eight tiles' scan_en pins are not endpoints, since
the tile's timing view is of func mode, where scan_en is 0. The tile's
own sign-off times scan_en from its pin with 4 ns of input delay; the
cluster's tree up to the pins is checked only by the flat timing in
shift mode.

Sign-off
--------

The tile's sign-off configuration for release 1.2
(``signoff/hisq_tile_corrections.toml``) judges release 1.0's routed
tile with the new constraints. Its first whole run at the release bars
passed 27 checks and failed the record, which had no row for the new
configuration; a whole run with ``--record`` (SIGNOFF PASS, 27 checks)
wrote the figures, and the next run at the release bars ended SIGNOFF
PASS with 28 checks (``make ECO=corrections eco-tile-signoff CPUS=0-7
THREADS=8`` at 6693e01):

::

    figures: bench_iteration_cycles=21149 synth_cells=17078 ... wire_length_um=92208 power_mw=5.2515
        period_ns=1.176 setup_slack_ns=0.025074 hold_slack_ns=0.009169 timed_endpoints=12137 exceptions=1
    SIGNOFF PASS hisq_tile_corrections: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Shift mode now reads +5,351 ps of setup at SS, from scan_en into a clock
gate's test enable, and +9.2 ps of hold at FF, the mode's worst. The
tile's timed endpoints went from 9,740 to 12,137 with scan_en timed.

The cluster's figures were recorded by a partial run with ``--record``
of the bench, size, placement, routing, parasitics, slack, constraint,
exception and power checks on the ECO's final database (SIGNOFF PARTIAL,
9 passed, 16 figures written, 760cdda); the two audits of its
constraints ran one after the other and took 86 minutes in all.
The cluster's whole sign-off at the release bars (``make ECO=corrections
eco-signoff CPUS=0-7 THREADS=8``, -j 4, at 760cdda) ran once before,
stopped after its crossings check failed in shift mode (above), and then
ended SIGNOFF PASS:

::

    PASS  crossings    12 of 12 items passed, 209 s
    PASS  frozen       5 of 5 items passed, 410 s
    PASS  slack        36 of 36 items passed, 808 s
    PASS  sdc          21 of 21 items passed, 3189 s
    PASS  mutants      2 of 2 items passed, 4533 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hisq_cluster_corrections: 31 passed; not applicable: antenna, rebuilt, faults

=======================================  ===================  ===================
figure                                   release 1.1          release 1.2
=======================================  ===================  ===================
setup WNS at SS, func                    +19.3 ps             +19.3 ps
hold WNS at FF                           +7.3 ps              +7.3 ps
scan_en in shift, setup at SS            not timed            +4,865 ps
timed endpoints, both modes              69,146               84,658
endpoints under exceptions               510                  47,046
ECO cells added / removed / moved        81 / 28 / 0          24 / 4 / 0
nets rerouted                            239                  63
wire length                              1,324,081 um         1,324,185 um
static drop                              0.96%                0.96%
workload power (estimate)                162.5 mW             162.5 mW
lines / branches covered                 99.3% / 98.8%        99.3% / 98.7%
mutants caught, all / control            26 of 30 / 19 of 20  27 of 30 / 19 of 20
=======================================  ===================  ===================

The endpoints under exceptions are mostly scan_en's paths launched on
one clock into the other clock's flops, which the crossing bound of one
core period holds. The release 1.1 column is release 1.1's own run
(*Release runs*, Release 1.1) and its recorded figures; its ECO counts
are against release 1.0.

Release checks
--------------

``make ECO=corrections eco-release-checks CPUS=8-14 THREADS=8`` at
1814a96, with the ECO's final database, passed every check:

=====================================  =============================================
check                                  result
=====================================  =============================================
size                                   50,794 standard cells (ceiling 101,400)
Vt mix after recovery, tile / top      SLVT 2.1% / 5.7%, RVT 92.0% / 90.9%
leakage at TT, tile / top              5.80 uW / 0.096 mW (2.721 mW with tiles and
                                       SRAMs, an estimate); release 1.1 the same
scan shift                             17 chains, 34,257 flops, 0 wrong bits
flat timing, func                      +10.3 ps setup at SS, +8.4 ps hold at FF
flat timing, shift                     +4,476.8 ps setup at SS, +8.4 ps hold at FF
four-state runs, LIMIT runs            12 and 8 runs pass
monitors and their fault runs          21 runs pass with every count; the fault
                                       runs fail as they should
reset-access run                       passes in four states
workload at N = 2 to 6                 every store matches at every N
hand-off check, at the mean            +58.0 ps setup at SS (link inputs), +30.0 ps
                                       hold at FF (register port inputs)
hand-off check fault run               fails on each bad view
=====================================  =============================================

The synthesized netlist has 582 fewer cells than release 1.1's (51,376):
synthesis of the patched RTL changes cells far from the edit, and only
the changed pins' cones reach the layout.

Not run
-------

``make release-1.2`` as one command from a clean clone: its steps ran
one by one in the development build, whose release 1.0 and 1.1
databases were rebuilt at 3a62e81's sources and matched release 1.1's
committed outline extract (``make g1-outline-check``). The LIMIT runs
at N other than 3.
