.. ---------------------------------------------------------------------------
.. release_1_3.rst  Clock pin slew, the ECO's hold stage and release 1.3
.. ---------------------------------------------------------------------------

=========================================================
Clock pin slew, the ECO's hold stage and release 1.3
=========================================================

1 Result
========

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` was run on a clean clone
of commit e7228ec (run ``release_1_3``, 219 minutes), placed beside
the locked targets so that the lock check compared them, with an empty
build folder and an empty home folder. It built the partition, the base
top and the ECO revision from synthesis to GDS, ran the sign-off command
on each configuration with its release bars, one configuration at a time
with 4 jobs, then the flat timing of both revisions on sign-off's
parasitics, the project's own scripts and the ECO's checks. All three
configurations are at SIGNOFF PASS with the release bars. The make run
ended with two failed steps, both on the project's route check, so the
design is not signed off.

.. code-block:: text

   SIGNOFF PASS mci_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mci_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   8 passed, 2 failed

.. table:: Release runs

   ================  ==================  ========  =========================================
   Configuration     Verdict             Minutes   Checks
   ================  ==================  ========  =========================================
   ``mci_part``      SIGNOFF PASS        25        29 passed, record 15 of 15; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults
   ``mci_top``       SIGNOFF PASS        92        30 passed, record 16 of 16; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   faults
   ``mci_top-eco``   SIGNOFF PASS        83        31 passed, record 16 of 16; not
                                                   applicable: antenna, rebuilt, faults
   ================  ==================  ========  =========================================

The minutes are the end of each run's last check, from its log: mutants
at the partition, DRC at the tops.

.. table:: Steps of the make run

   ============================  ======  ==============================================
   Step                          Result  Figure
   ============================  ======  ==============================================
   ``final-mci_part``            FAIL    route check: 2 gcell edges over the global
                                         router's reserve; detailed route, antenna and
                                         the flow's slack pass
   ``signoff-run-mci_part``      pass    SIGNOFF PASS
   ``final-mci_top``             FAIL    route check: 366 gcell edges over the global
                                         router's reserve; detailed route, antenna and
                                         the flow's slack pass
   ``signoff-run-mci_top``       pass    SIGNOFF PASS
   ``eco-mci_top``               pass    0.79 % of own instances added or moved, 0
                                         clock network differences
   ``signoff-run-mci_top-eco``   pass    SIGNOFF PASS
   ``flat-timing-signoff``       pass    registers +46.93 / +3.44 ps, clk_core
                                         ports +55.33 / +10.79 ps
   ``flat-timing-eco-signoff``   pass    registers +46.93 / +3.30 ps, clk_core
                                         ports +49.47 / +9.07 ps
   ``signoff-scripts``           pass    14 of 14 scripts; clock pins 57.14 ps
                                         (base) and 56.70 ps (ECO) at SS
   ``eco-scripts``               pass    SDCs at 52 %, 0.79 % of 6 %, clock network
                                         equal, proof of the routed netlist
   ============================  ======  ==============================================

The route check's edges are all at x 315.2 to 364.2 um above the write
lanes at the top, 110 of them under the ECO band, and beside bank column
B in the partition; the router reports free tracks on each, and detailed
routing ends with no violation. Both rows stay in the pending list.

The layouts equal those of the working build on which the sign-off slack
runs of sections 2 and 3 were made: the DEF of the partition, the base
top and the ECO top have the same MD5 digest in both.

.. image:: release_1_3_top_layout.png
   :width: 640
   :alt: Base top of release 1.3

The base top of the release run, drawn by ``make picture-routed-mci_top``;
``release_1_3_eco_layout.png`` is the ECO revision, drawn by ``make
picture-eco-mci_top``. The partition's picture is ``fill_part_layout.png``,
unchanged byte for byte.

2 Register clock pin slew
=========================

The project holds every register and SRAM clock pin at or under the kit's
60 ps at every corner and mode, on the flow's extraction of the final
layout (``clock-pins-LEVEL``). In release 1.2 the base top read 61.23 ps
at SS at ``u_write.g_lane[3].u_lane.g_pair[22].pair[39]`` and 60.72 ps at
``pair[38]``.

Cause. Both registers hang on the leaf ``clkbuf_leaf_1__019770_``, a
BUFx16f under the clock gate of that lane pair, with 12 registers spread
over 21 x 32 um; its output slew was 41.86 ps. The router keeps only the
tree's trunk nets to the clock layers (M5 to M7); leaf nets take any
layer. This leaf's 118 um of wire ran on M3 and M4, south from the driver
and then east and north around the lane to the two far pins at about
(352, 275) and (356, 272) um, where the lanes are crowded (the top's 366
edges over the router's reserve lie at x 315 to 364 um). The slew came
from that wire, not from the driver, so the next size could not have
mended it. The leaf existed on the layouts of commit be1d29c too; the port
clock floor of commit c57192e changed the tree and so the routes, which
took this net onto its detour.

Fix (commit d694b49). The top's repair on its extracted routed layout
looks for register clock pins over 56 ps (``MCI_ROUTE_CLOCK_SLEW``). A
buffer that drives one is split: a copy of it, fed by the same net and so
at the same depth, is placed at the centre of the half of its registers,
cut along the longer side of their box, that holds the worst pin, and
takes that half. Both nets are routed again with every other cell locked,
and the layout is extracted again. This runs before the repair and once
after it. Clock gates are left alone. On this layout one leaf was split
(6 of 12 registers to ``clkbuf_split_0``); after the repair one clock
gate's registers read 57.11 ps and were left, being under 60 ps.

``make signoff`` now runs the check on the ECO revision's final layout as
well (``clock-pins-mci_top-eco``, commit 5c0e961). On the ECO layout of
release 1.2 it failed, 61.51 ps at SS in shift mode on the same register.

.. table:: Worst register clock pin slew on the flow's extraction (ps,
   limit 60 at every corner)

   ======  ===================  ===================  ===================  ===================
   Corner  Base, release 1.2    Base, release 1.3    ECO, release 1.2     ECO, release 1.3
   ======  ===================  ===================  ===================  ===================
   SS      61.23                57.14                61.51                56.70
   TT      52.23                47.13                not kept             45.99
   FF      48.62                42.97                not kept             42.38
   ======  ===================  ===================  ===================  ===================

The base's worst pin in release 1.3 is ``u_write.w_skid_q[3][5]``, behind
the clock gate ``clockgate$_258`` (ICGx8DC); the ECO's is
``u_write.g_lane[1].u_lane.g_pair[19].pair[23]`` at SS. Both modes read
the same. The partition reads 55.26 ps at SS. Every SRAM clock pin stays
within 44 ps of its registers' mean arrival. Sign-off's clocks check reads
46.54 ps at TT in the base (48.75 in release 1.2) and 44.27 ps in the ECO revision (48.88).

3 The ECO's hold at FF
======================

Rebuilt on the base with the split leaf, the ECO revision failed
sign-off's slack check (``signoff run --only slack`` on the working
build): hold at FF, -0.25 ps, from ``fill_rdata[329]`` to
``u_front.u_fill_dist.capture_data[329]``, in both modes. The capture
register is clocked at 360.5 ps at FF and the input delay's reference
register, ``capture_data[435]``, at 312.6 ps. The base's sign-off read
+19.9 ps on the same path, with ``capture_data[453]`` as its reference;
the reference register is the one nearest the mean clock arrival, and on
the ECO's layout sign-off picks another one than on the base's.

Cause of the late find. The ECO's finish stage checks the fill read
data's hold at FF with both corners loaded, and its reference pins then
take the slow corner's arrivals: it read +16.7 ps. Its own report, one
corner a session, read +1.0 ps, and the ECO's hold repair leaves the fill
read data cones as the base built them.

Fix (commits a8b4ad2 and 198741f). A stage ``4_hold`` between the ECO's
route and finish stages runs with the fast corner alone, extracts the
routed ECO, and puts a BUFx2 delay buffer before the data pin of each fill
read data capture register under 6 ps of hold at FF. The buffers are
legalized with every other cell locked and their nets routed again. On
this layout it read -0.37 ps at that path and added one buffer,
``eco_fill_hold_023911``; the router left no violation. The ECO then adds
or moves 0.79 % of the top's own instances (390 added, 172 moved of
70,857), and its clock network has no difference from the base's. The
working build's slack run then passed (+24.8 ps setup, +2.99 ps hold), as
did the release run.

4 Slack
=======

The worst slack of each corner over both modes is given below in ps, from
sign-off's own reports of the release run.

.. table:: Sign-off slack, extracted, 5 % OCV; TNS is 0 everywhere

   ======  ====================  ====================  ====================
   Corner  Partition             Base top              ECO top
           setup / hold          setup / hold          setup / hold
   ======  ====================  ====================  ====================
   SS      +47.3 / +9.1          +24.8 / +9.7          +24.8 / +3.0        
   TT      +151.9 / +10.4        +120.3 / +10.5        +120.3 / +10.3       
   FF      +196.6 / +9.9         +171.9 / +3.4         +171.9 / +3.3        
   ======  ====================  ====================  ====================

The tops' worst setup is the pass-through output ``fab_e_data[81]`` at SS,
as in release 1.2; with output ports left out it is +52.4 ps in the base
(``node_tvalid`` into the node input's ready register) and +49.1 ps in
the ECO revision (``fill_rdata[164]``). The worst hold at FF of both tops
is the scan chain path in the write lanes from
``u_write.g_lane[3].u_lane.g_pair[11].pair[58]`` to the SI pin of a
register of lane 1, timed in functional mode. The ECO's worst hold at SS
is ``fill_rdata[11]`` into fill distribution, at its 52 %, +2.99 ps; the
base reads +9.7 ps there. The path of section 3 reads +11.5 ps at FF. Sign-off's port register skew on ``clk_core``
at SS is 26.64 ps in the base and 27.77 ps in the ECO revision, against
44.4 ps.

5 Against release 1.2
=====================

The figures that moved since release 1.2 (run record of release 1.2) are
given below, each from the release runs.

.. table:: Release 1.2 and release 1.3

   ================================  ======================  ======================
   Figure                            Release 1.2             Release 1.3
   ================================  ======================  ======================
   worst register clock pin slew,    61.23 / 61.51           57.14 / 56.70
   SS, own check, base / ECO (ps)
   sign-off clock slew at TT,        48.75 / 48.88           46.54 / 44.27
   base / ECO (ps)
   setup / hold SS, base top         +24.8 / +10.4           +24.8 / +9.7
   setup / hold SS, ECO top          +24.8 / +3.9            +24.8 / +3.0
   setup / hold TT, base top         +120.7 / +11.3          +120.3 / +10.5
   setup / hold TT, ECO top          +120.7 / +9.5           +120.3 / +10.3
   hold FF, base top / ECO top       +3.4 / +3.5             +3.4 / +3.3
   setup SS without outputs,         +52.4 / +33.8           +52.4 / +49.1
   base / ECO
   port register skew SS, clk_core,  26.65 / 27.74           26.64 / 27.77
   base / ECO (bar 44.4)
   cell area, base / ECO (um2)       12,519.6 / 12,536.8     12,520.1 / 12,532.9
   wire length, base / ECO (um)      1,369,972 / 1,443,892   1,369,817 / 1,443,888
   clock network cells               2,151                   2,152
   ECO changes, added or moved       0.85 % (410, 193 of     0.79 % (390, 172 of
                                     70,854)                 70,857)
   ECO global route, congested       9                       73 (46 in the band)
   edges
   flat timing, registers, hold FF,  +3.44 / +3.57           +3.44 / +3.30
   base / ECO
   flat timing, clk_core ports,      +52.57 / +33.44         +55.33 / +49.47
   setup SS, base / ECO
   own scripts of ``make signoff``   12 of 13                14 of 14
   steps of the make run             7 passed, 3 failed      8 passed, 2 failed
   ================================  ======================  ======================

Power (648.9 and 650.6 mW), IR drop (1.33 %), the top's cell count
(53,484) and the mutant figures did not change. The partition's layout
and figures did not change.

6 Flat timing
=============

``make flat-timing-signoff`` and ``make flat-timing-eco-signoff`` timed
both levels' netlists flat on sign-off's parasitics at SS and FF in both
modes. Every group passes in both revisions. The figures below are the
worst setup at SS and hold at FF in functional mode, in ps.

.. table:: Flat timing on sign-off's parasitics

   ====================  ====================  ====================
   Paths                 Base                  ECO
   ====================  ====================  ====================
   registers             +46.93 / +3.44        +46.93 / +3.30
   clk_core ports        +55.33 / +10.79       +49.47 / +9.07
   clk_fab ports         +24.91 / +9.88        +24.90 / +9.88
   clk_apb ports         +3,761.53 / +29.10    +3,761.85 / +29.08
   ====================  ====================  ====================

The ECO's worst clk_core port is ``fill_rdata`` at its 52 %, +49.47 ps of
setup and +3.34 ps of hold at SS; its write outputs ``wr_wdata`` read
+51.91 ps at SS.

7 ECO checks
============

The ``eco-scripts`` step of the run printed:

.. code-block:: text

   pass  mci_top_eco_func.sdc: 818 of 818 ports at 52 %
   pass  mci_top_eco_shift.sdc: 818 of 818 ports at 52 %
   base own instances      70857  (standard cells, SRAMs and partitions; 183922 fill, decap and tap cells left out)
   added or moved           0.79 %  (cap 6.0 %)
   check_eco_cap: PASS
   clock_network: 2152 cells and 18903 sinks in the base, 0 differences

and the proof of the ECO's routed netlist against the RTL passed. Sign-off's
frozen check found 0 changes to the ports, the clock tree, the logic and
the outline against the base's routed database, with 390 cells added, 172
moved, 949 resized, 348 removed and 2,918 nets rerouted by its figures. The
lock check compared the locked limits in all three runs and passed.

8 Hand-off
==========

``make port-budgets``, ``make handoff-base``, ``make port-budgets-eco``,
``make handoff-eco``, ``make check-eco-partitions`` and ``make
check-handoff-sdc-base`` and ``-eco`` were run in the clone once the
release run had ended. Their manifests are copied into this folder as
``handoff_base_manifest.txt`` and ``handoff_eco_manifest.txt``, and the
port budgets into ``constraints/``; the manifests name commit e7228ec with
local changes, which are those two budget files. ``make
check-eco-partitions`` found the partition's GDS, LEF and three Liberty
views alike in both revisions. The hand-off SDC checks passed 4 of 4 in
each revision; at the top they read a worst setup and hold of +24.49 and
+3.41 ps in the base and +24.48 and +2.76 ps in the ECO revision, whose
``clk_core`` reference register is
``u_front.g_prefetch[4].u_prefetch.hull_lo[3]`` as in release 1.2; the
base's is now ``u_write.g_lane[2].u_lane.g_pair[2].pair[61]``
(integration notes, section 10.1).

9 Not run
=========

* A separate whole run without the release bars was not made on these
  layouts: each configuration ran once, with them. The slack runs of
  section 3 were ``--only`` runs.
* ``runs/signoff.csv`` was not renewed: every recorded figure of the
  release run lies within its bounds.
* No fault is listed in the configurations, so the faults check had
  nothing to plant in any run.
* The route reserve stays open (review row RR-4).
* Surviving mutants of the release run are those of release 1.2: at the
  partition, number 14 (the replay mask's load enable stuck at 1); at both
  tops, number 2 (``y_max[0]`` inverted in the box clamp), number 15
  (``older[31]`` stuck at 1 in partition 1's fill queue pick), and of the
  control draw numbers 91 (a dispatch credit bit stuck at 0) and 93
  (``stop`` stuck at 0 in the write path's ``buffered_first`` logic). No
  test was added for them in this work.
