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

Cell-row change
===============

The figure was marginal: four other random meshes of the same size gave
1.490 to 1.494, and the record named a drain at every cell-row change as
the cause, the first cell of a row waiting for a slot that the previous
row's last cell still holds (specification, section 6.2). Three trials on
that drain, below, left the figure where it was, so none is built. The RTL
is as before, and its figures are those of the first column of the table
further down.

Meshes
------

``model/gen_cases.py --sized KIND:SEED ...`` writes meshes of the
workload's size (1024 x 64 pixels, 256 cells, ``PHASE`` 96) as
``KIND_SEED/workload``. The bench's workload run reads its case from
``+cases=ROOT``, so it runs them unchanged, and ``make throughput``
(``mk/throughput.mk``) runs the case in ``tests/cases`` and each mesh and
prints each figure, the least and the mean. The recorded set
(``SIZED_DEFAULT``) is six workload meshes (pan, 1 % zoom and node noise,
seeds 21 to 26), two pan meshes (one pan of up to 40 x 24 pixels with
+-0.5 pixels of noise, seeds 31 and 32) and two meshes of the
``largest_vectors`` kind (vectors of -2048 to 2047.75 pixels at six nodes,
20 clamped cells, seeds 41 and 42). Every run below was bit-exact and kept
the line order of ``lines.hex``, which each trial's model regenerated.

Where the cycles go
-------------------

Counters in a scratch copy (not committed) split each partition's cycles
in the workload run, 10,807 from the first request to the last response:

.. table:: Partition cycles in the workload run, as built

   ==============================  ================
   State                           Cycles
   ==============================  ================
   issuing pairs                   8,192
   held (credits, replays)         206 to 277
   descriptor waiting on fences    1,569 to 1,927
   no descriptor                   627 to 916
   idle at the 3 cell-row changes  389 to 464
   ==============================  ================

The last row is part of the two rows above it. The read port sent 9,103
lines, busy 84 % of the run. In the cycles in which it sent none, most of
the eight prefetch engines had no box left, because a box reaches its engine
only when setup finds one of the partition's two descriptor slots free. At
the first cell-row change of partition 0, the first cell's held rows of
line column 0 in reference B waited for the release of the row's last cell,
as the record said, and the cell started about 115 cycles after they were
requested and 130 cycles after the partition ran out of pairs.

Trials
------

1. **Slot columns shifted with the cell row.** Line column c of a
   descriptor in cell row r went to slot column (c + s) mod 4, with
   s = r (N + 1) mod 4 for N cells a partition row, so the first cell of a
   row takes the slot columns of the second last cell's columns, not the
   last cell's. Setup formed s, the engines indexed and tagged by it (a
   9-bit tag), fill distribution took the slot column from the engine, the
   descriptor carried s in bits 495:494 and the partition added it to the
   line column of each texel word. The trace showed the first cell waiting
   for the second last cell, as designed, and the same drain: at the first
   row change of partition 0 its held rows left about 260 cycles and its
   last lines about 160 cycles before the cell started, against 80 to 96
   cycles of latency, so they waited for the read port. The second cell of
   each row now waited for the last cell instead.
2. **Trial 1, and every row that needs no wait requested first.** The
   engine took each box in two passes, the first requesting the extension
   rows and the free rows of every column, the second waiting for the
   readers of each reloaded column and requesting its held rows. The first
   cell's free rows then left when its box arrived, but the engine's runs
   met a full run list (four runs per ARID) for 55 to 833 cycles per
   engine, and the first cell of partition 0 still started about 250
   cycles after its last lines were requested.
3. **Trial 2, with eight runs per ARID.** The run lists no longer filled
   (0 to 149 cycles per engine) and the figure stayed the same, so the
   lists were not the limit either.

A side run of trial 3 with the urgency threshold at two descriptors, not
one, gave 1.449 to 1.500 on the workload meshes, as the record of section
3.3 of the specification had found for a wider rule.

.. table:: Workload figure by mesh, pixels per cycle per partition

   ==============  ========  ========  ========  ========
   Mesh            As built  Trial 1   Trial 2   Trial 3
   ==============  ========  ========  ========  ========
   workload (12)   1.516     1.500     1.505     1.506
   workload:21     1.490     1.479     1.508     1.483
   workload:22     1.514     1.486     1.492     1.491
   workload:23     1.480     1.459     1.471     1.483
   workload:24     1.501     1.475     1.494     1.516
   workload:25     1.483     1.476     1.479     1.489
   workload:26     1.491     1.459     1.491     1.496
   pan:31          1.627     1.634     1.613     1.620
   pan:32          1.649     1.652     1.643     1.685
   largest:41      1.270     1.250     1.270     1.284
   largest:42      1.262     1.256     1.267     1.270
   least           1.262     1.250     1.267     1.270
   mean            1.480     1.466     1.476     1.484
   ==============  ========  ========  ========  ========

Over the seven workload meshes the least and mean are 1.480 and 1.496 as
built, and 1.459 and 1.476, 1.471 and 1.491, 1.483 and 1.495 in the trials.

What limits it
--------------

The first cell of a cell row needs two new line columns in each reference,
about 34 lines against 17 for every other cell, and the four partitions
start their rows together, because setup feeds them in the order of
section 1.3 of the specification and the node store holds two node rows.
That is about 140 lines more at each change, on a port already busy 84 % of
the run, within a lead that the two descriptor slots of each partition
bound. Releasing the slot earlier only moves the first cell's lines into
that queue sooner. Shortening the drain needs more lead for the first cell
of a row (a box before its descriptor slot is free) or fewer lines; both
lie outside the slot and request rules tried here.

The meshes of the ``largest_vectors`` kind stay far below 1.5 whatever
happens at the row change: as built, their partitions idle 2,600 to 3,500
cycles within the rows, around the clamped cells and their reloads, and 217
to 887 at the row changes.
