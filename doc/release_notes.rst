.. ---------------------------------------------------------------------------
.. release_notes.rst  Anser-MCI release notes
.. ---------------------------------------------------------------------------

=========================
Anser-MCI release notes
=========================

1 Release 1.0
=============

Release 1.0 is commit 610e46f, and these notes were added in the commit
after it. It holds the RTL, testbench, constraints, flow, sign-off
configurations and run records of both revisions of ``mci_top``: the base revision, which is signed off, and the
ECO revision for the next chip floorplan, which is built and checked but
not signed off. The hand-off views of both are built by ``make handoff``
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

2 Contents
==========

The release contains the items below. Every generated file names its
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

Each open item is listed in ``signoff/pending`` with its figure, and in the
README.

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

4 After release 1.0
===================

The work after release 1.0 is not released. It changes the base's RTL
(register slices on AW and W, for the ECO review's ER-3), builds the base
against the ECO's budgets, adds a repair stage after the detailed route and
reworks the ECO's stages (run record of the ECO closure). From a clean
checkout of commit f424df6, ``make signoff`` brought the partition, the
base top and the ECO top to SIGNOFF PASS, and the team's equivalence tool
proves the routed ECO netlist equal to the RTL (run record of the
clean-checkout sign-off). The ECO's flat timing misses setup at SS by
0.41 ps on the fill read data inputs, and the release bars of both tops
have not been run on these layouts, so release 1.0 stays the last release.
