.. ---------------------------------------------------------------------------
.. scan_flush.rst  Scan flush and unjudged targets on both levels
.. ---------------------------------------------------------------------------

==============================================
Scan flush and targets outside sign-off
==============================================

1 Scan flush
============

Sign-off does not trace scan chains, so ``make scan-flush-LEVEL`` shifts a
pattern through every chain of a level's netlist in the simulator.
``scripts/scan_flush.py`` reads the chain report and writes the testbench,
the cell models and the file list, and judges the log after the run. The
kit cells are modelled from the typical Liberty of all three flavours by
Yosys ``read_liberty``. The clock gates, which that reader leaves out, and
the tap cells are modelled by the script. The banks use the models in
``sim/``.

Every clock runs from one shift clock, ``scan_mode`` and ``scan_en`` are
held at 1 and the resets at their inactive level. Each chain first takes
zeros for its own length, then a walking 1, a walking 0 and a 128-bit
pseudo-random word of its own, then zeros again. From shift L on, where L
is the reported length, every ``scan_out`` bit is compared with the bit
that entered L shifts earlier, complemented when L is odd, because every
SDFH and DFFASRHQN stage drives QN only. An unknown output counts as a
mismatch.

The partition runs on its routed netlist with the lengths of the stitch
report (``scan_chains.rpt``). The top runs with the four partitions as their
routed netlists, so all 20 chains are flushed through the top's ports. Its
own lengths come from the chain walk (``scan_check.rpt``), because the six
handshake flops are spliced in after the stitch report is written. The top
has not been routed yet, so it was run on its placed netlist
(``CHECK_STAGE=place``). ``make scan-flush-mci_top`` without that setting
fails, since ``mci_top_final.v`` does not exist.

The run gave these results. Chains 4p to 4p + 3 of partition p have the
partition's four lengths.

.. table:: Chains flushed

   ==========  =============  ==========  ==================  ========
   Chains      Clock          Length      Cycles checked      Result
   ==========  =============  ==========  ==================  ========
   0, 1, 2     ``clk_core``   1,824       2,018               pass
   3           ``clk_core``   1,825       2,017               pass
   4p + j      ``clk_core``   as above    16,191 to 16,192    pass
   16          ``clk_core``   8,912       9,104               pass
   17          ``clk_core``   8,910       9,106               pass
   18          ``clk_apb``    211         17,805              pass
   19          ``clk_fab``    580         17,436              pass
   ==========  =============  ==========  ==================  ========

The first two rows give the partition run alone (3,842 shift cycles) and
the rest the top run (18,016 shift cycles). The run times below are wall
times at four threads.

.. table:: Run times

   ===========================  ================  ==========================
   Run                          Simulation        Whole target
   ===========================  ================  ==========================
   ``scan-flush-mci_part``      1 to 3 s          3.4 s
   ``scan-flush-mci_top``       18 s, 39 s cold   21 s
   ``test-scan-flush``          1 to 2 s a run    7.5 s
   ===========================  ================  ==========================

The partition's testbench was also built once by hand in Verilator 5.046
(46 s to build, 0.03 s to run), with the same four results.

2 Failures on bad inputs
========================

``make test-scan-flush`` first flushes the sound partition netlist, which
must pass. ``tests/scan_flush_bad.py`` then swaps the SI nets of the last
flop of chain 0 and the flop that feeds it, in a copy under
``build/scanchk/bad/``. The feeding flop then loops on itself and the chain
is one flop short. The flush failed on that chain alone.

.. code-block:: text

   scan_flush_bad: chain 0, SI of disp_data_q[54]$_DFF_P_ and disp_data_q[51]$_DFF_P_ swapped
   0      clk_core            1824     2018   1952  FAIL from shift 1824, the walking 1 came out after 1823 shifts
   1      clk_core            1824     2018      0  pass
   scan_flush: FAIL, mci_part, 4 chains, blocks as black boxes, failed chains: 1

The table compares the sound netlist with the copy.

.. table:: Sound and swapped netlist

   ==============  ==========  ==========  ================
   Netlist         Chain 0     Mismatches  Walking 1 after
   ==============  ==========  ==========  ================
   routed          pass        0           1,824 shifts
   SI swapped      FAIL        1,952       1,823 shifts
   ==============  ==========  ==========  ================

A missing netlist and a missing chain report stop the script with exit
code 2, and a log cut before chain 3 fails the judge step (no result for
chain 3, no closing line). A missing simulator also leaves no log, which
the judge step fails.

3 Targets that sign-off does not judge
======================================

``make signoff-scripts`` runs the two flushes and the checks below on the
files that sign-off reads, and fails if any of them fails.
``make test-target-scripts`` runs each check on a planted fault and on an
unreadable input, and passed.

.. table:: Target checks

   ===========================  ===========================  ===========================  ==============
   Target                       Script                       Input                        Result
   ===========================  ===========================  ===========================  ==============
   partition utilization        ``check_utilization.py``     routed partition DEF         59.7 %, FAIL
   channels between partitions  ``check_channels.py``        placed top DEF               8.0 um, pass
   IR drop, partition           ``check_ir_share.py``        partition ir report          0.389 %, pass
   IR drop, top and total       ``check_ir_share.py``        no top ir report yet         not run
   SLVT share, partition        ``vt_share.py``              routed partition DEF         6.3 %, pass
   SLVT share, top              ``vt_share.py``              placed top DEF               10.5 %, pass
   ===========================  ===========================  ===========================  ==============

Utilization is counted as sign-off counts it: cells, taps and banks over
the core, with fill and decap left out. Sign-off's placement check gave
the same 59.74 % for the routed partition. The target is 54 % with 3 points
either side. The core is sized for the target at placement, and the tree
and hold repair then add 2 to 3 points (2.4 points, 483 um2, on this
partition), so a routed figure in the band still fits a core sized right.
The partition misses it at placement already (57.4 %, also failed by
``check-placement-mci_part``), because its cells grew from the 5,180 um2
that sized the core to 5,760 um2 at placement.

Channels are the gaps between the outlines of facing partitions in the
abstract that the top was placed with. The three channels are 8.016, 8.016
and 7.968 um against at most 12 um. A copy with ``u_part3`` moved 6 um
east failed at 13.968 um.

The IR drop of each level is read from sign-off's ``report.json`` and held
to the level's ``ir_drop_pct`` limit. The drops of both levels are added on
each rail and held to 3 %. The partition's figure comes from
``signoff run signoff/mci_part.toml --only ir`` on its routed DEF (VDD
0.389 %, VSS 0.387 %, 414 s). A report with a partition drop of 0.62 %
failed, and one without the figure stopped with exit code 2.

4 Not checked
=============

* The top's routed netlist, DEF and IR report do not exist yet, so the
  top's flush, channels and SLVT share were run on its placed files, and
  the top's IR share and the total were not checked. ``target-ir`` fails
  until both reports hold an ir check.
* The flush is a zero-delay shift. Shift timing is left to sign-off's
  shift mode, and capture is not simulated.
* The flush proves each chain's length, polarity and port. The order of the
  flops inside a chain is not compared with the stitch report.
* The top was placed over the placed partition's abstract, while its flush
  uses the routed partition's netlist. Both have the same ports and chains.
