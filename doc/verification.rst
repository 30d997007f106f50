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
transitions. Under the specification's rule:

==================  ============  ============  ================
lattice             inner stalls  outer stalls  iteration cycles
==================  ============  ============  ================
interior only       1,008         2             22,162
L = 0               1,660         1,319         24,131
L = 8               1,958         1,323         24,433
L = 16              1,709         1,325         24,186
L = 24              1,723         1,253         24,128
L = 32              1,803         1,365         24,320
L = 48              2,590         2,149         25,891
==================  ============  ============  ================

On the real lattice most stalls wait for a halo word. halo_out reads
one word a cycle, in request order, and only from a bank that the
gather leaves free. At L = 24 its bank is taken in about a third of the
cycles, so it delivers well under the 0.83 words a beat that the pass
needs and falls behind for the whole pass, at any latency. On the
interior-only lattice the inner-pass stalls come from the gather
stopping at the first bank conflict: the bank function puts 7 of a
site's 16 neighbors on each of two banks.

Cases
-----

Every case loads x, r and p, runs a solve and stores the five fields.
The 4m^2 column gives the value of MASS, which config.hex holds as a
scalar, and the latency column the halo latency of the loopback.

================  ====  ===========  =========  ==========  ========  ======  ======================================================
case              mode  4m^2         DOT_POINT  iterations  latency   status  covers
================  ====  ===========  =========  ==========  ========  ======  ======================================================
workload          0     50           32         2           24        0x0000  random links and fields (exponents -3 to 3), \|r\|^2
                                                                              falling to 0.50 and then 0.18 of its start, and
                                                                              the throughput figure
light_mass        0     1.6e-5       255        1           16        0x0000  am = 0.002, with p exponents of -122 to -118, so the
                                                                              mass hop's operand exponent is -138 to -134, and
                                                                              DOT_POINT at its top
point_source      0     50           100        1           8         0x0000  r = p = one site (6, 1, 7, 0) at exponent -40 and x
                                                                              zero, so t is the zero word on 1,010 of 1,024 sites,
                                                                              and the source crosses the faces in halo words
extremes          1     50           32         1           32        0x1f00  p of 32,767 at exponent 127 on one site and 1 at -128
                                                                              on another (hop overflow and underflow), a site whose
                                                                              inner sums round with a carry, x chosen to overflow,
                                                                              carry and flush in the update, saturated dot sums
wide_exponents    1     0 (E 100)    0          1           48        0x0000  exponents -40 to 20 with 10% zero words, so alignment
                                                                              shifts of every size, -2.0 on 12,046 conjugated beats
                                                                              of the inner pass, a zero mass mantissa with exponent
                                                                              100, and DOT_POINT 0
================  ====  ===========  =========  ==========  ========  ======  ======================================================

In ``light_mass`` the mass term is about 2^-23 of the diagonal of
``-D_eo D_oe`` for links from the hash, so it changes 5 of the 6,144
components of q and the low bits of ``p . q``. A wrong mass path still
shows there. In ``extremes`` the probe sites differ in at least three
coordinates, so no hop sum sees two of them, and the only large term of
``p . q`` is the one at the overflowing site.
