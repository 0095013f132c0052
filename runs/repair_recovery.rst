.. ---------------------------------------------------------------------------
.. repair_recovery.rst  Hold and repair buffers cut at their causes
.. ---------------------------------------------------------------------------

=============================================
Repair recovery: hold, slew and route reserve
=============================================

1 Result
========

The base top of release 1.1 held 29,453 repair buffers among 86,888 own
instances: 14,023 for hold, 8,346 for slew, 6,876 rebuffers and 208 for
wire length. The layout flow was changed at the causes found below, and
both levels were laid out again from the RTL of commit bc16c52 with the
flow of commit 53c1ee2, at 8 threads. The top now holds 2,235 hold
buffers and 2,356 slew buffers among 69,652 own instances, and a
whole sign-off run of the base top passes every check but one that the
pending list names (section 5). Hold at FF is +3.9 ps at sign-off.

The route reserve is still missed: the partition ends one gcell edge over
it and the top 126 edges, nearly all one or two tracks, with no violation
after detailed routing. The ECO revision was rebuilt on the new base and
keeps its clock network, its 6 % cap and its proof, but misses setup at SS
by 83 ps on the moved write channel (section 5). This is not a release:
the release run from a clean checkout was not made.

.. image:: repair_top_layout.png
   :width: 640
   :alt: Base top of commit 53c1ee2

The base top of commit 53c1ee2, drawn by ``make picture-routed-mci_top``.

2 Causes
========

The hold buffers of release 1.1 were counted by cause with ``make
hold-census-mci_top`` on its routed database. A chain of buffers counts
under the first cause that fits: a scan shift path (it ends at an SI pin),
an input port, a block or macro pin, a register, or other logic.

.. table:: Hold buffers by cause (hold census)

   ===================  ===========  ==========  ===============  ==========
   Cause                Top, 1.1     Top, now    Partition, 1.1   Partition,
                                                                  now
   ===================  ===========  ==========  ===============  ==========
   scan, one leaf net   441          4           1                28
   scan, two leaves     11,292       1,081       1,627            330
   input port           1,551        1,012       300              341
   block or macro pin   160          65          70               91
   register             376          25          231              331
   other                203          48          780              878
   total                14,023       2,235       3,009            1,999
   ===================  ===========  ==========  ===============  ==========

Four causes were found.

* **Scan order.** The chains were stitched by place after the first
  global placement, before the tree existed, so two thirds of the shift
  paths joined flops whose clock paths part near the root. With the 5 %
  derates on 500 ps of uncommon clock path, each needed a buffer or two.
* **Hold margin.** The tree's repair padded every end to 15 ps. Its last
  pass added 9,250 buffers at ends that already met hold.
* **Clock on the global routes.** The flow routed clock nets on every
  layer, and on the global routes the trunk stages read up to twice the
  delay that extraction gives them after detailed routing:

  .. code-block:: text

     placement estimate   48.2 ps   clkbuf_3_0_0_clk_core (BUFx6f), FF
     global routes       109.3 ps
     extraction           52.2 ps

  The repair on the global routes then added 5,000 to 6,000 hold buffers
  on paths that extraction found up to 160 ps clear, and its setup repair
  pads hold as it goes, so no setting of its own kept it off hold. Those
  buffers left setup at SS 38 ps short on the ``wr_wready`` paths.
* **Slew repair on the global routes.** The same repair strung small
  buffers on long nets: one ``move_state`` path carried eight BUFx2 in a
  row and missed setup by 384 ps once the timing repair there was left
  out.

The clk_core tree itself was not changed: it reaches 593 ps at the top's
latest registers, against 604 ps in release 1.1.

3 Changes
=========

.. table:: Flow changes and what each gained at the top

   ======================================  ============  ====================================
   Change                                  Commit        Effect
   ======================================  ============  ====================================
   chains stitched again along the tree,   bc6a67d,      shift paths on one leaf net 5,129
   3 um a tree level, bins of 2 um         53c1ee2       -> 12,928 of 18,879; tree's hold
                                                         repair 10,682 -> 2,144 buffers
   hold margin 15 -> 8 ps                  bc6a67d       part of the above
   clock nets on M5-M7 (partition M5-M6)   bc6a67d       hold repair on the global routes
                                                         5,000 -> 630 buffers
   no full route again after repair,       bc6a67d       edges over the reserve 336 -> 38
   100 rip-up rounds                                     on one layout
   no timing repair on the global routes;  95ddda3,      hold 7,708 -> 2,271, slew 8,858
   setup, hold and limits repaired on      fdcfcb6,      -> 2,347 buffers; setup at SS in the
   the extraction after detailed routing   e272ca1       flow -37.9 -> +25.7 ps
   clk_core inputs 8 ps more hold for      fdcfcb6       sign-off hold at FF -2.1 -> +3.9 ps
   that repair
   shared repeaters stay at a chain's end  53c1ee2       routed netlist proved equivalent
   ======================================  ============  ====================================

A first version of the reorder ordered the flops by a walk of the tree
alone. It joined the flops of each gated pair entry across a whole write
lane, added 57 mm of scan wire and ended 6,122 gcell edges over the
reserve, so the walk was given the distance term. A version with bins of
5 um ended 2,331 edges over. A six-way select written for review row
ER-12 moved the write lanes' wiring (95 edges over at the first global
route, against 28 with the padded store of commit bc16c52).

4 Before and after
==================

The table below sets the base top of release 1.1 (run ``release_1_1``)
against the base top of commit 53c1ee2 (run ``repair_top``, a whole
sign-off run with ``--record``). Instances are counted by
``scripts/instance_census.py`` on the routed DEF, insertion delay is the
tree builder's latency range, and slacks and power are sign-off's. Power
is given without the four partitions: release 1.1 counted 132.1 mW for
each from the partition's own whole run, and run ``repair_top`` counted
none, because the new partition's GDS had no whole run of its own.

.. table:: Base top, release 1.1 against commit 53c1ee2

   ==============================  ==================  ==================
   Figure                          Release 1.1         Commit 53c1ee2
   ==============================  ==================  ==================
   hold buffers                    14,023              2,235
   slew buffers                    8,346               2,356
   rebuffers                       6,876               7,830
   wire length buffers             208                 25
   clock tree cells                1,576               1,569
   spares                          680                 680
   own instances                   86,888              69,652
   clk_core latency (tree)         250 - 604 ps        234 - 593 ps
   clk_fab latency (tree)          327 - 331 ps        341 - 343 ps
   clk_apb latency (tree)          324 - 326 ps        270 - 272 ps
   edges over the reserve          73                  126
   setup / hold SS                 +30.3 / +15.1 ps    +13.5 / +7.1 ps
   setup / hold TT                 +132.9 / +15.3 ps   +128.1 / +6.5 ps
   setup / hold FF                 +174.9 / +7.7 ps    +193.1 / +3.9 ps
   power at TT, partitions aside   118.1 mW            112.1 mW
   clock                           9.29 mW             8.77 mW
   sequential                      14.08 mW            13.50 mW
   combinational                   21.44 mW            16.52 mW
   leakage                         1.32 mW             1.18 mW
   macros, partitions aside        73.3 mW             73.3 mW
   cell area                       13,930 um2          12,227 um2
   wire length                     1,368 mm            1,235 mm
   ==============================  ==================  ==================

The partition changed less: 3,009 -> 1,999 hold buffers, 38,425 -> 37,029
own instances, 2 -> 1 edge over the reserve, and in a sign-off run of the
slack, electrical and parasitics checks (run ``repair_part_slack``) and a
whole run after it (run ``repair_part``, SIGNOFF PASS) setup +43.0 ps and
hold +9.3 ps, against +44.2 and +9.1 in release 1.1.

5 Sign-off runs
===============

Four sign-off runs were made on the layouts of commit 53c1ee2, the whole
ones one at a time, the ECO's beside the base's.

.. table:: Sign-off runs of commit 53c1ee2

   ======================  =========================  =================================
   Run                     Checks                     Result
   ======================  =========================  =================================
   ``repair_top``          whole run                  28 checks pass; levels fails
   ``repair_part_slack``   slack, electrical,         pass: setup +43.0 ps, hold
                           parasitics                 +9.3 ps
   ``repair_part``         whole run, ``--record``    SIGNOFF PASS, 28 checks; setup
                                                      +43.0 ps, hold +9.3 ps, 132.1 mW
   ``repair_eco_slack``    frozen, slack,             frozen, electrical and parasitics
                           electrical, parasitics     pass; slack fails at SS
   ======================  =========================  =================================

The base top's whole run passed every check but ``levels``, which asks
for a whole run of the partition on the same GDS first:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 392 s
   PASS  slack        42 of 42 items passed, 731 s
   PASS  lvs          7 of 7 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 4366 s
   PASS  drc          3 of 3 items passed, 5374 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mci_part: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.013529 hold_slack_ns=0.003886 ...
   SIGNOFF FAIL mci_top (not signed off): 28 passed; failed: levels

The run was made with ``--record``, but its figures were not kept in
``runs/signoff.csv``: without the partitions its power is not the top's,
so the top's record stays that of release 1.1 until the release run. The
partition's whole run (``repair_part``), made after the top's, brought
the partition to SIGNOFF PASS, and its figures are the partition's rows
of ``runs/signoff.csv``. A first
whole run of an earlier layout was stopped once its equiv check failed
(section 3, the shared repeater).

The ECO revision was rebuilt by its stages on the new base. It adds or
moves 1.24 % of the top's own instances (382 added, 479 moved, 351
removed of 69,664), its clock network equals the base's in all 1,964 cells
and 18,901 sinks, its routed netlist is proved equivalent under
``golden_x: free``, and the fill read data paths keep 22.4 ps at SS in the
ECO's own report. It misses setup at SS at sign-off:

.. code-block:: text

   fail setup/func/SS: -0.052766 ns (at least 0), wr_awready to u_write.aw_address_q[20]$_SDFFE_PP0P_/D; 123 of 41100 endpoints miss, by 1.837 ns in all
   fail output_setup/func/SS: -0.082844 ns (at least 0), u_write.w_pixel_q[7][27]$_DFFE_PP_/QN to wr_wdata[251]; 15 of 652 endpoints miss, by 0.4911 ns in all
   figures: period_ns=0.888 setup_slack_ns=-0.082844 hold_slack_ns=0.003631

The write output registers are where the ECO lost its headroom. In
release 1.1, 129 of the 240 ``w_pixel_q`` registers were SLVT and 30 were
larger than x1, set by the repair on the global routes; in the new base
206 are SDFHx1 in RVT, and their clock-to-output at SS is 116 ps. The ECO
keeps registers under dont_touch, since its clock network must equal the
base's cell for cell, so it cannot change them, and five RVT slew
buffers of the base stay on the path to the moved pin. Two trials did not
help and were not kept: the route stage's repair with the write ports'
budgets 100 ps tighter (its rounds ended at -107 ps and left the
registers as they were), and the tree's repair with the same budgets
(the registers went to LVT, but the base then read -46.9 ps at SS in the
flow). A repair on the routed ECO's extraction in its finish stage added
1,669 cells and gained nothing (-116.9 ps in each of its three rounds),
and was taken out.

6 Not done or still open
========================

* The route reserve (section 1): the pending rows name the best figures
  and the attempts. The top's count swings with small changes: 9 edges on
  the layout one fix earlier, 126 on this one, nearly all at x 331 to
  353 um above the write lanes, where the ECO band blocks M6.
* Setup at SS at the top is +13.5 ps at sign-off, less than the +30.3 ps
  of release 1.1, on ``node_tvalid`` at 50 % input delay.
* The clk_core tree was not made shallower.
* The ECO revision misses setup at SS on the moved write channel (section
  5), so it is not signed off on the new base.
* The hand-off views, manifests and port budgets were not written again
  for these layouts, and the top's whole run was not repeated after the
  partition's, so its levels check still fails.
* The release run from a clean checkout (``make signoff
  SIGNOFF_ARGS=--release``) was not made.
