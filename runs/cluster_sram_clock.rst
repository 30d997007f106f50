SRAM clock arrival at the cluster
=================================

The requirement is that every SRAM and tile clock pin lies within 20 ps
of the registers' mean clock arrival, at SS and at FF, on the final
(routed, extracted) database. The release database missed it: the clock
report (``build/cluster/reports/12_final/clock.rpt``) read the pair p0/p1
at +28.6 ps at SS, t0/t1 at +21.0 and +20.3 ps, r0/r1 at +12 ps, and
p0/p1 at +16.5 ps at FF.

Cause
-----

The SRAM clock pins stand at the north edge of the band, 84 um up the
7.80 um channel of each pair. After the tree is built, each pair gets a
branch of two buffers, the mouth and the head, and the clock-tree stage
hangs the mouth on the tree net whose arrival brings the pins nearest
the mean. It ranks the nets by a guess of the branch's delay, 75 ps, and
tries the 30 best. Measured on the tree stage's estimates, the branch
takes 126 to 145 ps at SS: the mouth about 57 ps into the long wire,
the head about 70 ps into the two 25 fF pins. The ranking therefore put
nets one tree level too low first, and every pair that found no good net
among its 30 tries kept the least bad one without a word. The stage's
own log showed it::

    cts: SRAMs r0 r1 from clknet_leaf_31_clk, 534.6 ps against the registers' 497.7 ps
    cts: SRAMs p0 p1 from clknet_leaf_39_clk, 515.9 ps against the registers' 497.7 ps

Three pairs hung on one leaf net, each delaying those hung before it,
which were not measured again. With the delay corrected, the search
still missed by up to 19 ps, because the nets of the tree within reach
of a channel arrive in steps of about 50 ps (for x0/x1: 5_3 gives
464.6 ps at the pins, leaf_31 519.7 ps, against a mean of 500.7 ps), and a
fixed branch cannot land between them.

Placement estimates also misjudge the tree's long upper wires, and not
the same way in every branch of it. On the same final placement the
estimate put the registers' mean 17 ps later than extraction, leaf_31's
output 23 ps later and leaf_39's only 10 ps later. So a pair that is
balanced exactly at the tree stage moves by 18 to 26 ps against the
registers after routing, and by 6 to 8 ps the other way for the two pairs
over the feeder (p0/p1 and t0/t1).

Fix
---

In the clock-tree script and its settings (commit 4e3ee51):

- The branch's delay, mouth input to pins, is measured on the nearest
  net with its fastest and its slowest buffers, and the nets are ranked
  by what they leave for the branch within that range.
- A list of mouth and head buffers (BUFx16f down to BUFx2 at the mouth,
  BUFx16f or BUFx12 at the head), ordered from the fastest pair to the
  slowest, is tried on each net; it spans about 60 ps, one tree step and
  more, so the net sets the step and the buffers the rest.
- The mouth stands beside the driver of its net, so that the tree sees
  one buffer's input and no long wire, and drives the wire to the channel.
- Once every pair hangs, each is measured again against the new mean and
  hung again where it has left the tolerance (4 ps).
- Each pair is aimed 8 ps after the mean (``sram_clock_offset``), the
  middle of the moves above.

The tree stage then has every pair at +4.5 to +9.7 ps against its mean
at SS, as aimed. The setting ``sram_branch_delay`` is gone, and
``sram_clock_buffer`` became ``sram_branch_buffers``.

Results
-------

Before: the release databases copied into this build (commit 0673f78,
``make signoff SIGNOFF_FLAGS=--record``). After: commit 4e3ee51,
``make CPUS=4-10 THREADS=8 cluster-gds``, run twice with the same
result. Offsets are against the registers' mean, from the flow's clock
report on the final database (tile offsets include the tile's own
insertion):

=======  ==========  ==========  ==========  ==========
pin      SS before   SS after    FF before   FF after
=======  ==========  ==========  ==========  ==========
x0       +6.4        -17.0       +6.8        -4.1
x1       +5.8        -17.7       +6.3        -4.8
x2       +9.6        -17.6       +9.6        -4.9
x3       +8.9        -18.6       +9.0        -5.7
r0       +12.1       -14.1       +12.0       -11.5
r1       +11.6       -14.7       +11.5       -12.0
p0       +28.5       +16.0       +16.5       +2.3
p1       +28.6       +16.0       +16.5       +2.3
t0       +21.0       +15.5       +8.8        +6.1
t1       +20.3       +14.8       +8.1        +5.4
t2       -6.0        +7.9        +4.6        +7.1
t3       -6.8        +6.9        +3.9        +6.2
p2       -5.7        -14.5       +5.5        -1.0
p3       -5.7        -15.0       +5.5        -1.5
r2       -8.6        -9.9        +2.5        +3.1
r3       -9.3        -10.9       +1.9        +2.2
q0       -6.4        -17.4       -0.6        -2.4
q1       -6.9        -18.4       -1.0        -3.3
q2       -7.4        -15.4       -0.8        -1.1
q3       -7.8        -15.8       -1.1        -1.5
tile0    -1.0        -1.3        +2.5        +1.9
tile1    +2.6        +2.0        +5.1        +4.1
tile2    +7.0        +9.4        +7.3        +8.2
tile3    -3.5        -3.7        -0.2        -0.8
tile4    +2.0        +3.2        +2.3        +2.3
tile5    +5.5        +6.8        +3.3        +3.8
tile6    +7.8        +7.6        +5.5        +4.6
tile7    +3.8        +4.6        +3.1        +3.0
=======  ==========  ==========  ==========  ==========

Every pin lies within 20 ps at both corners, the worst at -18.6 ps (x3,
SS), so the margin is 1.4 ps. The registers' mean is 483.0 ps at SS and
269.1 ps at FF after, 481.5 and 267.6 ps before.

==========================  ==================  ==================
figure                      before              after
==========================  ==================  ==================
flow setup WNS, SS, final   +12.4 ps            +12.1 ps
flow hold WNS, FF, final    +9.0 ps             +8.5 ps
sign-off setup, SS          +22.5 ps            +19.0 ps
sign-off hold, FF           +8.4 ps             +7.1 ps
sign-off clock skew         55.8 ps             73.1 ps
sign-off port skew          27.3 ps             51.0 ps (58.8 allowed)
sign-off clock slew, TT     35.2 ps             63.6 ps (60 allowed)
hold buffers, tree stage    13,729              14,073
hold buffers, global route  10,059              9,175
hold buffers, ECO           2,781               2,741
registers, SS final         453.9 to 510.6 ps   460.3 to 530.6 ps
==========================  ==================  ==================

The sign-off figures after are from ``taskset -c 4-10 signoff run
signoff/hisq_cluster.toml --only slack,clocks,electrical -j 4 --out
build/cts_slack`` on the final DEF of 4e3ee51: slack and electrical
pass, clocks fails on the clock slew at TT::

    FAIL  clocks       14 of 16 items passed, 2063 s
            fail slew/func/TT: 63.598 ps (at most 60), u_feeder.u_link_buffer.g_slot[2].second_slot[82]$_DFF_P_/CLK; 6 of 15344 pins over

The sign-off figures before are those of the release record. The hold
buffers are the repairs' own counts in the stage logs.

Open
----

The clock slew failure and the later registers are not on the SRAM
branches. They are the link skid buffer's slot 2 registers in the south
strip, whose leaf net ``clknet_leaf_3__018813_`` (one BUFx12, 14 sinks,
22.8 fF of wire) reaches registers placed 18 to 49 um west of it; that
gated group arrives 47 ps after the mean and widens the port skew to
51.0 ps. The SRAM change moved the repairs of the later stages, which
placed these registers that way; the tree stage itself is the same as
before. The run is therefore not fit for release as it stands. Neither
that net nor a whole sign-off was tried further here.

The 20 ps limit is met only just. What limits it is the spread of the
estimates' error between the tree's branches, 34 ps from the pairs over
the feeder to those at the ends, which an aim common to all pairs cannot
remove. A run with the router's extraction rules loaded for the tree
stage's estimates (not committed) left the same spread after routing,
-28.1 to +6.1 ps at SS with no offset. Balancing the branches again on
extracted wires, by their buffers after routing, would remove it.

Clock slew at the link buffer
-----------------------------

The six pins over the sign-off's slew limit hang on a leaf whose BUFx12
stands at x = 342.7 um, while seven of its 14 registers were placed at
294 to 313 um by the repairs after the tree. The extracted wire to them
alone makes the slow edges: at TT the driver's output reads 33.0 ps and
the far registers 61.2 to 64.9 ps. A BUFx16f or a BUFx24 in its place
brings them only to 60.8 and 59.3 ps, so resizing cannot hold the limit.

The ECO stage (commit 4a33e78) now measures the slew at every register
and clock gate pin of each clock net driven by a buffer, on extracted
wires at SS, before its repairs. The pins over ``clock_leaf_slew``
(62 ps at SS, about 52 ps at TT, since SS reads 1.15 to 1.2 times TT on
these pins) move to a copy of the net's driver, fed from the driver's own
input net and placed at their middle. They keep the tree's depth, so their
arrival does not grow by a buffer's delay. A leaf over the limit makes
the stage repair, place and route again even where timing needs nothing.
SRAM and tile pins are left out, because their branches set their
arrival. The stage logs the worst slew before and after::

    eco: worst clock pin slew 75.7 ps at SS, 1 leaves over 62 ps
    eco: 8 pins of clknet_leaf_3__018813_ to clock_leaf_split_0 at 307.3 1.6 um
    eco: worst clock pin slew 60.2 ps at SS after repair

The flow ran with ``make CPUS=4-10 THREADS=8 cluster-finish``, from the
floorplan on, because the change is in the procedures that every stage
reads. The ECO stage found the same worst slew (75.7 ps at SS) as the
earlier final database gives. The
slew was then measured at TT in a session of its own, on the final
database with the flow's SPEF, the kit's TT views, the SRAM view and the
tile's TT view, at the clock pins of the registers and clock gates:

===============================  ==============  ==============
figure                           4e3ee51         4a33e78
===============================  ==============  ==============
worst clock pin slew, TT         64.9 ps         49.9 ps
pins over 60 ps, TT              7               0
worst SRAM offset, SS            -18.6 ps (x3)   -18.6 ps (x3)
worst SRAM offset, FF            -12.0 ps (r1)   -12.0 ps (r1)
registers, SS final              460.3 to 530.6  460.3 to 530.5
flow setup WNS, SS, final        +12.1 ps        +12.1 ps
flow hold WNS, FF, final         +8.5 ps         +8.4 ps
routing rule markers, final      0               0
===============================  ==============  ==============

The SRAM offsets differ by 0.1 ps at most at both corners. The worst pin
is now ``g_slot[2].first_slot[94]`` on ``clknet_leaf_3__018801_``, which
is under the margin and not split.

The sign-off's slack, clocks and electrical checks were then run on the
final database of commit d5b1852, which merges this change and is
byte-identical in its DEF to the one above (``make CPUS=4-10 THREADS=8
cluster-gds``, then ``signoff run signoff/hisq_cluster.toml --only
clocks,slack,electrical -j 4``). All three passed:

===============================  ==============  ==============  ==============
sign-off figure                  0673f78         4e3ee51         d5b1852
===============================  ==============  ==============  ==============
clock slew, TT (limit 60 ps)     35.2 ps         63.6 ps, fails  52.2 ps
clock skew                       55.8 ps         73.1 ps         71.1 ps
port skew (limit 58.8 ps)        27.3 ps         51.0 ps         49.1 ps
setup at SS                      +22.5 ps        +19.0 ps        +15.2 ps
hold at FF                       +8.4 ps         +7.1 ps         +7.3 ps
===============================  ==============  ==============  ==============

The SRAM change costs margin elsewhere: port skew has 9.7 ps left of its
limit, against 31.5 before, setup 7.3 ps and hold 1.1 ps. The branch sizes are not
balanced on extracted wires, so the 20 ps window is met by 1.4 ps only.
