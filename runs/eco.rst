.. ---------------------------------------------------------------------------
.. eco.rst  ECO revision of the top and its sign-off
.. ---------------------------------------------------------------------------

=====================================
ECO revision of the top and sign-off
=====================================

1 Result
========

This record is of the ECO revision of release 1.0. The base has since been
rebuilt with register slices on AW and W and against the ECO's budgets,
and the ECO on it is in the run record of the ECO closure.

The ECO revision was built by ``make eco-mci_top THREADS=8`` from the
base's routed top database, in ``build/mci_top_eco``, and signed off by
``make signoff-run-mci_top-eco SIGNOFF_ARGS=--record`` (run
``eco_revision``). The base is the layout of the clean-checkout sign-off of
commit 8fd0935 (run ``signoff_handoff``), which the current flow scripts
rebuild unchanged. The ECO stages are those of commit ed5020d.

The revision is not signed off: sign-off's slack check fails at SS on the
ready inputs, the fill read data inputs and two write outputs, and at TT on
one ready path. The other 29 checks passed, DRC and LVS among them, and the
run took 112 minutes with 4 jobs. Its pending rows were written after the
run had started, so it ended in SIGNOFF FAIL rather than SIGNOFF OPEN. The clock network
equals the base's cell for cell, the partitions are the base's, and the
ECO added or moved 2.44 % of the top's own instances.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 440 s
   FAIL  slack        39 of 42 items passed, 917 s
           fail setup/func/SS: -0.16281 ns (at least 0), wr_wready to u_write.w_pixel_q[5][17]$_DFFE_PP_/D; 809 of 40547 endpoints miss, by 71.15 ns in all
           fail output_setup/func/SS: -0.033021 ns (at least 0), u_write.w_pixel_q[5][29]$_DFFE_PP_/QN to wr_wdata[189]; 2 of 652 endpoints miss, by 0.05513 ns in all
           fail setup/func/TT: -0.007211 ns (at least 0), wr_wready to u_write.w_pixel_q[5][17]$_DFFE_PP_/D; 1 of 40547 endpoints miss, by 0.007211 ns in all
   PASS  rtl          7 of 7 items passed, 1825 s
   PASS  routing      6 of 6 items passed, 2078 s
   PASS  ir           2 of 2 items passed, 2564 s
   PASS  mutants      2 of 2 items passed, 5539 s
   PASS  drc          3 of 3 items passed, 6696 s
   SIGNOFF FAIL mci_top-eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

.. image:: mci_top_eco_layout.png
   :width: 640
   :alt: ECO revision of the top: write channel pins on the east edge over the freed band

The ECO revision drawn by ``make picture-eco-mci_top``: the write channel's
pins (red) stand on the east edge beside the strip, over the freed M6 band,
and the rest of the layout is the base's. The file now shows the ECO on
the rebuilt base of the run record of the ECO closure, with the same pins
and band.

2 Stages
========

The stages run in ``build/mci_top_eco``, each in a router session of its
own, and save a database each. The whole run took under four minutes on 8
threads.

.. table:: ECO stages

   =========  ================  ===================================================
   Stage      Output            Work
   =========  ================  ===================================================
   1_open     1_open.odb        base copied and read, base clock network and cell
                                list written, fillers removed, M6 band obstruction
                                removed
   2_pins     2_pins.odb        305 ``wr_*`` pins placed on the east edge from the
                                ECO's pin order file, in an incremental global
                                route session
   3_repair   3_repair.odb      925 buffers of the old pin route and 6 hold
                                buffers behind the moved inputs removed, 550
                                spares connected, 30 tie cells moved to their
                                pins, setup repair on the ports' cones, hold
                                repair behind the moved pins, driver sizing on
                                the 52 % paths, legalization of new and resized
                                cells only
   4_route    4_route.odb       wires of changed nets removed, detailed route
                                (0 violations)
   5_finish   5_final.odb       fillers back, clock network and change count,
                                DEF, Verilog netlist and SPEF
   6_gds      mci_top_eco.gds   DEF streamed by the flow's merge step with the
                                partition's GDS, as the flow variant ``eco``
   =========  ================  ===================================================

3 Changed instances
===================

The change count leaves out fill, decap and tap cells on both sides. It
equals sign-off's ``frozen`` figures.

.. table:: Changes against the base, by kind

   ==========  ======  =================================================
   Kind        Count   Cells
   ==========  ======  =================================================
   added       1,440   888 hold buffers, 525 slew buffers, 23 rebuffers,
                       4 long-wire buffers (605 BUFx2, 447 BUFx4, 220
                       BUFx5, 138 BUFx6f and 30 others)
   moved       658     resized cells legalized, 30 tie cells at the east
                       edge
   resized     1,217   drivers on the 52 % paths, repair's sizing
   removed     1,023   925 buffers and inverters of the old pin route, 6
                       hold buffers behind the moved inputs, 92 by repair
   ==========  ======  =================================================

``make check-eco-cap`` reads the added and moved figures of the run's
``frozen`` check against the base's 85,920 own instances (standard cells,
SRAMs and the four partitions; 181,317 fill, decap and tap cells left out):
2,098 or 2.44 % against the cap of 6 %. ``make test-check-eco-cap`` failed
it as required on the same report with 4,000 more added cells (7.10 %) and
on one without the moved figure.

The clock network of both revisions was compared by
``make eco-clock-compare``: 1,976 cells and 18,632 sinks, with no
difference in name, master, place, orientation, driver or sinks.
``make test-clock-network`` resized one clock buffer of the ECO's database
(``clkbuf_2_1_0_clk_core``, BUFx4 to BUFx8) and the compare failed on it.

4 Slack of the moved paths
==========================

The table below gives sign-off's worst setup by port group at SS in
functional mode, read from its endpoint list, in ps, with the count of
endpoints under zero.

.. table:: Sign-off setup at SS by port group

   ================================  ========  ===========  =================
   Group                             Budget    Worst (ps)   Ends under zero
   ================================  ========  ===========  =================
   ``wr_awready``, ``wr_wready``     40 %      -162.8       623 of 623
   fill read data inputs             52 %      -55.1        186 of 519
   write outputs                     52 %      -33.0        2 of 270
   ``wr_bvalid``, ``wr_bresp``       40 %      +34.3        0 of 2
   all other paths                   as base   +45.7        0
   ================================  ========  ===========  =================

The worst slack of each mode and corner is given below in ps.

.. table:: Sign-off slack, ECO revision

   ======  ======  ===============  ===============
   Mode    Corner  Setup            Hold
   ======  ======  ===============  ===============
   func    SS      -162.8           +7.2
   func    TT      -7.2             +8.1
   func    FF      +79.7    +1.5
   shift   SS      +201.4   +7.2
   shift   TT      +398.2   +8.1
   shift   FF      +496.5   +1.5
   ======  ======  ===============  ===============

The flat timing of the ECO revision (``make flat-timing-eco-signoff``, the
ECO's netlist and the partition's on sign-off's parasitics) reads the
registers at +39.95 ps setup at SS and +1.49 ps hold at FF, as in the base,
and the ``clk_core`` ports at -163.42 ps setup at SS (``wr_wready``) and
+7.63 ps hold at FF, so its summary fails. The ports' figure is within 0.7
ps of sign-off's.

The ready inputs are the cause of the failing revision. On sign-off's
worst path, ``wr_wready`` takes 196 ps from the start of its budget to
reach the strip's write path over the pin's drive and two spares, and then
365 ps through a slew buffer, an OA221, six buffers, an AO332 and an AO32
to the load enable of a write output register, one of 290. The budget from
the pin is 398 ps. The logic is frozen, and sizing can not take 163 ps out
of it: a register slice on AW and W in the base's RTL is the fix, and it
is not built.

The fill read data inputs read -55.8 ps under the ECO's SDC on the base
itself (``make eco-report-base``, the base's own extraction), because their
capture registers take the clock up to 86 ps before the reference register
and sit behind the base's hold buffers. Hold at FF has 19.1 ps there, so
the ECO can not take the hold buffers out.

5 Route changes
===============

The 305 ``wr_*`` pins moved from the north edge (M4 and M6) to the east edge
(M6) and their nets were routed again globally in stage 2. Stage 3 noted
3,948 nets whose pins were moved, added or resized. After the incremental
global route, 225 gcell edges were over the reserve, 179 of them in the
freed M6 band, none short of tracks, against 127 in the base. Detailed
routing ended with no violation, and sign-off's routing check passed with
6,332 nets rerouted against the base.

6 Attempts that failed
======================

* ECO before this record (stages of commit 375d140): the ECO's hold repair
  covered the fill read data cones, where the global routes read 35 ps less
  hold at FF than extraction, and added hold buffers that cost up to 111 ps
  of setup at SS. The response inputs kept five base hold buffers of 125 ps.
  Figures at SS: ready -170.7, fill -73.8, response -73.6, write outputs
  -33.5 ps, 2.78 % added or moved (run record of the ECO trials).
* Driver sizing on the routed ECO's extraction, as a stage after the
  detailed route. The routed ECO's SPEF was read for both corners and each
  pass stepped the buffers and inverters on the failing paths two sizes
  up. Every pass read worse after the swaps (fill -62.3 to -144.9, write
  outputs -92.2 to -122.7, ready -149.0 to -203.8 ps), so each was taken
  back and the stage was dropped. The cause was not found; a swapped cell
  keeps its nets' wires, so the parasitics after ``replace_cell`` are
  suspect.

7 Equivalence
=============

Sign-off's ``equiv`` check proved the ECO netlist against the base's
synthesis (6 items) and its ``rtl`` check against the RTL (7 items). The
team's equivalence tool did not decide it: ``make eco-equiv`` exports the
routed ECO netlist and runs the top's proof, which ended INCONCLUSIVE three
times (813 s with the partition's settings; 2,389 s with both resets named,
clock gates read as enables and the control rule off; 2,405 s with
registers that no reset sets chosen after it), with 528 registers and the
inferred clock gates unpaired. The cause, found later, was an x in the
reference (review row ER-12); with x read as don't-care, ``make
eco-equiv`` proves the routed ECO netlist of the ECO closure's layouts
equal to the RTL in 25 s (tool notes).

8 Not run
=========

* ``make signoff`` from a clean checkout with the ECO in it was not run: the
  ECO was built and signed off in the build folder of the base's
  clean-checkout sign-off.
* ``signoff run --release`` was not run on the ECO revision, whose slack
  check fails.
