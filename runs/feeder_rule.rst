Feeder rule
===========

The model's cycle count of the feeder (``model/stalls.py``) was run on
the first rule of the plan, in which the gather served requests strictly
in order and halo_out read only banks that the gather left free.

=====================  ============  ============  ================
lattice                inner stalls  outer stalls  iteration cycles
=====================  ============  ============  ================
interior only          1,008         2             22,162
halo round trip 24     1,723         1,253         24,128
=====================  ============  ============  ================

The goal is 21,500. Two causes were found. halo_out found its bank taken
in about a third of the cycles, so it fell below the 0.83 words a beat
that a hop pass needs and stayed behind for the whole pass. The in-order
gather stopped at every bank conflict, and the bank function puts 7 of a
site's 16 neighbors on each of two banks.

Of 2,152 cheap bank functions none reached the goal under that rule, nor
did either change below alone. Giving halo_out its bank ahead of the
gather, and letting the gather pass over bank conflicts within its first
eight pending requests, reached it with no added flops:

=====================  ============  ============  ================
lattice                inner stalls  outer stalls  iteration cycles
=====================  ============  ============  ================
interior only          0             0             21,152
halo round trip 24     100           38            21,290
halo round trip 32     295           162           21,609
=====================  ============  ============  ================

The specification took over this rule at commit e999fa7. The estimate
counts 50 cycles a pass for transitions, which the RTL must match; the
margin at a round trip of 24 cycles is about 210 cycles. Raising
HALO_DEPTH to 40 (832 flops) would give 21,302 at a round trip of 32;
it was not taken, since the specification bounds the round trip at 24.
