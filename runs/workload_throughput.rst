.. ---------------------------------------------------------------------------
.. workload_throughput.rst  Sustained workload from 0.83 to 1.52
.. ---------------------------------------------------------------------------

=================================================
Sustained workload: 0.830 to 1.516 pixels a cycle
=================================================

The first bench run of the whole design on the sustained workload (case
``workload``: 1024 x 64 pixels, 256 cells, PHASE 96) was bit-exact but
printed ``FIGURE partition_pixels_per_cycle 0.830``, against the target of
1.5. The bench models 80 ``clk_core`` cycles of read latency plus up to 16
of jitter, in order within an ARID, and one read beat a cycle.

Cause
=====

Counters in a scratch copy of the RTL split the 19,736 cycles of each
partition as follows.

.. table:: Partition cycles in the first workload run

   ==========================  ===============
   State                       Cycles
   ==========================  ===============
   running                     8,192
   waiting on fences           8,700 to 9,100
   waiting for a descriptor    570 to 1,000
   held (credits, replays)     about 1,820
   ==========================  ===============

Two fill credits over a loop of about seven cycles capped a partition near
0.29 beats a cycle, and a beat for a partition without a credit held
``fill_rready`` low for every other partition (9,412 cycles). Setup waited
12,896 cycles to hand a descriptor to a busy partition, and 16 result
credits over a 21-cycle loop stalled each partition about 1,400 cycles. The
cell box, taken over the nodes, was one texel wider than the pixels need,
so many translated cells spanned three line columns and the window gave
only one cell of lead.

Fixes
=====

Each step was run on the same workload, every output bit-exact.

.. table:: Workload figure after each step

   ==================================================================  ======
   Step                                                                Figure
   ==================================================================  ======
   first run                                                           0.830
   four-beat fill queue, four fill credits                             1.242
   eight prefetch engines, two dispatch slots, urgent-first reads      1.288
   24 result credits and 24-pair result FIFOs                          1.349
   written counts registered (timing)                                  1.346
   cell box over the corner pixels                                     1.467
   columns from the highest down, free rows first, urgency threshold   1.516
   ==================================================================  ======

Open
====

The figure is marginal. Four other random meshes of the same size give
1.490 to 1.494. The read port, busy 84% of the run, is the limit, and each
partition drains at every cell-row change, because the first cell of a row
needs a slot that the previous row's last cell still holds. Timing of the
changed units was checked at synthesis only.
