.. ---------------------------------------------------------------------------
.. integration.rst  Anser-MCI notes for chip integration
.. ---------------------------------------------------------------------------

====================================
Anser-MCI chip integration notes
====================================

1 Design
========

Anser-MCI is delivered as one hard macro, ``mci_top``, which contains four
copies of the partition ``mci_part``. It takes a mesh of motion vectors on an
AXI4-Stream input, reads reference tiles over an AXI4 read master, writes the
interpolated frame over an AXI4 write master and is configured over APB. A
288-bit fabric link from the neighboring scaler to the encoder passes
through it from west to east. The ports, registers and transfer formats are
defined in the interface specification. These notes give what the chip must
provide around the macro. Two revisions are delivered, the base revision and
the ECO revision of section 9, and each comes with GDS, LEF, Liberty,
netlist, SPEF and SDC.

2 Clocks
========

The macro has three clock inputs. They are mutually asynchronous, and the
chip need not relate their phases or frequencies. Every crossing inside the
macro is synchronized.

.. table:: Clock inputs

   ============  ==========  ================================================
   Clock         Frequency   Use
   ============  ==========  ================================================
   ``clk_core``  1.125 GHz   the three AXI interfaces and the core
   ``clk_fab``   1.0 GHz     the pass-through only
   ``clk_apb``   100 MHz     the APB slave and the configuration registers
   ============  ==========  ================================================

In scan shift mode every clock runs at 100 MHz. The port budgets of
section 7 are taken against the mean clock arrival at the port registers.
The macro's Liberty views include its clock insertion delay, which the
chip's clock tree balances as for any other macro.

3 Resets
========

``rst_core_n`` and ``rst_apb_n`` are active low, asserted asynchronously and
released through synchronizers inside the macro. Each must be held for its
minimum length with its clocks running.

.. table:: Reset inputs

   ==============  ====================================  ===============================
   Reset           Minimum length                        Clocks that must run
   ==============  ====================================  ===============================
   ``rst_core_n``  8 ``clk_apb`` cycles (80 ns)          ``clk_core`` and ``clk_apb``
   ``rst_apb_n``   4 ``clk_apb`` cycles (40 ns)          ``clk_apb``
   ==============  ====================================  ===============================

``rst_core_n`` is also the reset of the three AXI interfaces. The
interconnect's ports on the node input, the fill read master and the write
master must be reset with it, as AXI requires of both ends of an interface.
Outstanding transactions are forgotten by the macro at the reset. To reset
the core without the interconnect, software must first stop the macro and
wait for idle (section 4).

``rst_apb_n`` alone clears the APB registers and ``STOP``. A frame that is
running continues with the configuration copied at its start. The
pass-through has no reset and follows the link rules of section 5.

The ready and valid outputs of every interface are 0 from the moment its
reset asserts until two cycles of its clock after the release. An APB
access that is under way at the release of ``rst_apb_n`` waits and then
completes normally.

4 Stop and idle
===============

Before ``rst_core_n`` is asserted alone, software must bring the AXI
interfaces to rest as follows.

1. Write 1 to ``CTRL.STOP``. While ``STOP`` is 1, no new read request is
   issued and no new row starts. A row that started before sends its
   address, which can follow the ``STOP`` write, and both data beats.
2. Poll ``STATUS.IDLE`` until it reads 1. The macro still finishes every
   row that started, and takes every R beat and B response, so ``IDLE``
   rises within the memory's latency.
3. Assert ``rst_core_n`` for at least its minimum length.

After the reset the frame in progress is lost and a new frame must be
started. When ``STOP`` is cleared without a reset, the frame resumes where
it stopped.

5 Pass-through
==============

The pass-through carries a word of 288 bits with its valid from
``fab_w_data`` to ``fab_e_data`` and returns credits from ``fab_e_credit``
to ``fab_w_credit``. Each direction passes two stations of flops in
``clk_fab``, so data and credit each take exactly two cycles, and no word or
credit is dropped, duplicated or reordered. The stations have no reset and
are not cleared by any reset of the macro.

Both link ends, the scaler and the encoder, must follow this rule. After any
reset of either end, both ends hold their outgoing valid and credit at 0
and also ignore incoming valid and credit for at least three running
``clk_fab`` cycles after the later release. Two cycles flush the stations
and the third covers the end's own input register. A reset during which
``clk_fab`` is stopped counts from the first running cycle. Without the
rule, a word or credit left in a station before the reset, or sent while
the clock was stopped, reaches the other end after it has restarted.

The stations add four ``clk_fab`` cycles to the credit round trip (two
forward and two back), and the scaler's credit count must cover the longer
loop to keep its rate.

6 Memory traffic
================

The fill read master issues one 64-byte read for each line, under eight
IDs ({partition, reference}). At most 128 reads of one ID are outstanding,
1,024 in all, and the interconnect may hold ``fill_arready`` low at any
time. The write master sends each 16-pixel row as one burst of two 256-bit
beats with ID 0, and rows of different partitions interleave.

The sustained throughput is measured on the workload case
(``tests/cases/workload``) with 80 ``clk_core`` cycles of read latency plus
up to 16 cycles of jitter for each request, beats returned in order within
an ID and at most one read beat a cycle. Among the due beats of different
IDs the memory returns the one that fell due first. Counted from the first
read request to the last write response, the read port is busy 89 % of
cycles (about 64 GB/s) and the output is about 6.4 pixels a cycle (about
29 GB/s). The workload gives 1.598 pixels per cycle per partition against
the target of 1.5, and six other meshes of its size give 1.572 to 1.608.
With beats picked at random among the due IDs it gives 1.612. A longer read
latency or a lower read rate than modelled can lower it. The 8K output at
120 frames needs 0.9.

7 Port budgets
==============

Each budget below is the delay outside the macro, as a share of the port's
clock period, for inputs and outputs alike. The rest of the period, less
the setup uncertainty of 3 %, is the macro's.

.. table:: Port budgets, base revision

   ==================  ============  ==============  ===========  ============
   Ports               Clock         Outside         Outside      Inside
   ==================  ============  ==============  ===========  ============
   ``node_*``          ``clk_core``  50 %            444 ps       417 ps
   ``fill_*``          ``clk_core``  40 %            355 ps       506 ps
   ``wr_*``            ``clk_core``  40 %            355 ps       506 ps
   ``apb_*``           ``clk_apb``   50 %            5.0 ns       4.7 ns
   ``fab_*``           ``clk_fab``   45 %            450 ps       520 ps
   ``scan_*``          100 MHz       50 % in shift   5.0 ns       4.7 ns
   ==================  ============  ==============  ===========  ============

Outputs come from flops and inputs go into flops placed next to their pins,
with two exceptions. The ready inputs of the AXI master channels
(``fill_arready``, ``wr_awready`` and ``wr_wready``) drive the load enables
of their output registers directly, so the macro can transfer in
consecutive cycles; on the write channel, a skid entry behind the output
registers keeps the ready inputs from the logic behind. The pass-through pins reach the stations by wire and
buffers. The write channel's output flops have no clock gate and are
clocked no later than the mean clock arrival of the macro's registers, from
which the budgets above count.

In the ECO revision the fill read data inputs (``fill_rvalid``,
``fill_rdata``, ``fill_rid``, ``fill_rresp``) and the write channel's
outputs take 52 % outside (461.76 ps) and 400 ps inside. The other
``fill_*`` and ``wr_*`` ports keep 40 %.

7.1 Partition port budgets
--------------------------

A chip team that builds its own top around ``mci_part`` needs the budgets
that the partition was closed with in this macro. For each partition port,
``constraints/mci_part_budgets_base.txt`` and
``constraints/mci_part_budgets_eco.txt`` give the input and output delays in
ps and in percent of the port's clock, in both modes at SS and FF. They are
read from the flat timing of each revision on sign-off's parasitics, are the
worst over the four copies, and count from the partition's register nearest
the mean clock arrival, as the partition's SDC does. An input's figure is
its data arrival and an output's the time that the outside needs, so they
go into ``set_input_delay`` and ``set_output_delay`` against that register's
clock pin as they stand. ``make port-budgets`` and ``make port-budgets-eco``
write them from ``make signoff``'s flat timing.

8 Pins and power
================

8.1 Pin edges
-------------

The pins are grouped on the edges listed below. The fill read port and the
write channel face the frame-store router on the north edge.

.. table:: Pin edges, base revision

   ====================================  ======  ===============================
   Ports                                 Edge    Position
   ====================================  ======  ===============================
   ``wr_*``                              north   west third
   ``fill_*``                            north   east two thirds
   ``clk_core``, ``rst_core_n``          north   middle, within 10 um
   ``node_*``, ``apb_*``, ``clk_apb``,   west    north part, beside the strip
   ``rst_apb_n``
   ``scan_*``                            west    just below the strip
   ``fab_w_*``, ``clk_fab``              west    south part, at the corridor
   ``fab_e_*``                           east    south part, at the corridor
   ====================================  ======  ===============================

The pin order of each group is given in the macro's LEF and in the pin
order file of each revision. In the ECO revision the ``wr_*`` pins stand on
the east edge on M6, in the upper half and within the strip's height, and
every other pin keeps its place.

8.2 Power feed
--------------

The macro has one supply pair, VDD and VSS, at 0.7 V. It draws 0.64 W at
the typical corner on the workload, about 0.92 A per rail: 132.4 mW in each
partition and about 114 mW in the top's own cells and SRAMs (sign-off's
power check; an estimate, because the SRAM power figures are assumed). The
supply is taken on M9 straps of 1.6 um, one per rail every 8 um. The chip
must feed each rail at bump sites over the whole macro, at a pitch of 40 um
or less per rail in both directions, each pad joining the M9 straps of its
own rail under it; the sign-off model is a 20 um checkerboard of 16 um
pads, VDD and VSS alternating. Static IR drop inside the macro is held to
3 % per rail, of which 2.5 % is the top level's and 0.5 % each
partition's; sign-off measured 1.33 % and 0.47 % (run
signoff_closure). Any drop of the chip's own grid above M9 comes on top.
The macro uses M1 to M7 for signals and M8 and M9 for its supply mesh.

9 ECO revision
==============

The ECO revision follows the next chip floorplan, which moves the
frame-store router. It differs from the base revision in the points below,
and everything else stays as in the base.

.. table:: Differences between the revisions

   ==============================  ========================  ==========================
   Item                            Base revision             ECO revision
   ==============================  ========================  ==========================
   ``wr_*`` pins (305)             north edge, west third,   east edge, upper half,
                                   M4 and M6                 within the strip, M6
   ``fill_r*`` input delay         40 % (355.2 ps)           52 % (461.76 ps)
   ``wr_*`` output delay           40 % (355.2 ps)           52 % (461.76 ps)
   ``fill_ar*`` outputs and        40 %                      40 %
   ``wr_*`` inputs
   pin order file                  ``flow/mci_top/           ``flow/mci_top/eco/
                                   pin_order.txt``           pin_order.txt``
   SDC                             ``mci_top_MODE.sdc``      ``mci_top_eco_MODE.sdc``
   ==============================  ========================  ==========================

The ECO revision is made from the base's routed database by the scripted
stages in ``flow/mci_top/eco`` (``make eco-mci_top``). It keeps the base's
clock network cell for cell (2,152 cells, 18,903 sinks, no difference, on
the layouts of release 1.3), its logic and its outline, and leaves the
partitions as routed: their GDS, abstract and timing views are the base's,
byte for byte. Its spares and new repeaters are super-low threshold cells,
and a stage after its route, timed with the fast corner alone, puts a delay buffer
before each fill read data capture register under 6 ps of hold at FF. It
adds or moves 0.79 % of the top's own instances against a cap of 6 %.

Neither revision is signed off in release 1.3: the ECO revision and the
base reach SIGNOFF PASS with the release bars (run record of release
1.3), the ECO with +24.8 ps of setup and +3.0 ps of hold at SS,
but the project's route check fails at both levels (2 and 366 gcell edges
over the router's reserve, all with free tracks). The fill read data
inputs and the write outputs meet their 52 %: flat timing, with the
partitions as netlists, reads +49.47 ps on ``fill_rdata`` and
+51.91 ps on ``wr_wdata`` at SS, and +3.34 ps of hold on
``fill_rdata`` at SS. Flat timing and sign-off pick different reference
registers near the mean clock arrival, a few ps apart with derates, and
the input delay counts from that register; the chip team should allow for
that when it budgets ``fill_rdata``. The hand-off views in section 10 were
made from the release run of release 1.3. Earlier releases' views and
figures are in their release notes and run records.

10 Hand-off views
=================

``make handoff`` writes the views of both revisions, into
``build/handoff/base`` and ``build/handoff/eco``, from the routed layouts and
the sign-off runs of ``make signoff``. Each folder holds the files below,
and its ``manifest.txt`` gives each file's size and SHA-256, the commit and
the sign-off runs that made them.

.. table:: Hand-off views of each revision

   ===================================  =================================================
   File                                 Contents and use
   ===================================  =================================================
   ``gds/mci_top.gds``                  merged layout of the macro, partitions included,
                                        for the chip's GDS merge and checks
   ``gds/mci_part.gds``                 the partition's layout, as merged into the top
   ``lef/mci_top.lef``                  abstract for chip placement and routing; every
                                        layer that the macro uses is blocked over its area
   ``lef/mci_part.lef``                 the abstract that the top was built with
   ``lib/mci_top_CORNER.lib``           timing views at slow, typical and fast, written
                                        one corner a session from the sign-off parasitics
   ``lib/mci_part_CORNER.lib``          the partition's views that the top was timed with
   ``netlist/LEVEL.v``,                 gate netlists without and with supply pins, for
   ``netlist/LEVEL_pg.v``               gate-level simulation and the chip's LVS
   ``spef/LEVEL_CORNER.spef``           sign-off parasitics at SS, TT and FF
   ``sdc/LEVEL_MODE.sdc``               constraints of the functional and shift modes
   ``text/mci_part_budgets.txt``        the partition port budgets of the revision
                                        (section 7)
   ``text/mci_top_pin_order.txt``       edge, order, layer and place of every pin
   ===================================  =================================================

The timing views hold the tree's own latency, with no clock source
latency, and were written from the functional SDC without its driving
cell, so that a chip-level timer adds its own. The writer leaves out path
exceptions with ``-through`` or ``-to``, so the views may be tighter than
the macro on those paths. The partition's files are the same in both
folders, which ``make check-eco-partitions`` shows from the two manifests.

10.1 Stand-alone constraints
----------------------------

The SDCs in ``sdc/`` are written by ``make handoff`` from the project's
constraints and read without the sign-off installation. The project's
constraints take the reference of every port delay from a helper of that
installation, which names the register nearest the mean clock arrival. In
the hand-off SDCs the helper is not sourced, and that register's clock pin
is written into each port delay (``-clock clk_core -reference_pin [get_pins
{...}]``). Clocks, uncertainties, case analysis, exceptions, driving cells,
loads and derates are as in the project's constraints.

The registers were found on the routed layout that sign-off timed, with
its SS, TT and FF parasitics loaded together, by the helper as sign-off's
timing runs it. One SDC serves every corner, so each clock takes the
register nearest the mean at all three corners together, within 0.15 ps
of the mean at each. Sign-off times one corner a session and picks another
register at each corner. The hand-off's register can take its clock a
few ps earlier or later than sign-off's register of the same corner, and
port slacks then differ by as much. On the views of release 1.3 the
worst slacks of the base agree with sign-off's within 0.3 ps; in the ECO
revision the hand-off SDC reads the worst hold, +2.76 ps on a path from
an input, 0.23 ps below sign-off's +2.99 ps at SS on ``fill_rdata[11]``.
Each file lists its registers and their offsets in its header, and both
modes of a level take the same registers. For the views of release 1.3
they are given in the table below.

.. table:: Reference registers of the hand-off SDCs, at their ``CLK`` pins

   ========  ============  ============  ====================================================================
   Revision  Level         Clock         Register
   ========  ============  ============  ====================================================================
   base      ``mci_top``   ``clk_core``  ``u_write.g_lane[2].u_lane.g_pair[2].pair[61]$_DFF_P_``
   ECO       ``mci_top``   ``clk_core``  ``u_front.g_prefetch[4].u_prefetch.hull_lo[3]$_DFFE_PP_``
   both      ``mci_top``   ``clk_apb``   ``u_apb.ref_b_base_q[23]$_SDFFE_PP0P_``
   both      ``mci_top``   ``clk_fab``   ``u_pass.west_data[239]$_DFF_P_``
   both      ``mci_part``  ``clk_core``  ``u_fill_queue.gen_entry[5].stored_word[397]$_DFF_P_``
   ========  ============  ============  ====================================================================

The SDCs leave the clocks ideal, as the project's constraints do. A session
on the routed views must propagate them after reading the SDC, because the
netlist holds the built tree and the SPEF its wires. The views are read
with OpenSTA alone as below, here for the top level in functional mode.
``KIT_SS`` holds the kit's standard cell Liberty files of that corner and
those of its two SRAMs, ``fakeram_256x64`` and ``fakeram7_128x64``. The
partition is read the same way from its own netlist, SPEF and SDC, without
``mci_part_CORNER.lib``.

::

   define_corners SS TT FF
   foreach lib [concat $KIT_SS lib/mci_part_slow.lib] { read_liberty -corner SS $lib }
   foreach lib [concat $KIT_TT lib/mci_part_typical.lib] { read_liberty -corner TT $lib }
   foreach lib [concat $KIT_FF lib/mci_part_fast.lib] { read_liberty -corner FF $lib }
   read_verilog netlist/mci_top.v
   link_design mci_top
   read_spef -corner SS spef/mci_top_SS.spef
   read_spef -corner TT spef/mci_top_TT.spef
   read_spef -corner FF spef/mci_top_FF.spef
   read_sdc sdc/mci_top_func.sdc
   set_propagated_clock [all_clocks]
   report_checks -path_delay min_max

Fill, decap and tap cells have no Liberty view and link as black boxes.
``make check-handoff-sdc`` runs these sessions for every level and mode of
both revisions (``check-handoff-sdc-base`` and ``check-handoff-sdc-eco`` for
one). It fails on a missing file, on a cell without a timing view other than
fill, decap and tap cells, on any warning or error while an SDC is read, on
any file that an SDC sources and on an SDC without port delays. It prints
the port delays read and the worst slacks. ``make test-check-handoff-sdc``
shows it failing on the project's own SDC, which sources the helper, and on
a misspelt reference pin. On the views of release 1.3 it gave the results
below, at the worst of the three corners.

.. table:: Hand-off SDCs read with the views alone (slack in ps)

   ============  =====  ===========  ============  ============  ============  ============
   Level         Mode   Port delays  Base setup    Base hold     ECO setup     ECO hold
   ============  =====  ===========  ============  ============  ============  ============
   ``mci_top``   func   3,260        +24.49        +3.41         +24.48        +2.76
   ``mci_top``   shift  3,264        +195.85       +3.41         +194.20       +2.76
   ``mci_part``  func   1,332        +47.29        +9.95         +47.29        +9.95
   ``mci_part``  shift  1,332        +2,467.12     +9.95         +2,467.12     +9.95
   ============  =====  ===========  ============  ============  ============  ============

The top's functional setup is that of the pass-through output
``fab_e_data[81]`` at SS in both revisions, which sign-off reads at +24.8
ps.
