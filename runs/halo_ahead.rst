Halo words at the end of a hop pass
===================================

A testbench probe built on commit 27cde74 let the halo agent play
neighbor clusters that run ahead: each halo_in word was offered as soon
as the one before it was taken, before this cluster had sent its own
word for the request. halo_out_ready was held low from word 5,000 of
the first inner pass. The array then took its last beat of the pass
while halo_out still had 120 words to send. The sequencer ended the hop
pass at the array's last beat, which stopped halo_out's reads, and the
start of the outer pass restarted halo_out, so words 5,000 to 5,119 were
never sent. In a ring of clusters the neighbor across the face would
wait for them for ever. With a hold of 150 cycles 29 of the 120 words
left. The interface asks for one halo_out word for each off-node
request, so this was a fault of the design.

The probe became the testbench run ``+test=halo_ahead`` (commit
00feeeb), which holds halo_out_ready across the end of each hop pass and
checks every halo_out word in order. On the sequencer of that commit it
fails::

    ERROR cycle 9863: halo_out_valid: dropped before the word was taken
    ERROR cycle 10107: halo_out: iteration 0 inner pass request 5031: expected tag 4013a7 seen 100000
    ERROR cycle 31847: halo_out: 10151 hop words sent, 10158 expected by now
    BENCH FAIL: test halo_ahead stopped

Commit b79212d keeps halo_out reading after the array's last beat until
the 5,120th word of the pass is taken, and holds the next pass until
then. The run passes on it for seeds 1 to 7, with halo_in 409 to 653
words ahead of halo_out. The other eleven runs pass unchanged, and the
iteration count of the workload stays 21,149 cycles, since with
halo_out never held the array cannot finish before its own loopback
words are sent.

======================================  ============  ============
figure                                  27cde74       b79212d
======================================  ============  ============
halo_ahead run                          fails         passes
halo_out words lost in the probe        120 of 5,120  0
workload iteration cycles               21,149        21,149
cluster mutants caught, all / control   27 / 19       27 / 19
======================================  ============  ============

The mutant that keeps ``hop_pass`` high outside the hop passes survived
before the change only because the design dropped the same words. After
the change halo_out no longer follows ``hop_pass``, and the mutant
changes no port event in seven runs, so it stays a survivor (*HISQ
cluster verification plan*, Mutants).
