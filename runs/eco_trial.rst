.. ---------------------------------------------------------------------------
.. eco_trial.rst  Write channel ECO, trial on the routed top
.. ---------------------------------------------------------------------------

==================================
Write channel ECO, first trial
==================================

1 Result
========

The ECO of the ECO provisions section of the specification was run as
scripted stages on a copy of the routed top (``6_final.odb`` of
``build/mci_top``, the signed-off database with its fillers and the M6
band obstruction). The write channel pins moved from the north edge to the
east edge, on M6 over the freed band, and the fill read data inputs and
the write outputs were constrained at 52 % of clk_core (461.76 ps). The
trial misses: after detailed routing and extraction the worst write output
is 56.0 ps short at SS, against a goal of at least +20 ps, and 240 of the
270 driven write outputs miss. The fill read data inputs meet 52 % with
72.4 ps to spare. The clock network is unchanged, the route is clean and
the ECO added or moved 0.97 % of the top's own instances.

The result varies from run to run of the same scripts. The router's setup
repair takes back a whole round where it costs hold slack anywhere, and
whether it does so changes between runs. This run took back one round of
three. The run before it, with the same scripts but for comments and an
unused procedure, took back all three and read -226.8 ps on the write
outputs and -8.3 ps on the fill read data inputs.

``make eco-mci_top`` runs the stages in ``build/eco_trial/eco`` and the
reports after them. The stages are listed below, each with the database it
saves.

.. table:: ECO stages

   =========  ==============  ===================================================
   Stage      Database        Work
   =========  ==============  ===================================================
   1_open     1_open.odb      base copied and read, base clock network and cell
                              list written, fillers removed, M6 band obstruction
                              removed
   2_pins     2_pins.odb      wr_* pins placed from the ECO pin order file in an
                              incremental global route session
   3_repair   3_repair.odb    old pin route buffers removed, spares connected,
                              constant outputs' ties moved, repair on the ports'
                              cones, legalization of new and resized cells only
   4_route    4_route.odb     wires of changed nets removed, detailed route
   5_finish   5_final.odb     fillers back, clock network and change count,
                              DEF, Verilog netlist and SPEF
   =========  ==============  ===================================================

The base's ``6_final.odb`` was taken over ``5_route.odb`` because it is the
database that was signed off and that the flat timing and the final
netlist came from. Both hold the same fillers, which stage 1 removes.

2 Timing
========

Timing was read in one session a mode, with both corners loaded. After
stage 3 the parasitics are the global route estimates, and after stage 5
they are the extraction of the routed ECO with the flow's rules
(``rcx_patterns.rules``, one set for both corners). The table gives the
worst slack of each port group in ps. The base column is the base layout
with its own SDC (40 %) and its SPEF, at SS only.

.. table:: Worst slack by port group (ps), functional mode

   ======================  ======  ============  ============  ============  ============
   Group                   Base    GR est. SS    GR est. FF    Extr. SS      Extr. FF
                           SS      setup / hold  setup / hold  setup / hold  setup / hold
   ======================  ======  ============  ============  ============  ============
   write outputs           +67.8   -95.8/239.3   +118.5/119.5  -56.0/232.0   +147.0/113.3
   wr_awready, wr_wready   +20.5   -143.2/186.1  +97.9/103.8   -70.7/170.4   +159.9/92.3
   wr_bvalid, wr_bresp     n/r     -18.6/186.2   +201.3/117.5  +40.1/171.4   +236.8/107.0
   fill read data inputs   +103.9  +42.3/45.0    +200.7/23.9   +72.4/34.0    +225.0/18.6
   whole design            n/r     -143.2/7.4    +97.9/13.8    -70.7/18.2    +147.0/7.0
   ======================  ======  ============  ============  ============  ============

In shift mode every group meets setup by more than 4.0 ns at both corners.
Hold in shift mode equals functional mode at the port groups, and the whole
design reads +18.2 ps at SS and +7.0 ps at FF after extraction. The
extracted counts of ends under zero at SS are 240 write outputs and 381
ready fan-out ends. There is no slew or capacitance violation after
extraction.

The run before this one read -2.4 ps of hold at SS on
``u_write.g_lane[2].u_lane.res_data_q[18]``, fed straight from
``u_part2/res_data[18]``. The base database with the base SPEF reads the
same -2.4 ps in the same session set-up, so it does not come from the ECO.
The flow's own report of the base gave +25.9 ps hold at SS, and the cause
of the difference was not looked into.

3 Worst paths and their cause
=============================

The worst write output at SS after extraction is given below, from
``build/eco_trial/eco/5_final_func.rpt``, with the cell locations read from
``5_final.odb``.

.. code-block:: text

   642.6 ^ u_write.w_pixel_q[4][22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)   at (250.9, 277.3)
   755.2 v .../QN                                                        clock to output 112.6
   797.3 ^ _053807_/Y (INVx2_ASAP7_75t_SL)                              at (251.6, 286.5)
   858.2 ^ load_slew41977/Y (BUFx2_ASAP7_75t_SL)                        at (296.0, 286.7)
   930.9 ^ spare_buffer_183/Y (BUFx6f_ASAP7_75t_R)                      at (344.0, 267.8)
  1042.8 ^ spare_buffer_412/Y (BUFx6f_ASAP7_75t_R)                      at (474.0, 274.1)
  1059.5 ^ wr_wdata[150] (out)                                          at (547.5, 279.4)
  1003.5   data required time (reference register clock 553.6, CRPR 50.3)
   -56.0   slack (VIOLATED)

Three things limit the write outputs, in order of size.

* The write output registers are clocked late. The register above takes
  its clock at 642.6 ps through ``clockgate$_698``, while the port budgets
  count from the mean arrival, here a register clocked at 553.6 ps. About
  89 ps is lost before the clock edge, and 360.9 ps are left from it to
  the required time. The
  provision of an early clock branch for these registers is not built in
  the base.
* The registers sit between x = 173 and 306 um, 240 to 375 um from the
  new pins. In the path above, 262.2 ps pass from the inverter beside the
  register to the pin, 296 um away, 112 ps of it from the first spare
  through the second, 130 um apart.
* The repair could only buffer and size. Where the router's setup repair
  took a round back, the long wires kept the BUFx2 and BUFx3 chains of the
  slew repair (334 ps over 190 um on the worst path of the run before).
  Spares were assigned greedily in the order of the pins, so the last
  nets got spares near the east end (37 and 23 um from their pins in
  that run) instead of a third and two thirds of the way.

The ready inputs keep their 40 % budget and now cross the strip from the
east edge, so their fan-out to the write lanes' clock gates and counters
misses by 70.7 ps. This is the cost of the distance alone, and the ECO
cannot recover it with buffers.

The fix belongs in the base: place the write output registers near the
east end of the band and on an early branch of the tree, as the ECO
provisions section asks, and budget the ready inputs for the east pins
before the tree is frozen.

4 Changes, clock network and route
==================================

The change count compares every instance of the ECO with the base's list
written in stage 1. It counts standard cells, tie cells, spare buffers,
the eight SRAMs and the four partitions as one instance each, and leaves
out every fill, decap and tap cell on both sides. The partitions' contents
are not in the top's database. A cell counts as moved when its location or
orientation changed, and resized cells that kept their place are counted
separately. The figures are in the table below.

.. table:: Instances against the base

   ====================================  ========
   Item                                  Count
   ====================================  ========
   own instances of the base             87,511
   added (repair buffers)                531
   moved (resized cells legalized, 30    320
   tie cells of constant outputs)
   added or moved                        851, 0.97 % (limit 6 %, 5,250)
   resized in place or moved             555
   removed (661 buffers of the old       869
   route, 208 by the repair)
   spares connected (not counted)        550 of 604
   ====================================  ========

``scripts/clock_network.py`` compares the clock network listings that
``flow/mci_top/eco/clock_network.tcl`` wrote for the base and for the ECO
(2,605 cells with master, location, orientation and driver, and 18,632
register, SRAM and partition clock pins with their driver). It printed
nothing and exited 0:

.. code-block:: text

   clock_network: 2605 cells and 18632 sinks in the base, 0 differences

``make test-clock-network`` resizes one clock buffer in a session on the
ECO's database, and the compare then fails with exit 1:

.. code-block:: text

   cell clkbuf_0_clk_core: master BUFx4_ASAP7_75t_R -> BUFx8_ASAP7_75t_R

The final incremental global route left 167 gcell edges over their
adjusted capacity, all with free tracks, 127 of them in the freed band. The base's
final route had 544 such edges, 13 of them in the band's outline. Detailed
routing ended with no violation.

5 Pin order files
=================

``scripts/pin_order.py`` writes ``flow/mci_top/pin_order.txt`` (base) and
``flow/mci_top/eco/pin_order.txt`` (ECO) from the port list of the RTL
and the floorplan settings. ``make check-pin-order`` passed on both files,
and ``make test-pin-order`` showed it fail on a copy with two pins
swapped. The base's floorplan and pin placement were run with the new
``pins.tcl`` in ``build/eco_trial/base`` (``make layout-mci_top
BUILD=build/eco_trial/base LAYOUT_STAGE=3_2_place_iop``). Every pin
landed on a track of its layer, no two pins of a layer share a position,
and the pin placer found nothing left to place. The positions are compared
with today's below.

.. table:: Base pins from the file against today's placement

   ======  ===================  =====  ================  ================  ===========
   Edge    Group                Pins   File (um)         Today (um)        Mean move
   ======  ===================  =====  ================  ================  ===========
   north   wr_*                 305    150.20-180.49     151.31-180.49     9.7
   north   fill_*               556    215.15-393.85     215.82-393.42     60.1
   north   clk_core, rst_core   2      273.28, 274.28    263.92, 263.82    10
   west    node_*               68     262.19-289.10     263.34-289.30     10.5
   west    apb_*, clk_apb, rst  83     199.31-261.61     199.02-289.26     25
   west    scan_*               42     159.37-196.50     158.99-196.91     18.1
   west    fab_w_*, clk_fab     291    1.02-22.33        1.04-17.87        8.2
   east    fab_e_*              290    1.02-22.35        1.04-20.37        7.5
   ======  ===================  =====  ================  ================  ===========

The file keeps each bus in index order, where the placer had mixed the
bits of fill_rdata and of the pass-through. The fill pins keep the span
the placer chose, which lies over the capture registers.

6 Not run or unchecked
======================

* The base was not laid out again with the new ``pins.tcl``: only its
  floorplan and pin placement ran. The routed base of the trial has the
  pin placer's positions for every pin but wr_*, so the trial is exact
  for the moved pins only.
* The shift SDC of the ECO raises the fill read data inputs and the write
  outputs to 52 % of the shift period (5,200 ps) as well, which the
  requirement does not name. It changes no result.
* Sign-off, flat timing over the partitions, antenna and GDS checks were
  not run on the ECO.
* Only one run of the final scripts is recorded, and section 1 shows how
  far two runs can differ. The spread over more runs was not measured.
* An earlier trial without the flow's don't-use list reached -20.6 ps on
  the write outputs with HB delay cells in the repair. It breaks the flow's
  cell rules and is not a result, but it shows how much the repair's
  sizing can give once it is not taken back.
