Internal monitors: outer-pass latency and the surviving mutants
===============================================================

The outer-pass bound of 18 cycles (*HISQ normal-operator cluster*,
Outer-pass latency) was an RTL count of 16, and the five surviving
mutants of the sign-off's draw (2, 4, 25 and 100 at the cluster, 92 at
the tile) were argued in the verification plan without a run that shows
the argument. The sign-off bench may neither reach inside the design nor
hold more than twelve runs, and all twelve are in use, so the conditions
are watched by monitors that ``make bench-monitors`` binds into the
testbench for a four-state run of each of the twelve runs (verification
plan, *Internal monitors*).

Each mutant's condition was first checked for a way to reach it at the
ports within the specification: back-pressure on link_ready,
halo_out_ready and red_sum_ready and gaps on halo_in leave the update
pass unpaced, so the square queue never holds two words (2); a hop sum
stays below 2^37 (4); a tile reset lasts at least 32 cycles and starts
with beat_valid low (25, 92); outside a hop pass no request or beat is
left to serve (100). None can be reached, so the five stay survivors,
each with a monitor that fails the run if its condition arises.

Results
-------

``make bench-monitors bench-monitors-fault`` at 35c7063 (the simulator,
four states, one core a run, 72 s):

::

    FIGURE outer_to_reduction_cycles 16 (worst of 11 runs)

================  ====================================================
monitor           over the twelve runs
================  ====================================================
outer_latency     16 cycles in each of 11 runs with an outer pass
                  (registers has none), limit 18
tile_reset        280 tile resets, the shortest 32 cycles
renormalizer      hop sums up to bit 35, vector sums up to bit 30
square_queue      12,288 words queued, never more than one
hop_pass          231,160 cycles outside a hop pass, none with work
================  ====================================================

Each of the ten fault runs (the latency monitor at a limit of 15, and
nine values forced for one cycle inside the design) failed with the
report of its monitor. The mutant check was run again on the bench with
the monitors' files present but not in the sign-off's file list
(``signoff run ... --only lock,design,bench,coverage,mutants`` at
19878cb): 30 of 30 and 19 of 20 control mutants caught in the tile
(survivor 92), 27 of 30 and 19 of 20 in the cluster (survivors 2, 4, 25
and 100), coverage unchanged at 100/100% and 99.3/98.8%.

Not checked
-----------

The monitors run on the RTL only. They show that the conditions do not
arise in these twelve runs, which is not a proof that no input within
the specification reaches them.
