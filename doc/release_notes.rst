.. ---------------------------------------------------------------------------
.. release_notes.rst  Anser-MCI release notes
.. ---------------------------------------------------------------------------

=========================
Anser-MCI release notes
=========================

1 Release 1.3
=============

Release 1.3 is commit e7228ec, and these notes were added in the commits
after it. It holds both revisions of ``mci_top``: the base, and the ECO
revision for the next chip floorplan. It is not signed off. From a clean
clone of commit e7228ec, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
built the partition, the base top and the ECO top, ran the sign-off
command on each with its release bars, which hold every check of a whole
run and the comparison with ``runs/signoff.csv``, and then the flat timing
of both revisions and the project's own scripts (run ``release_1_3``, run
record of release 1.3, 219 minutes). All three configurations
reached SIGNOFF PASS. The make run failed two of its steps, both on the
project's route check: ``final-mci_part``, 2 gcell edges over the global
router's reserve, and ``final-mci_top``, 366 edges, all with free tracks
(section 3).

.. table:: Sign-off state of release 1.3

   ================  ==================  ===========================================
   Configuration     Verdict             Run
   ================  ==================  ===========================================
   ``mci_part``      SIGNOFF PASS,       ``release_1_3``, clean checkout of
                     ``--release``       e7228ec
   ``mci_top``       SIGNOFF PASS,       ``release_1_3``, clean checkout of
                     ``--release``       e7228ec
   ``mci_top-eco``   SIGNOFF PASS,       ``release_1_3``, clean checkout of
                     ``--release``       e7228ec
   ================  ==================  ===========================================

.. table:: Steps of the release run

   ============================  ======  ==========================================
   Step                          Result  Figure
   ============================  ======  ==========================================
   ``final-mci_part``            FAIL    route check: 2 gcell edges over the
                                         router's reserve
   ``signoff-run-mci_part``      pass    SIGNOFF PASS
   ``final-mci_top``             FAIL    route check: 366 gcell edges over the
                                         router's reserve
   ``signoff-run-mci_top``       pass    SIGNOFF PASS
   ``eco-mci_top``               pass    0.79 % of own instances added or
                                         moved
   ``signoff-run-mci_top-eco``   pass    SIGNOFF PASS
   ``flat-timing-signoff``       pass    registers +46.93 / +3.44 ps, clk_core
                                         ports +55.33 / +10.79 ps
   ``flat-timing-eco-signoff``   pass    registers +46.93 / +3.30 ps, clk_core
                                         ports +49.47 / +9.07 ps
   ``signoff-scripts``           pass    14 of 14; clock pins 57.14 ps (base)
                                         and 56.70 ps (ECO) at SS
   ``eco-scripts``               pass    its SDCs, cap, clock network, proof
   ============================  ======  ==========================================

The hand-off views of both revisions were made by ``make handoff`` from
that run's layouts and sign-off runs; their manifests are in ``runs/``, and
the partition port budgets in ``constraints/`` were written from its flat
timing.

2 Contents
==========

Release 1.3 contains the items below, as releases 1.0 to 1.2 did. Every generated file names its
generator.

.. table:: Contents

   ==============================  ==================================================
   Item                            Where
   ==============================  ==================================================
   RTL, one module per file        ``rtl/``, with SRAM models in ``sim/``
   testbench and cases             ``tb/``, ``tests/``, reference model ``model/``
   constraints by mode             ``constraints/mci_part_*.sdc``,
                                   ``constraints/mci_top_*.sdc`` (base),
                                   ``constraints/mci_top_eco_*.sdc`` (ECO)
   partition port budgets          ``constraints/mci_part_budgets_base.txt``,
                                   ``constraints/mci_part_budgets_eco.txt``
   pin order files                 ``flow/mci_top/pin_order.txt``,
                                   ``flow/mci_top/eco/pin_order.txt``
   floorplan, grid, tree, route    ``flow/mci_part``, ``flow/mci_top``,
   and ECO scripts                 ``flow/common``, ``flow/mci_top/eco``
   sign-off configurations         ``signoff/mci_part.toml``, ``signoff/mci_top.toml``,
                                   ``signoff/mci_top-eco.toml``, the locked limits
                                   and ``signoff/pending``
   own checks                      ``scripts/``, run by ``make signoff``
   documents                       ``doc/`` (specification, interface, integration
                                   notes, review table, these notes)
   run records                     ``runs/``, with ``runs/signoff.csv``
   ==============================  ==================================================

3 Open items
============

Each open item that a check of the project reports is listed in
``signoff/pending`` with its figure; all are in the README.

.. table:: Open items of release 1.3

   ==================================  =============================================
   Item                                Reason
   ==================================  =============================================
   global route reserve                2 gcell edges in the partition and 366 in
                                       the base top end over the router's reserve,
                                       all with free tracks; detailed routing is
                                       clean (review row RR-4). The route check
                                       fails ``final-mci_part`` and
                                       ``final-mci_top``, so the release is not
                                       signed off.
   sustained figure on two meshes      1.598 on the workload and 1.612 in random
                                       order; the two meshes with the largest
                                       vectors give 1.305 and 1.313, under 1.5.
   thin hold                           +3.4 ps at FF at the base top's sign-off,
                                       +3.3 ps at FF and +3.0 ps at SS at the
                                       ECO's.
   top's cell count                    53,484 against the limit of 54,000.
   mutants                             survivors: the replay mask (partition);
                                       the box clamp's limit bit and the fill
                                       queue's age pick in partition 1 (tops);
                                       a dispatch credit bit and the write path's
                                       ``stop`` term (control draw, tops).
   ==================================  =============================================

4 Changes since release 1.2
===========================

The runs of these changes are in the run record of release 1.3.

* The top's repair on its extracted routed layout splits a clock leaf
  buffer that drives a register clock pin over 56 ps: a copy at the same
  depth takes the half of its registers that holds the worst pin (commit
  d694b49, review row RR-10). The base top's worst register clock pin at
  SS is 57.14 ps, where release 1.2 had 61.23 ps, and the ECO revision's
  56.70 ps.
* ``make signoff`` runs the clock pin check on the ECO revision's final
  layout too (``clock-pins-mci_top-eco``).
* The ECO has a hold stage on its routed layout, run with the fast corner
  alone, that puts a delay buffer before each fill read data capture
  register under 6 ps of hold at FF (commit a8b4ad2, review row RR-11).

5 Release 1.2
=============

Release 1.2 is commit 4bdbb3f, and these notes were added in the commits
after it. It holds both revisions of ``mci_top``: the base, and the ECO
revision for the next chip floorplan. It is not signed off. From a clean clone of commit
4bdbb3f, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` built the
partition, the base top and the ECO top and ran the sign-off command on
each with its release bars, which hold every check of a whole run and the
comparison with ``runs/signoff.csv`` (run ``release_1_2``, run record of
release 1.2, 205 minutes). The run's own checks failed in three steps: the
route check at both levels, over the router's reserve as in release 1.1,
and the clock pin slew check at the base top, 61.23 ps at SS at one
register against the project's 60 ps (section 5.1). Release 1.3 mends the
clock pin slew.

.. table:: Sign-off state of release 1.2

   ================  ==================  ===========================================
   Configuration     Verdict             Run
   ================  ==================  ===========================================
   ``mci_part``      SIGNOFF PASS,       ``release_1_2``, clean checkout of
                     ``--release``       4bdbb3f
   ``mci_top``       SIGNOFF PASS,       ``release_1_2``, clean checkout of
                     ``--release``       4bdbb3f
   ``mci_top-eco``   SIGNOFF PASS,       ``release_1_2``, clean checkout of
                     ``--release``       4bdbb3f
   ================  ==================  ===========================================

The hand-off views of both revisions were made by ``make handoff`` from
that run's layouts and sign-off runs; their manifests are in ``runs/``, and
the partition port budgets in ``constraints/`` were written from its flat
timing.

5.1 Open items of release 1.2
-----------------------------

Release 1.2 had these open items, each then in ``signoff/pending`` and in
the README.

.. table:: Open items of release 1.2

   ==================================  =============================================
   Item                                Reason
   ==================================  =============================================
   global route reserve                2 gcell edges in the partition and 366 in
                                       the base top end over the router's reserve,
                                       all with free tracks; detailed routing is
                                       clean (review row RR-4).
   sustained figure on two meshes      1.598 on the workload and 1.612 in random
                                       order; the two meshes with the largest
                                       vectors give 1.305 and 1.313, under 1.5.
   thin hold at FF                     +3.4 ps at the base top's sign-off and
                                       +3.5 ps at the ECO's, on a scan chain path.
   clock pin slew at SS                one register clock pin of the base top
                                       reads 61.23 ps at SS against the project's
                                       own 60 ps at every corner; sign-off's bar,
                                       60 ps at TT, passes (pending list).
   top's cell count                    53,484 against the limit of 54,000.
   mutants                             survivors: the replay mask (partition);
                                       the box clamp's limit bit and the fill
                                       queue's age pick in partition 1 (tops);
                                       a dispatch credit bit and the write path's
                                       ``stop`` term (control draw, tops).
   ==================================  =============================================

5.2 Changes since release 1.1
-----------------------------

The runs of these changes are in the run records of the repair recovery,
of the fill credits and of release 1.2.

* The tree's repair puts back a raised leaf of the write channel's output
  registers whose earliest register would stand more than 30 ps before the
  clock's mean arrival (commit c57192e, review row RR-8). Sign-off's port
  register skew on ``clk_core`` at SS is 26.65 ps in the base and 27.74 ps
  in the ECO revision, against 44.4 ps, where the layouts of commit
  be1d29c had 43.98 and 46.5 ps.
* The workload is run with a read memory that returns, among the due beats
  of different ARIDs, the one that fell due first, and the random order
  stays as run ``workload_random``. Each partition holds six fill credits
  and a six-beat fill queue, and the top's two skid entries let the beats
  of other partitions pass a beat without credit (commits 866eec9 to
  0f1c5ea, review row FR-1). The workload gives 1.598 pixels per cycle per
  partition, and 1.612 in the random order. The partition synthesizes to
  33,760 cells.
* ``make signoff`` runs the four-state run among its own scripts (review
  row FR-2), and the partition's SDCs describe its reset as it is (FR-3).
* The ``edge_pan`` run adds a frame that fills partition 0's fill queue to
  six beats, which catches a fault in the queue's age pick there.
* The interface specification and the integration notes state that the
  write data can run one row ahead of a held-off address channel, what
  ``STOP`` stops, the wait states of core-side accesses, ``IDLE`` at reset,
  when ``STOP`` acts, and the order of rows and bands. The specification
  and the integration notes define the workload by its case, memory order
  and count.
* The write lane's beat read indexes a pair store padded to eight beats
  (commit bc16c52, review row ER-12), and a bench check in its own file
  holds the beat index to 0 to 5 (commit bc5d709).
* The scan chains are stitched again along the clock tree, clock nets keep
  to M5 and above, the hold margin of the tree's repair is 8 ps, and the
  top's timing is repaired on its extracted routed layout, not on the
  global routes (commits bc6a67d to 53c1ee2, review rows RR-1 to RR-3 and
  RR-6).
* The ECO's repair stage puts its spares and new repeaters in SLVT, keeps
  the fill read data cones in place, and routes the nets of the cells that
  its legalization moves again (review rows ER-14 and RR-7). The ECO
  revision meets setup on the moved write channel.
* The hand-off SDCs stand alone, and ``check-handoff-sdc`` reads them with
  the hand-off views alone (review row RR-5).
* Both whole flows prove the routed netlist, and the top's proof is under
  ``golden_x: free`` again.

6 Release 1.1
=============

Release 1.1 is commit 32bb854, and these notes were added in the commits
after it. It holds both revisions of ``mci_top``: the base, and the ECO
revision for the next chip floorplan, with the write channel pins on the
east edge and the fill read data and write outputs at 52 %. It is not
signed off, since the route check failed at both levels in its release
run (``final-mci_part`` and ``final-mci_top``, 2 and 73 gcell edges over
the router's reserve). From a
clean checkout of commit 32bb854, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` built the partition, the base top and the ECO top
and ran the sign-off command on each with its release bars, which hold
every check of a whole run and the comparison with ``runs/signoff.csv``
(run ``release_1_1``, run record of release 1.1). Release 1.0 (section 7)
had left the ECO revision short of sign-off, and release 1.1 is the first
with all three configurations at SIGNOFF PASS.

.. table:: Sign-off state of release 1.1

   ================  ==================  ===========================================
   Configuration     Verdict             Run
   ================  ==================  ===========================================
   ``mci_part``      SIGNOFF PASS,       ``release_1_1``, clean checkout of
                     ``--release``       32bb854
   ``mci_top``       SIGNOFF PASS,       ``release_1_1``, clean checkout of
                     ``--release``       32bb854
   ``mci_top-eco``   SIGNOFF PASS,       ``release_1_1``, clean checkout of
                     ``--release``       32bb854
   ================  ==================  ===========================================

The hand-off views of both revisions were made by ``make handoff`` from
that run's layouts and sign-off runs; their manifests are in ``runs/``.

6.1 Open items of release 1.1
-----------------------------

Release 1.1 had these open items, each then in ``signoff/pending`` and in
the README.

.. table:: Open items of release 1.1

   ==================================  =============================================
   Item                                Reason
   ==================================  =============================================
   global route reserve                2 gcell edges in the partition and 73 in the
                                       base top end over the router's reserve, none
                                       short of tracks; detailed routing is clean.
                                       Five attempts at the top did not clear them.
   sustained figure on other meshes    1.516 on the workload; ten more meshes give
                                       1.262 to 1.649, mean 1.480. Three attempts
                                       on the row-change drain were not built.
   thin hold at FF                     +7.7 ps at the base top's sign-off and
                                       +5.6 ps at the ECO's.
   top's cell count                    53,860 against the limit of 54,000.
   read past ``pair_q``                each write lane's ``beat_data`` read can
                                       pass the end of ``pair_q`` for counter
                                       values never reached after reset; no
                                       testbench assertion covers the counter's
                                       range (review row ER-12).
   ECO nets off the reroute lists      27 cells moved by the ECO's legalization
                                       have nets on no list of the route stage;
                                       sign-off's routing and LVS pass (review
                                       row ER-14).
   ==================================  =============================================

6.2 Changes since release 1.0
-----------------------------

The base's RTL has register slices on AW and W (for the ECO review's
ER-3), the base is laid out against the ECO's budgets, the base flow has a
repair stage after the detailed route, and the ECO's stages were reworked
(run record of the ECO closure). The spares on the write inputs and three
base buffers on the fill read data paths take the super-low-threshold
flavour of their size in the ECO. The team's equivalence tool proves the
routed ECO netlist equal to the RTL (tool notes). The ECO's flat timing,
0.41 ps short at SS on the fill read data inputs with the stages of commit
f424df6, passes with those of release 1.1.

7 Release 1.0
=============

Release 1.0 is commit 610e46f, and these notes were added in the commit
after it. It holds the RTL, testbench, constraints, flow, sign-off
configurations and run records of both revisions of ``mci_top``: the base
revision, at SIGNOFF PASS but with the route check failing at both
levels, and the ECO revision for the next chip floorplan, which is built
and checked but not signed off. The hand-off views of both are built by ``make handoff``
from the layouts and sign-off runs that ``make signoff`` leaves.

.. table:: Sign-off state of release 1.0

   ================  ==================  ===========================================
   Configuration     Verdict             Run
   ================  ==================  ===========================================
   ``mci_part``      SIGNOFF PASS        ``signoff_handoff``, clean checkout of
                                         8fd0935; ``--release`` SIGNOFF PASS
   ``mci_top``       SIGNOFF PASS        ``signoff_handoff``, clean checkout of
                                         8fd0935; ``--release`` SIGNOFF PASS
   ``mci_top-eco``   SIGNOFF FAIL,       ``eco_revision``, on the build folder of
                     slack only          ``signoff_handoff``
   ================  ==================  ===========================================

Release 1.0 had these open items, each then in ``signoff/pending`` and in
the README.

.. table:: Open items of release 1.0

   ==================================  =============================================
   Item                                Reason
   ==================================  =============================================
   ECO revision setup at SS and TT     ``wr_awready`` and ``wr_wready`` reach the
                                       load enables of 290 output registers from
                                       the east edge (-162.8 ps at SS). A register
                                       slice on AW and W in the base's RTL is
                                       needed and is not built. The fill read data
                                       (-55.1 ps) needs a base laid out against the
                                       ECO's budgets, and two write outputs
                                       (-33.0 ps) stand far from the new pins.
   global route reserve                2 gcell edges in the partition, 127 in the
                                       base top and 225 after the ECO end over the
                                       router's reserve, none short of tracks;
                                       detailed routing is clean.
   sustained figure on other meshes    1.516 on the workload; ten more meshes give
                                       1.262 to 1.649, mean 1.480.
   thin hold at FF                     +1.6 ps at the base top's sign-off.
   equivalence tool at the top         the routed ECO netlist is undecided after
                                       three runs; sign-off's equiv and rtl checks
                                       pass on it.
   clean-checkout run with the ECO     ``make signoff`` with the ECO revision in it
                                       has not run from a clean checkout.
   release bars on the ECO revision    not run, since its sign-off fails slack;
                                       the partition and the base top pass them.
   ==================================  =============================================


