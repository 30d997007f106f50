Verification plan
=================

The cluster is verified against a bit-exact reference model
(``model/hisq_model.py``). The model writes the test cases that the
top-level testbench reads, and the testbench is written from the
specification and the interface document alone.

Test cases
----------

Each case is a folder under ``tests/cases/`` written by
``model/gen_cases.py``. Every file is a ``$readmemh`` file of one
hexadecimal word a line.

=================  =====  ======================================================
file               width  content
=================  =====  ======================================================
config.hex         32     seed, link mode, MASS, DOT_POINT, ITERATIONS, halo
                          latency, expected STATUS bits 13 to 8, spare (8 lines)
x.hex, r.hex,      104    the fields loaded before the solve, word 0 to 1,023
p.hex
expect_x.hex,      104    the fields after the solve, word 0 to 1,023
expect_r.hex,
expect_p.hex,
expect_q.hex,
expect_t.hex
reduction.hex      96     for each iteration four lines: ``p . q`` sent,
                          alpha answered, ``r' . r'`` sent, beta answered
                          (scalars in the low 24 bits)
=================  =====  ======================================================

Link values
~~~~~~~~~~~

The links are not stored. Entry ``[i][j]`` (row, column), part ``part``
(0 real, 1 imaginary) of the link of site ``s`` (0 to 2,047, either
parity), direction ``mu`` and kind ``long`` (0 fat, 1 long) is computed
from the case's seed ``S`` by the 32-bit hash

::

    mix(v):  v ^= v >> 16;  v *= 0x7feb352d;  v ^= v >> 15;
             v *= 0x846ca68b;  v ^= v >> 16        (all modulo 2^32)

    key   = ((((S * 2048 + s) * 4 + mu) * 2 + long) * 9 + 3i + j) * 2 + part
    h     = mix(key mod 2^32)
    entry = h & 0xffff, read as a 16-bit two's-complement number

In link mode 1 an entry whose ``(h >> 16) & 7`` is 0 is replaced by
-2.0 (0x8000). Sites outside the lattice wrap, so ``U_mu(s - d mu)`` of a
backward hop is the link of the wrapped site, as a lattice with periodic
boundaries gives.

Reductions
~~~~~~~~~~

The testbench plays the chip: it checks each red_sum word against the
case and answers with the scalar that the case gives. The model computes
alpha as ``(r . r) / (p . q)`` and beta as ``(r' . r') / (r . r)`` from the
96-bit sums, and rounds each to a scalar with a mantissa between 16,384
and 32,767 (ties to even), or 0 with exponent -128 for a zero.

Reference model
---------------

The model is plain Python 3.11 with numpy, and its datapath is integer
arithmetic throughout. Floating point appears only in the unit tests
that compare the operator with its algebra.

============================  ======================================================
file                          content
============================  ======================================================
``model/hisq_model.py``       lattice, banks, hop and site order, link stream, requests
                              and halo words, tile and vector arithmetic, dot sums,
                              the four passes and the CG solve
``model/stalls.py``           the feeder rule, cycle by cycle, and the stall count of
                              each hop pass
``model/gen_cases.py``        the cases below, with their expected results
``model/test_hisq_model.py``  unit tests of all of the above
============================  ======================================================

::

    python3 -m unittest discover -s model
    python3 model/gen_cases.py              # rewrites tests/cases
    python3 model/gen_cases.py --check      # fails if tests/cases is not what the model writes
    python3 model/stalls.py

The model adds the terms of a dot sum in word order, components 0 to 5
within a word, and saturates after every addition. Any other order
gives the same sum as long as no partial sum leaves the range. The
generator checks that every sum of every case has a single value in any
order, so the testbench can compare red_sum exactly.

Stall estimate
~~~~~~~~~~~~~~

``model/stalls.py`` runs the feeder rule of the specification on every
request of a pass, with the link words always at hand. A pass starts in
cycle 0 with the gather and halo_out, so its first beat can issue in
cycle 3. A halo_out word read in cycle ``c`` is handed over in cycle
``c + 2``, and the gather can take it ``L`` cycles after its handshake,
so ``L`` includes the delay of the halo_in FIFO. A buffer place freed by
a hop start can be taken by the gather in the same cycle. halo_out may
read while fewer than HALO_DEPTH of its words are not yet taken by the
gather, counting those taken in the same cycle. A stall is a cycle in
which the array does not advance, less the three cycles of the start.

The iteration estimate adds the beats of the four passes at N = 3
(20,952), the stalls of the two hop passes and 50 cycles a pass for the
transitions. Under the specification's rule (halo_out first, a gather
window of eight requests):

==================  ============  ============  ================
lattice             inner stalls  outer stalls  iteration cycles
==================  ============  ============  ================
interior only       0             0             21,152
L = 0               70            11            21,233
L = 8               70            18            21,240
L = 16              78            26            21,256
L = 24              100           38            21,290
L = 32              295           162           21,609
L = 48              2,128         1,776         25,056
==================  ============  ============  ================

The first rule of the plan, a strictly in-order gather with halo_out on
the banks that the gather left free, gave 24,128 cycles at L = 24
(``--no-halo-first --gather-window 1``). halo_out then fell behind for
the whole pass, because its bank was taken in about a third of the
cycles, and the gather stopped at every bank conflict, because the bank
function puts 7 of a site's 16 neighbors on each of two banks. No bank
function of 2,152 cheap ones, and neither change alone, reached the
goal; together the two reach it without a flop. Past L = 24 the margin
goes quickly: 21,302 cycles at L = 25.

Cases
-----

Every case loads x, r and p, runs a solve and stores the five fields.
The 4m^2 column gives the value of MASS, which config.hex holds as a
scalar, and the latency column the halo latency of the loopback.

==================  ====  ===========  =========  ==========  ========  ======  ======================================================
case                mode  4m^2         DOT_POINT  iterations  latency   status  covers
==================  ====  ===========  =========  ==========  ========  ======  ======================================================
workload            0     50           32         2           24        0x0000  random links and fields (exponents -3 to 3), \|r\|^2
                                                                                falling to 0.50 and then 0.18 of its start, and
                                                                                the throughput figure
light_mass          0     1.6e-5       255        1           16        0x0000  am = 0.002, with p exponents of -122 to -118, so the
                                                                                mass hop's operand exponent is -138 to -134, and
                                                                                DOT_POINT at its top
point_source        0     50           100        1           8         0x0000  r = p = one site (6, 1, 7, 0) at exponent -40 and x
                                                                                zero, so t is the zero word on 1,010 of 1,024 sites,
                                                                                and the source crosses the faces in halo words
extremes            1     50           32         1           32        0x1f00  p of 32,767 at exponent 127 on one site and 1 at -128
                                                                                on another (hop overflow and underflow), a site whose
                                                                                inner sums round with a carry, x chosen to overflow,
                                                                                carry and flush in the update, saturated dot sums
wide_exponents      1     0 (E 100)    0          1           48        0x0000  exponents -40 to 20 with 10% zero words, so alignment
                                                                                shifts of every size, -2.0 on 12,046 conjugated beats
                                                                                of the inner pass, a zero mass mantissa with exponent
                                                                                100, and DOT_POINT 0
normalizer_corners  1     2^50 (M 1)   128        1           1         0x1700  sparse p words found by a search in the model, so that
                                                                                hop sums reach the renormalizer's corners: lead bits 0
                                                                                to 35, negative powers of two as the largest
                                                                                component, exponents -130 to -128 and 126 to 128 with
                                                                                and without the rounding carry, a tie with guard and
                                                                                sticky zero after a carry in each component, and a
                                                                                lone sticky bit in bit 0, seven or more places under
                                                                                the guard, that decides the rounding
==================  ====  ===========  =========  ==========  ========  ======  ======================================================

In ``light_mass`` the mass term is about 2^-23 of the diagonal of
``-D_eo D_oe`` for links from the hash, so it changes 5 of the 6,144
components of q and the low bits of ``p . q``. A wrong mass path still
shows there. In ``extremes`` the probe sites differ in at least three
coordinates, so no hop sum sees two of them, and the only large term of
``p . q`` is the one at the overflowing site.

In ``normalizer_corners`` each corner has a p word of its own. A probe
word has one nonzero mantissa, and the other neighbors of its target odd
site are zero words, so the target's t sum is that mantissa times the
link entries of one hop (of two along t, whose extent is 4). The
generator solves for the mantissa and the exponent that put this sum on
the corner. With MASS at mantissa 1 and exponent 64, the q sum of a p
word is the word's own mantissas, because the link hops are shifted out
to 0 or -1. Such words give the lead bits below 15, and they make every
term of ``p . q`` the same sign, so its saturated sum does not depend on
the order. Two blocks of full-scale words around one odd site each give
the lead bits 34 and 35. A lead bit of 36 needs a sum of 2^36, which
full-scale words at no odd site reach for the link seeds tried, and bits
37 and 38 lie above the largest hop sum. The generator fails when a
corner is not reached. A loopback latency of 1 gives every halo word the
same delay.

Testbench
---------

The testbench ``hisq_cluster_tb`` drives the cluster at its ports alone
and judges it by the specification and the interface document. The
design stands once, as ``dut``, with its default parameters but in the
runs at other ``VECTOR_MULTIPLIERS`` of release 1.2 (below). The
testbench reads the case files and writes no file. Each run ends with
``BENCH PASS`` or ``BENCH FAIL``, and every fault is printed as one line
with the clk cycle, the port, and the expected and seen values.

==================================  ================================================================
file                                content
==================================  ================================================================
``tb/hisq_cluster_tb.sv``           clocks and resets, the runs, the port rules of each phase, the
                                    watchdog and the throughput figure
``tb/hisq_tb_pkg.sv``               register map, case files, lattice, link hash and slot layout,
                                    request order of the off-node requests
``tb/hisq_link_source.sv``          the link stream of a solve, and random words for the drain
``tb/hisq_halo_agent.sv``           field loads and stores, the halo loopback and its checks
``tb/hisq_reduction_agent.sv``      red_sum checks and the scalar answers
``tb/hisq_register_host.sv``        the register host on cfg_clk and the acknowledge rules
``tb/models/fakeram_256x128.sv``    the SRAM with a synchronous, registered read; a write replaces
                                    the word, and rd_out is unknown while ce_in is low
``tb/run.f``                        the testbench files, in compile order
``tb/models.f``                     the SRAM model, for runs outside sign-off
==================================  ================================================================

Stimulus
~~~~~~~~

clk runs at the period given by ``+period_ns`` (1.176 ns by default) and
cfg_clk at 5.0 ns, with a phase that follows ``+seed``. Every run starts
with both resets low, so that no output is judged before a reset has
acted, and the random choices of a run follow ``+seed``.

The link source builds each word of a solve from the slot layout of the
interface and the link hash of the case, and fills the idle slots with
random bits. It holds a word until it is taken and may leave gaps
between words.

The halo loopback takes every hop word from halo_out and hands it back
on halo_in. Each word waits for the delay of its face, drawn from 1 to
the case's halo latency at the start of each pass (in the stalls run,
for each word), and the words of all faces are merged back into request
order, as the chip's halo network does. Every halo_out tag is checked
against the request order that the testbench derives from the site order
and the stagger. The data is checked where the testbench knows the
source field: p in the first inner pass and t in the last outer pass. A
load sends the 1,024 words of the case with their field tags, and a
store is compared word for word with the case's result.

In the halo_ahead run the halo agent plays neighbor clusters that run
ahead of this one. The case has one iteration, so every hop word of the
solve is known beforehand (p in the inner pass, the expected t in the
outer pass), and each halo_in word is offered as soon as the one before
it has been taken, whether or not this cluster has sent its own word for
that request. halo_out_ready is held low twice in each hop pass: for 400
to 700 cycles from a point between words 600 and 1,200, and from 70 to
170 words before the end of the pass until 200 to 600 cycles after the
array has taken the last beat of the pass. The array's last beat is seen
at the link port, because link word ``b + 3`` can be taken only after
beat ``b`` has advanced. The inner pass has ended once the third link
word of the outer pass is taken, and the outer pass ends three beats
after its last link word, which carry only the mass hop of tile 7. The
run fails if halo_out sent a word during the hold or if halo_in was not
yet through the pass when it ended, since the array would then not have
finished first. Every halo_out word of both passes must then follow in
request order with its tag and data. The outer pass must wait for the
last inner halo_out word, so outer link word 3, which shows that the
outer pass's beat 0 has advanced, must be taken after it.

The reduction responder compares each red_sum with the case and answers
with the case's scalar after a delay. red_scalar_ready may be high only
between a red_sum handshake and the handshake of the scalar that it asks
for.

The register host holds a request until it samples reg_ack, and may
present the next request in the cycle after it. A configuration reset
ends its access, as it would end the host's own.

Port rules
~~~~~~~~~~

The testbench keeps a phase that says what the core should be doing, and
checks the valid and ready outputs at every clk edge:

========  ========================================================================
phase     rule
========  ========================================================================
reset     every valid and ready output low from the fifth clk edge after rst_n
          falls until it rises
release   halo_out_valid, red_sum_valid and red_scalar_ready low, and link_ready
          and halo_in_ready high within 8 clk cycles of rst_n rising
drain     link_ready and halo_in_ready high, the other three low, and every
          offered word taken
idle      all five low, so a link or halo word offered early waits
load      link_ready, halo_out_valid, red_sum_valid and red_scalar_ready low
store     link_ready, halo_in_ready, red_sum_valid and red_scalar_ready low
solve     halo_in_ready high whenever the offered hop word answers a request
          whose halo_out word was taken in an earlier cycle
========  ========================================================================

No valid or ready output may be unknown once the reset has acted, and a
valid output must hold its word until it is taken. reg_ack must last one
cycle, answer a request, stay low from the third cfg_clk edge after
either reset pin falls, and come within 64 cfg_clk cycles while rst_n is
high. The five and three edges allow for the synchronizer and the reset
register between a pin and the logic that it resets.

Feeder rule
~~~~~~~~~~~

In every solve whose link words are offered without gaps and whose
halo_out_ready stays high, the testbench replays the feeder rule of the
specification (*HISQ normal-operator cluster*, Feeder) on each hop pass
once the words of the pass are in, and compares the replay with the
handshakes. The handshakes stand for the steps of the feeder as follows:

- beat ``b`` advanced in cycle ``c`` when link word ``b + 3`` was taken
  in cycle ``c + 2``, because the skid buffer and the slot registers hold
  the next three words;
- halo_out read request ``k`` in cycle ``c`` when its word was taken in
  cycle ``c + 2``;
- the gather can take halo_in word ``k`` from the cycle after its
  handshake.

The replay serves the requests by the gather rule, with the bank of each
halo_out read busy in its cycle and the places of a tile given back by
each advance. It reports a fault when:

- a beat advances before its link word was taken or before its hop words
  can be at the tiles;
- a beat stalls although its link word and hop words are there;
- halo_out reads while HALO_DEPTH of its words are untaken by the gather;
- halo_out does not read its next word although fewer are untaken.

The specification leaves free how many cycles a pass takes to start, so
the replay starts its gather three cycles before the first advance, and
the last rule applies from request 64 of a pass on. The last
three beats of an outer pass are not checked, because the link words
that would show their advance belong to the next iteration, which the
link source holds back. The stalls and halo_ahead runs, whose
halo_out_ready is paced or held, are not replayed.

Throughput figure
~~~~~~~~~~~~~~~~~

``FIGURE iteration_cycles N`` counts the clk cycles from the first link
handshake of one iteration to that of the next, less the round trips
whose red_sum handshake falls between them, each from the red_sum
handshake to the red_scalar handshake. The cluster may take the first
words of a pass early, so a link source that runs ahead would have the
next iteration's first word taken at the end of the outer pass, and the
figure would leave out the vector passes. In the case runs the link
source therefore offers the first word of each iteration only once the
cluster has sent the first halo_out word of that iteration's inner pass,
so the handshake marks the start of every iteration alike. The workload
case has two iterations, which give one figure.

Runs
~~~~

==============================  ==================  ====================================================  ==========
run                             case                checks                                                review
==============================  ==================  ====================================================  ==========
``+test=workload``              workload            loads, a two-iteration solve at a loopback latency    R1, R3,
                                                    of 24, every red_sum, the five fields and STATUS bit  R4, C2
                                                    for bit, the throughput figure
``+test=light_mass``            light_mass          the same flow                                         R2, C5
``+test=point_source``          point_source        the same flow                                         R9, C1
``+test=extremes``              extremes            the same flow, with status bits 12 to 8 set           R7, R8, R9
``+test=wide_exponents``        wide_exponents      the same flow                                         R7
``+test=normalizer_corners``    normalizer_corners  the same flow, with status bits 12, 10, 9 and 8 set   R8
``+test=stalls``                extremes            gaps on link_valid and halo_in_valid, random          R4, R6
                                                    halo_out_ready and red_sum_ready, late and early
                                                    scalars, a delay for each loopback word, halo_out
                                                    held for 400 cycles while halo_in runs dry, the
                                                    first link word offered before SOLVE, register
                                                    writes during the solve
``+test=core_reset``            point_source        rst_n alone for 32 cycles in a load and in a solve,   R5, C4
                                                    the outputs in reset, the drain, an access in the
                                                    first cycle after, CORE_RESET, registers kept, rst_n
                                                    in each cycle of a STATUS read and of a RESUME, then
                                                    a bit-exact solve
``+test=cfg_reset``             light_mass          cfg_rst_n alone for 8 cycles in each cycle of a       R5, C3
                                                    COMMAND and of a STATUS access during a solve, after
                                                    one and after two MASS writes, an access in the
                                                    first cycle after, registers back to reset values, a
                                                    repeated SOLVE refused, the solve bit-exact; both
                                                    resets together in a load
``+test=registers``             workload            ID, reset values, read and write fields, address      R5
                                                    bits 1 and 0, unlisted addresses, back-to-back
                                                    accesses, STATUS_CLEAR, codes 4 to 7 and fields 5 to
                                                    7 refused, commands refused while a load runs, words
                                                    offered while idle
``+test=tag_error``             wide_exponents      a wrong tag in a load and in a hop pass sets          R4
                                                    TAG_ERROR, the next command clears it, and the word
                                                    is used as it is
``+test=halo_ahead``            wide_exponents      halo_in words offered before the matching halo_out    R4
                                                    words, halo_out held within each hop pass and across
                                                    the array's last beat of it; every halo_out word of
                                                    both passes in order, each red_sum, the five fields
                                                    and STATUS bit for bit
==============================  ==================  ====================================================  ==========

The sign-off allows a bench twelve runs, and no run was added for the
survivors of its mutant check, since none of them can be reached from
the ports (*Mutants*). Each of the twelve runs is also made with the
internal monitors bound (*Internal monitors*).

A run in Verilator is built and started with::

    verilator --binary --timing -j 4 -Wno-fatal --top-module hisq_cluster_tb \
        RTL_FILES $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        -f tb/models.f -f tb/run.f --Mdir build/tb/obj -o hisq_cluster_tb
    build/tb/obj/hisq_cluster_tb +test=stalls +period_ns=1.176

RTL_FILES stands for the files of ``designs/hisq_cluster.json``, and the
cell file gives the clock gates their model.

The same runs are also made in four-state simulation and from a random
two-state start of the design, whose commands stand in tools/ with those
of the other tools.

Internal monitors
~~~~~~~~~~~~~~~~~

The sign-off bench drives and reads the ports alone. Conditions that only
the inside of the design shows are watched by monitor modules that
``make bench-monitors`` binds into ``hisq_cluster_tb`` (``tb/monitors.f``,
``tb/hisq_monitor_binds.sv``) in a four-state run of each of the twelve
runs. A monitor reports a fault with ``$error``, which fails the run, and
prints its counts at the end, so that a run in which it saw nothing can
be told from one in which it did not run.

The outer-pass monitor reads beat_valid at the eight tile pins and
red_sum_valid. The first red_sum offer after tile beats is ``p . q``,
since the update pass sends no beats to the tiles. It counts the clk
edges from the last edge at which a tile took a beat to the first edge at
which red_sum_valid is high, fails any offer over 18 cycles
(*HISQ normal-operator cluster*, Outer-pass latency), and prints the
worst of each run. The target prints
``FIGURE outer_to_reduction_cycles N`` as the worst over all runs.
``make bench-monitors-fault`` binds the monitor with a limit of 15, and
the workload run must then fail.

The mutant monitors (``tb/hisq_mutant_monitors.sv``, with one
``tb/hisq_tile_monitor.sv`` for each tile) watch the conditions without
which the surviving mutants of the sign-off's draw change nothing at the
ports (see *Mutants*). Each prints one count line:

================  ==============================================  ================================
line              the run fails when                              over the twelve runs
================  ==============================================  ================================
``tile_reset``    a tile's reset ends less than 8 cycles after    280 tile resets, the shortest
                  beat_valid was last high at its pins, a tile    32 cycles (core_reset), each
                  reset of one cycle begins with a sum in the     ending at least 32 cycles after
                  renormalizer's search stage, or the first beat  the last beat; none begun with a
                  after a reset does not start a site             sum in the search stage
``renormalizer``  a hop sum or a vector sum has its leading bit   26,063 hop sums, highest bit 35
                  above bit 36                                    (normalizer_corners); 36,864
                                                                  vector sums, highest bit 30
``square_queue``  the square queue of the update pass holds two   12,288 words queued, never more
                  words                                           than one
``hop_pass``      outside a hop pass, the array's beat count is   231,160 cycles outside a hop
                  not at the length of its pass, or a neighbor    pass
                  request is offered to the gather or pending in
                  it
================  ==============================================  ================================

``make bench-monitors-fault`` also runs the workload nine times with one
value forced inside the design for one cycle
(``tests/cases/mutant_monitor_faults``: two words in the square queue, a
hop sum and a vector sum with a leading bit of 37 or 38, a beat at the
pins of tile 0 three cycles before its reset ends, a tile reset of one
cycle with a sum in the search stage, a first beat that does not start a
site, and a request, a pending entry or a beat count outside a hop
pass), and each run must fail with the report of the monitor that
watches that value.

Mutants
~~~~~~~

The mutant check of the sign-off, with its default draw, gives these
results with the twelve runs at commit 19878cb
(``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``,
the cluster with ``-j 4``). The same runs reach 99.3% of the lines and
98.8% of the branches at the cluster and all of both at the tile.

================  ===============  ===============  =======================
level             all mutants      control mutants  survivors
================  ===============  ===============  =======================
``hisq_cluster``  27 of 30 caught  19 of 20 caught  2, 4, 25 and 100
``hisq_tile``     30 of 30 caught  19 of 20 caught  92
================  ===============  ===============  =======================

The survivors below stand at the cluster and, with the same testbench,
at the tile. No input that the specification allows reaches the
condition that each of them needs before it changes a port, for the
reason given, and a mutant monitor (*Internal monitors*) fails any run
in which that condition arises. None arose in the twelve runs, so every
survivor stays listed. Mutant 8 survived until the feeder rule was
replayed.

======  ===================================================  ====================  ============================
number  mutant                                               monitor               result
======  ===================================================  ====================  ============================
8       ``hisq_gather``: ``tile_hot[2][2]`` stuck at 1 in    --                    caught by the feeder rule in
        the same-tile test of window entry 4 against                               the runs workload,
        entry 2                                                                    light_mass, point_source,
                                                                                   extremes, wide_exponents,
                                                                                   normalizer_corners,
                                                                                   core_reset, cfg_reset and
                                                                                   tag_error
2       ``hisq_vector_square_queue``: the term               ``square_queue``      survives, never reached
        ``count == 2`` of ``next_load`` stuck at 0
4       normalizer of tile 1: bit 22 of component 3          ``renormalizer``      survives, never reached
        inverted in ``sticky_next``
25      ``tile_rst[0]`` stuck at 0                           ``tile_reset``        survives, no effect after a
                                                                                   reset of the specified
                                                                                   length
100     ``hisq_sequencer``: ``hop_pass`` stuck at 1          ``hop_pass``          survives, no effect outside
                                                                                   a hop pass
92      normalizer of the tile: reset of ``word_valid``      ``tile_reset``        survives, no effect after a
(tile)  lost                                                                       reset of two cycles or more
======  ===================================================  ====================  ============================

Mutant 8 stops the gather at the fifth pending request when it belongs
to tile 2 and no earlier one does. The gather then takes some halo_in
words later than the rule allows, which holds halo_out back at its depth
limit and moves the halo_out words and the stalls of the pass by a few
cycles. The data and their order stay right, so only the feeder rule
sees it.

Mutant 2 alters the square queue only in a cycle in which the queue
holds two r' words, finishes one and receives another. The update pass
reads one site in the first cycle of every slot of six cycles and never
stalls: its operands come from the SRAMs alone, and it starts only
after halo_out has sent the last word of the outer pass and alpha has
been taken. Link words of the next iteration that arrive during the pass
only fill the skid buffer, and r' . r' is offered after the pass. The
queue receives one r' word a slot and issues its six squares in the two
cycles of the slot that the update products leave free on the three
lanes, so it never holds a second word. Gaps on link_valid and
halo_in_valid, and halo_out_ready or red_sum_ready held low, only move
the start of the pass. The ``square_queue`` monitor fails a run in which the queue
holds two words. It saw 12,288 words queued and never more than one.

Mutant 4 changes the sticky bit of one component only when the leading
bit of the hop sum is bit 38, the only case in which the sticky mask
takes bit 22. A hop sum is at most 51 terms of magnitude 2^31 or less,
which is below 2^37 (*HISQ normal-operator cluster*, Hop arithmetic), so
its leading bit is at most 36 and that bit of the mask is never set. The
``renormalizer`` monitor fails a run with a hop sum or a vector sum
whose leading bit is above 36. The highest was bit 35, in
normalizer_corners, whose corner search reaches the bound of the link
seeds that it tries.

Mutant 25 leaves tile 0 without a reset, which clears the eight valid
flags of its pipeline and its running exponent. The top registers
beat_valid with the same reset that it passes to the tiles, so beat_valid
is low from the first cycle of a tile's reset, and the reset lasts as
long as the core reset, at least 32 clk cycles (*HISQ normal-operator
cluster*, Resets). The valid flags have therefore emptied long before the
reset ends, as they would with the reset. The running exponent is loaded at the first
beat of every site, and the first beat after a reset starts a site. A
result that leaves the tile during the reset is dropped by the top,
which is in reset itself. The ``tile_reset`` monitor fails a run in
which a tile's reset ends less than 8 cycles after its last beat, or the
first beat after it does not start a site. The core_reset run holds
rst_n low for exactly 32 cycles in a load, in a solve and in each cycle
of a STATUS read and of a RESUME, and every tile reset of the twelve
runs ended at least 32 cycles after the tile's last beat.

Mutant 92 leaves word_valid of the tile's normalizer without its reset,
so that it follows search_valid in every cycle. search_valid is reset,
so word_valid is low from the second cycle of a reset on, as it is with
the reset. Its value in the first cycle reaches result_valid, which the
same reset holds low in the second cycle, and the result register,
which the top reads only under result_valid. Only a tile reset of one
cycle that begins with a sum in the search stage would show it, and a
tile reset lasts as long as the core reset. The ``tile_reset`` monitor
fails such a reset. The shortest tile reset of the runs was 32 cycles.

Mutant 100 keeps the gather, its request list and the array's beat
enable on outside the hop passes. halo_out no longer depends on
``hop_pass``, because it reads until every word of the pass is sent.
Outside a hop pass the units that remain have no work: after a reset and
after each pass the beat count equals the pass length, so the array does
not advance, the request list has given out every request of the pass,
and the gather has served them all. A load, a store, a command after a
core reset and the start of the next pass change none of this, since
the next pass sets its length and its request list in the cycle before
``hop_pass`` rises. The ``hop_pass`` monitor fails a run in which,
outside a hop pass, the beat count is not at the pass length or a
request is offered to the gather or pending in it. It watched 231,160
such cycles.

Before the design went on sending after the array's last beat, mutant
100 sent some of the words that the design itself dropped when halo_out
was held across the end of a pass. The halo_ahead run shows that case.
On the sequencer without the wait for halo_out it fails at the end of
the inner pass, where the start of the outer pass withdraws a halo_out
word that was offered and not yet taken, and the outer pass's words then
follow in place of inner words 5,031 to 5,119.

Release 1.1: the iteration limit
--------------------------------

Release 1.1 adds COMMAND operation LIMIT (*HISQ cluster interface*,
Iteration limit). The released bench, model and cases stay as they are;
``eco/iteration_limit/tb.patch`` and ``eco/iteration_limit/model.patch``
change copies of them, which ``make eco-sources`` writes under
``build/eco/iteration_limit/src/``. Both patches were written from the
changed specification and interface, apart from the RTL patch. The
model gains the LIMIT operation, the iteration count that a running
solve holds, and the fields after fewer iterations than a case's count
(``expect_*`` files of ``tests/cases/iteration_limit``, which
``make eco-cases-check`` compares with the patched generator), and unit
tests of the register port and of the chip-wide sequence of the
interface's host rule (``make eco-model-test``).

The bench places each LIMIT by the clk cycle in which the core takes it,
counted from the last cycle of an iteration. It reaches nothing inside
the design for that: it holds an iteration's beta and answers it so that
the iteration ends where the run needs it, with the latencies of the
register port and of the sequencer that the plan gives (the request's
crossing, the core's decision and the direction pass after beta). The
twelve release runs pass unchanged on the patched RTL, and eight runs are
added:

==========================  =======================================================  ==========
run                         checks                                                   review
==========================  =======================================================  ==========
``+test=limit_lower``       a LIMIT to 1 during iteration 1 of a solve of 3: the     L4
                            solve ends after one iteration, x, r, p, q and t equal
                            the model's after one iteration, DONE and BUSY as
                            specified; MASS and DOT_POINT written during the solve
                            do not reach it, and the status bits stay
``+test=limit_at_done``     a LIMIT to 0 in iteration 2 (DONE 1): the iteration in   L4
                            progress is the last
``+test=limit_raise``       a solve of 1 raised to 2 by a LIMIT to the DONE read     L4
                            plus 2
``+test=limit_refused``     LIMIT refused in the drain, while idle, during a load    L4
                            and during a store, and after a SOLVE of ITERATIONS 0:
                            REFUSED set and nothing else changed
``+test=limit_timing``      a LIMIT taken two cycles and one cycle before an         L4
                            iteration's last cycle, in that cycle and in the cycle
                            after the solve's end: the first extends the solve, the
                            second acts on the iteration after, the third is
                            accepted without effect, the fourth is refused
``+test=limit_twice``       two LIMITs in one iteration (the later decides), and a   L4
                            second one taken one cycle before the iteration's end
                            (it does not act on that iteration)
``+test=limit_resets``      a core reset at each cfg_clk edge of a LIMIT's access,   L1, L2
                            a configuration reset at each edge of one, a
                            configuration reset between the ITERATIONS write and
                            the LIMIT, and a request held through the reset, which
                            the port takes again and refuses
``+test=limit_last_sum``    a LIMIT to 1 two cycles before iteration 1 ends, with    L4
                            a link source and loopback that would serve a second
                            iteration: the reduction agent fails the run if
                            red_sum is offered after the last iteration
==========================  =======================================================  ==========

Each of these runs fails on release 1.0's RTL except ``limit_refused``,
whose every LIMIT release 1.0 refuses too. The sign-off allows a bench
twelve runs, so the ECO's sign-off configuration names the twelve release
runs as its bench and the eight LIMIT runs as a second bench
(``[[extra_bench]]``), which the sign-off runs and which counts for
coverage and mutants, but not at a release. ``make eco-bench-limit`` runs the eight
in four-state simulation, in CI and among the release checks.

The patched bench also has a limit monitor (``tb/hisq_limit_monitor.sv``
of the patched copy). At the end of every iteration it compares the
iteration's end with the count that the core held two cycles before its
last cycle, fails the run if BUSY does not fall after the solve's last
iteration or falls before it, and reports every load of the count while
busy with its distance to the next iteration's end. The mutant monitors
gain an ``inactive_tile`` line for mutant 27 (below). ``make
eco-bench-monitors`` binds the monitors into the twenty runs in
four-state simulation and requires every count line, and ``make
eco-bench-monitors-fault`` runs the workload with BUSY forced high for
one cycle after its last iteration, and with one tile's column forced to
1 for one array advance outside its sites
(``tests/cases/iteration_limit_monitor_faults``); each must fail with its
monitor's report. In ``make eco-bench-monitors`` at commit 7a4d38b
(development build), every run passed
and printed every count; the limit monitor placed the loads of the
count in limit_timing at two cycles, one cycle and zero cycles before
an iteration's last cycle, as the run intends, and the one in
limit_twice at one cycle before, and no release run loaded the count.
Both fault runs failed with their monitor's report.

Mutants and coverage of the patched cluster, by the ECO's sign-off
configuration with ``--only lock,design,bench,coverage,mutants`` on the
development build before the LIMIT runs became a second bench (all
twenty runs then stood in the bench): 26 of 30 mutants and 19 of 20
control mutants caught, 99.3% of the lines and 99.0% of the branches.
The bars are release 1.0's (85% and 70% of the mutants, 90% of lines and
branches). Survivors 2, 4 and 25 are those of release 1.0 (*Mutants*);
control survivor 101 is release 1.0's mutant 100 (``hop_pass`` stuck at
1), renumbered by the patch. Each caught mutant was first caught by one
of the twelve release runs (light_mass, registers, normalizer_corners or
wide_exponents), so the count does not rest on the LIMIT runs. Mutant 27 is new to the draw: ``active[6]``
of the sequencer stuck at 1 as the condition of a tile's column step.
A tile that is not active holds column 0 in every array advance, before
its offset and after its last site, so the step changes nothing that the
ports show; the ``inactive_tile`` line fails a run in which a tile that
is not active is at another column in an advance. It survives, listed.

Release 1.2: register accesses across a core reset and the range of N
---------------------------------------------------------------------

Release 1.2 mends two faults of release 1.1's RTL, each with a test that
fails on release 1.1 and passes on release 1.2. The tests are a patch of
the bench (``eco/corrections/tb.patch``), applied after release 1.1's.
The twelve release runs and the eight LIMIT runs are unchanged, apart
from three figure lines that the workload prints.

=============================  =====================================================  ==========================
run                            checks                                                 release 1.1's RTL
=============================  =====================================================  ==========================
``+test=core_reset_access``    rst_n falls at a quarter and at three quarters of      STATUS reads 0x00000002
                               each cfg_clk cycle of an access, counted from the      after a STATUS_CLEAR of
                               edge that raises reg_req, and stays low 32 clk         CORE_RESET with rst_n
                               cycles: cycles 0 to 3 of a STATUS_CLEAR of             falling in cycle 0
                               CORE_RESET, a MASS write and an ITERATIONS write,
                               cycles 0 to 9 of a STATUS read and a RESUME. Each
                               access is
                               acknowledged exactly once after the reset, STATUS
                               then reads 0x8002, written registers hold their
                               value, and a RESUME acknowledged after the reset
                               leaves 0x8000
workload at N = 2 to 6         the workload with ``VECTOR_MULTIPLIERS`` of 2, 3, 4,   at N = 2 the vector unit's
                               5 and 6: every store matches the case, and the run     ``slot_free`` assertion
                               prints the update and direction pass lengths and the   fails at the first update
                               iteration's cycles                                     capture
=============================  =====================================================  ==========================

The bench gains a parameter ``VECTOR_MULTIPLIERS`` (default 3), which it
passes to the design only with the macro ``SET_VECTOR_MULTIPLIERS``
defined, since a netlist has no parameter. It fails the 21,500-cycle
goal at N of 4 or more, leaves it to the sign-off's goal at N = 3 and
only prints it at N = 2. The update pass is counted from alpha's
red_scalar handshake to the red_sum handshake of ``r' . r'``, and the
direction pass from beta's handshake to the next iteration's first
halo_out handshake.

``make eco-bench-reset-access`` runs the first in four-state simulation,
and release 1.2's sign-off configuration names it as a third bench
(``[[extra_bench]]``), which counts for coverage and mutants. ``make
eco-bench-multipliers`` runs the second at each N. Both are in CI and in
release 1.2's release checks; ``make eco-bench-monitors`` binds the
monitors into the reset-access run as well.

The reset-access run checks the count of a STATUS_CLEAR's effect
through CORE_RESET; a MASS or ITERATIONS write taken twice with the same
value cannot be seen at the ports, so those are checked by value and by
a single acknowledge. Of the commands only RESUME is swept; LOAD, STORE
and SOLVE meeting a core reset are not, and LIMIT is covered by
``limit_resets``. The fall is placed away from the clock edges, so no
metastable sample is modelled. The LIMIT runs place their LIMITs for
N = 3 and are not run at other N.
