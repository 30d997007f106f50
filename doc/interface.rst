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
the array and lose nothing.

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
been taken, the cluster raises red_scalar_ready and waits for one scalar:
alpha after ``p . q``, beta after ``r' . r'``, each a 16-bit mantissa in
bits 15 to 0 and an 8-bit exponent in bits 23 to 16, value
``M * 2^(E - 14)``. red_scalar_ready is low at all other times.

The complete ``p . q`` is offered at most 18 cycles after the last tile
takes its last outer-pass beat.

Register port
-------------

The register port runs on cfg_clk. The host raises reg_req with
reg_write, reg_addr and reg_wdata and holds them until it samples
reg_ack high. reg_ack is high for exactly one cycle, and for a read
reg_rdata is valid in that cycle. In the cycle after reg_ack the host
may drop reg_req or present the next request. Registers on the cfg side
answer in two cycles; COMMAND and STATUS cross to the core and answer
in about eight cfg_clk cycles. reg_ack is low from the third cfg_clk
edge after either reset pin falls until that reset has ended as seen
through its synchronizer on cfg_clk; an access that meets a core reset
is held and completed after it.

Addresses are byte addresses of 32-bit registers; bits 1 and 0 are
ignored. Reads of unlisted addresses return 0, and writes to them are
acknowledged and have no effect.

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
4 to 7     --      refused
=========  ======  =============================================================

Fields: 0 x, 1 r, 2 p, 3 q, 4 t. LOAD and STORE with a field of 5 to 7
are refused; RESUME and SOLVE ignore the field. A COMMAND
write is acknowledged once the core has accepted or refused it. The core
accepts a command when it is idle; a command that arrives while the core
is busy, or that is refused for its code, sets REFUSED and has no other
effect. When the core accepts a command it ends the drain, clears the
core-side status bits 13 to 8, and copies MASS, DOT_POINT and
ITERATIONS; changes to those registers act at the next accepted command.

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
31..16  DONE        iterations completed by the current or last solve
======  ==========  ==========================================================

Bits 13 to 8 are sticky in the core from one accepted command to the
next. Bits 15 and 14 are sticky on the cfg side until written with 1 at
STATUS_CLEAR; a status event in the same cycle as the clear wins. A
STATUS read returns the core's state taken after the read was
requested. After a configuration reset STATUS reads 0 in bits 15 and
14; after a core reset, bit 15 is 1 and bit 1 is 1.

Resets at the ports
-------------------

From the fourth clk edge after rst_n falls until the core's synchronized
reset ends, every clk-domain valid and ready output is low. After it ends, link_ready and
halo_in_ready are high (the drain) and every offered word is discarded
until a command is accepted. The user stops the link and halo sources
before that command and restarts them after it. While cfg_rst_n is low
reg_ack is low; the core keeps running. rst_n must be low for at least
32 clk cycles and cfg_rst_n for at least 8 cfg_clk cycles.

Where requests meet
-------------------

=============================================  =====================================================
case                                           outcome
=============================================  =====================================================
COMMAND while a command runs                   refused, REFUSED set, the running command goes on
register write during a solve                  acts at the next accepted command
STATUS_CLEAR and a status event together       the event wins
halo_in word outside a load or the hop passes  not taken (halo_in_ready low), except in the drain
red_scalar offered before red_sum is taken     not taken (red_scalar_ready low)
link word while no solve runs                  not taken, except in the drain
core reset during a register access            access held and completed after the reset
configuration reset during a register access   access lost; a repeated command is refused if busy
gather and halo_out on one bank                gather first; halo_out takes a free bank
end of a hop pass with halo_out words unsent   next pass held until the last one is taken
read and write of one bank (vector passes)     never scheduled in one cycle
=============================================  =====================================================
