HISQ normal-operator cluster
============================

The cluster applies the even-odd preconditioned staggered operator with
fat and long (HISQ) links and runs the vector algebra of one
conjugate-gradient (CG) solver on a local lattice of 2,048 sites. A chip
carries 16 clusters. The cluster is built as eight identical hop tiles
(``hisq_tile``) under one top (``hisq_cluster``) with 20 single-port
SRAMs, on ASAP7 at 850 MHz.

This document is the specification. The ports, the link-stream layout,
the halo words and the registers are specified in *HISQ cluster
interface*. Integration is described in *HISQ cluster integration notes*.

Lattice and fields
------------------

The lattice is 8 x 8 x 8 x 4 sites in (x, y, z, t), x fastest. The site
index is ``s = x + 8y + 64z + 512t``. A site is even when
``x + y + z + t`` is even. Each parity has 1,024 sites, and the word
index of a site within its parity is ``w = s >> 1``, so
``w = (x >> 1) + 4y + 32z + 256t``.

Five fields are held, one 104-bit word per site:

======  ===========  ==================================
field   sites        use
======  ===========  ==================================
x       even         solution
r       even         residual
p       even         search direction
q       even         operator applied to p
t       odd          intermediate field of the hop passes
======  ===========  ==================================

Each field has four banks of 256 words (``fakeram_256x128`` behind
``sram_256x128``). The bank and the address of word ``w`` are::

    bank    = ((x >> 1) + y + z + t) mod 4
    address = 64t + 8z + y

Word ``w`` is found again from bank and address because ``x >> 1`` is
``(bank - y - z - t) mod 4``. Sequential word indices rotate through all
four banks, and the 16 neighbors of one site spread over all four.
Bits 104 to 127 of an SRAM word are written as zero and never read.

Number formats
--------------

All arithmetic is integer and every step is specified to the bit, so the
reference model and the RTL agree exactly.

Vector word
   Six 16-bit two's-complement mantissas and one 8-bit two's-complement
   exponent ``e`` shared by the site. Component ``c`` (0 to 5) has the
   value ``m[c] * 2^e``. Components are the real and imaginary parts of
   the three colors: ``c = 2 * color + part`` with part 0 real. In a word,
   mantissa ``c`` is in bits ``16c + 15`` to ``16c`` and the exponent in
   bits 103 to 96.

Zero word
   A word whose six mantissas are zero carries exponent -128. Every
   result that is zero is written this way, and loaded fields must follow
   the same rule. A nonzero word may also carry exponent -128; the
   mantissas tell the two apart.

Link entry
   A complex Q2.14 number, two 16-bit two's-complement integers with the
   value ``u * 2^-14``, range -2.0 to just under 2.0.

Scalar
   A 16-bit two's-complement mantissa ``M`` and an 8-bit
   two's-complement exponent ``E`` (24 bits, mantissa in bits 15 to 0),
   with the value ``M * 2^(E - 14)``. The mass term 4m^2, alpha and beta
   use it.

Hop sum
   A 40-bit two's-complement accumulator ``A`` with a running exponent
   ``R`` (nine bits, signed), value ``A * 2^(R - 14)``.

Dot sum
   A 96-bit two's-complement accumulator ``D`` with the value
   ``D * 2^-F``, where ``F`` (0 to 255) is the chip-wide binary point set
   in the register DOT_POINT.

Operand exponents
~~~~~~~~~~~~~~~~~

Wherever a product or a word enters an aligned sum, it carries a nine-bit
signed operand exponent. For a neighbor word it is the word's exponent,
sign-extended. For the mass hop it is ``e(p) + E(mass)``, which lies in
-256 to 254 and always fits. An operand whose word has six zero
mantissas, or whose scalar mantissa is zero, gets the operand exponent
-256 instead, so that a zero operand never raises the running exponent.

Alignment
~~~~~~~~~

Within one sum, the running exponent is the largest operand exponent
seen so far. A term whose operand exponent ``e`` is below ``R`` is
shifted right arithmetically by ``R - e`` before it is added. When an
operand raises ``R`` to ``e``, the accumulator is first shifted right
arithmetically by ``e - R``. Arithmetic shifts round toward minus
infinity: the dropped bits are discarded, so a small negative term
becomes -1 and never 0. Shift counts of 40 or more give 0 or -1.

Renormalization
~~~~~~~~~~~~~~~

A sum of six accumulators ``A[0..5]`` with running exponent ``R`` is
turned into a vector word as follows.

1. If all six are zero, the result is the zero word, with no status.
2. For each component, ``n[c]`` is the index of the highest bit of
   ``A[c]`` (of ``~A[c]`` when negative), or -1 where there is none. Let
   ``n`` be the largest ``n[c]``.
3. The right shift is ``k = n - 14``. If ``k <= 0`` the mantissas are
   ``A[c] << -k``, exactly.
4. If ``k > 0`` each ``A[c]`` is divided by ``2^k`` and rounded to the
   nearest integer, ties to even. If any rounded mantissa exceeds 32,767
   (only positive values can), ``k`` is increased by one and all six are
   rounded again from ``A``. The second rounding always fits.
5. The exponent is ``e = R - 14 + k``.
6. If ``e > 127`` the word saturates: mantissas that rounded positive
   become 32,767, those that rounded negative -32,768, those that rounded
   to zero stay zero, the exponent is 127, and the overflow status is
   set.
7. If ``e < -128`` the word is flushed to the zero word and the underflow
   status is set.

For example, with ``A = 65,535`` and ``R = 14``, ``n = 15`` and ``k = 1``
gives 32,767.5, which rounds to 32,768 and does not fit, so ``k = 2``
gives 16,384 with ``e = 2``.

Hop arithmetic
~~~~~~~~~~~~~~

In one beat a tile multiplies link column ``j`` (entries ``U[i][j]`` for
rows ``i`` = 0 to 2) by neighbor component ``v[j]``. For each row the
real and imaginary parts are::

    plain:      re = Ur*vr - Ui*vi     im = Ur*vi + Ui*vr
    conjugated: re = Ur*vr + Ui*vi     im = Ur*vi - Ui*vr

Each product is a full 32-bit product of two 16-bit integers, and the
sums are kept to 33 bits, so an entry of -2.0 (0x8000) is exact in both
forms. Where the hop is negated, the 33-bit sum is negated (34 bits).
The term enters the hop sum of row ``i`` with the hop's operand exponent.

A forward hop in direction mu uses the link ``U_mu(s)`` plainly. A
backward hop uses ``U_mu(s - mu)^+``: the link stream carries row ``j``
of ``U_mu(s - mu)`` as column ``j``, and the tile conjugates it and
negates the product. The outer pass negates every link hop once more
(its pass-level sign), and its mass hop is neither conjugated nor
negated:

=====  ========  =========  ======
pass   hop       conjugate  negate
=====  ========  =========  ======
inner  forward   no         no
inner  backward  yes        yes
outer  forward   no         yes
outer  backward  yes        no
outer  mass      no         no
=====  ========  =========  ======

The inner pass thus computes ``t = D p`` on odd sites and the outer pass
``q = 4m^2 p - D t`` on even sites, where
``D p(s) = sum over mu of U_mu(s) p(s + mu) - U_mu(s - mu)^+ p(s - mu)``
for the fat links (distance 1) and the same with the long links at
distance 3. Staggered phases and the factor of one half are folded into
the links by the memory fabric. D is anti-Hermitian, so
``q = 4m^2 p - D_eo D_oe p`` is positive definite.

The largest hop sum is 51 terms of at most ``2^31``, which is below
``2^37``, so the 40-bit accumulator never overflows.

Vector arithmetic
~~~~~~~~~~~~~~~~~

The vector unit forms each new component from two terms with the same
alignment and renormalization as a hop. A vector operand ``m * 2^e``
enters as the term ``m << 14`` with operand exponent ``e``. A product of
a scalar ``M * 2^(E - 14)`` and a mantissa ``m * 2^e`` enters as the
32-bit product ``M * m`` with operand exponent ``E + e``.

==========  =========================  ==============================
pass        result                     terms
==========  =========================  ==============================
update      x' = x + alpha p           ``x << 14``, ``alpha * p``
update      r' = r - alpha q           ``r << 14``, ``-(alpha * q)``
direction   p' = r + beta p            ``r << 14``, ``beta * p``
==========  =========================  ==============================

The running exponent of each site is the larger operand exponent of its
two terms (zero operands count as -256); the smaller term is shifted
right. Vector results set the vector overflow and underflow status bits.

Dot products
~~~~~~~~~~~~

The dot products are ``p . q`` in the outer pass and ``r' . r'`` in the
update pass, each the sum over sites and components of ``a[c] * b[c]``.
A product ``P`` (32 bits) of mantissas with exponents ``ea`` and ``eb``
is shifted by ``s = ea + eb + F``: left by ``s`` when ``s >= 0``, else
right arithmetically by ``-s``. If the shifted term does not fit in 96
bits it is saturated to the 96-bit limit of its sign. The six terms of a
site are added exactly, and the site's total is added to the running
sum, which saturates at the 96-bit limits. Sites are added in word
order, which is also the order of the outer pass's results. Either
saturation sets the dot saturation status. Without saturation the sum
does not depend on the order of the terms, so the chip-wide sum of 16
clusters does not either.

Iteration and passes
--------------------

A solve runs ITERATIONS CG iterations on fields x, r and p that were
loaded beforehand (r and p hold ``b - A x``). An iteration is four
passes; the array advances one beat per cycle unless it stalls.

=========  ==================================  ==========  ======  ===========================
pass       work                                reads       writes  beats
=========  ==================================  ==========  ======  ===========================
inner hop  t = D p on odd sites                p, halo     t       128 x 48 + 43
outer hop  q = 4m^2 p - D t on even sites      t, p, halo  q       128 x 51 + 45
update     x' = x + alpha p, r' = r - alpha q  x, p, r, q  x, r    1,024 x ceil(18 / N)
direction  p' = r + beta p                     r, p        p       1,024 x max(2, ceil(6 / N))
=========  ==================================  ==========  ======  ===========================

After the outer pass the cluster sends its partial ``p . q`` on the
reduction port and waits for alpha; after the update pass it sends
``r' . r'`` and waits for beta. With N = 3 the four passes take 20,952
beats. The pass transitions, the halo start of each hop pass and stalls
must fit in the remaining 548 cycles of the 21,500-cycle goal.

A vector pass gives each site a slot of whole cycles, which holds the
site's read and a later write (*Sequencer*), so the slots of the two
vector passes take ``1,024 x (ceil(18 / N) + max(2, ceil(6 / N)))``
cycles. The vector passes meet the required 24,576 / N cycles at N = 2
and 3 only, and take longer at N = 4 to 6, where the requirement is
missed:

===  ===========  ==============  ===============  ===============
N    update slot  direction slot  designed cycles  required cycles
===  ===========  ==============  ===============  ===============
2    9            3               12,288           12,288
3    6            2               8,192            8,192
4    5            2               7,168            6,144
5    4            2               6,144            4,915.2
6    3            2               5,120            4,096
===  ===========  ==============  ===============  ===============

Hop order
~~~~~~~~~

A site's hops are taken in this order (hop 16 only in the outer pass):

======  =========  ========  =========
hop     direction  distance  link
======  =========  ========  =========
0, 1    +x, -x     1         fat
2, 3    +y, -y     1         fat
4, 5    +z, -z     1         fat
6, 7    +t, -t     1         fat
8, 9    +x, -x     3         long
10, 11  +y, -y     3         long
12, 13  +z, -z     3         long
14, 15  +t, -t     3         long
16      mass       0         none
======  =========  ========  =========

Hop ``h`` has direction ``mu = (h >> 1) mod 4``, is backward when ``h``
is odd, and has distance 3 when ``h >= 8``. Each hop is three beats, one
a link column ``j`` = 0, 1, 2.

Site order and stagger
~~~~~~~~~~~~~~~~~~~~~~

Tile ``k`` (0 to 7) takes the sites with word index ``w = 8n + k`` for
``n`` = 0 to 127, in that order. In a hop pass its beat ``j`` of hop
``h`` of site ``n`` is array beat::

    b = off[k] + L * n + 3h + j

with ``L`` = 48 in the inner pass and 51 in the outer pass, and the
offsets:

=====  ==  ==  ==  ==  ==  ==  ==  ==
pass   0   1   2   3   4   5   6   7
=====  ==  ==  ==  ==  ==  ==  ==  ==
inner  0   7   14  18  25  32  36  43
outer  0   7   14  19  25  32  38  45
=====  ==  ==  ==  ==  ==  ==  ==  ==

Hop starts then fall on the three beats of a hop as 3, 3 and 2 tiles
(inner) and 2, 3 and 3 (outer), so the neighbor reads of one beat are at
most three. A pass has ``128 L + off[7]`` array beats. Beats of a tile
before its offset or after its last site, and the three beats of each
mass hop, are idle in that tile's link slot.

Neighbor requests
~~~~~~~~~~~~~~~~~

Each hop needs one neighbor word, a request. The requests of a pass are
ordered by the array beat at which their hop starts, then by tile. A
request's neighbor is the site at distance 1 or 3 along the hop's
direction. Where that site lies outside the lattice the request is
off-node: its word comes from the neighbor cluster over halo_in. The
mass hop's request is the site's own p word.

Off-node requests are numbered from 0 in request order within each pass
(5,120 per hop pass). For each of them the cluster sends on halo_out its
own word at the wrapped site (the coordinate modulo the lattice extent),
which by translation symmetry is the word that its neighbor across the
opposite face needs for the same request. The chip's halo network
delivers the words to halo_in in request order. halo_out runs at most
HALO_DEPTH (32) requests ahead of the array's consumption and is never
held by an array stall, so a ring of clusters cannot deadlock. A site
repeated by the short t extent is sent again for each request.

The throughput goal holds for a halo round trip of up to 24 cycles,
counted from the halo_out handshake of a word to its halo_in handshake
at the receiving cluster. The workload test runs its loopback at that
latency.

Stalls
~~~~~~

The array stalls (no tile receives a beat, and the array beat does not
advance) when the next link word has not arrived, or when a tile whose
hop starts in this beat does not hold that hop's neighbor word. A stall
never loses data. The reference model counts the stall beats of each
pass under the feeder rule below: about 140 an iteration at a halo round
trip of 24 cycles, none on the lattice's interior, for an estimated
21,290 cycles an iteration.

Tile
----

A tile takes one beat per cycle while ``beat_valid`` is high and
accumulates a site's hops back to back. It has no backpressure and holds
no SRAM. Every tile input and output is registered at the tile's edge.

==========  ====================================================================
stage       content
==========  ====================================================================
input       beat registers at the pins: column, component, exponent, controls
multiply    12 signed 16 x 16 multipliers, two cycles
align       conjugate select and sums, negation, right shift by ``R - e``
accumulate  six 40-bit accumulators and ``R``, closed in one cycle
normalize   leading-one search, shift, rounding, exponent, saturation (2 cycles)
output      registered site word, status and ``result_valid``
==========  ====================================================================

The running exponent is updated on the first beat of each hop, one stage
ahead of the accumulators, and the accumulator shift for a larger
exponent is computed there, so the accumulate stage holds only a shift
and an add. On the first beat of a site the accumulators are loaded with
the term instead of adding it, and ``R`` is set to the hop's operand
exponent; a site's first beat always starts a hop. The operand exponent
is the same on the three beats of a hop. The last beat of a site hands the six sums
and ``R`` to the normalize stage.

From the cycle in which the last beat of a site is at the tile's pins to
the cycle in which its result is at the tile's pins is 8 cycles.

Top
---

=============  ======================  =====================================================
unit           module                  job
=============  ======================  =====================================================
feeder         ``hisq_feeder``         link skid buffer, per-tile link slots, neighbor gather,
                                       neighbor buffers, halo_in FIFO, halo_out reads, beat issue
sequencer      ``hisq_sequencer``      lattice order, stagger, request order, pass and iteration
                                       control, field load and store
vector unit    ``hisq_vector_unit``    N multipliers, update and direction arithmetic, dot sum,
                                       reduction port
register port  ``hisq_register_port``  register access on cfg_clk, command and status crossings
=============  ======================  =====================================================

Feeder
~~~~~~

The link skid buffer holds two 768-bit words at the south edge. Each
array beat takes one word; slot ``k`` (bits ``96k + 95`` to ``96k``)
goes to tile ``k`` through a 96-bit slot register beside the tile.

Each tile has a hop register, which holds the word of its current hop
and gives one component a beat, and a neighbor buffer of two places for
the words of its next hops. A request takes a place in its tile's buffer
when it is served, and gives it back when its word moves into the hop
register at the first beat of its hop.

In each cycle halo_out chooses first. It reads the word of its next
off-node request, in request order, when fewer than HALO_DEPTH of its
words were still untaken by the gather at the end of the previous cycle
and its output register is free; the count of untaken words is signed,
so halo_out goes on reading when a neighbor cluster runs ahead; the bank that it reads is busy for the
gather in that cycle. The gather then looks at the first eight pending
requests in request order. It serves each request whose tile has a free
place and receives no other word in the cycle, and whose bank is not yet
read in the cycle. An off-node request is served only if its halo_in
word has arrived and it is at most the second halo_in word taken in the
cycle. A request that fails only because its bank is read is passed
over, and the gather goes on with the next one. The gather stops at the
first request that fails for any other reason, at a request of a tile
whose earlier request it passed over in the cycle, after the eighth
pending request, or when four requests are served. Each tile's requests
and the off-node requests are therefore served in request order, and
halo_in words leave the FIFO in order.

A request served in cycle ``c`` is read by the SRAM at the end of ``c`` (or leaves the
halo_in FIFO), is registered on the logic strip at the end of ``c + 1``
and in a pipeline register toward the tiles at the end of ``c + 2``, so
that the array can start its hop in cycle ``c + 3``. The tiles receive
each beat one cycle after the array's decision. With no stall, a request
can thus be served in any of the four cycles from the start of the hop
two before its own to three cycles before its own. A halo_in word can be
taken by the gather from the cycle after its handshake.

The array advances in a cycle when the skid buffer holds the next link
word and every tile whose hop starts at this beat holds that hop's word;
otherwise the whole array stalls for the cycle.

A halo_out word read in cycle ``c`` is offered on halo_out in cycle
``c + 2`` when the port register is free. With link_valid held high, the
link word that beat ``b + 3`` will use is taken in the second cycle after
beat ``b`` advances, so the skid buffer never holds the array back while
the fabric keeps up. How many cycles the gather and halo_out take to
make their first choice after a pass starts is left free.

An off-node request takes the head of the halo_in FIFO and checks its
tag; a mismatch sets the sticky halo tag error and the word is used as
it is. The halo_in FIFO holds HALO_DEPTH (32) words. In the outer pass
the mass hop's request reads the site's own p word from the p banks; the
same word is pushed into the vector unit's p FIFO for ``p . q``.

Sequencer
~~~~~~~~~

The sequencer runs the commands of the register port. A solve runs the
four passes of each iteration in turn. A hop pass starts once every
write of the pass before it has reached its SRAM. A hop pass ends when
the array has taken its last beat and halo_out has sent all 5,120 words
of the pass. halo_out goes on reading after the array's last beat until
then, because the neighbor across the face waits for every word. This
matters only when halo_out is held back while the neighbors run ahead. Between passes the
sequencer waits for the reduction handshakes. A load writes the 1,024
words that arrive on halo_in into the chosen field in word order; a
store reads the chosen field in word order and sends it on halo_out.

A solve ends at the end of the first iteration after which DONE,
counting that iteration, is at least the core's copy of ITERATIONS.
The comparison ``iteration + 1 >= count`` is made in 17 bits a cycle
ahead and registered, so an iteration's end is decided with the count
taken by the end of the cycle two cycles before its last cycle. Release 1.0 compared for
equality, which gives the same end for every count copied at the start
of a solve. From release 1.1 the count may change while the solve runs
(LIMIT, *HISQ cluster interface*, Iteration limit), and the comparison
ends the solve at the end of the iteration in progress when the new
count is at or below DONE.

In the vector passes, word ``w`` of every operand is read in one cycle
and written back a fixed number of cycles later. Reads take the first
cycle of each site's slot of ``ceil(18 / N)`` (update) or
``max(2, ceil(6 / N))`` (direction) cycles and writes a later cycle of a slot, so that a read
and a write never meet on one bank.

Vector unit
~~~~~~~~~~~

``VECTOR_MULTIPLIERS`` (N, 2 to 6) signed 16 x 16 multipliers serve all
products of the vector passes and of ``p . q``. The two terms of each
component are aligned and summed in 40 bits and renormalized by the same
rules as a tile. The 96-bit dot sum closes in one cycle. In the outer
pass, the p word of each site is read for its mass hop and held in a
FIFO of eight words beside the vector unit until the site's q arrives;
both feed ``p . q``. A dot sum is cleared at the start of the pass that
makes it and sent on red_sum once the pass's last site is summed,
without waiting for halo_out.

Outer-pass latency
~~~~~~~~~~~~~~~~~~

From the cycle in which the last tile takes its last outer-pass beat to
red_sum_valid with the complete ``p . q`` is at most 18 cycles:

===============================================  ======
segment                                          cycles
===============================================  ======
tile, pin to pin                                 8
result register and transfer to the vector unit  2
products of the last site (6 at N = 3), shift    3
dot add and red_sum register                     2
margin                                           3
===============================================  ======

Register port
~~~~~~~~~~~~~

The configuration registers live on cfg_clk and survive a core reset.
Commands and status reads cross to the core by a four-phase handshake: a
request level with its data held stable, synchronized into clk, and an
acknowledge level with its response held stable, synchronized back. The
core takes a copy of MASS, DOT_POINT and ITERATIONS when it accepts a
command and keeps it until the next accepted command; while the request
is high the host can write no register, so the copy is stable. A command
that arrives while the core is busy is refused and sets a sticky status
bit, so commands are idempotent. From release 1.1 LIMIT is the
exception: it is accepted while a SOLVE runs and replaces only the
iteration count, and a repeated LIMIT with the same count is idempotent
because its count is the same.

From release 1.1 the core also accepts LIMIT, and only while a SOLVE
runs: while the core is busy and its copy of the operation is SOLVE.
LIMIT loads the copy of ITERATIONS alone, under a clock gate of its own,
and starts no command: it does not pulse the command start, end the
drain, clear the status bits or touch the other copies. The data
crosses as every command's does, held under the request level. The
copy is taken at most five clk edges after the request level rises (a
sample that may be metastable, two synchronizer stages, the pending
register and the copy: 5.9 ns at 850 MHz), and a configuration reset
reaches the registers no earlier than two cfg_clk edges after that rise
(10 ns at 200 MHz), since the request level is high for a cycle before
the reset drops it and the registers are reset a cycle after that. The
copy is therefore stable while five clk periods are shorter than two
cfg_clk periods; the same holds for the copies of every command. A
configuration reset returns ITERATIONS to 1; until the host writes
ITERATIONS again the cfg side passes a LIMIT to the core as an operation
that the core refuses, so that a LIMIT never takes the reset value for
a count (one flop on cfg_clk, cleared by the configuration reset and
set by an ITERATIONS write).

Clocks, resets and modes
------------------------

==========  ============================================  ===========================
name        kind                                          value
==========  ============================================  ===========================
clk         core clock                                    1.176 ns (func), 10 ns (shift)
cfg_clk     configuration clock, asynchronous to clk      5.0 ns (func), 10 ns (shift)
rst_n       core reset, active low, asynchronous at pin   synchronized in the top
cfg_rst_n   configuration reset, active low               synchronized on cfg_clk
scan_en     scan enable                                   0 in func, 1 in shift
==========  ============================================  ===========================

Setup is checked at SS (0.63 V, 100 C) with 35 ps of uncertainty and
hold at SS and FF with 8 ps, with 5% on-chip variation.

Resets
~~~~~~

Every flop is a scan flop without asynchronous reset. ``rst_n`` passes a
two-stage synchronizer on clk; the top registers the result once more and
drives each tile's ``rst`` from its own register. ``cfg_rst_n`` passes a
two-stage synchronizer on cfg_clk. The cfg side also synchronizes
``rst_n`` itself, so it sees a core reset without waiting on the core.

A core reset alone stops any command, returns the core to idle, clears
the core's copy of the configuration and its status, and leaves the
configuration registers and the SRAM contents as they are. While it is
in reset the core accepts nothing: all ready outputs are low and all
valid outputs are low. After it ends, the core drains: link_ready and
halo_in_ready are high and every word offered is taken and discarded,
until the next accepted command ends the drain. A core that leaves reset
ignores a command request that is already high until it has seen it low.
The cfg side sets the sticky status bit CORE_RESET and withholds reg_ack
while it sees the core reset. A register access in flight is held while
the reset lasts, completed after it, and takes effect once: an access
on the cfg side that has already acted is not repeated, and a command
or STATUS read in flight to the core is dropped and sent again after
the reset, to a core that the reset has returned to idle.

A configuration reset alone returns the registers to their reset values
and drops the cfg side of the handshake; the core finishes any command
with the copy it took, unless a LIMIT replaces the count of a solve. A
register access in flight is lost, and a command repeated after the
reset is refused if the core is still busy, except a LIMIT during a
SOLVE, which is refused until ITERATIONS is written again.

``rst_n`` must be held low for at least 32 clk cycles. The cfg side must
sample it low at least twice in a row past a metastable sample, which
needs three cfg_clk periods (15 ns, 12.8 clk cycles at 850 MHz); the core
needs five clk cycles for its synchronizer, its reset register and the
tile's reset register. 32 cycles cover both with margin, and cover the
shift-mode clocks, where the periods are equal. ``cfg_rst_n`` must be
held low for at least 8 cfg_clk cycles: two for its synchronizer, and
six for the core's acknowledge of a dropped request to fall and be seen
low (two clk cycles in, a register, and two cfg_clk cycles back), after
which the cfg side is idle.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is replaced by a scan flop after the floorplan and stitched
by location after the first global placement. A tile has two chains. The
cluster has 16 chains on clk, chain ``i`` holding a share of the top's
flops followed by chain ``i mod 2`` of tile ``i / 2``, and one chain on
cfg_clk. No chain ends on a synchronizer's first stage. Clock gates are
``ICGx*`` cells behind the wrapper ``clock_gate``, with their test enable
on scan_en, and gate every register group that has an enable.
Synchronizers are behind the wrapper ``sync_cell``.

Sizes
-----

The first estimate split the design's cells between the levels before
any of it was synthesized: 26,000 for a tile and 19,000 for the top's own
logic, 227,000 placed in all. Synthesis gives each level's real share,
and the ceiling of each level is twice its synthesized size. The
synthesized sizes are every standard cell of each level's synthesis at
SS with the three threshold flavors, as ``make tile-size cluster-size``
counts them, from the release run (``make signoff
SIGNOFF_FLAGS=--record``, commit 0673f78, RTL of commit b79212d), which
the release runs of commits 92c5225 and 7282112 repeat. The placed and routed rows count the standard cells of each level's DEF after
placement and after routing, taps, fill, decap and macros left out, by
the Vt-mix script of the release checks (``make cluster-vt-mix`` on
``6_place.def`` and ``12_final.def`` of the release run at 7282112, whose counts equal those at 92c5225):
eight tiles of 17,992 placed cells and the top's 76,334, and eight tiles
of 18,858 routed cells and the top's 116,740.

================================  ==============  ===========  ========  =======================
level                             first estimate  synthesized  ceiling   flops
================================  ==============  ===========  ========  =======================
``hisq_tile``                     26,000          17,078       34,200    2,364
``hisq_cluster``, own logic       19,000          50,742       101,400   15,344
all, placed                       227,000         220,270      --        --
all, routed                       --              267,604      --        --
================================  ==============  ===========  ========  =======================

``VECTOR_MULTIPLIERS`` is 3. With 2 the vector passes take
``1,024 x (9 + 3)`` = 12,288 cycles and the four passes 25,048, over the
goal, so 3 is the least that meets it, and every larger value moves the
top further from its first estimate. The vector unit is 13,349 cells of
the top at N = 3.

The first estimate of the top took its storage as a small part of its
logic. The storage that the specification requires is 8,280 flops on its
own (two 768-bit skid entries, eight slot registers, eight neighbor
buffers of three words and the 32-word halo_in FIFO), and the feeder that
holds it has 10,434 of the top's 15,344 flops. ASAP7's scan flop has only
an inverted output, so a register bit also costs an inverter (8,641 in
the top), and each stored word is written and read through multiplexers
by slot and position. Flops and inverters alone make 23,985 cells, the
vector unit 13,349, and the storage's multiplexers and the control the
rest, 50,742 in all. The routed top adds 40,406 cells to the placed one,
nearly all buffers added by the clock tree and by timing repair (in the
layout of commit 0673f78, 27,415 of 39,025 were BUFx2 and 7,827 BUFx4).

Floorplan
---------

Tile
~~~~

The tile's core is its synthesized cell area, with each flop counted as
its scan twin, over 58%: ``2,585.6 / 0.58`` = 4,458 um2. At 2:1 the core
height is ``sqrt(4,458 / 2)`` = 47.2 um, which is 174 rows of 0.27 um
(46.98 um), and the width 1,740 sites of 0.054 um (93.96 um). With
margins of two rows north and south and twice that east and west the
die is 96.12 x 48.06 um.

The middle third of the die, from 16.00 to 32.06 um, carries no tile
wire on M6 and no M6 obstruction in the tile's abstract. In a row of
tiles these bands line up into an east-west corridor for the top's
buses. Every signal pin is on the south edge on M5, west to east: link
column, neighbor component and controls, clk in the middle, result, and
scan. The tile routes on M2 to M6; its supply pins are the M6 straps
outside the band, over M5 straps and M1/M2 rails.

Cluster
~~~~~~~

The width is set by the SRAM band: ten mirrored pairs of
``fakeram_256x128``, each ``16.72 + 7.80 + 16.74`` um on the site grid
with a gap of 0.22 um to the next pair, give 414.72 um, so the core is
414.72 um wide and the die 416.88 um. The 7.80 um channel between the
pins of a pair takes the SRAMs' pin wires and their hold buffers, and
the gap keeps the M4 obstructions of neighboring pairs apart.
The 3 x 3 grid of tile slots is at most ``3 x 96.12 + 2 x 9.99`` =
308.34 um wide and is centered under the band. Each column stands at
the nearest site at which its link pins fall on M5 tracks, the first
east of its centered place and the others west of a 10 um channel,
which leaves 9.72 um between columns. At 1.4:1 the die is 297.0 um
tall (1.404:1 after rounding to rows). From north to south:

=======================  =========  ==============================================
part                     height     content
=======================  =========  ==============================================
SRAM band                84.0 um    pairs x0/x1, x2/x3, r0/r1, p0/p1, t0/t1, t2/t3,
                                    p2/p3, r2/r3, q0/q1, q2/q3, pins facing a
                                    7.80 um channel, left of each pair MY, right R0
logic strip              42.4 um    bank registers, halo FIFO, vector unit, port
                                    registers on its north edge, register port west
tile grid                164.2 um   tiles 0 to 2 (south row), 3 and 4 (middle row),
                                    5 to 7 (north row), all R0; channels of 9.72 um
                                    between columns and 9.99 um between rows; the
                                    center slot for the feeder's issue stage and the
                                    sequencer
south strip              4.0 um     link skid buffer
=======================  =========  ==============================================

The logic strip takes the rows that the aspect ratio leaves over. The
link pins are on the south edge on M5, each tile column's slots under
that column, with clk in the middle. The halo and reduction pins are on
the north edge on M5, over the SRAMs, whose obstructions end at M4. The
register port, the resets, cfg_clk and scan are on the west edge on M4.
Signals route on M2 to M7; north-south buses cross tiles on M7, which a
tile never uses, and east-west buses take the M6 corridors and the
channels.

Frozen outline
~~~~~~~~~~~~~~

The outlines below are frozen with the RTL. They are the figures of the
routed levels in the release run (``make signoff
SIGNOFF_FLAGS=--record`` at commit 0673f78, RTL of commit b79212d).
Utilization is the area of the placed standard cells, taps included and
fill left out, and at the cluster also of the tiles and SRAMs, over the
core.

===================  ====================  ======================================
figure               ``hisq_tile``         ``hisq_cluster``
===================  ====================  ======================================
die                  96.12 x 48.06 um      416.88 x 297.00 um
core                 93.96 x 46.98 um      414.72 x 294.84 um
aspect ratio         2.00:1                1.404:1
utilization          62.8%                 66.1%
routing layers       M2 to M6              M2 to M7, supply on M8 and M9
channels             none                  9.72 um between tile columns,
                                           9.99 um between tile rows,
                                           7.80 um between the SRAMs of a
                                           pair, 0.22 um between pairs
===================  ====================  ======================================

Power grid
~~~~~~~~~~

The tile has M1/M2 rails, M5 straps and M6 straps outside its corridor.
The cluster has M1/M2 rails, M5 and M6 straps at a pitch of 2.7 um (M5
also over each SRAM, reaching its M4 supply pins), M7 straps at 10.8 um
over everything (reaching the tiles' M6 pins), M8 at 10 um and M9. The
bumps of each rail stand on a 50 um pitch, the other rail's halfway
between them, and each 16 um pad feeds the M9 straps under it at points
4 um apart; ``signoff/hisq_cluster.bumps.toml`` lists these points for
the drop analysis. The drop limit is 0.5% in the tile and 1.5% in the
cluster, which add to the 2% of each rail.

Speed grade at 1 GHz
--------------------

Release 2.0 is the same cluster with its core clock at 1.000 ns at SS
(0.63 V, 100 C), as a drop-in for release 1.1 in the chip's floorplan.
Everything else stands as specified above: the function of release 1.1,
LIMIT included, bit-exact against the model; cfg_clk at 200 MHz and scan
shift at 100 MHz; the uncertainties, the on-chip variation and the hold
corners; full scan and clock gating; the port budgets in nanoseconds,
from the clock's mean arrival; the drop, layer, Vt-mix and cell limits;
at most 21,500 cycles an iteration and 18 cycles from the last outer-pass
beat to red_sum; the bars on the SRAM and tile clock pins and on port
skew; release 1.1's outlines, ports, pin shapes and pin order at both
levels (*Frozen outline*), and channels of at most 10 um.

The speed grade is built from RTL, not as an ECO. Its RTL is release
1.1's patched RTL with only the changes that a path report calls for,
as one patch with a reason for each hunk. Its constraints are the
release's with the core period at 1.000 ns; its flow is the release's,
with its own settings where its runs show the need. The tile's port
budgets stay a split of the period between the levels: the cluster takes
0.60 ns each way for the channels and their repeaters, which leaves the
tile 0.365 ns after uncertainty.

Trial
~~~~~

Release 1.1's RTL and flow, unchanged but for the period and the tile's
fixed outline, were placed at 1.000 ns and carried on to global routing
(run record *Speed grade at 1 GHz, trial*). At placement, with ideal
clocks, the tile met 1 GHz by 34 ps and the cluster missed it by 36 ps,
on a scan output and the reduction sum outputs; its internal paths were
within 4 ps. The tile kept its margin through the clock tree and global
routing (+20.8 ps). The cluster fell to -279 ps at global routing:

- its hold repair at global routing inserted 23,012 buffers after the
  setup repair had taken out 5,223, and the congestion detoured clock
  nets, so that the registers' clock arrivals, 25 ps apart after the
  tree, spread over 254 ps; most of the worst setup misses at global
  routing are that spread;
- the SRAM address path from the sequencer's vector index, in the west
  of the logic strip, to the p2 and p3 SRAMs runs about 1.14 ns of data
  path by itself: 480 ps in the register and its address logic and
  650 ps in twelve buffers, most of them along the strip and up the
  pair's channel;
- the ports fall short as release 1.0's hand-off check foretold.

Budgets
~~~~~~~

Each class of path has a budget at global routing, which leaves room for
what detailed routing, extraction and flat timing take (4 to 6 ps of
hold inside a tile, *HISQ cluster integration notes*), and a means that
closes it. Setup budgets are slack at SS after 35 ps of uncertainty;
the SRAM and tile clock pins keep their 20 ps bar.

==============================  ==================  ==================  ===========================================
class                           trial, placed       budget, global      what closes it
                                                    routes
==============================  ==================  ==================  ===========================================
tile multiply-accumulate and    +34.3 ps            +15 ps              the release's flow; repair's own Vt and
normalizer                                                              sizing
cluster clock tree              25 ps spread at     60 ps spread of     LVT clock buffers (less insertion, so less
                                the tree            the registers       of it under on-chip variation), the hold
                                                                        repair kept small (next row)
cluster hold repair             15,716 + 23,012     at most 15,000      a tree that global routing does not move;
                                buffers             buffers at global   setup repair that keeps hold buffers
                                                    routes
vector unit: multipliers and    -4.0 ps             +10 ps              the tree's spread; Vt and sizing from
dot sum                                                                 synthesis on (a lower leakage price)
feeder and gather               -2.6 ps             +10 ps              as the vector unit; then placement
SRAM address and write data     +16.3 ps            +10 ps              an SRAM input register beside the band
                                (-279 ps routed)                        (RTL change 1) if Vt, sizing and the tree
                                                                        leave it short
ports: link, halo, reduction,   -36.4 ps            0 at the mean       port registers at the edge; an input
scan                                                arrival             register for the link stream (RTL change
                                                                        2) if its clock gates' enables stay short
cfg_clk crossings               +634.5 ps           0                   nothing: the bound is one core period,
                                                                        now 1.000 ns
==============================  ==================  ==================  ===========================================

Vt and sizing come first. The release's mix is far from the limits (tile
2.1% SLVT and 92.0% RVT after recovery, the top's own cells 5.7% and
90.9%), and the trial's placement repair already took the tile to 8.9%
SLVT and 32.7% LVT. Synthesis prices leakage at 0.3 in the release; the
speed grade lowers the price where its paths need faster cells from the
start, and keeps recovery after the ECO, which swaps back whatever has
slack. SLVT stays under 28% and RVT over 30% of each level's cells.

RTL changes
~~~~~~~~~~~

Only where a path report shows logic that Vt, sizing, placement and the
tree can't reach. Each has its stage, its cost in cycles and what it
changes of the timing that the specification states.

1. SRAM input register. The address, enables and write data of each SRAM
   pass a register beside the SRAM band. Stage: between the banks' muxes
   and the SRAMs. Cost: one cycle on every SRAM access. A request served
   in cycle ``c`` is then read at the end of ``c + 1`` and its hop starts
   in ``c + 4``, so the gather's window before each hop is one cycle
   shorter and the model's stall count rises; halo_out offers a word in
   ``c + 3``; the vector passes' write follows its read one cycle later,
   and a hop pass starts one cycle later after the writes of the pass
   before it. Outer-pass latency: no SRAM access lies on the chain, and
   the p word of the mass hop still reaches the p FIFO before its hop
   starts, so the 18 cycles to red_sum do not change. The iteration
   grows by the transitions (four a pass at most) and by the added
   stalls, which the model counts before the change is made; it must
   stay under 21,500.
   The review of this plan (*Design review*, Speed grade review, G1 and
   G2) showed that the change alone takes an iteration over 21,500
   cycles twice over: halo_out, two cycles from read to held word, then
   sends three words in four cycles, and the gather's shorter window
   raises the model's stalls from 138 to 468 beats. Change 1 therefore
   comes with a third word held behind halo_out's port register and a
   third place in each tile's neighbor buffer, with which the model
   gives 21,223 cycles at a halo round trip of 24 (it does not model
   halo_out's credit, which only the bench's workload figure will show).
   LIMIT's acting cycle, two cycles before an iteration's last, is kept
   in cycles; the host's window ``W`` is counted with the shortest
   iteration ``I`` of the speed grade, in cycles at 1 GHz.
2. Link input register. link_valid and link_data pass a register at the
   south edge before the skid buffer, which grows by one word so that
   link_ready, taken from its fill a cycle earlier, keeps the stream's
   rate. Cost: one cycle at the start of each hop pass. The handshake at
   the port does not change, but the cluster holds four link words ahead
   of the array instead of three: link word ``b + 4``, not ``b + 3``, is
   taken in the second cycle after beat ``b`` advances.

The reduction round trip, counted at the port in cycles, and the
crossing of a register access through its synchronizers do not change in
cycles; at 1 GHz each clk cycle is 1.000 ns, so the copy of a command is
taken at most 5.0 ns after the request level rises, and five clk periods
stay shorter than two cfg_clk periods (10 ns), as *Register port*
requires.

Closure
~~~~~~~

Each attempt is judged at placement or global routing by the worst
paths, the clock arrivals and the congestion map, and each justified fix
goes into the next run. If 1 GHz is still missed after three different,
well-founded attempts, the best figure and the paths that limit it stand
in the README's open items and on the pending list, and the rest of the
release goes on. The attempts and their figures are recorded in the run
record *Speed grade at 1 GHz, closure*.

Four attempts were made (run record *Speed grade at 1 GHz, closure*).
The first, an LVT clock tree and synthesis at a leakage price of 0.05,
kept the routed tree within 48 ps and cut the miss at global routing
from 279 to 130 ps; the speed grade keeps its settings. The other three
(placement aimed 60 ps past zero, stronger clock gates, and both) each
lost more at global routing, where the repair's congestion detoured the
routes. The cluster therefore misses 1 GHz by 130 ps at global routing,
on the paths that the RTL changes above address and on the tiles' scan
outputs, whose chains end at the ports without a flop of the top near
them. The tile meets 1 GHz with the release's flow and one change to its
power grid: at 1 GHz its static drop read 0.55% against 0.5%, worst in
the M6 corridor, so its M5 straps stand at 2.7 um, half the release's
pitch (0.27% of drop after the change).
