.. ---------------------------------------------------------------------------
.. release_1_1.rst  Clean-checkout sign-off with release bars, release 1.1
.. ---------------------------------------------------------------------------

==============================================
Sign-off and release bars for release 1.1
==============================================

1 Result
========

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` was run on a clean clone
of commit 32bb854 (run ``release_1_1``, 226 minutes), placed beside
the locked targets so that the lock check compared them. It built the
partition, the base top and the ECO revision from synthesis to GDS, ran
the sign-off command on each configuration with its release bars, one
configuration at a time with 4 jobs, then the flat timing of both
revisions on sign-off's parasitics and the project's own checks. A release
run holds every check of a whole run and adds the comparison of its
figures with ``runs/signoff.csv``. All three configurations are at
SIGNOFF PASS with the release bars.

.. code-block:: text

   SIGNOFF PASS mci_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mci_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   8 passed, 2 failed

.. table:: Release runs

   ================  ==================  ========  =========================================
   Configuration     Verdict             Minutes   Checks
   ================  ==================  ========  =========================================
   ``mci_part``      SIGNOFF PASS        20        29 passed, record 15 of 15; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults
   ``mci_top``       SIGNOFF PASS        94        30 passed, record 16 of 16; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   faults
   ``mci_top-eco``   SIGNOFF PASS        97        31 passed, record 16 of 16; not
                                                   applicable: antenna, rebuilt, faults
   ================  ==================  ========  =========================================

The minutes are the end of each run's last check, from its log: mutants
at the partition, DRC at the tops.

The make run counted two failed steps, ``final-mci_part`` and
``final-mci_top``: the project's route check fails on 2 and 73 gcell edges
over the global router's reserve, none short of tracks, as in the pending
rows. Detailed routing ended with no violation at both levels. Every other
step passed: the three sign-off runs, the flat timing of both revisions,
the project's own checks and the ECO's checks with the proof of its
netlist.

The layouts equal those of the working build on which the ECO's finish
stage was judged: the DEF of the partition, the base top and the ECO top
have the same MD5 digest in both.

2 Slack
=======

The worst slack of each corner over both modes is given below in ps, from
sign-off's own reports.

.. table:: Sign-off slack, extracted, 5 % OCV; TNS is 0 everywhere

   ======  ====================  ====================  ====================
   Corner  Partition             Base top              ECO top
           setup / hold          setup / hold          setup / hold
   ======  ====================  ====================  ====================
   SS      +44.2 / +14.0         +30.3 / +15.1         +21.1 / +17.0        
   TT      +150.7 / +12.5        +132.9 / +15.3        +125.1 / +16.3       
   FF      +193.3 / +9.1         +174.9 / +7.7         +163.1 / +5.6        
   ======  ====================  ====================  ====================

The ECO's worst setup end is ``u_front.u_fill_dist.capture_data[137]``
from ``fill_rdata[137]`` at its 52 %, and its worst hold end is
``u_write.w_pixel_q[4][18]`` at FF, a register path of the write channel.
The base's and the partition's figures equal those of run
``signoff_clean_eco``, on the same layouts. Other figures of the run:

.. table:: Sign-off figures

   ============================  ==============  ==============  ==============
   Figure                        Partition       Base top        ECO top
   ============================  ==============  ==============  ==============
   cells at synthesis            32,246          53,927          53,927
   cells, buffers and ties       n/a             53,860 (at      53,860        
   aside                                         most 54,000)
   power (mW)                    132.1           646.5           648.0         
   IR drop                       0.47 %          1.73 %          1.70 %        
   wire length (um)              364,044         1,368,481       1,428,798     
   mutants caught                29 of 30        29 of 30        29 of 30      
   ============================  ==============  ==============  ==============

3 Flat timing
=============

``make flat-timing-signoff`` and ``make flat-timing-eco-signoff`` timed
both levels' netlists flat on sign-off's parasitics at SS and FF in both
modes. Every group passes in both revisions. The figures below are the
worst setup at SS and hold at FF in functional mode, in ps.

.. table:: Flat timing on sign-off's parasitics

   ====================  ====================  ====================
   Paths                 Base                  ECO
   ====================  ====================  ====================
   registers             +29.77 / +9.16        +39.95 / +5.59
   clk_core ports        +46.23 / +7.99        +18.06 / +7.71
   clk_fab ports         +60.12 / +7.68        +60.12 / +7.68
   clk_apb ports         +3,503.87 / +103.59   +3,503.82 / +103.57
   ====================  ====================  ====================

The ECO's worst clk_core port is ``fill_rdata`` at 52 %, 0.41 ps short
with the ECO stages of commit f424df6 (run ``signoff_clean_eco``) and
+18.06 ps now.

4 ECO checks
============

The ``eco-scripts`` step of the run printed:

.. code-block:: text

   pass  mci_top_eco_func.sdc: 818 of 818 ports at 52 %
   pass  mci_top_eco_shift.sdc: 818 of 818 ports at 52 %
   base own instances      86900  (standard cells, SRAMs and partitions; 183127 fill, decap and tap cells left out)
   added or moved           0.84 %  (cap 6.0 %)
   check_eco_cap: PASS
   clock_network: 1971 cells and 18901 sinks in the base, 0 differences
   Verdict: EQUIVALENT (exit 0)

Sign-off's frozen check found 0 changes to the ports, the clock tree, the
logic and the outline against the base's routed database, with 421 cells
added, 313 moved, 570 removed and 3,289 nets rerouted by its figures. The
lock check compared the locked limits in all three runs and passed.

5 Hand-off
==========

``make handoff`` then wrote both revisions' views, 26 files each, from
the clone's layouts and sign-off runs, and its manifests are copied into
this folder as ``handoff_base_manifest.txt`` and
``handoff_eco_manifest.txt`` (commit 32bb854). ``make
check-eco-partitions`` found the partition's GDS, LEF and three Liberty
views alike in both revisions. ``make port-budgets`` and ``make
port-budgets-eco`` wrote the partition port budgets of both revisions
unchanged against the committed files.

6 Not run
=========

* A separate whole run without the release bars was not made: each
  configuration ran once, with them, and a release run holds every check
  of a whole run.
* No fault is listed in the configurations, so the faults check had
  nothing to plant in any run.
