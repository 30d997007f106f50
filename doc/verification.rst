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
