.. ---------------------------------------------------------------------------
.. signoff_clean_eco.rst  Clean-checkout sign-off of all three configurations
.. ---------------------------------------------------------------------------

==========================================================
Sign-off of the partition, the base top and the ECO top
==========================================================

1 Result
========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run on a clean clone
of commit f424df6 (run ``signoff_clean_eco``, 234 minutes). It built the
partition, the base top and the ECO revision from synthesis to GDS, ran the
sign-off command on each configuration, the flat timing of both revisions
on sign-off's parasitics and the project's own checks. All three
configurations are at SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS mci_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mci_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mci_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   6 passed, 4 failed

The clone has no locked targets beside it, so the lock check had nothing
to compare there. In the working repository ``signoff lock`` passes (0 of
2 locked files changed) and ``signoff validate`` accepts all six
configuration and limit files.

The make run counted four failed steps:

* ``final-mci_part`` and ``final-mci_top``: the project's route check
  fails on 2 and 73 gcell edges over the global router's reserve, none
  short of tracks, as in the pending rows. Detailed routing ended with no
  violation at both levels.
* ``flat-timing-eco-signoff``: the ECO's flat timing misses setup at SS by
  0.41 ps on the fill read data inputs (section 3).
* ``eco-scripts``: the equivalence proof of the ECO netlist was stopped,
  since the job of commit f424df6 was the one that could not decide it. On
  the same build, after a fast-forward to commit 253b5b2, whose job reads
  the reference's x as don't-care (tool notes), ``make eco-equiv`` proved
  the routed ECO netlist equal to the RTL. The other three ECO checks of
  the step passed (section 4).

The layouts equal those of the working build that the ECO closure was
judged on: the DEF of the partition and of the base top have the same
MD5 digest in both.

2 Slack
=======

The worst slack of each corner over both modes is given below in ps, from
sign-off's own reports.

.. table:: Sign-off slack, extracted, 5 % OCV; TNS is 0 everywhere

   ======  ====================  ====================  ====================
   Corner  Partition             Base top              ECO top
           setup / hold          setup / hold          setup / hold
   ======  ====================  ====================  ====================
   SS      +44.2 / +14.0         +30.3 / +15.1         +2.6 / +17.0
   TT      +150.7 / +12.5        +132.9 / +15.3        +112.8 / +16.3
   FF      +193.3 / +9.1         +174.9 / +7.7         +163.1 / +5.6
   ======  ====================  ====================  ====================

The ECO's worst setup end is ``u_front.u_fill_dist.capture_data[106]``
from ``fill_rdata[106]`` at its 52 %, and its worst hold end is an output
register of the write path at FF. Other figures of the run:

.. table:: Sign-off figures

   ============================  ==============  ==============  ==============
   Figure                        Partition       Base top        ECO top
   ============================  ==============  ==============  ==============
   cells at synthesis            32,246          53,927          53,927
   cells, buffers and ties       n/a             53,860 (at      53,860
   aside                                         most 54,000)
   power (mW)                    132.1           646.5           648.0
   IR drop                       0.47 %          1.73 %          1.70 %
   mutants caught, all /         96.7 / 100 %    96.7 / 90 %     96.7 / 90 %
   control
   DRC violations                0               0               0
   ============================  ==============  ==============  ==============

The top's mutant survivors are those of earlier runs.

3 Flat timing
=============

Flat timing on sign-off's parasitics of both levels, with the partitions
as netlists, gave the results below in ps (setup at SS, hold at FF).

.. table:: Flat timing, functional mode

   ===========================  ================  ================
   Paths                        Base top          ECO top
   ===========================  ================  ================
   registers, setup / hold      +29.77 / +9.16    +39.95 / +5.59
   clk_core ports, setup        +46.23            -0.41
   clk_core ports, hold         +7.99             +7.71
   clk_fab ports, setup / hold  +60.12 / +7.68    +60.12 / +7.68
   ===========================  ================  ================

The ECO's miss is ``fill_rdata`` at SS, where sign-off's slack check read
+2.6 ps. Both count the input delay from a register nearest the mean
clock arrival of the top's registers (594.89 and 594.80 ps), but each
picks its own: flat timing
``u_write.g_lane[1].u_lane.g_pair[7].pair[48]``, reached at 637.4 ps with
the late derate, and sign-off ``u_write.g_lane[3].u_lane.res_data_q[36]``,
at 634.4 ps. Those 3.0 ps are the difference, and the miss stays open in
``signoff/pending``. Shift mode passes in both revisions.

The partition port budgets of each revision were written from these
runs to ``constraints/mci_part_budgets_base.txt`` and
``constraints/mci_part_budgets_eco.txt`` (``make port-budgets`` and
``make port-budgets-eco``).

4 ECO checks
============

The ECO's own checks on this build gave the lines below.

.. code-block:: text

   pass  mci_top_eco_func.sdc: 818 of 818 ports at 52 %
   pass  mci_top_eco_shift.sdc: 818 of 818 ports at 52 %
   base own instances      86900  (standard cells, SRAMs and partitions; 183127 fill, decap and tap cells left out)
   added                     421
   moved                     313
   added or moved           0.84 %  (cap 6.0 %)
   check_eco_cap: PASS
   clock_network: 1971 cells and 18901 sinks in the base, 0 differences

Sign-off's frozen check found no change in the ports, the clock tree, the
logic or the outline, and counted 421 cells added, 570 removed, 328
resized, 313 moved and 3,289 nets routed again.

5 Hand-off
==========

``make handoff`` and ``make check-eco-partitions`` were run at commit
253b5b2 on the same build, whose layouts that commit rebuilds unchanged.
Each revision's folder holds 26 files. Their manifests are copied into
this folder as ``handoff_base_manifest.txt`` and
``handoff_eco_manifest.txt``, and the partition's GDS, LEF and three timing
views are alike in both (``compare_manifests: PASS, 5 files alike``).

6 Release bars
==============

``signoff run signoff/mci_part.toml --release -j 4`` was run on the
partition on the same build at commit 253b5b2 (24 minutes). It compared
the run's figures with ``runs/signoff.csv``, as recorded by run
``signoff_clean_eco``, and found all 15 within their bounds.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mci_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars of the base top and of the ECO top were not run on these
layouts, since each takes about 100 minutes.
