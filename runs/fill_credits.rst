.. ---------------------------------------------------------------------------
.. fill_credits.rst  Fill credits against a per-request memory latency
.. ---------------------------------------------------------------------------

===================================================
Fill credits: workload with a due-first read memory
===================================================

1 Result
========

With a read memory that answers each request after its own latency and,
among the due beats of different ARIDs, returns the one that fell due
first, the workload gave 1.297 pixels per cycle per partition against the
target of 1.5. Each partition now holds six fill credits and a six-beat
fill queue, and the top's two skid entries let the beats of other
partitions pass a beat whose partition has no credit. The workload gives
1.598 in that order and 1.612 with the random order. Both levels were laid
out again, the ECO revision was rebuilt on the new base with changes to
its repair, and the figures below come from those layouts. The partition
and the base top reach SIGNOFF PASS in whole runs. The ECO revision meets
setup on its moved write channel, but its whole run fails one item, the
skew of its port registers at SS (section 7).

.. image:: fill_top_layout.png
   :width: 640
   :alt: Base top with the six-beat fill queues

The base top of this record, drawn by ``make picture-routed-mci_top``.

2 Cause
=======

The bench's workload run was switched to the due-first order
(``u_fill.set_timing(80, 16, ORDER_OLDEST, 2)``); everything else is the
committed workload case. When one request of an ARID draws a long latency,
the later requests of that ARID fall due behind it and leave back to back,
so a partition receives runs of beats at one a cycle. A fill credit returns
about 7 cycles after it is spent, so four credits take about 0.57 beats a
cycle. Fill distribution forwarded beats in arrival order from one head,
and the head moved only while its partition held a credit. Once the two
skid entries filled, ``fill_rready`` fell for all four partitions.

.. table:: Workload runs on the RTL of commit a312535 and of this record

   ===============  ==========  ======  ==================================
   Memory order     RTL         Figure  Cycles with a beat offered and
                                        ``fill_rready`` low
   ===============  ==========  ======  ==================================
   due first        a312535     1.297   3,155
   random           a312535     1.516   1,139
   due first        this        1.598   363
   random           this        1.612   204
   ===============  ==========  ======  ==================================

Every line arrived once and all 65,536 pixels matched the reference model
in every run, so only the rate suffered. ``make throughput`` on the old RTL
in the due-first order gave 1.287 to 1.306 for the six workload meshes,
1.325 and 1.423 for the pan meshes and 1.207 and 1.193 for the meshes with
the largest vectors.

3 Fix
=====

Three changes were measured on the workload run in the due-first order
(Verilator, 0.5 s a run).

.. table:: Candidate fixes

   ==============================================  ==========  ==========  =========================
   Change                                          Due first   Random      Top cells, synthesis log
   ==============================================  ==========  ==========  =========================
   none                                            1.297       1.516       53,927 (release 1.1)
   top skid of 8 entries, passed by other parts    1.551       1.587       59,258
   four credits, skid passed by other partitions   1.318       1.537       n/a
   five credits, skid passed                       1.505       1.588       n/a
   six credits, skid passed (built)                1.598       1.612       53,740
   eight credits, skid passed                      1.620       1.621       n/a
   ==============================================  ==========  ==========  =========================

The eight-entry skid at the top met the target but took the top past the
sign-off size bar of 54,000 synthesized cells, so it was replaced. Six
credits keep the top's two entries and cost the partition two 512-bit
queue entries, 8,394 registers against 7,297 and 33,760 cells at
synthesis. The partition's utilization after placement is 54.8 % of the
target 54 +- 3.

The first build indexed the six entries with a three-bit index, which
reads unknown past entry 5. The placed netlist's proof under
``golden_x: free`` then ran 12 minutes and ended inconclusive, with no
relation found between the registers. With the selects written as AND-OR
over the entries, both the placed and the routed netlist are proved in
about 15 s.

``make throughput`` on the new RTL gives 1.572 to 1.608 for the six
workload meshes, 1.710 and 1.719 for the pan meshes, and 1.313 and 1.305
for the meshes with the largest vectors, which lose most of their cycles
around the clamped cells.

4 ECO revision
==============

Rebuilt unchanged on a first new base (laid out before the partition's
entry selects were rewritten, section 3), the ECO's own report at SS read
-61.6 ps on the write outputs and -73.1 ps on the ready inputs. The worst write
output ran through a chain of five BUFx5 repeaters in RVT (35 to 67 ps a
stage) that the ECO's slew step put on the new wire to the first spare,
and two spares in RVT. The worst ready input crossed two RVT repeaters of
the same step (55 and 67 ps).

.. code-block:: text

   742.8 ^ u_write.w_pixel_q[3][26]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
   848.8 ^ u_write.w_pixel_q[3][26]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
   889.1 v load_slew21159/Y (BUFx5_ASAP7_75t_R)
   ...
  1065.2 v load_slew21163/Y (BUFx5_ASAP7_75t_R)
  1164.4 v spare_buffer_216/Y (BUFx12f_ASAP7_75t_R)
                             -61.6   slack (VIOLATED)

The ECO's repair stage now puts the spares on the outputs and the
repeaters of its slew step in the super-low threshold flavour of their
size, and its sizing ladder takes a cell's SLVT flavour before a larger
size.

A first run with these changes took hold at FF on ``fill_rdata[92]`` from
+37.0 to -2.5 ps. The slew step's legalization had moved a hold buffer on
that input by one site, and its nets, routed again, lost the base's
detour (60.2 ps for that buffer in the base, 25.4 ps in the ECO). The fill
read data cones are now held FIRM during the repair.

That build also let registers at the ends of the failing paths change
flavour only, and 56 of them went to SLVT. Its whole sign-off run failed
one item: the clock arrival at the write channel's port registers moved by
about 3 ps on their leaf nets, and their skew at SS came to 46.6 ps
against the bar of 5 % of the period (44.4 ps), where the base reads
43.98 ps.

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.046562 ns (at most 0.0444), u_write.w_pixel_q[3][18]$_DFFE_PP_/CLK at 0.5447, mean 0.5913; 30 of 908 port registers over

Registers keep their flavour since. The clock network compare finds no
difference in 2,151 cells and 18,903 sinks, and sign-off's frozen check
passes.

.. table:: ECO's own report on its extraction

   ==================  ==================  ==================  ==================
   Group               Rebuilt unchanged   Registers in SLVT   Built
   ==================  ==================  ==================  ==================
   write outputs, SS   -61.6 ps            +55.8 ps            +49.5 ps
   ready inputs, SS    -73.1 ps            +41.1 ps            +39.1 ps
   fill read, FF hold  +12.1 ps            +13.4 ps            +13.7 ps
   added or moved      1.14 %              0.94 %              0.86 %
   ==================  ==================  ==================  ==================

5 Sign-off
==========

Each level was signed off by a whole run with ``--record`` in the working
build, on the layouts of commit be1d29c (the RTL of commit 0f1c5ea changes
only whitespace), one run at a time at four jobs. The partition's run came
first, since the top's levels check reads its report.

.. table:: Whole sign-off runs

   ============================  ==============  ==============  ==============
   Figure                        Partition       Base top        ECO top
   ============================  ==============  ==============  ==============
   run                           fill_part       fill_top        fill_eco
   verdict                       PASS, 28        PASS, 29        FAIL, 1 item
   setup at SS                   +47.3 ps        +3.6 ps         +3.6 ps
   hold at FF                    +9.1 ps         +3.3 ps         +3.5 ps
   power, TT, workload           133.3 mW        648.6 mW        650.4 mW 
   IR drop, VDD                  0.47 %          1.46 %          1.51 %
   cells at synthesis            33,760          53,484 (bar     53,484
                                                 54,000)
   mutants caught                29 of 30        28 of 30        28 of 30
   lines, branches covered       100, 100 %      98.7, 98.1 %    98.7, 98.1 %
   ============================  ==============  ==============  ==============

.. code-block:: text

   SIGNOFF PASS mci_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mci_top-eco  fail port_skew/func/SS/clk_core: 0.046503 ns (at most 0.0444), u_write.w_pixel_q[3][18]$_DFFE_PP_/CLK at 0.5451, mean 0.5916; 30 of 908 port registers over
   output_setup/func/SS  0.003637 ns, u_pass.east_data[100]$_DFF_P_/QN to fab_e_data[100]
   setup/func/SS         0.035719 ns, u_front.u_dispatch.g_link[3].link_data[20]$_DFF_P_/QN to u_part3/disp_data[20]
   hold/func/FF          0.003338 ns, u_write.g_lane[3].u_lane.g_pair[6].pair[27]$_DFF_P_/QN to u_write.g_lane[3].u_lane.g_pair[22].pair[22]$_DFF_P_/SI
   size cells            53484 cells (at most 54000), buffers and ties aside; 36000 planned
   levels mci_part       build/signoff/mci_part/report.json says PASS

Runs of slack, electrical and parasitics alone (``--only``) had passed on
both top revisions before their whole runs, and flat timing on their
parasitics passes in both (setup at SS between registers +34.04 ps in the
base and +33.82 ps in the ECO, hold at FF +3.32 ps and +3.51 ps). The hand-off views of both
revisions were written from these runs' parasitics, and ``make
check-handoff-sdc`` reads all eight SDCs with the views alone.

The project's own scripts that ``make signoff`` runs passed one by one in
the working build: the scan flush of both levels (20 chains at the top),
utilization, channels, threshold shares (SLVT 15.0 % at the top), the IR
share (1.92 % of 3 % for both levels together), the bump sources, the
clock pins, the four-state run and its test on handshake flops left
unknown (``test-xcheck``). The ECO's own checks passed too: its SDCs at
52 %, the cap (0.86 % of 6 %), the clock network and the proof of its
routed netlist.

6 Mutants
=========

The base top's mutant check caught 28 of 30, the ECO's 28 of 30 and the
partition's 29 of 30. Each survivor was worked through against the bench.
The control draw's survivors 91 and 93 of earlier runs survive again.

* ``older[5][1]`` stuck at 1 in the fill queue's age pick (top's draw,
  in ``u_part1``). Entry 5 is loaded only when entries 0 to 4 are full,
  and no run filled the queue with two beats of one reference pending. The
  ``edge_pan`` run now follows its frame with a second one whose fill
  beats come in bursts for one partition at a short jittered latency,
  which fills partition 0's queue to six beats and forces writes. A copy
  of the queue with the fault in every partition, or in partition 0 alone,
  hangs that frame ("frame edge_pan timed out: 64 of 512 rows written"),
  and the original passes. The ECO's whole run, made with this bench, drew
  the same fault in partition 1 and it survived there, so the run still
  misses it in the other partitions.
* Bit 0 of ``y_max`` inverted in the box clamp (top's draw). A legal frame
  height is a multiple of 16, so the limit is odd, and with bit 0
  inverted "value > limit - 1" returns the limit exactly when the
  original does. Only an odd height, whose output the interface
  specification leaves undefined, tells them apart. No test was added.
* The clock gate of ``replay_mask`` held on (partition's draw). The mask
  is read only in the replay cycle and in the cycle of a first issue.
  Between a conflicting first issue and its replay the pair is held, so
  the mask loads the same value again. A probe over the workload found no
  difference in any cycle that reads the mask. No test was added.

7 Not done or still open
========================

* The ECO revision's whole run fails the skew of the port registers at SS:
  46.5 ps against the bar of 44.4 ps. The base reads 43.98 ps, 0.42 ps
  inside the bar, and in the ECO sign-off reads the clock of the write
  channel's output registers, which sit under the ECO band, about 2.5 ps
  earlier on the same clock network, where the flow's extraction reads
  0.1 ps later. Keeping the registers in their base flavour moved it from
  46.6 to 46.5 ps only. The item stands in the pending list (review row
  RR-8).

* The route reserve: the partition ends 2 gcell edges over it and the top
  98, all one track, at x 336.9 to 364.2 um above the write lanes, 46 of
  them under the ECO band. Detailed routing ends with no violation. The
  pending rows carry the figures.
* The release run from a clean checkout was started with ``--release``
  and ``--record`` together, which the sign-off command refuses
  ("CI and releases compare figures with the record; write it in a run of
  your own"), and was stopped. The records were renewed by whole runs in
  the working build instead.
* The pass-through output ``fab_e_data[100]`` keeps only +3.6 ps of setup
  at SS at sign-off in both revisions, where flat timing on the flow's own
  parasitics reads +67.4 ps for that port. Sign-off's path ends in a BUFx2
  in RVT that takes 183 ps at SS to drive the port, behind a BUFx3 that
  takes 128 ps on a long wire. No layout change was made for it.
