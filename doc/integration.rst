HISQ cluster integration notes
==============================

These notes list what the chip must provide around each of its 16
``hisq_cluster`` instances. Ports, registers and protocols are specified
in *HISQ cluster interface*.

Views
-----

``make handoff`` builds both levels from the committed files and
gathers the views below in ``build/handoff/``, with a SHA256SUMS file.
Each Liberty view is written in a session that has only its own corner
loaded, from constraints without port driving cells.

==============================  ==============================================
file                            content
==============================  ==============================================
``hisq_cluster.gds``            the cluster with its tiles merged; the SRAMs
                                are empty cells of the kit's macro name
``hisq_cluster.lef``            abstract with pins, obstructions up to M7, and
                                the supply straps on M8 and M9
``hisq_cluster_ss.lib``,        timing models at SS (0.63 V, 100 C) and FF
``hisq_cluster_ff.lib``
``12_final.v``,                 final netlist and parasitics of the cluster
``12_final.spef``
``hisq_cluster_func.sdc``,      functional and scan-shift constraints as the
``hisq_cluster_shift.sdc``      sign-off reads them, written out flat
``hisq_tile/*``                 the tile's GDS, LEF, Liberty at SS, FF and TT,
                                netlist and parasitics, which flat timing needs
==============================  ==============================================

The timing models leave out the clock-crossing bounds, which are
``set_max_delay`` between the two clocks, so a path that crosses inside
the cluster does not appear in them. Timing across the cluster's edge is
complete: every port is registered on its own clock.

Clocks and resets
-----------------

clk enters in the middle of the south edge and cfg_clk on the west edge.
The two clocks are asynchronous. In scan shift both run at 100 MHz.
rst_n must be held low for at least 32 clk cycles and cfg_rst_n for at
least 8 cfg_clk cycles, with the clocks running. Either reset may be
applied alone; a core reset leaves the configuration registers and the
SRAM contents unchanged.

After a core reset the cluster takes and discards link and halo_in words
until it accepts a command. The link fabric and the halo network must
be stopped before that command and restarted after it, from the first
word of the new work.

Link fabric
-----------

The fabric supplies 12,760 link words an iteration in the slot layout of
the interface, with idle slots for tiles that have not started or have
finished and for each outer-pass mass hop. The fabric is far from the
cluster, so link_valid and link_data are budgeted at 600 ps on both
sides of the south edge.

Halo network
------------

Each hop pass sends 5,120 words on halo_out, each tagged with its face
and its request index. The network delivers a word to the neighbor
cluster across the opposite face of its tag (a word for a forward hop in
direction mu goes to the cluster at ``-mu``), and merges the words of
all faces into request order at halo_in. The throughput goal holds when
every word arrives within 24 clk cycles of its halo_out handshake. The
cluster accepts any halo_in word whose request's halo_out word it has
sent, so the network never waits on the array. Field loads and stores use the
same ports in word order.

Reduction tree
--------------

After the outer and update passes each cluster offers a 96-bit partial
sum; the tree adds the 16 sums (the fixed binary point makes the total
independent of the order), computes alpha or beta as described in the
interface, and returns the scalar to every cluster. DOT_POINT must be
set alike in all clusters.

Power
-----

The cluster is supplied on M9 straps. The static drop limit of 2% per
rail is shared as 0.5% in the tile and 1.5% in the cluster.
