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
