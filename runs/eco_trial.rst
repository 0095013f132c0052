.. ---------------------------------------------------------------------------
.. eco_trial.rst  Write channel ECO, trials on the routed top
.. ---------------------------------------------------------------------------

==================================
Write channel ECO trials
==================================

1 Result
========

The ECO of the ECO provisions section of the specification was run three
times as scripted stages on a copy of the routed base top: the write
channel pins moved from the north edge to the east edge, on M6 over the
freed band, and the fill read data inputs and the write outputs were
constrained at 52 % of clk_core (461.76 ps). Every trial misses the goal of
at least +20 ps of setup at SS on the 52 % paths, and the ready inputs,
which keep their 40 %, miss by more. The clock network is unchanged in
each, the route is clean, and the ECO added or moved under 3 % of the
top's own instances.

The table below gives the worst setup at SS after the ECO's detailed route
and extraction, in ps, with output delays taken on the data side as
sign-off takes them (section 2). The first trial's figures were read on
the capture side, which reads output ports lower; its write outputs on the
data side were not measured. The third trial ran on the base that was
signed off from a clean checkout (commit 8fd0935), with the stages of
commit 375d140.

.. table:: Trials at SS, after extraction

   ======================  ===================  ======================  ======================
   Group                   First trial          Second trial            Third trial
   ======================  ===================  ======================  ======================
   base                    signed-off base,     output registers        as the second, clock
                           output registers     ungated, clock gates    gates from 20 bits
                           behind a clock gate  from 32 bits            (commit 8fd0935)
                                                (commit d89a8a4)
   write outputs, 52 %     -56.0 (capture       -23.2, 32 ends under    -33.5, 2 ends
                           side)                zero
   fill read data, 52 %    +72.4                -22.2, 3 ends           -73.8, 343 ends
   wr_awready, wr_wready   -70.7                -87.0, 607 ends         -170.7, 623 ends
   wr_bvalid, wr_bresp     +40.1                +20.6                   -73.6, 1 end
   added or moved          0.97 %               1.68 %                  2.78 %
   clock cells compared    2,605, 0 differ      1,885, 0 differ         1,976, 0 differ
   ======================  ===================  ======================  ======================

The base change of the second trial took the write output registers off
their clock gate: their mean clock arrival went from 89 ps after the mean
register arrival, from which the port budgets count, to 2.4 ps before it
(``4_cts_output_clock.rpt``). It gained about 26 ps on the worst write
output, less than the 89 ps, because the worst register still takes its
clock 13.5 ps after the reference register and the route to the east edge
is unchanged. Fencing the output registers between both pin sets was laid
out twice and dropped (section 4).

In these trials ``make eco-mci_top`` ran the stages in
``build/eco_trial/eco`` and the reports after them. The stages are listed
below, each with the database it saved. They now build the ECO revision
in ``build/mci_top_eco`` (run record of the ECO revision).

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

2 Timing
========

After stage 3 the parasitics are the global route estimates, and after
stage 5 they are the extraction of the routed ECO with the flow's rules
(``rcx_patterns.rules``, one set for both corners).

The router's timer takes the clock at an output delay's reference pin as a
capture clock, early for setup and late for hold, and credits back the
tree that it shares with the launch register. Sign-off takes it on the
data path's side, late for setup and early for hold, without that credit.
On the worst write output of the second trial the router read -49.7 ps and
the data side -23.2 ps. The second trial's final reports run one session a
mode and corner, with each output delay against a reference pin set
against the clock edge less that pin's arrival of the corner
(``flow/common/output_delay.tcl``), and the repair keeps the router's
reading. The first trial's report loaded both corners in one session and
read output ports on the capture side.

The second trial's figures after extraction are given below, in ps.

.. table:: Second trial, worst slack by port group, functional mode

   ======================  =============  =============  ========
   Group                   SS             FF             Ends < 0
                           setup / hold   setup / hold   at SS
   ======================  =============  =============  ========
   write outputs           -23.2 / 258.8  159.7 / 149.4  32
   wr_awready, wr_wready   -87.0 / 186.6  160.2 / 102.3  607
   wr_bvalid, wr_bresp     +20.6 / 152.2  239.7 / 96.3   0
   fill read data inputs   -22.2 / 49.8   168.2 / 16.0   3
   whole design            -87.0 / 30.8   159.7 / 6.6    n/a
   ======================  =============  =============  ========

In shift mode every group meets setup by more than 4.0 ns at both corners,
and hold equals functional mode. There is no slew or capacitance
violation after extraction.

The first trial's figures, read with both corners in one session and the
outputs on the capture side, are given below for comparison. The base
column is the base layout with its own SDC (40 %) and its SPEF.

.. table:: First trial, worst slack by port group (ps), functional mode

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

The first trial's run before the recorded one read -2.4 ps of hold at SS on
``u_write.g_lane[2].u_lane.res_data_q[18]``, from the base itself in the
same session set-up, where the flow's report gave +25.9 ps. The cause was
not looked into.

3 Worst paths and their cause
=============================

3.1 Write outputs
-----------------

In the third trial only two write outputs miss, by up to 33.5 ps. Its
stages remove the whole chain of buffers and inverters between a register
and its old pin: before that change, the same base read -105.5 ps with 193
ends under zero, because the base's repair had put slew buffers ahead of
the output's inverter, along the way to the old north pins, and the walk
back from the pin had stopped at the inverter. The ungated registers' own
outputs also feed their enable multiplexers, so the buffers up to that
fork stay. The rest of this section reads the second trial.

The worst write output of the second trial at SS is given below, from
``build/eco_trial/eco/5_final_func_slow.rpt``.

.. code-block:: text

    673.4 ^ u_write.w_pixel_q[5][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    791.8 v .../QN                                       clock to output 118.4
    838.6 ^ _057239_/Y (INVx2_ASAP7_75t_SL)
    898.7 ^ load_slew42104/Y (BUFx2_ASAP7_75t_SL)
    985.3 ^ spare_buffer_40/Y (BUFx6f_ASAP7_75t_R)
   1067.5 ^ spare_buffer_566/Y (BUFx6f_ASAP7_75t_R)
   1082.7 ^ wr_wdata[162] (out)
   1059.4   data required time (reference register's late arrival 659.9)
    -23.2   slack (VIOLATED)

The register now hangs on the register tree and takes its clock 13.5 ps
after the reference register, where the first trial's worst register came
89 ps after it through ``clockgate$_698``. From the register's inverter to
the pin, 290.9 ps pass over the strip to the east edge: the registers
stand beside the write buffers (x = 157 to 262 um), 280 to 390 um from
the new pins, with two spares and a base slew buffer (BUFx2, 60.1 ps) on
the way. The repair left that BUFx2 and the INVx2 at their size.

Fencing the write output registers between both pin sets was laid out
twice on the base. At x = 350 to 390 um the wires from the buffers to the
registers and back to the base's north pins crossed the write buffer row
twice, and global routing failed with 4,699 gcell edges over. At x = 290
to 325 um, beside the last write buffer, 2,066 edges ended over. Neither
was kept.

3.2 Fill read data
------------------

The fill read data inputs met 52 % with 72.4 ps to spare in the first
trial and miss by 22.2 ps in the second. The worst capture register
(``u_front.u_fill_dist.capture_data[144]``) takes its clock 86 ps before
the reference register, which shortens the input's budget by as much, and
its input comes through a BUFx2 input buffer, a BUFx2 slew buffer and a
hold buffer (271 ps in all). The ECO's repair, which works on the three
port groups together, spent its rounds on the ready inputs and left
these buffers. The capture registers' clock arrival has no budget in the
base. In the third trial 343 fill inputs miss, by up to 73.8 ps: the base
of commit 8fd0935 meets the fill inputs' 40 % with less to spare, and the
ECO's 12 % more is more than that spare. Laying out the base against the
ECO's budgets on these ports, while signing it off at 40 %, would make
the base's repair give them the margin. It was not built.

3.3 Ready inputs
----------------

``wr_awready`` and ``wr_wready`` keep their 40 % budget and cross the
strip from the east edge to the write path's load enables, slot counters
and lanes (607 ends under zero, worst ``u_write.head_slot[6]``). With the
output registers ungated, the ready inputs also select the 266 enable
multiplexers of the output registers. The distance and the logic after
the pin exceed the 533 ps that 40 % leaves, so buffers cannot recover it.
A register slice on the AW and W channels, whose ready input drives only
the slice's own state and output multiplexers, would remove most of the
fan-out. It is an RTL change and was not built.

4 Changes, clock network and route
==================================

The change count compares every instance of the ECO with the base's list
written in stage 1. It counts standard cells, tie cells, spare buffers,
the eight SRAMs and the four partitions as one instance each, and leaves
out every fill, decap and tap cell on both sides. The partitions' contents
are not in the top's database. A cell counts as moved when its location or
orientation changed, and resized cells that kept their place are counted
separately. The figures of both trials are in the table below.

.. table:: Instances against the base

   ====================================  ==================  ==================
   Item                                  First trial         Second trial
   ====================================  ==================  ==================
   own instances of the base             87,511              88,447
   added (repair buffers)                531                 902
   moved (resized cells legalized, 30    320                 587
   tie cells of constant outputs)
   added or moved                        851, 0.97 %         1,489, 1.68 %
   resized in place or moved             555                 910
   removed (old route's buffers and      869                 1,047
   the repair's)
   spares connected (not counted)        550 of 604          550 of 604
   ====================================  ==================  ==================

``scripts/clock_network.py`` compares the clock network listings that
``flow/mci_top/eco/clock_network.tcl`` wrote for the base and for the ECO
(cells with master, location, orientation and driver, and 18,632 register,
SRAM and partition clock pins with their driver). It printed nothing and
exited 0 in both trials, over 2,605 clock cells in the first and 1,885 in
the second, whose base has 104 clock gates where the first had 680:

.. code-block:: text

   clock_network: 1885 cells and 18632 sinks in the base, 0 differences

``make test-clock-network`` resizes one clock buffer in a session on the
ECO's database, and the compare then fails with exit 1:

.. code-block:: text

   cell clkbuf_0_clk_core: master BUFx4_ASAP7_75t_R -> BUFx8_ASAP7_75t_R

The final incremental global route of the first trial left 167 gcell edges
over their adjusted capacity, all with free tracks, 127 of them in the
freed band, where the base's final route had 544. In the second trial the
ECO's global route left 442 edges over, 378 of them in the band, where the
base had 83. Detailed routing ended with no violation in both.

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

* The first trial's base had the pin placer's positions for every pin but
  wr_*. The second trial's base was laid out whole with the pin order
  file.
* The shift SDC of the ECO raises the fill read data inputs and the write
  outputs to 52 % of the shift period (5,200 ps) as well, which the
  requirement does not name. It changes no result.
* Sign-off, flat timing over the partitions, antenna and GDS checks were
  not run on the ECO.
* Only one run of each trial's final scripts is recorded. Two runs of the
  first trial's scripts differed by 170 ps on the write outputs (the
  repair's rollback of a round), and the spread over more runs was not
  measured.
* A step after the repair now takes every buffer and inverter on the
  write output and fill read paths under the setup margin two sizes up,
  and keeps a pass only where the group's worst setup improves and its
  hold at FF stays above the margin. On the same base it brought the
  fill read data from -22.2 to -14.9 ps at SS (+16.5 ps hold at FF) and
  left the write outputs at -24.5 ps, where every pass was taken back:
  their stages drive long wires, on which BUFx8 and BUFx10 read no
  faster than BUFx6f. That run added or moved 1.79 % of the instances,
  with the clock network unchanged. The tables above keep the run before
  the step.
* A third run of the second trial's stages repaired each port group with
  every other path set false, so that the ready inputs' ends would not
  take the write group's rounds. It read -52.3 ps on the write outputs
  and -29.0 ps on the fill read data at SS, worse than the recorded run,
  and was not kept.
* An earlier trial without the flow's don't-use list reached -20.6 ps on
  the write outputs with HB delay cells in the repair. It breaks the flow's
  cell rules and is not a result, but it shows how much the repair's
  sizing can give once it is not taken back.
