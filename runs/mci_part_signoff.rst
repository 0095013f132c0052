.. ---------------------------------------------------------------------------
.. mci_part_signoff.rst  Whole sign-off run of the partition
.. ---------------------------------------------------------------------------

=====================================
Partition sign-off: SIGNOFF PASS
=====================================

The resized partition (129.60 x 176.58 um, 32,246 cells at synthesis) was
built from commit 1eeacb7 and run whole by the sign-off command. The first
whole run, with ``--record``, passed every check but ``record``, which had no
row in ``runs/signoff.csv`` yet and then asked for the pending row to be
removed. The second run, on the same layout, passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  lvs          7 of 7 items passed, 146 s
   PASS  crossings    4 of 4 items passed, 212 s
   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  electrical   13 of 13 items passed, 308 s
   PASS  slack        36 of 36 items passed, 309 s
   PASS  corners      11 of 11 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  macros       7 of 7 items passed, 342 s
   PASS  routing      6 of 6 items passed, 465 s
   PASS  coverage     3 of 3 items passed, 469 s
   PASS  bench        15 of 15 items passed, 486 s
   PASS  power        3 of 3 items passed, 594 s
   PASS  rtl          7 of 7 items passed, 682 s
   PASS  exceptions   3 of 3 items passed, 704 s
   PASS  constrained  19 of 19 items passed, 704 s
   PASS  clocks       10 of 10 items passed, 704 s
   PASS  sdc          20 of 20 items passed, 705 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 775 s
   PASS  drc          3 of 3 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 850 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mci_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. table:: Main figures of the run

   ==========================  ==================
   Figure                      Value
   ==========================  ==================
   setup slack, worst corner   +47.1 ps
   hold slack, worst corner    +7.2 ps
   timed endpoints             39,020
   power, workload             132.2 mW
   die, core area              22,885, 22,228 um2
   cell area                   6,105 um2
   signal wire                 365,850 um
   ==========================  ==================

The bench ran through the top, as ``mci_tb.dut.u_part0`` to ``u_part3``.
Power and IR drop rest on the SRAMs' typical-only views and the assumed
4 mW a bank, so they are estimates. The command judges no flat timing, and
the partition's views against the top are not judged here.
