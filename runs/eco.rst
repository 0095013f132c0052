.. ---------------------------------------------------------------------------
.. eco.rst  ECO revision of the top and its sign-off
.. ---------------------------------------------------------------------------

=====================================
ECO revision of the top and sign-off
=====================================

1 Result
========

The ECO revision ``mci_top-eco`` moves the 305 write channel pins ``wr_*``
from the north edge of the top to the upper half of its east edge, over
the freed M6 band, and raises the fill read data input delay and the write
output delay from 40 % to 52 % of the ``clk_core`` period (461.76 ps of
888 ps). The partitions, the clock network and the logic function are the
base's.

The revision was built by ``make eco-mci_top THREADS=8`` in
``build/mci_top_eco`` from the routed top of commit 235a12d, with the ECO
stages of commit 32bb854 (``flow/mci_top/eco`` and ``tools/eco.mk``), and
reported by ``make eco-report-5_finish``. The rebuild from a clean
checkout of commit 32bb854 (run ``release_1_1``) gave identical layouts. The reasons why the base and the stages changed
after release 1.0 are given in the run record of the ECO closure.

Sign-off's slack and electrical checks passed on this layout first (run
``eco_fill_slack``, which ran these checks and the extraction only, with
``--record`` for their figures). Setup is +21.1 ps at SS, from
``fill_rdata[137]`` to ``u_front.u_fill_dist.capture_data[137]``, hold is
+5.6 ps at FF, and no pin is over the slew or capacitance limit. With the
stages of commit f424df6, before the fill read data buffers took the SL
flavour, setup at SS was +2.6 ps (run ``eco_sl_slack``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 647 s
   PASS  parasitics   3 of 3 items passed, 648 s
   PASS  slack        42 of 42 items passed, 649 s
   figures: period_ns=0.888 setup_slack_ns=0.021132 hold_slack_ns=0.005567

``make eco-clock-compare`` found no difference between the clock networks
of the base and the ECO in 1,971 cells and 18,901 sinks. The ECO added or
moved 734 of the base's 86,900 own instances (0.84 %).

The sign-off of this layout with the release bars, from a clean checkout
of commit 32bb854 (run ``release_1_1``), ended in SIGNOFF PASS with 31
checks passed, lock, frozen, equiv, rtl, DRC, LVS, routing, IR drop and
record among them, at the slack given above. The ECO's flat timing on
sign-off's parasitics passes, +18.06 ps setup at SS on the fill read data
inputs, where it missed by 0.41 ps with the stages of commit f424df6 (run
record of release 1.1).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 265 s
   PASS  slack        42 of 42 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 4648 s
   PASS  drc          3 of 3 items passed, 5823 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mci_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

.. image:: mci_top_eco_layout.png
   :width: 640
   :alt: ECO revision of the top: write channel pins on the east edge over the freed band

The ECO revision drawn by ``make picture-eco-mci_top``; drawn again from
the layout of commit 32bb854, the picture is byte for byte the same, since
the flavour changes of stage 5 do not show. The write channel's
pins (red) stand on the upper east edge beside the freed M6 band, and the
rest of the layout is the base's.

2 Stages
========

The stages run in ``build/mci_top_eco``, each in a router session of its
own, and each saves a database.

.. table:: ECO stages

   =========  ================  ===================================================
   Stage      Output            Work
   =========  ================  ===================================================
   1_open     1_open.odb        base copied and read, clock network and cell list
                                written, fillers and the M6 band obstruction
                                (y 261.17 to 289.17 um) removed
   2_pins     2_pins.odb        305 ``wr_*`` pins placed from the ECO's pin order
                                file, in an incremental global route session
   3_repair   3_repair.odb      old pin route and hold buffers behind the write
                                inputs removed, 550 spares connected, 30 tie cells
                                moved, slew, setup and hold repair on the write
                                channel's cones, driver sizing, legalization of
                                new and resized cells only
   4_route    4_route.odb       wires of changed nets taken out, detailed route
   5_finish   5_final.odb       routed ECO extracted, buffers on fill read data
                                paths under the setup margin at SS to the SL
                                flavour, 176,845 fillers back, clock network and
                                change count, DEF, Verilog netlist and SPEF
   6_gds      mci_top_eco.gds   DEF streamed with the partition's GDS by the
                                flow's merge step, as the flow variant ``eco``
   =========  ================  ===================================================

Repair in stage 3 reaches only the cones of the write channel's ports, 881
cells behind the outputs and 354 ahead of the inputs (FLW-0959). The fill
read data cones are not repaired, because the base is laid out against the
52 % budget. Stage 5 gives the buffers and inverters on fill read data
paths under 20 ps at SS on the routed ECO's extraction the SL flavour of
their size; three base slew buffers took it.

3 Changed instances
===================

Stage 5 compares each own instance of the ECO with the base's cell list,
with fill, decap and tap cells left out of both sides. The stages logged
these counts.

.. code-block:: text

   [INFO FLW-0960] ECO: 494 buffers of the old pin route removed
   [INFO FLW-0954] ECO spares: 10 on inputs, 540 on outputs, 30 outputs without (constant or shared), 30 tie cells moved to their pins
   [INFO FLW-0964] ECO: 56 hold buffers behind the write inputs removed
   [INFO FLW-0961] ECO fill read data: 3 buffers to SL; setup at SS -0.3 -> 24.5 ps, hold at FF 5.3 -> 5.3 ps
   [INFO FLW-0958] ECO changes: 421 added, 313 moved, 331 resized, 570 removed of 86900 own instances (0.84 % added or moved)

The table below sorts the lines of ``5_changes.txt`` by kind. A cell that
was both resized and moved is counted under both.

.. table:: Changes against the base, by kind

   ============================  =====  ==========  ============================================
   Kind                          Count  Counted as  Cells
   ============================  =====  ==========  ============================================
   spares taken                  550    none        BUFx6f, two on each of 5 inputs, 270 outputs
   spares to the SL flavour      10     resized     the input spares, same footprint
   fill read buffers to SL       3      resized     base slew buffers, BUFx2 and two BUFx4,
                                                    same footprint, stage 5
   repair buffers                420    added       301 slew, 118 rebuffers, one long-wire
                                                    (225 BUFx6f, 95 BUFx12f, 74 BUFx3, 26 other)
   hold buffers                  1      added       BUFx2
   resized cells                 316    resized     252 inverters, 45 buffers, 19 gates, 290 up
                                                    in size, 14 down, 12 in flavour only
   of them moved in repair       236    moved       median 1.2 um, at most 82.7 um
   cells moved in repair         38     moved       same master, median 2.9 um, at most 86.3 um
   spares moved in repair        7      moved       under 0.5 um
   tie cells moved               30     moved       29 TIELOx1, 1 TIEHIx1, 364 to 422 um east
   inverters kept                2      both        output inverters moved beside their registers
   buffers of the old pin route  494    removed     208 BUFx3, 167 BUFx2, 87 BUFx6f, 32 other,
                                                    68 of them base hold buffers
   hold buffers behind inputs    56     removed     33 BUFx2, 14 BUFx3, 8 BUFx4, 1 BUFx6f
   buffers removed by repair     20     removed     15 rebuffers and 5 slew buffers of the base
   ============================  =====  ==========  ============================================

Of the 316 resized cells of repair, 313 are now in the SL flavour. The added or moved
share of 0.84 % is within the cap of 6 %.

4 Slack of the moved paths
==========================

The port groups are the write outputs (``wr_*`` outputs, 52 %), the ready
inputs (``wr_awready``, ``wr_wready``, 40 %), the response inputs
(``wr_bvalid``, ``wr_bresp``, 40 %) and the fill read data inputs
(``fill_rvalid``, ``fill_rdata``, ``fill_rid``, ``fill_rresp``, 52 %). The
ECO's own report reads the routed ECO on its own extraction at SS and FF.
Sign-off's figures are taken from the endpoint lists of run
``eco_sl_slack`` (``sta.tsv`` of each corner), at the ends whose worst path
starts or ends at the group's ports. The table gives the worst slack in
functional mode, in ps.

.. table:: Worst slack by port group, ECO's report and sign-off (ps)

   ================  =====  ========  ========  ========  ========  ========
   Group             Check  ECO SS    ECO FF    Sign-off  Sign-off  Sign-off
                                                SS        TT        FF
   ================  =====  ========  ========  ========  ========  ========
   write outputs     setup  +36.1     +183.0    +30.6     +129.8    +183.2
   ready inputs      setup  +47.3     +219.9    +47.4     +156.0    +212.6
   response inputs   setup  +124.7    +266.8    +133.7    +226.9    +267.9
   fill read data    setup  +17.5     +165.7    +21.1     +125.1    +163.1
   all paths         setup  +16.8     +165.7    +21.1     +125.1    +163.1
   write outputs     hold   +204.7    +122.8    +202.2    +150.9    +122.6
   ready inputs      hold   +97.2     +66.2     +101.6    n/a       n/a
   response inputs   hold   +121.6    +87.9     n/a       n/a       n/a
   fill read data    hold   +19.9     +8.5      +17.0     +16.4     +7.6
   all paths         hold   +19.9     +4.9      +17.0     +16.3     +5.6
   ================  =====  ========  ========  ========  ========  ========

No end of a group is under zero in sign-off. Its lists keep only the worst
path of each end, and the hold paths of the response inputs, and of the
ready inputs at TT and FF, lie under register paths to the same ends, so
those cells read n/a. In shift mode every port group has over 4 ns of
setup in both reports, the worst hold of all paths is that of functional
mode, and sign-off's worst setup of all paths is +200.5 ps at SS.

The worst end is a fill read data input, whose cone the ECO does not
repair. Before stage 5 took three base slew buffers on these paths to the
SL flavour, ``fill_rdata[106]`` reached its capture register over a BUFx2
and a BUFx4 of 116.2 and 122.0 ps at SS in the ECO's report, which read it
at -7.4 ps and sign-off at +2.6 ps. Now the worst end is
``fill_rdata[137]``, over ``input430`` (BUFx2, 90.8 ps) and
``load_slew14544`` (BUFx4, 130.8 ps), both in the regular flavour since
the path is over the margin on the stage's own reading: +17.5 ps in the
ECO's report and +21.1 ps in sign-off.

On the worst ready path, ``wr_wready`` crosses its two SL spares in 54.3
and 54.6 ps at SS in the ECO's report. With regular-threshold spares the
same base read -7.8 ps on ``wr_wready`` in sign-off (run
``eco_closure_slack``, run record of the ECO closure). The global routes'
estimates of stage 3 were a guide only. They read the write outputs at
-98.6 ps and the ready inputs at +10.4 ps after repair, against +36.1 and
+47.3 ps once routed and extracted.

5 Route changes
===============

The 305 ``wr_*`` pins moved from the north edge (M5, x 150.16 to 180.52 um)
to the east edge (M6, y 261.67 to 288.67 um), and their nets were routed
again globally in stage 2. Stage 3 listed 1,671 nets for the route stage,
which include the 305 nets of stage 2, the spares' new nets and the nets of
every added or resized cell.

.. code-block:: text

   [INFO FLW-0952] ECO pins: 305 nets rerouted globally
   [INFO FLW-0961] ECO global route: 21 congested gcell edges, 20 of them in the band
   [INFO FLW-0957] ECO route: wires of 0 of 1671 changed nets taken out

After the incremental global route, 21 gcell edges were over the reserve,
20 of them in the freed M6 band and all with free tracks, against 73 in the
base (run record of the ECO closure). The route stage found no wire left on the listed nets, because the
incremental sessions and repairs of stage 3 take out the wires of the nets
whose pins they change (555 nets by the stage's log), and new nets have
none. The detailed route had 4,411 violations after its first pass, 1,471
of them shorts on M6, and none after the second. The routed top has
1,428,798 um of wire and 1,039,006 vias.

6 Attempts that failed
======================

* Driver sizing on the global routes, the last step of stage 3. Both passes
  of the recorded run read worse and were taken back (FLW-0965), the write
  outputs from -99.0 to -125.8 ps over 987 cells and the ready inputs from
  +10.8 to -8.6 ps over 7 cells, so the step left this layout unchanged.
* The trials on the same base in the run record of the ECO closure,
  section 5, none of them kept. BUFx16f spares, a setup margin of 40 ps and
  repair on the routed extraction each gained about 1 ps or less, and fill
  read data capture registers moved under their pins left about 4,000
  gcell edges over capacity.

7 Equivalence
=============

``make eco-equiv`` exports the routed ECO netlist from ``5_final.odb`` and
proves it against the RTL with the base's synthesis stages as hints,
``scan_en`` held at 0 and ``scan_out`` left off both sides. The team's
equivalence tool proved the netlist of commit 32bb854 EQUIVALENT in 23 s
in run ``release_1_1``, with all 4,032 compare points compared and no
difference, as it did on the working build (20 s). The undecided proofs of release 1.0
(section 9) came from an x in the reference, a write lane's read of
``beat_data`` past ``pair_q`` that the counter never reaches. The proof at
the top reads that x as don't-care (review row ER-12, Tool bindings
section 3).

8 Not run
=========

* 27 cells that repair moved by up to 17 um, four ``fill_rdata`` input
  buffers among them, have nets outside the route stage's lists. Their
  wires rest on the router's removal of the wires of each net that it
  changed. Sign-off's routing and LVS checks passed on the layout (runs
  ``signoff_clean_eco`` and ``release_1_1``), but no check of the project's own looks at
  those nets.

9 The ECO of release 1.0
========================

The ECO revision of release 1.0 (stages of commit ed5020d on the base of commit
8fd0935, run ``eco_revision``, 112 minutes with 4 jobs) failed sign-off on
its slack check alone, and 29 checks passed, DRC and LVS among them. It
added or moved 2,098 of 85,920 own instances (2.44 %), with 1,440 added,
658 moved, 1,217 resized and 1,023 removed, and its clock network of 1,976
cells and 18,632 sinks equalled the base's. After its global route 225
gcell edges were over the reserve, 179 of them in the band, and sign-off's
routing check passed with 6,332 nets rerouted against the base.

Its sign-off setup at SS in functional mode is given below by port group,
with the count of endpoints under zero.

.. table:: Sign-off setup at SS by port group, release 1.0

   ================================  ========  ===========  =================
   Group                             Budget    Worst (ps)   Ends under zero
   ================================  ========  ===========  =================
   ``wr_awready``, ``wr_wready``     40 %      -162.8       623 of 623
   fill read data inputs             52 %      -55.1        186 of 519
   write outputs                     52 %      -33.0        2 of 270
   ``wr_bvalid``, ``wr_bresp``       40 %      +34.3        0 of 2
   all other paths                   as base   +45.7        0
   ================================  ========  ===========  =================

The worst setup at TT was -7.2 ps and the worst hold +1.5 ps at FF. The
ready inputs reached the load enables of the write output registers over
an OA221, six buffers, an AO332 and an AO32, 365 ps that sizing could not
shorten. The register slices on AW and W of the rebuilt base are the fix.
Driver sizing on the routed ECO's extraction read worse after every pass
and was dropped. The team's equivalence tool ended undecided three times
on that netlist (813, 2,389 and 2,405 s), while sign-off's ``equiv`` and
``rtl`` checks passed.
