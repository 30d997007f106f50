HISQ cluster integration notes
==============================

These notes list what the chip must provide to place, connect, time and
power each of its 16 ``hisq_cluster`` instances. Ports, registers and
protocols are specified in *HISQ cluster interface*, and the design in
*HISQ normal-operator cluster*. Figures of the release layout, which
change with each release run, are collected under *Figures* at the end.

Placement and pins
------------------

The cluster is a hard macro of class BLOCK, 416.88 x 297.00 um. It
routes signals on M2 to M7 and its supply on M8 and M9, and its
abstract has obstructions on M1 to M9. Its supply pins are the VDD and
VSS straps on M9.

=====================================  =====  =====  =====================================
pins                                   edge   layer  order
=====================================  =====  =====  =====================================
``link_data``                          south  M5     each tile column's slots under that
                                                     column
``clk``                                south  M5     middle of the edge
``link_valid``, ``link_ready``         south  M5     beside the link slots
``halo_in_*``, ``halo_out_*``,         north  M5     west to east: halo in, halo out,
``red_sum_*``, ``red_scalar_*``                      reduction sum, reduction scalar
``scan_en``, ``scan_in``,              west   M4     south to north: scan, clocks and
``scan_out``, ``cfg_clk``,                           resets, register port
``cfg_rst_n``, ``rst_n``, ``reg_*``
=====================================  =====  =====  =====================================

Signal pins are 0.3 um long, and the groups of an edge are 2 um apart.
The north pins stand over the SRAM band, whose obstructions end at M4,
and their wires cross the 84 um of the band on M5 to M7. The registers
behind them stand on the north edge of the logic strip under the band,
and that crossing is counted in the ports' budgets.

Clocks and resets
-----------------

===========  ===========================================  ================================
pin          use                                          func / shift
===========  ===========================================  ================================
clk          core clock                                   1.176 ns (850 MHz) / 10 ns
cfg_clk      configuration clock, asynchronous to clk     5.0 ns / 10 ns
rst_n        core reset, active low, asynchronous at pin  at least 32 clk cycles low
cfg_rst_n    configuration reset, active low              at least 8 cfg_clk cycles low
===========  ===========================================  ================================

Setup is timed at SS (0.63 V, 100 C) with 35 ps of uncertainty and hold
at SS and FF with 8 ps, with 5% on-chip variation. The chip must
treat clk and cfg_clk as asynchronous. Both resets must be held low for
their minimum length with the clocks running. rst_n enters two-stage
synchronizers on clk and on cfg_clk, and cfg_rst_n one on cfg_clk.
Inside the cluster each reset reaches its synchronizers within one core
period of its pin.

Either reset may be applied alone. A core reset leaves the
configuration registers and the SRAM contents unchanged. From the
fourth clk edge after rst_n falls until the fourth clk edge after it
rises, every valid and ready output on clk is low. After the core reset
the cluster drains: link_ready and halo_in_ready are high, and every
word offered on link or halo_in is taken and discarded until a command
is accepted (RESUME ends the drain and does nothing else). The link
fabric and the halo network must be stopped before that command and
restarted after it, from the first word of the new work. reg_ack is
low from the third cfg_clk edge after either reset pin falls until the
second cfg_clk edge after that pin rises. A metastable first sample in
a reset's synchronizer adds one edge to each of these counts, and the
reset's delay from its pin to the synchronizers, at most one core
period, can add one more.

Port timing
-----------

Port budgets are the share of the period that the chip may use outside
the cluster, counted from the mean clock arrival at the cluster's
registers. Every port is driven by a BUFx2_ASAP7_75t_R and loaded with
10 fF.

==================  ==================================  =========  =========  =============
interface           ports                               input      output     mode
==================  ==================================  =========  =========  =============
link stream         ``link_*``                          600 ps     600 ps     func
halo in and out     ``halo_in_*``, ``halo_out_*``       470 ps     530 ps     func
reduction           ``red_sum_*``, ``red_scalar_*``     640 ps     640 ps     func
register port       ``reg_*``, on cfg_clk               2.0 ns     2.0 ns     func
scan                ``scan_*``                          40%        40%        func
every port          all                                 40%        40%        shift
resets              ``rst_n``, ``cfg_rst_n``            0          --         func
==================  ==================================  =========  =========  =============

A percentage is of the period of the port's clock. scan_in and scan_out
0 to 15 are on clk, and 16 on cfg_clk. scan_en is 0 in func mode and 1
in shift mode, where it is timed on clk and on cfg_clk, with 40% of the
period, to every scan flop and clock gate.

Because the budgets count from the mean clock arrival at the cluster's
registers, the chip's clock tree must deliver clk and cfg_clk to the
cluster's pins early by that mean, so that the chip's registers at the
cluster's ports see the edge when the cluster's registers do on
average. The timing views give only the earliest and the latest arrival
(the minimum and maximum clock tree paths of each clock pin); the mean
at each corner is delivered beside them in
``hisq_cluster_ss_clocks.rpt`` and ``hisq_cluster_ff_clocks.rpt``
(see *Views*). A chip tree balanced to the latest arrival instead takes
up to the difference between the latest and the mean from the setup
margin of the inputs (see *Figures*).

The timing views model func mode only, written with the clock tree
built. They leave out these arcs:

- Paths between clk and cfg_clk inside the cluster, which the cluster's
  constraints bound with ``set_max_delay`` of one core period. They
  start and end on the cluster's own registers and synchronizers, and
  the cluster's sign-off times them. The chip only has to treat the
  two clocks as asynchronous.
- Hold checks of rst_n and cfg_rst_n, which are asynchronous at the
  pins and enter synchronizers. Their setup arcs stay, and the chip
  bounds them to one core period with ``set_max_delay``, as the
  cluster's constraints do.
- scan_en, which is held at 0 in func mode. Shift mode is timed with the
  netlist, the parasitics and the shift constraints.
- reg_addr bits 1 and 0, which the register port ignores.

Every other port is registered on its own clock, so timing across the
cluster's edge is complete.

Link fabric
-----------

The fabric supplies 12,760 link words an iteration in the slot layout
of the interface, with idle slots for tiles that have not started or
have finished and for each outer-pass mass hop. It is far from the
cluster, so link_valid, link_data and link_ready have 600 ps on both
sides of the south edge.

Halo network
------------

Each hop pass sends 5,120 words on halo_out, each tagged with its face
and its request index. The network delivers a word to the neighbor
cluster across the opposite face of its tag (a word for a forward hop in
direction mu goes to the cluster at ``-mu``) and merges the words of
all faces into request order at halo_in. The throughput goal holds when
every word arrives within 24 clk cycles of its halo_out handshake,
counted to its halo_in handshake at the receiving cluster. The cluster
accepts any halo_in word whose request's halo_out word it has sent, so
the network never waits on the array. Field loads and stores use the
same ports in word order.

Reduction tree
--------------

After the outer and update passes each cluster offers a 96-bit partial
sum. The tree adds the 16 sums (the fixed binary point makes the total
independent of the order), computes alpha or beta as described in the
interface, and returns the scalar to every cluster. DOT_POINT must be
set alike in all clusters. The complete ``p . q`` is offered at most 18
cycles after the last tile takes its last outer-pass beat, which the
last tile takes two cycles after the handshake of the pass's last link
word when that word is the last input the array waits for. Every
iteration waits on the tree's round trip after it.

Scan
----

The cluster has 17 scan chains, each in one clock domain. Chain ``i``
(0 to 15) is on clk and holds a share of the top's flops followed by
chain ``i mod 2`` of tile ``i / 2``; chain 16 is on cfg_clk. scan_en
selects shift for every scan flop and enables every clock gate, and the
chip must hold it at 0 in func mode. In shift mode both clocks run at
100 MHz and every port has 40% of the period.

Power
-----

The cluster's grid is M1/M2 rails, M5 and M6 straps, M7 straps over
everything that reach the tiles' M6 pins, M8 straps at a pitch of
10 um and M9 straps under the bumps. The bumps of each rail stand on a
50 um square pitch, the other rail's halfway between them on both axes,
with the array centred on the die. Each bump has a 16 um pad over three
M9 straps of its rail, and a fourth strap of the rail runs between the
columns. A pad feeds the straps under it at points 4 um apart, and
``signoff/hisq_cluster.bumps.toml`` lists these points as the sources of
the drop analysis.

The static drop limit of 2% per rail is shared as 0.5% in the tile and
1.5% in the cluster, which add up along the path from a bump to a tile's
cell. The cluster's analysis takes the bump points as ideal sources and
each SRAM at 2.5 mW, so the drop of the chip's own supply path above the
bumps is outside these 2%.

SRAM model
----------

The 20 SRAMs are ``fakeram_256x128`` macros of the ASAP7 platform,
16.72 x 84 um, with pins on M4 along one long edge and obstructions on
M1 to M4. The kit has only a typical Liberty view and no layout for
them. Timing through them takes twice the derate (10%) and is an
estimate, as are the cluster's power, its leakage with macros and its
drop. The cluster's GDS holds them as empty cells of the kit's macro
name, and simulation uses the project's model
``tb/models/fakeram_256x128.sv``.

Views
-----

``make handoff`` gathers the views below in ``build/handoff/`` from the
routed databases, with a SHA256SUMS file. ``make handoff-check`` then
reads them as chip integration does (see *Hand-off check*). Both are
part of ``make signoff``.

==============================================  ===============================================================
file                                            content and how it is made
==============================================  ===============================================================
``hisq_cluster/hisq_cluster.gds``               the final DEF streamed with the kit's cells and the tile's
                                                layout; the SRAMs are empty cells
``hisq_cluster/hisq_cluster.lef``               abstract of the final database (``write_abstract_lef``):
                                                pins, obstructions on M1 to M9, supply pins on M9
``hisq_cluster/hisq_cluster_ss.lib``,           timing models (``write_timing_model``) in func mode, each
``hisq_cluster/hisq_cluster_ff.lib``            written in a session with its corner alone, its corner's
                                                parasitics and constraints without port drivers
``hisq_cluster/hisq_cluster_ss_clocks.rpt``,    mean arrival of clk and cfg_clk at the cluster's registers
``hisq_cluster/hisq_cluster_ff_clocks.rpt``     (SRAMs, tiles and clock gates left out), in ps after the
                                                clock's pin, written in the session of that corner's timing
                                                model from the same parasitics and undriven clock pins; the
                                                port budgets count from it
``hisq_cluster/hisq_cluster.v``                 final netlist without taps, fill and decap; the tiles are
                                                ``hisq_tile`` instances and the SRAMs ``fakeram_256x128``
``hisq_cluster/hisq_cluster_ss.spef``,          parasitics of the final routes (``extract_parasitics``), one
``hisq_cluster/hisq_cluster_ff.spef``           session a corner; ASAP7 has one set of extraction rules, so
                                                both carry the same values
``hisq_cluster/hisq_cluster_func.sdc``,         func and shift constraints as the sign-off reads them, with
``hisq_cluster/hisq_cluster_shift.sdc``         the tree built (``write_sdc``); flat, reading and naming no
                                                file, with budgets from a register clock pin at the mean
                                                arrival of the netlist
``hisq_cluster/vt_mix.rpt``,                    Vt mix and leakage at TT of the top after and before
``hisq_cluster/vt_mix_before.rpt``              leakage recovery (``make cluster-vt-mix``)
``hisq_tile/hisq_tile.gds``,                    the tile's layout and abstract, its M6 corridor left open
``hisq_tile/hisq_tile.lef``
``hisq_tile/hisq_tile_ss.lib``,                 the tile's timing models, one corner a session, from the
``hisq_tile/hisq_tile_ff.lib``,                 parasitics of its finish stage, as the cluster was built and
``hisq_tile/hisq_tile_tt.lib``                  signed off with them
``hisq_tile/hisq_tile.v``,                      the tile's final netlist and its parasitics at SS and FF, for
``hisq_tile/hisq_tile_ss.spef``,                flat timing across both levels
``hisq_tile/hisq_tile_ff.spef``
``hisq_tile/vt_mix.rpt``,                       Vt mix and leakage at TT of the tile after and before
``hisq_tile/vt_mix_before.rpt``                 leakage recovery
==============================================  ===============================================================

The Vt mix and leakage of both levels are summarized in *HISQ cluster
Vt mix and leakage*.

Hand-off check
--------------

``make handoff-check`` checks the sums of the hand-off, and that every
listed file is there and that the delivered constraints neither read
nor name a file. Each mode's constraints are read in an OpenSTA session
that holds only the kit's cells and SRAM view, the tile's timing view
and the cluster's netlist; they must read without a message, and in
func mode leave no path untimed. Shift mode is only read: with scan_en
held at 1, such a session finds endpoints without a clock, the flops
behind clock gates among them (see *Figures*), and with scan_en at 0 it
finds none. The check then reads the cluster's LEF and Liberty view into
an empty OpenROAD session with the kit alone (technology LEF, cell LEF
and Liberty at the corner), links the cluster as the one instance of a
wrapper (``scripts/handoff_slot.v``) whose ports are those of the
interface, and requires every pin of the LEF, the Liberty view and the
instance to match. It reads the clocks' mean arrival at the cluster's registers from the
delivered clocks report of the corner, which must give both clocks on
lines that read, with a mean between the earliest and the latest
arrival of the Liberty view. It applies the port budgets above in func
mode, each clock defined at the cluster's pin and driven as the view
was written (without a driver; the data inputs get the specification's
BUFx2_ASAP7_75t_R), and takes the chip's registers at that mean, as the
specification counts the budgets (*HISQ cluster interface*, Port
timing). It reports the worst slack of every port group, setup at SS
and hold at FF, and fails on a missing view, a file that does not read,
an unlinked pin, a pin without an arc or a negative slack. Beside it,
for information only, it prints each group's slack with the chip's
registers at the end of the cluster's spread of arrivals that is worse
for the check (the latest for an input's setup and an output's hold,
the earliest for the others), which is what a chip tree balanced to
that end would leave; the check does not hold to that reading. ``make handoff-check-fault`` runs it on broken copies of the
hand-off (``tests/cases/handoff_check/break.py``): a Liberty view
without one pin, a missing view, a Liberty view cut off halfway, one
output 1 ns late, one output kept without its arcs, constraints that
source a file, a clocks report
without cfg_clk, one whose clk line does not read, one whose mean of
clk lies 200 ps later than measured, and constraints without the input
delays of link_data. Each must fail with its own
message. Neither target runs in CI, which does not route.

Figures
-------

The figures below are from the release run of release 1.0 (commit
7282112, RTL of commit b79212d, recorded in *Release runs*), except
where a row names another source. The hand-off check rows are ``make
handoff handoff-check`` on the databases of that run.

Pins of the abstract, in um from the lower left corner:

==================================  =====  ====================
pins                                edge   span
==================================  =====  ====================
``link_data``                       south  x 54.59 to 348.92
``clk``                             south  x 208.43
``link_valid``, ``link_ready``      south  x 251.68 to 252.11
``halo_in_*``                       north  x 1.60 to 137.82
``halo_out_*``                      north  x 142.00 to 278.22
``red_sum_*``                       north  x 282.35 to 384.78
``red_scalar_*``                    north  x 388.67 to 415.07
``scan_en``, ``scan_in``,           west   y 121.60 to 146.08
``scan_out``
``cfg_clk``, ``cfg_rst_n``,         west   y 148.86 to 150.30
``rst_n``
``reg_*``                           west   y 153.04 to 209.20
==================================  =====  ====================

Measured figures:

=============================================  ==========================================
figure                                         value
=============================================  ==========================================
clk insertion at the registers, SS / FF        428.2 to 519.2 ps / 241.4 to 300.8 ps
                                               (timing views, hand-off check)
clk mean arrival at the registers, SS / FF     460.5 / 259.3 ps (clocks reports)
cfg_clk insertion at the registers, SS / FF    134.6 to 151.2 ps / 75.2 to 85.3 ps
                                               (timing views, hand-off check)
cfg_clk mean arrival at the registers,         143.9 / 80.9 ps (clocks reports)
SS / FF
clk latency, SS / FF                           486 / 271 ps (sign-off, with the
                                               specification's BUFx2_ASAP7_75t_R at
                                               the pin, which the views and the
                                               clocks reports leave out)
port register skew                             49.1 ps of 58.8 (sign-off)
outer pass to ``p . q`` on red_sum             worst 16 cycles of the limit 18
                                               (``make bench-monitors``)
scan chains                                    16 on clk of 2,129 to 2,132 flops,
                                               1 on cfg_clk of 177 flops
bumps                                          54 VDD and 48 VSS at 17 x 12 places
                                               25 um apart from (8.44, 11.00) um;
                                               648 and 576 feed points
static drop, tile / cluster                    0.42% / 0.96% of the 0.5% / 1.5%
workload power (estimate)                      162.5 mW
leakage at TT after recovery (estimate)        2.721 mW, tiles and SRAMs included
endpoints without a clock in shift mode        22,713 (an OpenSTA session on the
                                               delivered shift constraints of commit
                                               0673f78)
=============================================  ==========================================

Worst slack of each port group in the hand-off check, with the chip's
registers at the cluster's mean arrival, which the check holds to, and
for information at the end of the cluster's spread of arrivals that is
worse for each check (the reading of release candidate 92c5225's
check, which failed). A chip tree balanced to the latest arrival
instead of the mean would leave the link inputs 0.7 ps short of setup
at SS, since the SRAM clock branches spread the registers' arrivals
over 91 ps at SS; balanced to the mean, every group has margin.

==================  =========  ===========  ===========  ===========  ===========
group               direction  setup at SS  at worse     hold at FF   at worse
                               at mean      end          at mean      end
==================  =========  ===========  ===========  ===========  ===========
link                input      +58.0 ps     -0.7 ps      +53.2 ps     +35.3 ps
link                output     +214.6 ps    +182.3 ps    +131.5 ps    +90.0 ps
halo in             input      +200.0 ps    +141.3 ps    +52.5 ps     +34.6 ps
halo in             output     +222.5 ps    +190.2 ps    +156.2 ps    +114.7 ps
halo out            input      +111.0 ps    +52.3 ps     +59.5 ps     +41.5 ps
halo out            output     +113.5 ps    +81.2 ps     +124.4 ps    +83.0 ps
reduction sum       input      +207.4 ps    +148.7 ps    +72.0 ps     +54.1 ps
reduction sum       output     +112.5 ps    +80.2 ps     +95.2 ps     +53.8 ps
reduction scalar    input      +171.7 ps    +113.0 ps    +66.6 ps     +48.7 ps
reduction scalar    output     +156.4 ps    +124.1 ps    +135.9 ps    +94.4 ps
register port       input      +2,784.5 ps  +2,777.2 ps  +30.3 ps     +24.6 ps
register port       output     +2,519.8 ps  +2,510.5 ps  +57.7 ps     +53.3 ps
scan on clk         input      +133.8 ps    +75.0 ps     +59.8 ps     +41.9 ps
scan on clk         output     +97.2 ps     +64.9 ps     +175.6 ps    +134.2 ps
scan on cfg_clk     input      +2,802.5 ps  +2,795.2 ps  +34.5 ps     +28.8 ps
scan on cfg_clk     output     +2,804.1 ps  +2,794.8 ps  +60.3 ps     +55.9 ps
core reset          input      +772.7 ps    +714.0 ps    no check     no check
configuration       input      +1,092.9 ps  +1,085.6 ps  no check     no check
reset
==================  =========  ===========  ===========  ===========  ===========

Release 1.1: the iteration limit
--------------------------------

Release 1.1 is release 1.0's cluster with COMMAND operation LIMIT, which
ends or extends a running solve (*HISQ cluster interface*, Iteration
limit), made as an ECO on release 1.0's routed database. For the chip it
changes the following; everything else above stands as written for
release 1.0, the tile included.

- The outline, pins, pin order, abstract obstructions, power grid and
  bumps are release 1.0's; the sign-off's frozen check holds ports,
  pins, pin order, outline and clock tree to the release database. The
  block has no spare cells, so the ECO places new cells and changes the
  base layers: take the GDS, netlist, parasitics and timing views of
  release 1.1's hand-off (``make eco-handoff``, in
  ``build/eco/iteration_limit/handoff/``), not release 1.0's.
- The chip's host stops or extends the 16 clusters of a solve at the
  same iteration by the rule of *HISQ cluster interface*, The clusters of
  a chip: clear REFUSED and CORE_RESET on every cluster; read STATUS
  from every cluster (BUSY 1 everywhere) and take the highest DONE,
  ``D``; choose a count ``C`` of at least ``D + 2`` and at most 65,535
  (to extend a solve beyond its count ``K``, ``K`` too must be at least
  ``D + 2``); write ITERATIONS = ``C`` to every cluster and then
  COMMAND = LIMIT to every cluster, within the window
  ``W = (min(C, K) - D - 1) x I`` clk cycles of the first STATUS read,
  less a margin, where ``I`` is 20,952 cycles (24.6 us at 850 MHz) with
  the delivered three vector multipliers; then read STATUS and
  ITERATIONS from every cluster, each of which must show BUSY 1, REFUSED
  0, CORE_RESET 0, ITERATIONS = ``C`` and DONE at most ``min(C, K) - 1``.
  If that holds everywhere, every cluster ends at the end of iteration
  ``C``; if not, the interface gives the recovery. The 48 accesses of a
  chip take 1.2 to 1.5 us at 200 MHz on cfg_clk.
- A configuration reset clears what makes LIMIT act: after one, LIMIT is
  refused until ITERATIONS has been written again.
- Scan chain 16 (cfg_clk) holds one more flop, 178 in all, the new
  register that records the ITERATIONS write, and its scan output is no
  longer inverted against its scan input (release 1.0: 177 flops,
  inverted). The 16 chains on clk are unchanged.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures below are from release 1.1's run (``make release-1.1
CPUS=8-14 THREADS=8`` at commit 645afec, recorded in *Release runs*,
Release 1.1): its sign-off report of the ECO cluster, the clocks reports
and timing views of ``make eco-handoff``, and the hand-off check on
them. Release 1.0's column repeats the figures above, or, where they
give none, release 1.0.1's sign-off report (whose layouts are release
1.0's). Power and leakage rest on the SRAMs' typical-only model and are
estimates.

=============================================  =====================  =====================
figure                                         release 1.0            release 1.1
=============================================  =====================  =====================
clk insertion at the registers, SS             428.2 to 519.2 ps      428.2 to 519.2 ps
clk insertion at the registers, FF             241.4 to 300.8 ps      241.4 to 300.8 ps
clk mean arrival at the registers, SS / FF     460.5 / 259.3 ps       460.5 / 259.3 ps
cfg_clk insertion at the registers, SS         134.6 to 151.2 ps      65.2 to 151.4 ps
cfg_clk insertion at the registers, FF         75.2 to 85.3 ps        39.7 to 85.3 ps
cfg_clk mean arrival at the registers,         143.9 / 80.9 ps        143.7 / 80.7 ps
SS / FF
port register skew (sign-off)                  49.1 ps                49.0 ps
worst setup slack, SS (sign-off)               +19.1 ps               +19.3 ps
worst hold slack, FF (sign-off)                +7.3 ps                +7.3 ps
scan chain on cfg_clk                          177 flops, inverted    178 flops, not
                                                                      inverted
static drop, cluster (sign-off)                0.96%                  0.96%
workload power (sign-off, estimate)            162.5 mW               162.5 mW
leakage at TT (sign-off, estimate)             2.685 mW               2.685 mW
=============================================  =====================  =====================

The earliest cfg_clk arrival is that of the new register
``u_register_port.u_cfg_side.iterations_written``, whose clock pin the
ECO joined to an early cfg_clk leaf (65.2 ps at SS in the timing view,
against 134.6 ps for the earliest register of release 1.0). The
mean, from which the port budgets count, moved by 0.2 ps. In the hand-off
check of release 1.1 every group holds at the mean as in release 1.0;
at the worse end of the spread, which the check prints for information
only, the cfg_clk groups read lower:

==================  =========  ===========  ===========  ===========  ===========
group               direction  setup at SS  at worse     hold at FF   at worse
                               at mean      end          at mean      end
==================  =========  ===========  ===========  ===========  ===========
register port       input      +2,784.7 ps  +2,777.0 ps  +30.0 ps     -10.9 ps
register port       output     +2,507.2 ps  +2,428.7 ps  +58.3 ps     +53.7 ps
scan on cfg_clk     input      +2,802.7 ps  +2,795.0 ps  +34.3 ps     -6.7 ps
scan on cfg_clk     output     +2,803.8 ps  +2,725.3 ps  +60.6 ps     +56.0 ps
==================  =========  ===========  ===========  ===========  ===========

A chip tree that clocks the registers behind the cluster's cfg_clk
inputs at the cluster's mean arrival, as the specification counts the
budgets, keeps the hold margins of the mean column. One balanced to the
earliest cfg_clk arrival of release 1.1's timing view would leave the
register port's inputs 10.9 ps short of hold at FF: balance cfg_clk to
the mean of the clocks report. The clk groups read as in release 1.0,
within 0.6 ps.

Release 1.2: corrections
------------------------

Release 1.2 is release 1.1's cluster with the register port's handling
of an access that meets a core reset mended (*HISQ cluster interface*,
Register port), made as an ECO on release 1.1's routed database, and
with constraints that time scan_en in shift mode at both levels. For the
chip it changes the following; everything else above stands as written
for release 1.1.

- Take the GDS, netlist, parasitics and timing views of release 1.2's
  hand-off (``make eco-handoff``, in ``build/eco/corrections/handoff/``).
  Outline, pins, pin order, abstract obstructions, power grid, bumps and
  clock tree are release 1.1's, held by the sign-off's frozen check. The
  tile is release 1.0's.
- The delivered shift constraints leave scan_en free and give it an
  input delay of 40% of the 10 ns period on clk and on cfg_clk. The
  tester must meet that budget against each clock. An OpenSTA session of
  the delivered shift constraints, as the hand-off check reads func mode,
  finds no untimed path.
- In release 1.2's hand-off check every group holds at the mean, the
  least at the link inputs for setup at SS (+58.0 ps) and at the
  register port's inputs for hold at FF (+30.0 ps), as in release 1.1.
  Of the cfg_clk groups in the table above only the register port's
  outputs read otherwise: +2,484.1 ps of setup at SS at the mean and
  +2,405.6 ps at the worse end. The clocks' mean arrivals are
  unchanged: clk 460.5 ps at SS and 259.3 ps at FF, cfg_clk 143.7 and
  80.7 ps.
