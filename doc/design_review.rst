Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each row is a
fault that they showed with a failing case, the fix now in the
specification, and the test or run that covers it. A second reading of
the plan against the requirements gave rows C1 to C5. No requirement
was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 35

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one sign rule in both hop passes, ``q = m^2 p - D^+ D p`` and
       ``p . q`` is about ``(m^2 - 8) |p|^2 < 0``, so alpha is negative and
       CG diverges.
     - serious
     - The outer pass negates every link hop; the mass hop stays
       positive, so ``q = 4m^2 p - D_eo D_oe p``.
     - Model unit tests of anti-Hermiticity, of ``p . q > 0`` on random
       fields and of CG convergence; bench run ``+test=workload`` (two
       iterations, every field and reduction bit-exact).
   * - R2
     - At am = 0.002, 4m^2 is 0.26 LSB of Q2.14 and stores as 0.
     - serious
     - 4m^2 is a scalar (16-bit mantissa, 8-bit exponent); its exponent is
       added to p's on the mass hop.
     - Bench run ``+test=light_mass``; model unit test of the mass hop.
   * - R3
     - Offsets of 6k put all hop starts on one beat of three, with about
       2,048 stall beats and 22,900 cycles an iteration.
     - serious
     - Offsets 0, 7, 14, 18, 25, 32, 36, 43 (inner) and 0, 7, 14, 19,
       25, 32, 38, 45 (outer); two-place neighbor buffers and the
       feeder rule of the specification.
     - Model stall count per pass (none on the interior); bench figure
       ``iteration_cycles`` of ``+test=workload``: 21,149 against 21,500.
   * - R4
     - One halo_in FIFO deadlocks when words needed late fill it, and a
       ring of clusters stops if halo_out waits on the array.
     - serious
     - One halo_out word per off-node request in request order, up to
       32 requests ahead and never held by an array stall; tags with
       face and index; sticky tag error.
     - Bench runs ``+test=workload`` and ``+test=stalls`` (loopback with
       per-face random delays, halo_out stalled while halo_in waits) and
       ``+test=tag_error``.
   * - R5
     - A core reset after a write lets reg_ack reach cfg_clk before the
       cfg side sees the reset; a cfg reset between execution and
       acknowledge makes the host start a load twice.
     - serious
     - Registers on cfg_clk, copied by the core at each accepted
       command; the cfg side synchronizes rst_n itself; idempotent
       commands; the core ignores a request level that is high at its
       reset release; minimum reset lengths of 32 clk and 8 cfg_clk
       cycles.
     - Bench runs ``+test=core_reset`` and ``+test=cfg_reset``: each
       reset alone in mid-traffic, both together, at minimum length, in
       each cycle of a register transfer, an access in the first cycle
       after each reset; ``make bench-random-start``.
   * - R6
     - A densely packed link stream puts tile 0 three columns behind
       during its mass hop, and the array stalls for ever.
     - moderate
     - Each tile's slot is idle during its mass hop; the interface lists
       the slot layout of every beat.
     - Bench link driver built from the interface's slot layout; run
       ``+test=stalls`` with link_valid gaps.
   * - R7
     - Negating 0x8000 gives 0x8000, so a backward hop keeps the wrong
       sign of an entry of -2.0.
     - minor
     - Conjugation as the sums ``ac + bd`` and ``ad - bc`` in 33 bits.
     - Bench runs ``+test=extremes`` and ``+test=wide_exponents`` (link
       mode 1, -2.0 entries on conjugated beats); model unit test.
   * - R8
     - 65,535 shifted right by one rounds to 32,768, which wraps to
       -32,768.
     - moderate
     - The shift is chosen from the rounded magnitude, one place further
       when rounding would carry, in tile, vector unit and model alike.
     - Bench run ``+test=extremes`` (a tile and a vector-unit carry);
       model unit test of the carry.
   * - R9
     - A point source gives about 1,000 all-zero sites; the leading-one
       search finds nothing and the overflow status fires on every
       solve.
     - moderate
     - Zero is six zero mantissas with exponent -128 and no status;
       nonzero underflow flushes under its own status bit.
     - Bench runs ``+test=point_source`` and ``+test=extremes`` (status
       bits of overflow and underflow checked).
   * - R10
     - One source point per bump at 50 um reads about 2.4% of drop,
       over the cluster's 1.5%.
     - moderate
     - Bumps at 50 um or less per rail, each fed as several points on
       the M9 straps under a 16-um pad.
     - Sign-off ir at both levels in the release run: 0.42% in the tile
       and 0.96% in the cluster, 1.38% together against 2% a rail.
   * - R11
     - The halo and reduction pins sit 84 um from the nearest rows, so
       their ports cannot be registered at the pins.
     - minor
     - Their registers stand on the north edge of the logic strip; the
       crossing is counted in their budgets.
     - ``make cluster-check-floorplan`` (pin edges); sign-off timing of
       every port in the release run, met at SS and FF in both modes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 35

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Zero sites written with exponent 0 raise the running exponent, so
       a neighbor with exponent -40 is shifted out of the hop sum and the
       site reads zero with no status.
     - serious
     - Zero words carry exponent -128, and a zero operand enters the
       alignment with exponent -256, so it never raises the running
       exponent.
     - Bench run ``+test=point_source`` (one site at exponent -40 among
       zero sites); model unit test.
   * - C2
     - A look-ahead of 16 requests covers about 19 beats of halo latency;
       at 21 the iteration exceeds 21,500 cycles, and the plan states no
       latency.
     - serious
     - The specification states the largest round trip (24 cycles) at
       which the goal holds and sizes the look-ahead and the halo_in
       FIFO at 32 words.
     - Model stall count against latency; bench ``+test=workload`` at a
       loopback latency of 24 cycles.
   * - C3
     - A configuration update toggle that a reset of one domain returns
       to 0 creates or loses updates, depending on the parity of earlier
       writes.
     - serious
     - No toggle: the core copies the configuration at each accepted
       command, while the request holds the registers stable.
     - Bench run ``+test=cfg_reset``: configuration resets during a solve
       after one and after two MASS writes, results bit-exact.
   * - C4
     - After a core reset the fabric still offers a stale link beat,
       which a new solve takes as beat 0 with no error.
     - serious
     - After a core reset the cluster drains the link and halo_in
       streams until a command is accepted.
     - Bench run ``+test=core_reset``: stale words are taken and
       discarded, and the next solve is bit-exact.
   * - C5
     - The mass hop's exponent sum (-120 - 18 = -138) wraps in an 8-bit
       exponent input to +118 and shifts every link hop out.
     - serious
     - The tile's operand exponent and running exponent are nine bits
       signed; the range rules act only at renormalization.
     - Bench run ``+test=light_mass`` (p exponents -122 to -118, mass
       operand -138 to -134); model unit test of a mass hop below -128.

Review of the iteration limit (release 1.1)
-------------------------------------------

COMMAND operation LIMIT (*HISQ cluster interface*, Iteration limit) was
reviewed before the bench was written, by a reviewer who had no part in
it and was given the requirements, the plan and the change (the
specification's text and the RTL patch). The cycle-level cases were
simulated on the patched register port and sequencer with a stub in
place of the passes; the 16-cluster cases were reasoned.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 35

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - ITERATIONS = 10 written, a configuration reset, then LIMIT: the
       core takes the reset value 1 and the solve ends at the end of the
       iteration in progress, with REFUSED 0; on a chip the other 15
       clusters wait in the next reduction. A host that holds reg_req
       through the reset gets the LIMIT twice, the second with 1.
     - serious
     - The cfg side keeps one flop, cleared by a configuration reset and
       set by an ITERATIONS write; until it is set, a LIMIT crosses as an
       operation that the core refuses, so REFUSED shows it. The
       specification states that a held request is taken again after the
       reset.
     - Bench run ``+test=limit_resets`` (a configuration reset at each
       cfg_clk edge of a LIMIT access, between the ITERATIONS write and
       the LIMIT, and a request held through the reset); model unit
       tests of the register port.
   * - L2
     - The host rule's last step read only REFUSED: a core reset after
       the LIMIT's acknowledge, a configuration reset after REFUSED was
       cleared, or a host slower than the window all left a cluster that
       ends apart from the others with REFUSED 0.
     - minor
     - Step 2 requires BUSY 1; step 5 requires BUSY 1, REFUSED 0,
       CORE_RESET 0, ITERATIONS = C and DONE at most min(C, K) - 1,
       which proves that each LIMIT came in time; a failed step 5 has a
       stated recovery.
     - Model unit test of the chip-wide sequence (whenever step 5 holds,
       every cluster ends at C); bench run ``+test=limit_resets``. The
       16-cluster sequence itself is not simulated.
   * - L3
     - The window rested on 20,952 cycles an iteration, true only with
       three vector multipliers (18,912 simulated with five); C had no
       upper bound (65,536 is written as 0), and nothing said what to do
       when the solve's count is below D + 2.
     - minor
     - The window is ``(min(C, K) - D - 1) x I`` with the shortest
       iteration for N multipliers given; C at most 65,535; the action
       when K < D + 2 is stated.
     - Specification text only.
   * - L4
     - No run of the bench sent LIMIT during a solve: reverting the
       comparison to equality, or dropping a term of the acceptance,
       passed all twelve release runs.
     - minor
     - Eight LIMIT runs.
     - Bench runs ``+test=limit_lower``, ``limit_at_done``,
       ``limit_raise``, ``limit_refused``, ``limit_timing``,
       ``limit_twice``, ``limit_resets``, ``limit_last_sum``; each fails
       on release 1.0's RTL but ``limit_refused``.
   * - L5
     - Text left stale: the plan's Resets and Register port still said
       that a repeated command is refused while busy; the copy's
       stability before a configuration reset holds only while five clk
       periods are shorter than two cfg_clk periods, which was not
       written; the access count and the "two iterations" of the host
       rule were inexact.
     - wording
     - Each sentence corrected, with the clock condition stated.
     - Specification text only.

Speed grade review
------------------

The plan of the speed grade (*HISQ normal-operator cluster*, Speed grade
at 1 GHz) was read against the requirements, the specification and the
interface that it changes, and the run records *Speed grade at 1 GHz,
trial* and *Speed grade at 1 GHz, closure*, before any of its RTL
changes was written. Cycle cases were worked cycle by cycle on release
1.1's patched RTL, from which the speed grade starts. Timing figures are
those of the runs' timing reports, clock reports and layouts at global
routing (the trial, and attempts 1 and 2 of the closure). Iteration
figures are the reference model's stall estimate (*Verification plan*,
Stall estimate) at commit 7078b2c, with its feeder delays set to the
plan's: a hop starts four cycles after its request is served, and a
halo_out word is handed over three cycles after its read. For example::

    python3 -c "import sys; sys.path.insert(0, 'model'); import stalls
    stalls.GATHER_TO_HOP, stalls.HALO_OUT_CYCLES = 4, 3
    i, o = (stalls.feeder_run(k, 24, buffer_places=2) for k in ('inner', 'outer'))
    print(i.stalls, o.stalls, stalls.iteration_cycles(i, o))"

prints 320, 148 and 21,620; with the release's delays, 3 and 2, it
prints the verification plan's 100, 38 and 21,290. Nothing was built
and no RTL was simulated for these rows. The fixes say what the
specification must state or the design must do. None is in the
specification yet, except three sentences of the plan that G5 and G14
correct.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 35

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - With change 1 a halo_out read returns two cycles after it is made
       instead of one. halo_out reads only while its port register, its
       two held words and its reads in flight will number at most three,
       so with a word in the port register and two reads in flight every
       fourth cycle has no read, and halo_out sends three words in four
       cycles. A hop pass needs 0.83 words a cycle (5,120 words in the
       6,187 beats of the inner pass), so the inner pass takes at least
       6,827 cycles and the outer pass 6,827 instead of its 6,573 beats.
       That is 894 cycles beyond the beats against about 140 stall cycles
       in release 1.1's 21,149, which puts the iteration near 21,900.
     - serious
     - halo_out keeps three words behind its port register, so that the
       port register, the held words and the reads in flight may number
       four and it reads one word a cycle. The specification's halo_out
       rule states the room that a read needs.
     - Open: not yet covered. The bench's workload figure
       ``iteration_cycles`` on the speed grade's RTL would cover it. The
       stall model cannot, since it lets halo_out read whenever fewer
       than HALO_DEPTH words are untaken.
   * - G2
     - With change 1 a served request's hop can start four cycles after
       it is served instead of three, and a halo_out word leaves a cycle
       later. At the specified round trip of 24 cycles the model then
       stalls the hop passes for 320 and 148 beats instead of 100 and 38,
       nearly all for banks (298 and 123), and its iteration rises from
       21,290 to 21,620 cycles, over 21,500. The same rise on the bench's
       21,149 leaves 21 cycles for the transitions that the plan adds.
     - serious
     - A third place in each tile's neighbor buffer (eight more words of
       105 bits in the feeder), so that a request can be served from the
       start of the hop three before its own. The model then gives 21,223
       cycles at a round trip of 24. The Feeder section states the new
       window, and the verification plan's stall table is made again with
       the speed grade's delays.
     - Open: not yet covered. The stall model with the speed grade's
       delays (it has no setting for them) and the bench's workload
       figure on the speed grade's RTL would cover it.
   * - G3
     - The integration notes require every halo word within 24 clk
       cycles of its halo_out handshake. That was 28.2 ns at 850 MHz and
       is 24.0 ns at 1 GHz, and the plan does not say which holds. A chip
       network that keeps its latency in ns and just met release 1.1
       takes 29 cycles at 1 GHz. At 29 the model gives 21,396 cycles an
       iteration with release 1.1's feeder, 21,734 with change 1, and
       21,346 with change 1 and the third place of G2.
     - moderate
     - The speed grade states the round trip in clk cycles at 1 GHz that
       the chip's halo network must give, the integration notes carry it,
       and the plan shows the model's iteration at that round trip.
     - Open: not yet covered. The stall model at the stated round trip
       and a bench workload run with its loopback at that latency would
       cover it.
   * - G4
     - In the trial the worst SRAM path starts at
       u_sequencer.vector_index[1], which is placed in the west of the
       logic strip at (65.6, 179.0) um. Its address logic ends 597.5 ps
       after the launch at x = 95.8 um, and ten buffers carry the address
       about 175 um east along the strip and 70 um up the channel of the
       p2/p3 pair. It reaches the strip under that pair 1,050.6 ps after
       the launch, so a register beside the band, clocked with the SRAM
       and with a scan flop's 39 ps of setup, still misses by about
       180 ps.
     - moderate
     - The register of change 1 stands at the output of the banks'
       multiplexers, where the address logic ends, so that the crossing
       to the pair's channel (about 540 ps of buffers and pin wire) has a
       cycle of its own. In the vector passes the address follows a
       counter, so the next site's bank and address can be registered a
       cycle ahead at no cost in cycles. Write data already leaves a
       register of the banks' write queue.
     - Open: not yet covered. The class of SRAM address and write data
       in the speed grade's timing report at global routing, after the
       change, would cover it.
   * - G5
     - With change 2, worked cycle by cycle on the link buffer with
       link_valid held high, beat ``b`` advancing in cycle ``c`` is
       matched by link word ``b + 4`` taken in ``c + 2``, and the cluster
       holds four words ahead of the array instead of three. The Feeder
       section (word ``b + 3``), the bench's feeder replay and the
       halo_ahead run (the third link word of the outer pass ends the
       inner pass) rest on three, so they would fault a correct design.
       A solve that ends on its count leaves four words of the next
       iteration taken instead of three.
     - moderate
     - The specification states the new relation and the four words
       ahead, and the feeder rule and the halo_ahead run of the
       verification plan move by one word. The plan's sentence that the
       link protocol does not change is corrected.
     - Open: not yet covered. The bench's feeder replay on the speed
       grade's RTL, once moved, would cover it.
   * - G6
     - In attempt 1 link_valid misses by 78.5 ps into the clock gates of
       the link slots, and halo_out_ready by 52.7 ps into the clock gate
       of halo_out's port register. A link input register loaded under
       link_valid and link_ready through a clock gate, as the skid
       entries are, puts link_valid on a gate's enable again, and no
       change covers halo_out_ready.
     - moderate
     - No port drives a clock gate's enable. The link input register
       loads under the registered link_ready, with link_valid in a flop
       of its own, and halo_out_ready selects the data of a port register
       whose gate is enabled from registers.
     - Open: not yet covered. The port classes of the speed grade's
       timing report and sign-off timing of the ports would cover it.
   * - G7
     - In attempt 1 lane 2's multiplier misses by 129.8 ps: 315 ps of
       seven buffers from its operand slot register, 540 ps of logic in
       the multiplier's first stage, and the capture clock 87.7 ps before
       the launch. Without that skew it still misses by about 42 ps. The
       plan's means for this class, the tree's spread and faster cells
       from synthesis, were both applied in attempt 1, and 741 of the
       1,724 cells on the class's paths are SLVT.
     - moderate
     - Either each lane is placed beside its slot registers (a region in
       the layout settings), or a register is added between slot and
       multiplier. The slot registers carry q and p for ``p . q``, so
       the register adds a cycle to the products segment of *Outer-pass
       latency* (3 to 4). The plan names the means, and the cycle if a
       register is chosen.
     - Open: not yet covered. The vector-unit class of the timing report
       and, for a register, the outer-pass latency monitor of the bench
       on the speed grade's RTL would cover it.
   * - G8
     - red_sum_data is driven by the dot sum's accumulator itself, which
       closes in one cycle beside its adders and so cannot stand under
       the north pins. Its output has 325 ps from the mean arrival at
       1 GHz (1,000 - 640 - 35) against 501 ps at 850 MHz, and misses by
       15.9 ps placed in the trial and 16.6 ps at global routing in
       attempt 1. The plan's means, port registers at the edge, needs a
       register that the RTL does not have.
     - moderate
     - A red_sum output register on the north edge of the logic strip
       under its pins, loaded when the sum is offered. Its cycle goes into
       *Outer-pass latency* (dot add and red_sum register, 2 to 3). With
       the register of G7 as well the table adds up to 17 of 18 cycles,
       and the release's measured 16 would become 18, so the plan shows
       the chain with every register that it adds.
     - Open: not yet covered. The outer-pass latency monitor of the bench
       on the speed grade's RTL and the port's timing would cover it.
   * - G9
     - halo_in_ready's register takes the gather's halo_in pops of the
       same cycle and the halo_in handshake, and drives a pin at
       x = 2.65 um on the north edge, with 435 ps from the mean arrival at
       1 GHz (611 ps at 850 MHz). Placement sets it between the two. In
       the trial it stood at (86.0, 180.1) um, 83 um east and 117 um south
       of its pin, with +30.7 ps at the port and -15.0 ps at its input at
       global routing. In attempt 1 the port missed by 64.2 ps.
     - moderate
     - halo_in_ready is decided from the FIFO count and the handshake of
       the cycle before, without the gather's pops of the same cycle, and
       its register stands at the north end of the x0/x1 pair's channel
       under its pin. Room for every answered word still holds, because
       halo_out reads a word only while fewer than HALO_DEPTH words are
       untaken at the end of the cycle before the read, which is at least
       two cycles before that word can arrive.
     - Open: not yet covered. The bench's port rule for halo_in_ready in
       a solve and the port's timing would cover it.
   * - G10
     - Each clk chain ends on its tile's chain (*Scan and clock gating*),
       so scan_out is driven from inside a tile across the die to the
       west pins. In func mode the scan ports have 40% of the period,
       565 ps from the mean arrival at 1 GHz against 671 ps at 850 MHz,
       and in attempt 1 tile 2's scan output takes 862 ps and misses by
       105.3 ps. No port register at the edge is possible while a tile's
       chain comes last.
     - moderate
     - Each of the 16 clk chains ends on a top flop beside the west scan
       pins, after its tile chain. The specification's chain order and
       the chain lengths of the scan shift simulation change with it.
     - Open: not yet covered. The scan_out class of the timing report,
       sign-off timing of the scan ports in func mode and the scan shift
       simulation through every chain would cover it.
   * - G11
     - The closure takes LVT twins for the cluster's clock and
       SRAM-branch buffers, while the tile keeps its RVT tree (220.7 ps
       inside at SS, 115.9 ps at FF). In attempt 2's clock report at
       global routing the cluster's registers move from 437.2 ps at SS to
       270.2 ps at FF and tile 0's from 424.2 to 245.0 ps, so the tile
       pins, -4.6 to -20.3 ps from the registers' mean at SS, are -14.2 to
       -30.1 ps at FF, seven of eight over the 20 ps bar. SRAMs p2, p3,
       q2, q3 and r1 are -20.4 to -27.4 ps at SS. The release's RVT tree
       kept the pins within -12.0 to +8.2 ps at FF.
     - moderate
     - The cluster's tree and the tile's own tree use the same threshold
       flavor (the tile rebuilt with LVT clock buffers, or RVT in both as
       in the release), so that a tile's registers and the cluster's move
       alike between SS and FF. The budget table gives the pins' offsets
       at both corners at global routing.
     - Open: not yet covered. The flow's clock report at global routing
       and the final clock report at SS and FF against the 20 ps bar
       would cover it.
   * - G12
     - The static drop is taken at the workload's power at the
       constrained period, and the tile's power is nearly all switching
       (5.80 uW of leakage). The release's 0.42% at 850 MHz becomes about
       0.49% at 1.000 ns (x 1.176) against the tile's share of 0.5%,
       before any cell that the speed grade adds. The plan keeps the drop
       limits and says nothing of the drop. The cluster's 0.96% becomes at
       most 1.13% of its 1.5%.
     - moderate
     - The plan states the drop at 1 GHz at each level. The tile's grid is
       made denser below its frozen M6 supply pins (M5 straps) so that its
       drop keeps a margin, and the SRAMs are still taken at the
       requirements' 2.5 mW each.
     - Open: not yet covered. Sign-off ir of the speed grade's tile and
       cluster at 1.000 ns would cover it.
   * - G13
     - The budget table does not hold against its runs. Attempt 1's
       register arrivals after hold repair at global routing span 86.1 ps
       (417.5 to 503.6 ps) against the budget's 60 ps (the record's 48 ps
       is before repair), and 60 ps would let port registers exceed the
       58.8 ps bar on port skew. The hold-buffer row sets the trial's two
       stages together (15,716 and 23,012) against a budget at global
       routes, and attempt 1 has 15,324 together but 5,312 at global
       routes. No row holds the paths between the top and the tiles,
       although in attempt 1 u_sequencer.issue_mass[2] to tile 2 misses
       by 5.3 ps with 765 ps of data path, more than the 0.60 ns that the
       split gives the cluster. No row gives hold slack at global routes,
       although the plan counts 4 to 6 ps of hold taken after it.
     - minor
     - The clock-tree row bounds the spread after repair and keeps port
       registers within 58.8 ps; the hold-buffer row names the stages
       that it counts; rows are added for the paths between top and tiles
       (against the 0.60 ns split) and for hold slack at FF at global
       routes (at least the 6 ps taken later).
     - Specification text; the speed grade's timing reports at global
       routing.
   * - G14
     - The plan's trial said that the SRAM path runs 1.04 ns, of 430 ps
       of logic and 700 ps of buffers, which add to 1.13 ns, and that it
       starts in the centre slot, as the trial's run record does. The
       trial's path report gives 1,136.5 ps from the register's clock pin
       (98.5 ps to its output, 384 ps of logic, 648 ps in twelve buffers,
       5.5 ps of pin wire), from a register in the west of the logic
       strip. Change 1 said that the mass hop's p word is read a cycle
       earlier relative to its use, but it is read in the same cycle
       relative to its hop at the latest and a cycle later at the
       earliest. Figures stated at 850 MHz have other values at 1 GHz:
       the host window's shortest iteration is 20.95 us (24.6 us), and
       the cfg side's three periods of rst_n are 15 clk cycles (12.8).
     - wording
     - The plan's two sentences are corrected. The speed grade's
       specification gives the 1 GHz figures.
     - Specification text only.

Worked through without a fault: the crossings between clk and cfg_clk
at a ratio of five (a command's copy is taken within 5.0 ns of the
request, against the 10 ns before a configuration reset can reach the
registers; 32 cycles of rst_n against the 15 cycles that the cfg side
needs; 8 cfg_clk cycles of cfg_rst_n; crossing bounds that follow the
core period in the constraints); LIMIT's acting cycle and the host's
window, since both changes only lengthen an iteration, so 20,952 cycles
stays the shortest and the 48 accesses of the host rule (about 1.5 us)
fit in one (20.95 us); the vector passes, whose write queue holds a
write while its field is read, so the added cycle cannot make a read and
a write meet on a bank; the halo_in FIFO read a cycle later, whose
popped entry is written again no earlier than the end of the cycle in
which the lane register now loads, with no cycle to spare; the
outer-pass chain under both changes, which has no SRAM access or link
word on it; the tile's split of the period (0.600 + 0.365 + 0.035 ns);
scan shift at 100 MHz; and the Vt mix, whose limits are cell counts
that the trial and attempt 1 meet (at most 12.2% SLVT), while standard
cells are 0.14 mW of a cluster's 2.72 mW of leakage at the release (an
estimate on the SRAMs' typical model).
