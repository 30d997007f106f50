Speed grade at 1 GHz, sign-off excerpts
=======================================

Short excerpts of the sign-off reports of the speed grade's levels, as
the runs printed them. The reports themselves stay in the build folder.

The tile, whole sign-off at the release bars
--------------------------------------------

``make g1-tile-signoff CPUS=0-7 THREADS=8`` at 6a789c6, the tile built on
four threads with the M5 straps at 2.7 um (``signoff run
signoff/hisq_tile_1ghz.toml -j 8 --release``), 1,042 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 86 s
    PASS  slack        30 of 30 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  equiv        5 of 5 items passed, 393 s
    PASS  bench        15 of 15 items passed, 753 s
    PASS  coverage     3 of 3 items passed, 814 s
    PASS  gatesim      24 of 24 items passed, 965 s
    PASS  ir           2 of 2 items passed, 978 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS hisq_tile_1ghz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Figures of that run: setup slack +24.2 ps (SS), hold slack +10.6 ps (FF),
static drop 0.274%, power 6.27 mW, wire 95,012 um, 17,731 synthesized
cells, 64.7% utilization, 21,172 cycles an iteration in the bench. The
sign-off's notes: DRC judged 36 of the die's 50 windows; 576 of 7,199
compare points of the RTL check rest on 20,000 random cycles; power
leaves out glitches; the kit has no LVS deck, so metal and vias were
traced to the cells' pins.

The first whole sign-off of the tile (79bd636, M5 straps at the
release's 5.4 um) failed two checks::

    FAIL  ir           0 of 2 items passed, 1246 s
            fail drop/VDD: 0.53271 % (at most 0.5), 3.73 mV at clkbuf_0_clk (42.336, 18.09)
            fail drop/VSS: 0.55129 % (at most 0.5), 3.86 mV at clkbuf_0_clk (42.336, 18.36)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hisq_tile_1ghz: run once with --record, and commit it

The cluster, slack check alone
------------------------------

``signoff run signoff/hisq_cluster_1ghz.toml --only slack -j 4`` on the
cluster routed with closure attempt 1's settings (6a789c6, seven
threads), 842 s::

    OPEN  slack
            setup/func/SS: -0.10346 ns (at least 0), link_valid to
            u_feeder.u_link_buffer.g_slot[0].u_first_gate.gate/ENA;
            1144 of 34294 endpoints miss, by 31.05 ns in all
            (pending: the row of tb/pending)
    figures: period_ns=1 setup_slack_ns=-0.10346 hold_slack_ns=0.007357

The worst path: ``link_valid``, 600 ps after the clock's mean arrival at
the registers (514.9 ps), takes 194 ps through seven cells to the enable
of the link slot's clock gate, whose clock pin the tree reaches at
306.2 ps, 209 ps before the registers' mean::

                              0.6000    1.1149 ^ input external delay
                              0.0063    1.1212 ^ link_valid (in)
                    0.0168    0.0036    1.3092 ^ u_feeder.u_link_buffer.g_slot[0].u_first_gate.gate/ENA (ICGx1_ASAP7_75t_R)
                                        1.3092   data arrival time
                    0.0383    0.0073    1.3062 ^ u_feeder.u_link_buffer.g_slot[0].u_first_gate.gate/CLK (ICGx1_ASAP7_75t_R)
                             -0.0350    1.2712   clock uncertainty
                             -0.0654    1.2058   library setup time
                                       -0.1035   slack (VIOLATED)
