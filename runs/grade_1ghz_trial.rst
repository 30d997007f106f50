Speed grade at 1 GHz, trial
===========================

Release 1.1's RTL (release 1.0's tile, the patched cluster), its
synthesis script and its layout settings, at a core period of 1.000 ns,
with the constraints of the speed grade (the release's with the period at
1.000 ns and the tile's port budgets at 0.60 ns each way, ``grade_1ghz/constraints``),
scan flops, clock gates, 5% on-chip variation and 35 ps of setup
uncertainty. The tile is placed in release 1.1's outline
(``grade_1ghz/flow/floorplan.tcl``); the cluster's floorplan gives release
1.1's outline by itself. The cluster is built around release 1.1's tile,
whose timing views are release 1.0's.

Commands, at commit 8ec8168 on 8 threads::

    make g1-trial CPUS=0-7 THREADS=8                  # both levels to detailed placement, reports
    make g1-trial-report CPUS=0-7 THREADS=8           # timing at SS, as below
    make g1-trial-route-global CPUS=0-7 THREADS=8     # the same on through the clock tree and global routing
    make g1-trial-report-route-global CPUS=0-7 THREADS=8

The timing report (``grade_1ghz/flow/timing_report.tcl``, func mode, SS,
placement or global-routing parasitics) writes every endpoint's worst
setup slack and the 300 worst paths of each path group;
``grade_1ghz/timing_summary.py`` bins the endpoints and groups the paths
by unit and class. Classes are named by the path's ends: a path from or
to a port is a port's, one that ends at an SRAM's pins is an SRAM
address or write, and so on. "Cells on them" counts each cell of the
class's paths once a path, by threshold voltage.

Synthesis and placement
-----------------------

======================================  ==================  =====================
figure                                  ``hisq_tile``       ``hisq_cluster``
======================================  ==================  =====================
synthesized cells (release 1.1)         17,731 (17,078)     51,801 (50,742)
synthesis's own worst slack estimate    -66.5 ps            -258.4 ps
placed cells, RVT / LVT / SLVT          58.4 / 32.7 / 8.9%  75.5 / 14.3 / 10.2%
utilization, placed, with taps          62.5%               63.3%
outline                                 96.12 x 48.06 um    416.88 x 297.00 um
setup WNS at SS, placed                 +34.3 ps            -36.4 ps
setup TNS at SS, placed                 0                   -100.8 ps
hold WNS, ideal clocks                  +20.4 ps            +17.8 ps
======================================  ==================  =====================

Both outlines and every pin are release 1.1's: the sign-off's frozen
check of ports, pins, pin order and outline passed on both placed DEFs
against ``grade_1ghz/release_1.1`` (a scratch configuration with the
placed DEF as its layout, ``--only frozen``).

Endpoints by setup slack at SS, placed:

==============  =========  ===========
slack, ps       tile       cluster
==============  =========  ===========
under -50       0          0
-50 to -25      0          2
-25 to 0        0          12
0 to 25         0          104
25 to 50        36         206
50 to 100       267        393
100 and over    4,581      33,936
no path         0          480
==============  =========  ===========

Worst placed paths by class, with the cells on the worst paths of the class:

=============================  =========  =========================================================  ===========================
class                          worst      ends                                                       cells, RVT / LVT / SLVT
=============================  =========  =========================================================  ===========================
tile multiply-accumulate       +34.3 ps   input_link_by_real[19] to rows[0].imag_real.low_low[15]    1,697 / 2,907 / 1,407
tile normalizer                +40.6 ps   lanes[0].count_low[5] to sums[38]                          70 / 163 / 207
cluster port scan_out          -36.4 ps   u_tile2 scan_out to scan_out[4]                            0 / 0 / 80, x3 and x6
cluster port red_sum_data      -15.9 ps   u_dot_sum.running[6] to red_sum_data[6]                    63 / 141 / 199
cluster vector unit            -4.0 ps    u_dot_sum.running[4] to running[88]                        151 / 422 / 1,349
cluster feeder                 -2.6 ps    u_sequencer.beat[4] to u_gather.queue_count[3]             276 / 278 / 3,698
vector-unit multiplier         +2.3 ps    u_square_queue.pending[5] to lane 2 multiplier high[22]    267 / 290 / 171
cluster port halo_out_ready    +6.8 ps    halo_out_ready to u_sequencer.count[8]                     --
SRAM address and write data    +16.3 ps   u_sequencer.beat[4] to u_sram_t0                           --
cluster port link_valid        +38.1 ps   link_valid to u_link_buffer.count[0]                       --
cfg_clk crossings              +634.5 ps  u_cfg_side.mass[7] to u_core_side.config_mass[7]           all RVT
=============================  =========  =========================================================  ===========================

At placement both levels are within reach of 1 GHz with ideal clocks:
the tile by 34 ps, the cluster 36 ps short on a scan output and 16 ps on
the reduction sum outputs, its internal paths within 4 ps. Most cells on
the worst paths are already LVT and SLVT by the placement repair, mostly
x1 and x2.

Clock tree and global routing
-----------------------------

The same settings on through the release's clock tree and global
routing, each stage repairing at SS and FF:

=========================================  ===============  ======================
figure                                     ``hisq_tile``    ``hisq_cluster``
=========================================  ===============  ======================
setup WNS at SS after the tree             +32.8 ps         -127.5 ps (TNS -7.0 ns)
setup WNS at SS, global routes             +20.8 ps         -278.7 ps
setup TNS at SS, global routes, func       0                -70.9 ns
hold WNS at FF, global routes              +12.0 ps         -58.6 ps
hold buffers, tree and global route        --               15,716 and 23,012
clk arrival at the registers, SS, tree     --               510.7 to 536.2 ps
clk arrival at the registers, SS, routes   --               511.8 to 765.8 ps
cells, global routes                       19,413           128,845
=========================================  ===============  ======================

The tile keeps its margin through the tree and global routing. The
cluster does not: its global-route stage begins with 87.6 ps of hold
misses at SS and 104.6 ps at FF, its setup repair removes 5,223 buffers
and its hold repair then inserts 23,012, whose congestion (an overflow
of 104,796 before the last reroute) detours clock nets, so that the
registers' clock arrivals, 25 ps apart after the tree, spread over
254 ps. Most of the worst setup slack at global routing is that skew:
the dot sum's worst path launches at 787.8 ps and captures at 485 ps, the
vector-unit multipliers' at 692.5 and 493.6 ps. Release 1.1's cluster
inserted 8,737 hold buffers at the same stage and kept its arrivals
within 501.5 to 596.0 ps.

Endpoints of the cluster by setup slack at SS, global routes: 219 under
-100 ps, 376 from -100 to -50, 227 from -50 to -25, 364 from -25 to 0,
587 from 0 to 25. Worst paths by class:

=============================  =========  ================================================================
class                          worst      ends
=============================  =========  ================================================================
SRAM address and write data    -278.7 ps  u_sequencer.vector_index[1] to u_sram_p2 address
vector-unit multiplier         -259.1 ps  lane 1 slot 0 partner_word[12] to lane 1 multiplier high[23]
feeder                         -209.2 ps  u_halo_in.read_pointer[0] to lane 3 data[69]
port halo_out_data             -200.9 ps  u_halo_out.halo_out_data[124] to halo_out_data[124]
port scan_out                  -134.4 ps  u_tile2 scan_out to scan_out[5]
vector unit                    -129.1 ps  product_dot_shift[0] to u_dot_sum.group_sum[24]
port scan_in                   -123.8 ps  scan_in[8] to u_dot_sum.group_carry[91]
port link_valid                -122.2 ps  link_valid to the clock gate of link slot 0
port red_scalar_ready          -95.4 ps   u_reduction_port.red_scalar_ready to red_scalar_ready
port red_sum_data              -89.4 ps   u_dot_sum.running[18] to red_sum_data[18]
cfg_clk crossings              +654.9 ps  u_cfg_side.mass[7] to u_core_side.config_mass[7]
=============================  =========  ================================================================

The SRAM address path runs 1.14 ns from the clock pin of the
sequencer's vector index, in the west of the logic strip, to the p2 and
p3 SRAMs: about 480 ps in the register and its address logic, then
650 ps in twelve buffers along the strip and up the pair's channel, most
SLVT already. It is the one
class whose data path alone, without skew, exceeds the period.

What the trial shows
--------------------

- The tile meets 1 GHz with the release's flow through global routing
  (+20.8 ps), with 9% SLVT.
- The cluster meets it at placement within 36 ps, and loses it after the
  tree: its hold repair at global routing and the congestion it causes
  spread the clock over 254 ps. The first fix is the clock tree and the
  hold repair, before any RTL change.
- The sequencer's SRAM address path needs more than the period by itself
  (about 1.14 ns of data path); Vt and sizing are already spent on it.
- The ports fall short as the hand-off check foretold: link_valid into
  the link slots' clock gates, halo_out, the reduction port and the scan
  ports.

Not run: detailed routing, extraction and the sign-off's timing; the
trial's figures are the layout tool's own at SS, with the SRAMs'
typical-only model.
