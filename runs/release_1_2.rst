.. ---------------------------------------------------------------------------
.. release_1_2.rst  Port register skew and the clean-checkout release run
.. ---------------------------------------------------------------------------

===================================================
Port register skew and sign-off of release 1.2
===================================================

1 Result
========

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` was run on a clean clone
of commit 4bdbb3f (run ``release_1_2``, 205 minutes), placed beside
the locked targets so that the lock check compared them, with an empty
build folder. It built the partition, the base top and the ECO revision
from synthesis to GDS, ran the sign-off command on each configuration with
its release bars, one configuration at a time with 4 jobs, then the flat
timing of both revisions on sign-off's parasitics, the project's own
checks and the ECO's checks. A release run holds every check of a whole
run and adds the comparison of its figures with ``runs/signoff.csv``.
All three configurations are at SIGNOFF PASS with the release bars, and
the make run ended with three failed steps of the project's own (below).

.. code-block:: text

   SIGNOFF PASS mci_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mci_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   7 passed, 3 failed

.. table:: Release runs

   ================  ==================  ========  =========================================
   Configuration     Verdict             Minutes   Checks
   ================  ==================  ========  =========================================
   ``mci_part``      SIGNOFF PASS        23        29 passed, record 15 of 15; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults
   ``mci_top``       SIGNOFF PASS        85        30 passed, record 16 of 16; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   faults
   ``mci_top-eco``   SIGNOFF PASS        80        31 passed, record 16 of 16; not
                                                   applicable: antenna, rebuilt, faults
   ================  ==================  ========  =========================================

The minutes are the end of each run's last check, from its log: mutants
at the partition, DRC at the tops.

The make run counted two failed steps, ``final-mci_part`` and
``final-mci_top``: the project's route check fails on 2 and 366 gcell
edges over the global router's reserve, all with free tracks, as in the
pending rows. Detailed routing ended with no violation at both levels.
The third failed step is ``signoff-scripts``, on one of its 13 scripts:
``clock-pins-mci_top``, the project's own check that every register and
SRAM clock pin stays at or under 60 ps at every corner and mode, on the
flow's parasitics, read 61.23 ps at SS at
``u_write.g_lane[3].u_lane.g_pair[22].pair[39]`` (52.23 ps at TT and 48.62
ps at FF). Sign-off's clocks check, whose bar is 60 ps at TT, passes. The
layouts of commit be1d29c passed this script; the row
``clock_pins_mci_top`` in the pending list holds the miss, and no attempt
was made on it. The other twelve scripts passed, the four-state run and its
failing counterpart among them, as did the flat timing of both revisions
and the ECO's checks with the proof of its netlist.

The layouts equal those of the working build on which the clocks checks
of section 2 and the records of section 3 were run: the DEF of the
partition, the base top and the ECO top have the same MD5 digest in both.

.. image:: release_1_2_top_layout.png
   :width: 640
   :alt: Base top of release 1.2

The base top of the release run, drawn by ``make picture-routed-mci_top``;
``release_1_2_eco_layout.png`` is the ECO revision, drawn by ``make
picture-eco-mci_top``. The partition's picture is ``fill_part_layout.png``,
unchanged.

2 Port register skew
====================

Sign-off holds the registers on port paths within 5 % of the period of
their mean clock arrival, 44.4 ps for ``clk_core``. On the layouts of
commit be1d29c (runs ``fill_top`` and ``fill_eco``, run record of the fill
credits) the base read 43.98 ps at SS and the ECO revision 46.5 ps, at
``u_write.w_pixel_q[3][18]``, 30 of 908 port registers over.

Cause. The tree's repair moves the write channel's output registers up
the tree while their mean arrival is later than the clock's mean, from
which the port budgets count: each leaf buffer that clocks none but them
takes its input from one level higher up. All seven such leaves were
raised in one pass. On the placed estimate of the tree stage, three of
them (``clkbuf_leaf_325``, ``_329`` and ``_331``, 44 registers) then stood
42 to 45 ps before the mean, and four stood 22 ps before it. The write
outputs' worst path starts at registers on leaves that also clock other
registers and cannot be raised (``clkbuf_leaf_537``, ``_539`` and ``_541``,
22 to 26 ps after the mean), so the three early leaves gained nothing.

Fix (commit c57192e). With ``MCI_PORT_CLOCK_FLOOR = 30``, a raised leaf
whose earliest register then stands more than 30 ps before the clock's
mean arrival is put back. The tree stage's report reads:

.. code-block:: text

   ports                wr_*
   registers            270
   leaf buffers         7
   leaves raised        4
   leaves put back      3 (floor 30 ps)
   earliest register (ps) -24.16 from the mean
   offset before (ps)   6.67
   offset after (ps)    -0.15
   budget (ps)          0.00

The mean of the write output registers still stands before the clock's
mean, as the ECO's 52 % output budget needs. The partition's flow does not
raise port registers and is unchanged: its three timing views and its LEF
are equal byte for byte to those of the hand-off of the earlier layouts.

.. table:: Port register skew of ``clk_core``, sign-off's clocks check (ps,
   bar 44.4)

   =========  ================  ================  ================
   Corner     Base, be1d29c     Base, now         ECO, now
   =========  ================  ================  ================
   SS         43.98             26.65             27.74
   TT         not kept          20.31             20.14
   FF         not kept          18.41             18.26
   =========  ================  ================  ================

The figures of the columns "now" come from ``signoff run --only clocks``
on the working build of commit c57192e (22 of 22 items pass in the base;
in the ECO the only failing item was the pending row, which is now
removed). At SS the worst register is now a late one,
``u_write.w_pixel_q[7][24]`` at 623.6 ps against a mean of 596.9 ps.

The ECO, rebuilt on this base by its stages, adds or moves 0.85 % of the
top's own instances (410 added, 193 moved of 70,854), finds no difference
in the clock network (2,151 cells, 18,903 sinks), and its routed netlist
is proved equal to the RTL. Its own report at SS reads +52.9 ps on the
write outputs (was +49.5), +28.6 ps on the ready inputs (was +39.1) and
+42.3 / +10.7 ps on the fill read data.

The base's global route now ends 366 gcell edges over the router's
reserve, at x 315.2 to 364.2 um above the write lanes, 110 of them under
the ECO band, where the layouts of be1d29c had 98. The router reports
that all of them have free tracks, and detailed routing ends with no
violation.

3 Records
=========

``runs/signoff.csv`` was renewed for the two tops by runs of their own
before the release run (commit 4bdbb3f): ``signoff run --record --only
placement,routing,power,slack,constrained,exceptions,sdc`` on the base and
on the ECO revision. Setup moved from +3.6 to +24.8 ps, cell area and wire
length by under 0.4 %. The power these runs computed, 115.6 and 117.3 mW,
is the top's own cells and SRAMs alone: without the levels check, which
failed since no run of the partition had judged the rebuilt partition's
GDS, the partitions' power is not added. Those two rows were put back to
the figures of the whole runs ``fill_top`` and ``fill_eco`` (648.6 and
650.4 mW). The partition's layout did not change, and its records stand.

4 Slack
=======

The worst slack of each corner over both modes is given below in ps, from
sign-off's own reports of the release run.

.. table:: Sign-off slack, extracted, 5 % OCV; TNS is 0 everywhere

   ======  ====================  ====================  ====================
   Corner  Partition             Base top              ECO top
           setup / hold          setup / hold          setup / hold
   ======  ====================  ====================  ====================
   SS      +47.3 / +9.1          +24.8 / +10.4         +24.8 / +3.9
   TT      +151.9 / +10.4        +120.7 / +11.3        +120.7 / +9.5
   FF      +196.6 / +9.9         +172.2 / +3.4         +172.2 / +3.5
   ======  ====================  ====================  ====================

The tops' worst setup is the pass-through output ``fab_e_data[81]`` at SS.
Their worst hold at FF is a scan chain path in the write lanes, from
``u_write.g_lane[3].u_lane.g_pair[11].pair[58]`` to the SI pin of a
register of lane 1, timed in functional mode. The ECO's worst hold at SS
is ``fill_rdata[11]`` into fill distribution, at its 52 %.

5 Against release 1.1
=====================

The figures that moved since release 1.1 (run record of release 1.1) are
given below, each from the release runs.

.. table:: Release 1.1 and release 1.2

   ================================  ======================  ======================
   Figure                            Release 1.1             Release 1.2
   ================================  ======================  ======================
   sustained pixels a cycle a        1.516 (random order)    1.598 (due first),
   partition, workload                                       1.612 (random order)
   cells at synthesis, partition     32,246                  33,760
   cells at synthesis, top           53,927                  53,545
   top's cells, buffers and ties     53,860                  53,484
   aside
   setup / hold SS, partition        +44.2 / +14.0           +47.3 / +9.1
   setup / hold SS, base top         +30.3 / +15.1           +24.8 / +10.4
   setup / hold SS, ECO top          +21.1 / +17.0           +24.8 / +3.9
   hold FF, base top / ECO top       +7.7 / +5.6             +3.4 / +3.5
   port register skew SS, clk_core,  not recorded            26.65 / 27.74
   base / ECO (bar 44.4)
   power, partition (mW)             132.1                   133.3
   power, base / ECO (mW)            646.5 / 648.0           648.9 / 650.6
   IR drop, base / ECO               1.73 % / 1.70 %         1.33 % / 1.33 %
   wire length, base / ECO (um)      1,368,481 / 1,428,798   1,369,972 / 1,443,892
   global route over reserve,        2 / 73                  2 / 366
   partition / top (edges)
   ECO changes, added or moved       0.84 %                  0.85 %
   mutants caught, partition /       29 / 29 / 29 of 30      29 / 28 / 28 of 30
   base / ECO
   flat timing, registers, setup SS  +29.77 / +39.95         +46.93 / +46.93
   base / ECO
   flat timing, clk_core ports,      +46.23 / +18.06         +52.57 / +33.44
   setup SS, base / ECO
   ================================  ======================  ======================

6 Flat timing
=============

``make flat-timing-signoff`` and ``make flat-timing-eco-signoff`` timed
both levels' netlists flat on sign-off's parasitics at SS and FF in both
modes. Every group passes in both revisions. The figures below are the worst setup at SS and
hold at FF in functional mode, in ps.

.. table:: Flat timing on sign-off's parasitics

   ====================  ====================  ====================
   Paths                 Base                  ECO
   ====================  ====================  ====================
   registers             +46.93 / +3.44        +46.93 / +3.57
   clk_core ports        +52.57 / +8.76        +33.44 / +8.88
   clk_fab ports         +24.91 / +9.88        +24.90 / +9.88
   clk_apb ports         +3,761.58 / +29.11    +3,761.75 / +29.08
   ====================  ====================  ====================

The ECO's worst clk_core port is ``fill_rdata`` at its 52 %, +33.44 ps of
setup and +3.91 ps of hold at SS; its write outputs ``wr_wdata`` read
+57.06 ps at SS.

7 ECO checks
============

The ``eco-scripts`` step of the run printed:

.. code-block:: text

   pass  mci_top_eco_func.sdc: 818 of 818 ports at 52 %
   pass  mci_top_eco_shift.sdc: 818 of 818 ports at 52 %
   base own instances      70854  (standard cells, SRAMs and partitions; 183937 fill, decap and tap cells left out)
   added or moved           0.85 %  (cap 6.0 %)
   check_eco_cap: PASS
   clock_network: 2151 cells and 18903 sinks in the base, 0 differences

and the proof of the ECO's routed netlist against the RTL passed. Sign-off's
frozen check found 0 changes to the ports, the clock tree, the logic and
the outline against the base's routed database, with 410 cells added, 193
moved, 959 resized, 337 removed and 2,915 nets rerouted by its figures. The
lock check compared the locked limits in all three runs and passed.

8 Hand-off
==========

``make port-budgets`` and ``make handoff-base`` were run in the clone once
the base top's run had ended, and ``make port-budgets-eco``, ``make
handoff-eco`` and ``make check-eco-partitions`` once the release run had
ended. Their manifests are copied into this folder as
``handoff_base_manifest.txt`` and ``handoff_eco_manifest.txt``, and the
port budgets into ``constraints/``; the manifests name commit 4bdbb3f with
local changes, which are those two budget files. ``make
check-eco-partitions`` found the partition's GDS, LEF and three Liberty
views alike in both revisions. ``make check-handoff-sdc-base`` and ``make
check-handoff-sdc-eco`` passed 4 of 4 each; at the top they read a worst
setup and hold of +24.49 and +3.41 ps in the base and +24.48 and +2.85 ps
in the ECO revision (integration notes, section 10.1).

9 Not run
=========

* A separate whole run without the release bars was not made on these
  layouts: each configuration ran once, with them. The clocks checks of
  section 2 and the record runs of section 3 were ``--only`` runs.
* No fault is listed in the configurations, so the faults check had
  nothing to plant in any run.
* The route reserve stays open (review row RR-4).
* Surviving mutants of the release run, from each run's
  ``mutants/mutants.csv``: at the partition, number 14 (the replay mask's
  load enable stuck at 1); at both tops, number 2 (``y_max[0]`` inverted
  in the box clamp), number 15 (``older[31]`` stuck at 1 in partition 1's
  fill queue pick), and of the control draw numbers 91 (a dispatch credit
  bit stuck at 0) and 93 (``stop`` stuck at 0 in the write path's
  ``buffered_first`` logic). No test was added for them in this work.

