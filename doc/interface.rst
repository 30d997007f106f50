HISQ cluster interface
======================

This document specifies what is seen at the ports and registers of
``hisq_cluster``. The arithmetic, the site order and the schedule behind
it are in the *HISQ normal-operator cluster* specification. Streams use
valid/ready on the rising edge of clk: a word moves in a cycle in which
both are high, and a sender holds its valid and data until then.

Ports
-----

===================  ===  =====  =======  =====  ======================================
port                 dir  width  clock    edge   function
===================  ===  =====  =======  =====  ======================================
clk                  in   1      --       south  core clock (middle of the edge)
cfg_clk              in   1      --       west   configuration clock
rst_n                in   1      --       west   core reset, active low
cfg_rst_n            in   1      --       west   configuration reset, active low
link_valid           in   1      clk      south  link word offered
link_ready           out  1      clk      south  link word taken
link_data            in   768    clk      south  one 96-bit column slot for each tile
halo_in_valid        in   1      clk      north  halo word offered
halo_in_ready        out  1      clk      north  halo word taken
halo_in_data         in   128    clk      north  halo word
halo_out_valid       out  1      clk      north  halo word offered
halo_out_ready       in   1      clk      north  halo word taken
halo_out_data        out  128    clk      north  halo word
red_sum_valid        out  1      clk      north  partial dot sum offered
red_sum_ready        in   1      clk      north  partial dot sum taken
red_sum_data         out  96     clk      north  partial dot sum
red_scalar_valid     in   1      clk      north  scalar offered
red_scalar_ready     out  1      clk      north  scalar taken
red_scalar_data      in   24     clk      north  alpha or beta
reg_req              in   1      cfg_clk  west   register request
reg_write            in   1      cfg_clk  west   1 for a write
reg_addr             in   12     cfg_clk  west   byte address
reg_wdata            in   32     cfg_clk  west   write data
reg_rdata            out  32     cfg_clk  west   read data, valid with reg_ack
reg_ack              out  1      cfg_clk  west   one-cycle acknowledge
scan_en              in   1      both     west   scan shift enable
scan_in              in   17     both     west   chains 0 to 15 on clk, 16 on cfg_clk
scan_out             out  17     both     west   chains 0 to 15 on clk, 16 on cfg_clk
===================  ===  =====  =======  =====  ======================================

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the cluster's registers.
Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 10 fF.

==============================  =============  ==============
interface                       input delay    output delay
==============================  =============  ==============
link stream                     600 ps         600 ps
halo in and out                 470 ps         530 ps
reduction                       640 ps         640 ps
register port                   2.0 ns         2.0 ns
scan, func mode                 40% of period  40% of period
every port, shift mode          40% of period  40% of period
==============================  =============  ==============

link_ready takes the link stream's 600 ps because the memory fabric is
far in both directions.

Link stream
-----------

A solve takes, in each iteration, the words of the inner pass and then
those of the outer pass: ``128 x 48 + 43`` = 6,187 and
``128 x 51 + 45`` = 6,573 words, 12,760 an iteration. Word ``b`` of a
pass is array beat ``b``. The fabric may offer the words of a pass as
soon as it likes; the cluster takes them as the array advances and may
take the first words of the next pass early. Gaps in link_valid stall
the array and lose nothing. A solve may take up to three words beyond
its last iteration and discards them. The stream of each solve starts at
its first word.

Slot ``k`` (bits ``96k + 95`` to ``96k``) of word ``b`` belongs to tile
``k``. Let ``q = b - off[k]`` with the offsets of the specification
(inner 0, 7, 14, 18, 25, 32, 36, 43; outer 0, 7, 14, 19, 25, 32, 38,
45), ``L`` = 48 (inner) or 51 (outer), ``n = q / L``, ``h = (q mod L) /
3`` and ``j = q mod 3``. The slot is idle, and its content ignored, when
``q < 0``, when ``n >= 128``, or in the outer pass when ``h = 16`` (the
mass hop). Otherwise it carries for hop ``h`` of the tile's site ``n``:

- site ``s``: word index ``w = 8n + k`` of the odd sites (inner pass) or
  the even sites (outer pass);
- direction ``mu = (h >> 1) mod 4``, distance ``d`` = 1 for ``h < 8``
  (fat link) and 3 otherwise (long link);
- forward hop (``h`` even): column ``j`` of ``U_mu(s)``, entry ``i`` =
  ``U_mu(s)[i][j]``;
- backward hop (``h`` odd): row ``j`` of ``U_mu(s - d mu)``, entry ``i``
  = ``U_mu(s - d mu)[j][i]``, where ``s - d mu`` may lie on the
  neighbor cluster.

Entry ``i`` (0 to 2) of a slot has its real part in bits ``32i + 15`` to
``32i`` and its imaginary part in bits ``32i + 31`` to ``32i + 16``,
each Q2.14. The links carry the staggered phases and the factor of one
half.

Halo words
----------

A halo word is a site word with a tag above it:

===========  ========================================================
bits         content
===========  ========================================================
103 to 0     site word: mantissa ``c`` in ``16c + 15`` to ``16c``,
             exponent in 103 to 96
123 to 104   index: off-node request index, or word index of a field
126 to 124   face: ``2 mu + 1`` for a backward hop, ``2 mu`` for forward
127          1 for a field word of a load or a store, 0 for a hop word
===========  ========================================================

In a hop pass the cluster sends on halo_out one word for each off-node
request, in request order, with the tag of that request: index = the
request's number within the pass, face = the hop's direction. The word
is the cluster's own word of the pass's source field (p in the inner
pass, t in the outer) at the wrapped neighbor site. It expects on
halo_in exactly the same sequence of tags, with the words of its
neighbor clusters. halo_out may run up to 32 requests ahead of the
words that the array has used from halo_in, and continues while the
array stalls. Every one of the 5,120 words of a hop pass is sent however
long halo_out_ready stays low: when the array finishes a pass first,
the cluster starts its next pass only after the last word is taken.

halo_in is one stream in request order over the two hop passes of an
iteration. The cluster takes halo_in words from the start of the inner
pass until the array's last beat of the outer pass, including words of
the outer pass while the inner pass waits for its last halo_out words.
It keeps halo_in_ready high while the FIFO has room, which it always has
for a word whose request's halo_out word was taken in an earlier cycle.
A neighbor may run further ahead of this cluster's halo_out, and its
words are then taken whenever the FIFO, which holds 32 words that the
array has not used, has room.

A word whose tag differs from the one expected sets the sticky status
bit TAG_ERROR and is used as it is. The chip's halo network must
deliver words in request order and within 24 cycles of their halo_out
handshake to keep the throughput goal. A single cluster whose halo_out
feeds its own halo_in, in order, sees a lattice with periodic
boundaries.

A load takes 1,024 words on halo_in with the tags ``(1, 0, w)`` for
``w`` = 0 to 1,023, in that order, and writes word ``w`` of the chosen
field. A store sends word ``w`` of the chosen field with the tag
``(1, 0, w)``, in the same order.

Reduction port
--------------

After the outer pass of each iteration the cluster offers ``p . q`` on
red_sum, and after the update pass ``r' . r'``. red_sum_data is the
96-bit two's-complement dot sum in units of ``2^-F``. Once red_sum has
been taken, the cluster raises red_scalar_ready within two cycles, at the
second clk edge after the one that takes the sum, and waits for one
scalar: alpha after ``p . q``, beta after ``r' . r'``, each a 16-bit
mantissa in bits 15 to 0 and an 8-bit exponent in bits 23 to 16, value
``M * 2^(E - 14)``. red_scalar_ready is low at all other times.

The complete ``p . q`` is offered at most 18 cycles after the last tile
takes its last outer-pass beat, which the last tile takes two cycles
after the handshake of the pass's last link word when that word is the
last input the array waits for.

Register port
-------------

The register port runs on cfg_clk. The host raises reg_req with
reg_write, reg_addr and reg_wdata and holds them until it samples
reg_ack high. reg_ack is high for exactly one cycle, and for a read
reg_rdata is valid in that cycle. In the cycle after reg_ack the host
may drop reg_req or present the next request. Counted from the first
cfg_clk edge that samples reg_req, registers on the cfg side answer in
two cycles, and COMMAND writes and STATUS reads, which cross to the
core, in five to seven at the rated clocks. A request that the host
holds through a configuration reset is taken again after it as a new
access, with the registers at their reset values: a host that resets
the port drops reg_req while cfg_rst_n is low. An access that meets a
core reset is held while it lasts, completed after it, and takes effect
once.

Addresses are byte addresses of 32-bit registers; bits 1 and 0 are
ignored. Reads of unlisted addresses return 0, and writes to them are
acknowledged and have no effect. Bits that a register does not list
read 0 and ignore writes. COMMAND and STATUS_CLEAR read 0, and writes to
ID and STATUS have no effect.

Registers
~~~~~~~~~

=======  ============  ======  ===========  ===============================================
address  name          access  reset value  content
=======  ============  ======  ===========  ===============================================
0x000    ID            RO      0x48495351   design identifier
0x004    COMMAND       WO      --           bits 2 to 0 operation, bits 6 to 4 field
0x008    STATUS        RO      see below    state and status of the core
0x00C    STATUS_CLEAR  W1C     --           clears cfg-side bits 15 and 14 of STATUS
0x010    MASS          RW      0x000000     4m^2: mantissa in 15 to 0, exponent in 23 to 16
0x014    DOT_POINT     RW      0x00         binary point F of the dot sums, bits 7 to 0
0x018    ITERATIONS    RW      0x0001       CG iterations of a solve, bits 15 to 0
0x01C    SCRATCH       RW      0x00000000   no function
=======  ============  ======  ===========  ===============================================

Commands:

=========  ======  =============================================================
operation  name    effect
=========  ======  =============================================================
0          RESUME  ends the drain after a core reset; nothing else
1          LOAD    takes 1,024 words of the field on halo_in
2          STORE   sends the 1,024 words of the field on halo_out
3          SOLVE   runs ITERATIONS CG iterations on x, r and p
4          LIMIT   sets the running solve's iteration count to ITERATIONS
5 to 7     --      refused
=========  ======  =============================================================

LIMIT is new in release 1.1; release 1.0 refuses operation 4 as it
refuses 5 to 7.

Fields: 0 x, 1 r, 2 p, 3 q, 4 t. LOAD and STORE with a field of 5 to 7
are refused; RESUME, SOLVE and LIMIT ignore the field. A COMMAND
write is acknowledged once the core has accepted or refused it. The core
accepts RESUME, LOAD, STORE and SOLVE when it is idle, and LIMIT only
while a SOLVE runs. A command that the core does not accept, whether
for its code or because the core is busy or, for LIMIT, not solving,
sets REFUSED and has no other effect. When the core accepts RESUME,
LOAD, STORE or SOLVE it ends the drain, clears the core-side status bits
13 to 8, and copies MASS, DOT_POINT and ITERATIONS; changes to those
registers act at the next accepted command. When it accepts LIMIT it
copies ITERATIONS alone (Iteration limit, below).

STATUS:

======  ==========  ==========================================================
bits    name        meaning
======  ==========  ==========================================================
0       BUSY        a command is running
1       DRAIN       the core drains the link and halo_in streams after a reset
8       HOP_OVER    a tile result saturated
9       HOP_UNDER   a tile result was flushed to zero
10      VEC_OVER    a vector-unit result saturated
11      VEC_UNDER   a vector-unit result was flushed to zero
12      DOT_SAT     a dot sum or term saturated
13      TAG_ERROR   a halo_in word carried a tag other than the one expected
14      REFUSED     a command was refused (cfg side, sticky)
15      CORE_RESET  a core reset happened (cfg side, sticky)
31..16  DONE        iterations completed by the current or last solve,
                    0 after a core reset
======  ==========  ==========================================================

Bits 13 to 8 are sticky in the core from one accepted command to the
next. Bits 15 and 14 are sticky on the cfg side until written with 1 at
STATUS_CLEAR; a status event in the same cycle as the clear wins. A
STATUS_CLEAR that meets a core reset acts once, either before the cfg
side sees the reset, which then sets bit 15 again, or after the reset.
A STATUS read returns the core's state taken after the read was
requested. After a configuration reset STATUS reads 0 in bits 15 and
14; after a core reset, bit 15 is 1 and bit 1 is 1. Where the two
resets overlap, bit 15 is 1 only if rst_n rises after cfg_rst_n, as
seen on cfg_clk; DRAIN shows the core reset in every case.

Iteration limit
~~~~~~~~~~~~~~~

A CG solve ends on convergence, which only the host sees, so LIMIT lets
the host end a running solve early, or extend it, without a core reset.

- LIMIT is accepted only while a SOLVE runs: while BUSY is 1 and the
  command that the core runs is a SOLVE. A SOLVE of ITERATIONS = 0 never
  raises BUSY, so a LIMIT after it is refused. LIMIT copies
  ITERATIONS into the solve's iteration count, the count ``C``, and
  changes nothing else: DONE, the status bits, the drain and the copies
  of MASS and DOT_POINT stay as they are.
- LIMIT while the core is idle (the drain included), during a LOAD or a
  STORE, or while ITERATIONS has not been written since the last
  configuration reset, and every command other than LIMIT while a
  command runs, are refused: REFUSED is set and nothing else changes.
  A configuration reset returns ITERATIONS to 1, which no host means as
  a count; the last condition keeps a LIMIT from taking it.
- The solve ends at the end of the first iteration after which DONE,
  counting that iteration, is at least ``C``. So, if DONE is below
  ``C`` when the LIMIT acts, the solve ends at the end of the iteration
  that brings DONE to ``C``; if DONE has already reached ``C`` (``C`` =
  0 included), it ends at the end of the iteration in progress. A solve
  ends only at the end of a whole iteration: x, r and p are those of
  DONE whole iterations, and the cluster offers no red_sum after its last
  iteration.
- The core takes a LIMIT in one clk cycle, ``a``. The last cycle of an
  iteration is the cycle at whose end DONE counts it. An iteration's
  last cycle comes before the first halo_out word of the next
  iteration. Whether an iteration is the solve's last is decided with
  the count taken by the end of the cycle two cycles before that
  iteration's last cycle: a LIMIT acts on every iteration whose last
  cycle is ``a + 2`` or later, and the count it takes is held from
  cycle ``a + 1``. An iteration whose last cycle is ``a`` or ``a + 1``
  ends as it would have without the LIMIT, and the LIMIT acts from the
  next iteration.
- If that iteration was the solve's last, the solve ends there as it
  would have: the LIMIT is still accepted (REFUSED stays 0), and its
  count stays in the core's copy until the next accepted command
  replaces it. This includes a LIMIT taken in the same cycle as the
  solve's own end. A LIMIT taken in the cycle after it, when BUSY has
  fallen, is refused.
- Of two LIMITs in one iteration, each replaces the count of the one
  before: the last one taken two or more cycles before the iteration's
  last cycle decides it.
- STATUS shows a LIMIT only through BUSY and DONE. A STATUS read
  requested after the LIMIT's acknowledge has BUSY 1 until the solve
  ends, and DONE counts the whole iterations so far. REFUSED tells a
  refused LIMIT: clear it at STATUS_CLEAR before the LIMIT and read it
  after the acknowledge.
- A core reset ends the solve; a LIMIT that meets it is held and
  completed after the reset, when the core is idle, so it is refused
  (REFUSED and CORE_RESET set).
- A configuration reset during the LIMIT's register access loses the
  access: the LIMIT either acted, with the ITERATIONS written before the
  reset, or did not act at all. A request that the host holds through
  the reset is taken again after it as a new access, and a LIMIT is then
  refused, since ITERATIONS has not been written since the reset. A
  configuration reset between the ITERATIONS write and the LIMIT makes
  the LIMIT refused too. In every case the registers are at their reset
  values afterwards: write ITERATIONS again and repeat the LIMIT. A
  repeated LIMIT with the same count has the same effect, as long as the
  solve runs.

The clusters of a chip
~~~~~~~~~~~~~~~~~~~~~~

The 16 clusters of a chip exchange two reductions each iteration, so no
cluster can start the update pass of an iteration before every cluster
has offered that iteration's ``p . q``. A cluster that ends its solve one
iteration before the others leaves the reduction tree waiting for it.
The host stops, or extends, every cluster at the same iteration as
follows:

1. clear REFUSED and CORE_RESET on every cluster (STATUS_CLEAR);
2. read STATUS from every cluster: BUSY must be 1 everywhere; take
   ``D``, the highest DONE read;
3. choose the new count ``C``, at least ``D + 2`` and at most 65,535;
   to extend a solve beyond its count ``K``, ``K`` too must be at least
   ``D + 2`` (if it is not, let the solve end at ``K`` on every cluster
   and start a new SOLVE);
4. write ITERATIONS = ``C`` to every cluster, then COMMAND = LIMIT to
   every cluster, so that the last LIMIT's reg_ack comes within the
   window ``W = (min(C, K) - D - 1) x I`` clk cycles of the request of
   the first STATUS read of step 2, less a margin, where ``I`` is the
   shortest iteration: 20,952 cycles with the delivered three vector
   multipliers (24.6 us at 850 MHz);
5. read STATUS and ITERATIONS from every cluster. Each must show BUSY 1,
   REFUSED 0, CORE_RESET 0, ITERATIONS = ``C`` and DONE at most
   ``min(C, K) - 1``.

If step 5 holds on every cluster, every cluster ends its solve at the
end of iteration ``C``. The DONE condition proves that each LIMIT came in
time, whatever the host's speed: the STATUS read is taken more than two
cycles after the LIMIT was taken, and iteration ``min(C, K)`` had not
ended then. The window of step 4 makes that likely. At the first read
of step 2 every cluster is in iteration ``D + 1`` or an earlier one,
since DONE only grows and every DONE read after it is at most ``D``. No
cluster can end iteration ``D + 2``, nor any later one, until that whole
iteration has run after the read, and the four passes of an iteration
alone take at least
``12,760 + 1,024 x (ceil(18 / N) + max(2, ceil(6 / N)))`` cycles with
N vector multipliers (*HISQ normal-operator cluster*, Iteration and
passes). With ``C = D + 2`` the window is one shortest iteration, and
each extra iteration of ``C`` above it adds one. Counted from the edge
that samples reg_req (Register port, above), a STATUS read or a COMMAND
write answers in five to seven cfg_clk cycles and an ITERATIONS write
in two. With the cycle in which the host presents each request, the 48
accesses of steps 2 and 4, one after another, take 1.2 to 1.5 us at
200 MHz.

If step 5 fails on a cluster that still shows BUSY 1 and DONE at most
``C - 1``, repeat steps 1 to 5 with the same ``C``: a repeated LIMIT with
the same count changes nothing where the first one acted. Otherwise the
clusters no longer end together: stop the solve with a core reset of
every cluster. With ``C = D + 2`` the cluster whose DONE was ``D`` stops
after two more iterations; one that was an iteration behind stops at the
same time, after three.

Resets at the ports
-------------------

From the fourth clk edge after rst_n falls until the fourth clk edge
after it rises, every clk-domain valid and ready output is low. From that
edge link_ready and halo_in_ready are high (the drain) and every offered
word is discarded until a command is accepted. The user stops the link
and halo sources before that command and restarts them after it. reg_ack
is low from the third cfg_clk edge after either reset pin falls until
the second cfg_clk edge after that pin rises. A metastable first sample
in a reset's synchronizer adds one edge to each of these counts, and the
reset's delay from its pin to the synchronizers, at most one core
period, can add one more. A
configuration reset alone leaves the core running. rst_n must be low for
at least 32 clk cycles and cfg_rst_n for at least 8 cfg_clk cycles.

Where requests meet
-------------------

=============================================  =====================================================
case                                           outcome
=============================================  =====================================================
COMMAND while a command runs                   refused, REFUSED set, the running command goes on,
                                               except LIMIT during a SOLVE
LIMIT while idle, loading or storing           refused, REFUSED set, nothing else changes
LIMIT during a SOLVE                           accepted; only the solve's count changes
LIMIT before an iteration's last two cycles    acts on that iteration
LIMIT taken in an iteration's last two cycles  acts from the next iteration; none if it was the last
LIMIT in the cycle of the solve's own end      accepted, no effect; the solve ends with its count
two LIMITs in one iteration                    the later one's count, if taken in time
LIMIT and a core reset                         held past the reset, then refused
LIMIT and a configuration reset                lost, or acted with ITERATIONS as written before;
                                               refused until ITERATIONS is written again
register write during a solve                  acts at the next accepted command
STATUS_CLEAR and a status event together       the event wins
halo_in word outside a load or the hop passes  not taken (halo_in_ready low), except in the drain
red_scalar offered before red_sum is taken     not taken (red_scalar_ready low)
link word while no solve runs                  not taken, except in the drain
core reset during a register access            access held while the reset lasts, completed after
                                               it, and takes effect once
STATUS_CLEAR and a core reset                  the clear acts once, before the reset is seen
                                               (CORE_RESET then set again) or after it ends
configuration reset during a register access   access lost; a repeated command is refused if busy,
                                               except LIMIT during a SOLVE
gather and halo_out on one bank                gather first; halo_out takes a free bank
end of a hop pass with halo_out words unsent   next pass held until the last one is taken
read and write of one bank (vector passes)     never scheduled in one cycle
=============================================  =====================================================
