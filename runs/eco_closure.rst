.. ---------------------------------------------------------------------------
.. eco_closure.rst  Register slices, the base against the ECO's budgets, ECO
.. ---------------------------------------------------------------------------

=====================================================
ECO closure: register slices and the base rebuilt
=====================================================

1 Result
========

The ECO revision of release 1.0 missed setup at SS on the ready inputs
(-162.8 ps), the fill read data inputs (-55.1 ps) and two write outputs
(-33.0 ps) in sign-off (run record of the ECO revision). The base was
changed in three ways, and the ECO's stages in five, and both were laid out
again. In a sign-off run of the slack and electrical checks on the new ECO
revision (run ``eco_sl_slack``), both pass: setup +2.6 ps at SS on a fill
read data input, hold +5.6 ps at FF. The ECO adds or moves 0.84 % of the
top's own instances.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 579 s
   FAIL  slack        42 of 43 items passed, 580 s
           fail pending/setup/func/SS: nothing fails under the pending row mci_top-eco:slack:setup/func/SS: remove the row
   figures: period_ns=0.888 setup_slack_ns=0.002628 hold_slack_ns=0.005567

The one failing item was the pending row of the earlier miss, which was
then removed. The run before the last stage change (run
``eco_closure_slack``) failed setup only on ``wr_wready``, by 7.8 ps on 16
of 41,100 endpoints. On that path ``wr_wready`` crossed the two spares in
133 ps and its load enable's gates and buffer tree in 214 ps, and the
output register takes the clock 100 ps before the reference register,
derates included. The spares were regular-threshold cells, and in the
super-low-threshold flavour of the same size the pair reads 46 ps faster
(section 3).

The layouts are those of commits 235a12d (base) and f424df6 (ECO stages),
built by ``make final-mci_top`` and ``make eco-mci_top`` at 8 threads. A
whole sign-off run of the ECO, on the base one commit earlier and the ECO
stages before the last change, is in section 6.

.. image:: mci_top_eco_layout.png
   :width: 640
   :alt: ECO revision on the rebuilt base: write channel pins on the east edge over the freed band

The ECO revision (stages of commit f424df6) on the base of commit 235a12d,
drawn by ``make picture-eco-mci_top``.

2 Changes to the base
=====================

* **Register slices on AW and W** (RTL, commits 8c2c66c and e13c82a). Each
  channel ends in its output registers and a skid entry of the same width;
  the write path hands beats over while the skid entry is empty, which it
  reads from a register. ``wr_awready`` and ``wr_wready`` reach only the
  output registers' load enables, the valid flops, the skid entries' valid
  flops and the stall count. The next value of the output registers is a
  kept node ahead of the load enable, so that a ready input meets one
  multiplexer before them; left to synthesis, the choice and the enable
  became two gates behind the ready's buffer tree (92 ps at SS). Top cells
  at synthesis: 53,939 (limit 54,000; 52,672 before). All thirteen bench
  runs pass in Verilator and the simulator, and the four-state run passes.
* **Layout against the ECO's budgets** (commit a44b386). Synthesis and
  layout of the base read the ECO's functional SDC, 52 % on the fill read
  data inputs and the write outputs; the base's sign-off keeps 40 %.
* **Repair after the detailed route** (commits a44b386, 0664a52 and
  235a12d). A hook after the detailed route puts a buffer behind each input
  port whose net meets logic (the repair on the global routes had taken out
  those of ``wr_bvalid`` and ``wr_bresp[1]``, which sign-off's electrical
  check failed on one layout), extracts the layout, repairs hold where it
  misses 5 ps, at the ends that miss, and routes the changed nets again. On
  the base below it placed the 2 port buffers and no hold buffer (worst
  hold 5.9 ps). Its first form also padded the ends that met the margin:
  345 hold buffers, two of which broke the slew limit (section 6).

The base of commit 235a12d, in the flow's final report and flat timing:

.. table:: Base top, flow's extraction (ps)

   =====================================  ============  ===========
   Figure                                 SS            FF
   =====================================  ============  ===========
   setup, ECO's SDC (all paths)           +3.24         +171.61
   hold                                   +20.43        +5.99
   flat, registers setup / hold           +9.50         +9.31 hold
   flat, clk_core ports setup / hold      +42.02 /      +213.88 /
   (base's SDC)                           +21.20        +8.94
   gcell edges over the reserve           73            n/a
   =====================================  ============  ===========

A whole sign-off run on the base of commit e13c82a, whose layout differs
only by the port buffers above, passed 28 checks with
slack at 42 of 42 items, size (52,596 cells before these changes, limit
54,000, passed), LVS, routing, IR, RTL and gate simulation, and failed the
electrical check on the two unbuffered ports. It was stopped during its
mutant and DRC checks to run the ECO's sign-off.

3 Changes to the ECO's stages
=============================

In ``flow/mci_top/eco/3_repair.tcl`` and its neighbours (commit 068d031):

* Every buffer that a moved input reaches through buffers alone is removed,
  not only a single-load chain; a ready input had crossed three base
  buffers of 78 ps between the spares and its first gate.
* The fill read data cones are neither repaired nor sized: the base now
  meets the 52 % there, and the ECO's slew drivers (BUFx2) and hold buffers
  on the global routes' estimates had cost up to 100 ps.
* While the cones are repaired, paths between registers are false. The
  global routes read them far worse than extraction (setup -170 ps against
  +9.5 ps), a hold buffer put on an output register's data pin cost a
  ready input 47 ps, and setup repair stopped early on a target that it
  took for out of reach.
* Each stage writes its own list of nets for the route stage, so that a
  stage run again replaces its list. Appended to one file, a second run of
  the repair stage kept the first run's names, and the route stage then
  took out other nets' wires as well.
* The spares on the write inputs take the super-low-threshold flavour of
  their size (commit f424df6), which has the same footprint, so nothing is
  placed again. On the ECO's extraction the two spares of ``wr_wready``
  went from 79.0 and 69.5 ps to 54.3 and 48.4 ps at SS.
* The finish stage (``flow/mci_top/eco/5_finish.tcl``, commit 32bb854)
  extracts the routed ECO first and gives each buffer or inverter on a
  fill read data path under the setup margin at SS (20 ps) the
  super-low-threshold flavour of its size. Three base slew buffers took it
  (``load_slew28913`` BUFx2, ``load_slew35137`` and ``load_slew38791``
  BUFx4). Footprint and pins are the same, so wires and fill stay as
  routed. The stage logged setup at SS from -0.3 to +24.5 ps on the fill
  read data, with hold at FF unchanged at +5.3 ps (FLW-0961). The flat
  timing of the ECO had missed setup at SS by 0.41 ps on these inputs,
  since it picks a reference register 3.0 ps later than sign-off's.

4 Iterations
============

Each row is a base layout and the ECO on it, in the ECO's own report on
the flow's extraction at SS (ps). The sign-off figures of the first and
last rows are given in their notes.

.. table:: Base layouts and the ECO on them

   ===============================  ===========  =========  ========  =========  ================================
   Base                             Base setup   Write      Ready     Fill read  Note
                                    (ECO SDC)    outputs    inputs    data
   ===============================  ===========  =========  ========  =========  ================================
   release 1.0 (commit 8fd0935)     n/a          -25.7      -149.8    -63.6      sign-off -33.0 / -162.8 / -55.1
   slices, W loads behind the       -9.67        +11.5      -19.6     -18.9      ECO stages of release 1.0
   write path's decision
   W loads on the ready alone       -1.51        +31.2      -23.1     +34.6      fill hold -6.7 at SS, from the
                                                                                 base; first stage changes
   W next value kept, route         +17.34       +22.3      -1.4      +31.8      fill sized on the global routes:
   repair                                                                        hold -9.8 at SS
   AW next value kept               +3.24        +20.7      -23.2     -7.2
   same base, repair stage run      +3.24        +35.0      -4.1      -5.3       net list held the earlier
   again with ports' paths only                                                  run's names (section 3)
   port buffers, hold padding       +2.99        +14.0      -12.5     -11.7      sign-off: ready -6.3, others
   (commit 0664a52), ECO stages of                                               pass; slew over the limit at two
   commit 068d031                                                                padding buffers
   port buffers, no padding         +3.24        +37.8      -12.7     -11.1      sign-off: ready -7.8, others
   (commit 235a12d), ECO stages of                                               pass
   commit 068d031
   same base, ECO stages of commit  +3.24        +36.1      +47.3     -7.4       sign-off: setup +2.6 (fill read
   f424df6 (spares in SL)                                                        data), hold +5.6
   same base, ECO stages of commit  +3.24        +36.1      +47.3     +17.5      sign-off: setup +21.1 (fill read
   32bb854 (fill read buffers in                                                 data), hold +5.6; flat timing
   SL)                                                                           passes
   ===============================  ===========  =========  ========  =========  ================================

Sign-off read the ready inputs 4.9 to 6.2 ps better than the ECO's
report with the spares in the regular flavour (rows of commit 068d031's
stages), and alike with SL spares (+47.4 against +47.3 ps). It read the
fill read data at least 10 ps better with the stages of commit 068d031 and
f424df6, and 3.6 ps better with those of commit 32bb854.

5 Attempts that failed
======================

* Fill read data capture registers moved under their pins after both
  global placements, 1 um inside the north edge: 4,074 gcell edges over
  capacity at global route, since their wires to the fill distribution ran
  east on M2 and M4 alone inside the ECO band. At 30 um inside, below the
  band: 3,994 edges over, most of them over the write lanes at x = 340 to
  380 um. Both runs were stopped; the registers stay where placement puts
  them.
* BUFx16f in place of the BUFx6f spares on the ready inputs: 72.7 and
  71.3 ps against 73.2 and 72.4 ps, as the wires set those stages. Not
  kept.
* Sizing of the ready and write output drivers on the global routes: every
  pass read worse (ready -41.0 to -126.4 ps) and was taken back.
* The ECO's setup margin on the global routes at 40 ps in place of 20:
  ready inputs -11.9 ps against -12.5 ps in the ECO's report, 0.75 %
  added or moved. Not kept.
* Setup and hold repair on the routed ECO's extraction, as part of the
  route stage: setup repair took every step back, hold repair added 11
  buffers, and the result was within 1 ps of the run without it. Not kept.
* Base with every port buffer kept from the floorplan and the write output
  registers' clock bound at 10 ps: registers -9.97 ps at SS in flat timing.
  Base with the load enables kept as nodes of their own: -33.84 ps and 563
  edges over capacity; at global route -89.3 ps. Neither kept.

* Cells on the ready paths moved to the median of their nets' other pins,
  over three sweeps: the base had placed the first gates of ``wr_wready``
  beside its old north pins, 40 um west of the registers. On the global
  routes the ready inputs read 2.3 ps worse (72 of 317 cells moved), and
  the pass was taken back, so it was not kept.

An earlier sign-off run of the slack check alone, on the ECO of the base
with the AW change, passed with +0.4 ps setup and +2.6 ps hold. Its ECO
came from a rerun of the repair stage whose net list still held the
previous run's names (section 3), so it is not a result of the committed
stages.

6 Sign-off of the ECO revision
==============================

``make signoff-run-mci_top-eco SIGNOFF_ARGS=--record`` (run
``eco_closure_whole``, 4 jobs, 107 minutes) ran on the base of commit
0664a52 and the ECO stages of commit 068d031, whose ECO differs from that
of section 1 by the base's padding hold buffers and the spares' flavour. It renewed the rows of
``mci_top-eco`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 378 s
   FAIL  electrical   11 of 13 items passed, 817 s
           fail slew/func/SS: 3 pins over; worst u_pass.west_data[75]$_DFF_P_/D 0.3327 ns (at most 0.32), hold56566/Y 0.3312 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 4746 s
   PASS  drc          3 of 3 items passed, 5615 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mci_part: build/signoff/mci_part/report.json says PASS, but changed since: rtl/top/mci_write_path.sv
   SIGNOFF FAIL mci_top-eco (not signed off): 27 passed; failed: electrical, levels; open: slack; not applicable: antenna, rebuilt, faults, record

* Slack: -6.3 ps at SS on ``wr_wready``, under the pending row of the
  time.
* Electrical: the slew of two padding hold buffers that the route repair
  had put on long wires in the pass-through corridor. Commit 235a12d
  repairs only ends that miss; on its base the electrical check passes
  (run ``eco_closure_slack``).
* Levels: the partition's sign-off report is older than the top's RTL
  change, since the partition's run reads the top's testbench and RTL. The
  partition's sign-off has to run again; it was not run.
* Passed, among others: frozen (ports, clock tree, logic, outline), equiv
  and rtl on the ECO netlist, mutants (survivors 2, 91 and 93, as in the
  base's earlier runs), coverage, gate simulation, DRC, LVS, routing,
  IR drop and power (647.7 mW). Sign-off's cell count was 53,927 against
  the limit of 54,000.
