.. ---------------------------------------------------------------------------
.. release_1_0.rst  Release bars of the sign-off configurations
.. ---------------------------------------------------------------------------

===============================
Release bars for release 1.0
===============================

1 Result
========

``signoff run signoff/CONFIG.toml --release -j 4`` was run on the partition
and on the base top, each with its own output folder under
``build/signoff/release`` and one at a time, on the build folder of the
clean-checkout sign-off of commit 8fd0935 (run ``signoff_handoff``), whose
layouts the flow of release 1.0 rebuilds unchanged. The release bars were
not run on the ECO revision, whose slack check fails in its own sign-off
(run record of the ECO revision).

.. table:: Release runs

   ================  ==================  ========  =========================================
   Configuration     Verdict             Minutes   Checks
   ================  ==================  ========  =========================================
   ``mci_part``      SIGNOFF PASS        22        29 passed; not applicable: frozen,
                                                   antenna, rebuilt, levels, faults
   ``mci_top``       SIGNOFF PASS        102       30 passed; not applicable: frozen,
                                                   antenna, rebuilt, faults
   ``mci_top-eco``   not run             n/a       its sign-off fails slack (3 items)
   ================  ==================  ========  =========================================

Each run compared its figures with ``runs/signoff.csv`` and found them
within their bounds, 15 at the partition and 16 at the top.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 299 s
   PASS  drc          3 of 3 items passed, 1213 s
   PASS  mutants      2 of 2 items passed, 1280 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mci_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run, from its log:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 4901 s
   PASS  drc          3 of 3 items passed, 6132 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Hand-off
==========

``make handoff`` then wrote both revisions' views, 26 files each, from the
layouts and sign-off runs above. Their manifests are copied into this
folder as ``handoff_base_manifest.txt`` and ``handoff_eco_manifest.txt``,
and ``make check-eco-partitions`` found the partition's GDS, LEF and three
Liberty views alike in both.

3 Not run
=========

``make signoff`` with all three configurations was not run from a clean
checkout. The base's layouts come from the clean-checkout run of commit
8fd0935, and the ECO revision was built on them in the same build folder.
