.. ---------------------------------------------------------------------------
.. design_review.rst  Anser-MCI review findings and their coverage
.. ---------------------------------------------------------------------------

==============================
Anser-MCI design review record
==============================

1 Scope
=======

The architecture plan was reviewed before any design work by reviewers who
had only the requirements and the plan, and a second review of the plan
followed. Each finding below has a failing case that was worked through the
plan, and the plan was fixed as stated. No requirement was eased. The
findings of the project's own protocol models follow in section 4, the
changes that the workload run forced in section 5, and the findings of the
hand-off review of the signed-off layouts in section 6, those of the ECO
revision in section 7 and those of the repair and route review in
section 8. Testbench runs are named
by their test name (``smoke``, ``workload``, ``reset_core``, ``reset_apb``,
``reset_min``, ``fill_ooo``, ``bands``, ``largest_vectors``, ``edge_pan``,
``write_holdoff``, ``stop_idle`` and ``passthrough`` in Verilator and the
simulator, and ``xcheck`` as a four-state run in the simulator only),
sign-off checks by their check name, and the Murphi models as ``model
link`` and ``model pipeline``. A row whose run has not been made says so.

2 First review
==============

The first review's findings are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 8 40 8 32 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the first bank map, a fill beat put two words into each of four
       banks of one row parity. At full read rate two of those banks are
       busy, so a beat took 4 cycles against one cycle of delivery. One
       cell's 36 lines returned back to back left 18 beats unwritten, with
       no flow control on the fill port.
     - high
     - Bank {y[0] ^ x[3], x[2:1]} and word {x[5:4], y[4:0]}, so a beat puts
       one word into each bank. A fill queue with fill credits (four beats
       since TP-1), ``fill_rready`` low with a two-entry skid while the
       partition has no credit, a forced write of the oldest beat when every
       entry waits, and reads interleaved over partitions and references.
     - fill_ooo, workload, model link, model pipeline
   * - DR-2
     - Beats of different ARIDs return in any order. When the A lines of
       cells n and n + 1 return before any B line of cell n, one count of
       beats reaches cell n's fence and the cell blends stale B texels.
       Counting at the port opens the same hole.
     - high
     - Eight ARIDs ({partition, reference}), a list of line runs per ARID,
       one fence per reference, and a beat counted only when every word is
       in its bank.
     - fill_ooo, model link
   * - DR-3
     - A static logo over a 40-pixel pan at t = 0.5 gives a reference A box
       of 35 rows. Rows y0 to y0 + 2 and y0 + 32 to y0 + 34 share slots, so
       a fill overwrites texels the cell still reads, or waits for a slot
       that only this cell frees.
     - high
     - Fit check with room for the next cell, one-row bands, corner spread
       clamp counted in ``CLAMP_COUNT``, and a slot refilled only after
       every reader has returned ``res_last``.
     - bands, largest_vectors, edge_pan, model link
   * - DR-4
     - A result credit reserved at A1 returns about 19 cycles later (21 in
       the RTL, TP-2). With one row of beat registers per partition at the
       top, a partition runs at 0.89 pixels per cycle, below 1.5.
     - high
     - A result FIFO per partition at the top (24 pairs since TP-2), rows
       issued from the FIFOs while the write channel is free, and the write
       buffers used only while it back-pressures.
     - workload (``partition_pixels_per_cycle``), write_holdoff
   * - DR-5
     - A row burst has beat 0 taken when ``rst_core_n`` falls. After the
       release the next row's first beat completes the old burst, and every
       later row lands 32 bytes off. Reads return under ARIDs that the
       cleared tracker has issued again.
     - medium
     - ``rst_core_n`` is the reset of the three AXI interfaces, and the
       interconnect resets with it. Otherwise ``STOP`` drains the open
       transfers and ``IDLE`` shows when the reset may be applied.
     - reset_core, stop_idle
   * - DR-6
     - Registering every pass-through pin besides the two stations gave
       four ranks each way and eight cycles of credit round trip. A word or
       credit inside the block at a fabric reset, or sent in the first two
       cycles after release, was lost.
     - high
     - The two stations are the only flops and have no reset. The link ends
       hold valid and credit low after any fabric reset, which flushes the
       stations. ``rst_fab_n`` is removed.
     - passthrough, xcheck
   * - DR-7
     - With ``rst_core_n`` held alone, an APB write to a core-side register
       completed without error and was lost, or started a frame on release.
       A ready output from a synchronously reset flop stays 1 through the
       first edge after the reset asserts.
     - medium
     - The core reset is synchronized into ``clk_apb`` and core-side
       accesses during it end with ``apb_pslverr``. Handshake output flops
       are reset asynchronously, with a scan multiplexer at their input.
     - reset_core, reset_apb, reset_min
   * - DR-8
     - ``fill_ar`` must issue 0.84 requests a cycle and ``wr_w`` 0.75 beats
       a cycle. With a registered ready input the master learns a cycle
       late whether a beat was taken, so no legal full rate exists.
     - high
     - The ready inputs of the master channels drive the load enables of
       their output registers directly, within the 40 % budget.
     - write_holdoff, workload, and the port budgets in the slack check
   * - DR-9
     - At the ECO the write channel pins are 400 to 480 um from the frozen
       output flops. The 400 ps at 52 % are met on M6 only, and
       ``wr_wready`` must reach about 290 frozen enables.
     - medium
     - ECO pins within the strip's height, a band of about 370 M6 tracks
       kept free along the strip's north edge, and spare buffers along it.
     - write_holdoff for the ready enables. The slack check of the ECO
       revision is not run yet, because the ECO is not built.
   * - DR-10
     - The macros draw 304 mW and the logic about 90 mW. The only measured
       top-level case scales to about 3.3 % at a 50 um bump pitch, over the
       top's share.
     - medium (estimate)
     - 0.5 % for a partition and 2.5 % for the top, bump sites at 40 um or
       less, and M8 and M9 straps of 1.6 um derived from this power.
     - ir at both levels, with the power of the workload run. The top is
       not routed yet, so its ir run has not been made.
   * - Minor
     - The kit's flow configuration marks SDF and ICG cells as don't-use,
       which leaves no scan flop or clock gate.
     - low
     - The flow lifts the don't-use for those cells.
     - the walk of the top's chains in its layout flow. The scan shift
       simulation through every chain is not written yet.

3 Second review
===============

The second review of the plan found the four cases below. Each held for the
plan. SR-3 is not built yet. Its rule stands in the specification, section
12, and nothing has been run for it.

.. list-table:: Second review
   :header-rows: 1
   :widths: 8 40 8 32 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - No rule covered reference texels outside the frame, and prefetch and
       partition had to agree on one. A cell in column 0 with
       v_back = (-40, 0) quarter pixels at t = 0.5 maps to x = -5 to 10, and
       zero motion addresses column W and row H.
     - high
     - Every footprint texel's x and y are clamped to the frame before bank
       and address forming, the prefetch clamps its boxes by the same rule,
       and the descriptor carries the frame limits (``x_max``, ``y_max``).
     - edge_pan
   * - SR-2
     - An APB reset alone could change the frame addresses while the core
       writes, and register writes made during a frame could mix two
       settings in one frame.
     - medium
     - The whole configuration is copied into ``clk_core`` registers at
       ``START`` through one handshake, and only ``rst_core_n`` clears the
       copy. A running frame continues unchanged through an APB reset or
       later writes. The frame starts only if the request is still seen
       three cycles after the copy, so an APB reset on the copy's edge
       cannot start a frame from a partly cleared copy.
     - reset_apb, reset_min
   * - SR-3
     - The ECO's write output budget is 888 x 0.48 - 27 = 400 ps from the
       clock edge at the port to the pin, and leaves nothing for clock
       insertion delay. An insertion of 150 ps leaves 250 ps, and the ECO
       may not touch the clock tree.
     - medium
     - The write channel output flops are placed between both pin positions
       on an early clock branch, their insertion delay is budgeted, the
       52 % paths to the ECO pins are checked before the tree is frozen,
       and budgets are taken against the mean clock arrival at the port
       registers.
     - built in part (HR-1): the output registers hang on the register
       tree, and two ECO trials were run. The 52 % paths still miss in
       the trial, and the ECO revision is not built.
   * - SR-4
     - After a fabric reset of one clock cycle, or one during which the
       clock stopped, the stations shifted out stale words and credits
       into the restarted ends.
     - medium
     - Both link ends also ignore incoming valid and credit for three
       running ``clk_fab`` cycles after the later release.
     - passthrough

4 Protocol model findings
=========================

The link and pipeline models of the specification, section 13, gave the
cases below. MC-1 was seen as an error trace of both models once the rule
that fixes it was removed (fault runs link 2 and pipeline 1). MC-2 was seen
as a deadlock of a first version of the link model. MC-3 was decided while
the pipeline model was written and has no trace.

.. list-table:: Model findings
   :header-rows: 1
   :widths: 8 40 8 32 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - Two beats of reference A wait in the fill queue. The older one's bank
       is read every cycle, and the younger one's words all land first. The
       written count steps, the descriptor whose last line is the older
       beat starts, and the older beat then overwrites a slot that the
       descriptor is reading.
     - high
     - Each bank takes the word of the oldest beat of its reference first,
       so the beats of one reference complete in arrival order and the
       count means "the first k lines are written".
     - model link, model pipeline, fill_ooo
   * - MC-2
     - A prefetch that reserves slot-list room for a whole column before
       issuing deadlocks when the column needs more lines than the list
       holds, because the list drains only as lines are issued and
       returned.
     - medium
     - Runs of lines are pushed one at a time, fills never wait for
       descriptor progress, and a column needs at most three of the four
       runs that each list holds.
     - model link, workload, fill_ooo
   * - MC-3
     - With the stop for a full queue taken from the registered queue
       state, the decision stage sees the queue still full in the forced
       cycle and stops a second time. Tying the stop to the pair's banks
       puts the footprint compare into the decision path.
     - low
     - The stop does not depend on the pair, and the oldest entry leaves
       the queue at the end of the one forced cycle, so the next cycle does
       not see the queue full.
     - model pipeline, fill_ooo

5 Throughput changes
====================

The first workload run gave 0.830 pixels per cycle per partition against
the target of 1.5. The cases below were found in that run and the runs that
followed, and each fix changed the plan. These changes have not had a
review of their own. The specification, section 9.1, gives the figure after
each change.

.. list-table:: Throughput findings
   :header-rows: 1
   :widths: 8 40 8 32 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TP-1
     - With two fill credits over a loop of about 7 cycles, a partition
       took at most 0.29 beats a cycle. A partition without credit held
       ``fill_rready`` low for all four, 9,412 cycles in the workload run,
       which ran at 0.830 pixels per cycle.
     - high
     - A four-beat fill queue whose age matrix lets the oldest pending word
       of each bank write first, four fill credits that the top can spend
       in the cycle they return, and a forced write only when all four
       entries wait. The workload run reached 1.242. The queue and the
       credits are six since row FR-1.
     - workload, fill_ooo, model link, model pipeline (both at two beats)
   * - TP-2
     - The result credit loop is about 21 cycles, and 16 credits capped a
       partition near 1.52 pixels per cycle. The workload run stalled about
       1,400 cycles on result credits.
     - high
     - 24 result credits and a 24-pair result FIFO per partition at the
       top, about 6,100 flops for the four. The workload run reached 1.349.
     - workload, write_holdoff
   * - TP-3
     - A box taken over the four warped nodes is one texel wider at the far
       ends than the pixels need. A translated cell spanned 18 texels and
       often three line columns, which left the prefetch one cell of lead.
     - medium
     - The box is taken over the four corner pixels, so a translated cell
       spans 17 texels and two columns, and the clamped box is at most
       31 x 23 texels. The workload run reached 1.467, and 1.516 with the
       prefetch's column order, free rows first and urgency rule.
     - bands, largest_vectors, edge_pan, workload
   * - TP-4
     - The first cell of a cell row needs the slot of line column c, which
       the previous row's last cell holds with column c + 16 (16 cells a
       row). Each partition drains at every cell-row change. The read port
       needs about 35.6 lines a cell against 32 at 2 pixels per cycle, and
       was busy 84 % of the workload run. Four other random meshes of the
       workload's size give 1.490 to 1.494.
     - high
     - None. A fifth slot column would remove the drain, and the cache size
       does not allow it. The figure of 1.516 on the workload was marginal,
       and is 1.598 in the due-first order since row FR-1.
     - workload

6 Hand-off review
=================

The signed-off layouts were reviewed as a block owner's hand-off. The
findings are listed below with the runs that cover them. The run
``signoff_handoff`` is the sign-off of both levels from a clean checkout
after these changes.

.. list-table:: Hand-off review
   :header-rows: 1
   :widths: 8 40 8 32 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HR-1
     - The ECO on a copy of the routed base read -56.0 ps on the write
       outputs at 52 % and SS. Their registers were clocked 89 ps after
       the mean arrival through a clock gate and stood 240 to 375 um from
       the new pins, and ``wr_awready``, ``wr_wready`` missed their 40 % by
       70.7 ps from the east edge.
     - high
     - The ECO's stages are scripted, with pin order files for both
       revisions. The output registers keep their enable multiplexers on
       the register tree, no later than the mean arrival. Still open: on
       the signed-off base the trial reads -33.5 ps on the write outputs,
       -73.8 ps on the fill read data and -170.7 ps on the ready inputs.
       A register slice on AW and W (RTL) for the ready inputs, and a
       base laid out against the ECO's budgets for the fill inputs, are
       not built.
     - ECO trials (second trial), test-pin-order, test-clock-network
   * - HR-2
     - The workload gives 1.516 pixels a cycle, and four other meshes of
       its size 1.490 to 1.494. Each partition drains at each cell-row
       change.
     - medium
     - None built. Three attempts (slot column shifted per row, free rows
       first, eight runs per ARID) were worked through and not built. On
       ten more meshes the least was 1.262 and the mean 1.480. Since row
       FR-1 the six workload meshes give 1.572 to 1.608 in the due-first
       order, and the two with the largest vectors 1.305 and 1.313.
     - make throughput
   * - HR-3
     - The APB slave decoded the setup phase and left ``apb_penable``
       unread, which the top's sign-off configuration allowed.
     - medium
     - Decode in the access phase with ``apb_psel`` and ``apb_penable``,
       one wait state on the configuration registers, the allowance
       removed.
     - apb_access (fails with ``apb_penable`` or ``apb_psel`` ignored),
       signoff_handoff
   * - HR-4
     - The partition's bank clock pins reached 200.8 ps of slew at SS
       against the registers' 60 ps, held only to the SRAM's Liberty.
     - medium
     - A BUFx12f at each feed and one beside each SRAM, fed one level up
       the register tree and balanced to the registers that the SRAM
       talks to. Partition 31.8 ps, top 36.1 ps at SS.
     - make clock-pins-LEVEL at every corner and mode, in make signoff
   * - HR-5
     - 544 gcell edges ended over the global route's reserve at the top,
       in the strip over the write path, and 2 in the partition.
     - low
     - M6 reserve of 10 % at the top, write output registers ungated and
       clock gates from 20 bits: 127 edges at the top, none short of
       tracks. Still open at both levels, after five attempts that did
       not help.
     - check-route, runs of the base top closure layouts
   * - HR-6
     - Flat timing judged port paths against a reference that the
       partitions' registers move, and read output ports up to 66 ps
       below sign-off.
     - medium
     - Port paths are judged against the register nearest the mean
       arrival of the top's own registers and fail below zero. Output
       delays take the reference pin's clock on the data side, as sign-off
       does: output ports now read within 1 ps of sign-off at SS.
     - flat timing in make signoff, test-flat-timing
   * - HR-7
     - The README's layout picture showed mostly the supply grid.
     - low
     - A picture script draws macros, cells by unit, pins by interface,
       the stations and the ECO band.
     - picture-routed-mci_top, picture-mci_part

7 ECO review
============

The ECO revision was built from the base's routed database and signed off
as ``mci_top-eco``. The findings are listed below with the runs that cover
them. The run ``eco_revision`` is that sign-off, on the build folder of the
base's clean-checkout sign-off; ``eco_closure_slack`` is the sign-off of the
slack check alone on the ECO of the base with register slices (run record
of the ECO closure). A whole ``make signoff`` from a clean checkout with the
ECO in it was not run.

.. list-table:: ECO review
   :header-rows: 1
   :widths: 8 40 8 32 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - On the global routes the fill read data inputs read 35 ps less hold
       at FF than the base's extraction (-16.0 against +19.1 ps). The
       ECO's hold repair added hold buffers on them that cost up to 111 ps
       of setup at SS once extracted.
     - high
     - Hold is repaired only behind the moved pins. Fill read data at SS
       went from -73.8 to -63.6 ps in the ECO's own reports; hold passes at
       every corner in sign-off.
     - eco_revision
   * - ER-2
     - The base's hold buffers behind ``wr_bvalid`` (five BUFx2, 125 ps at
       SS) stayed after the pin moved 300 to 400 um away, and the response
       inputs missed by 73.6 ps.
     - medium
     - The base's hold buffers behind the moved inputs are removed (six)
       before the repair, which puts back those still needed. The response
       inputs meet with +34.3 ps in sign-off.
     - eco_revision
   * - ER-3
     - ``wr_awready`` and ``wr_wready`` miss their 40 % by 162.8 ps at SS
       and one path by 7.2 ps at TT: from the east edge they reach the load
       enables of 290 output registers through about 357 ps of logic and
       buffers.
     - high
     - Register slices on AW and W in the base's RTL, with the output
       registers' next value kept ahead of their load enable; in the ECO,
       the buffer trees behind the moved inputs removed whole and only the
       ports' paths repaired, and the spares on the write inputs in the
       super-low-threshold flavour. Sign-off's whole run then passes
       (+2.6 ps setup at SS; +21.1 ps in release 1.1, after the fill read
       data buffers of ER-13).
     - eco_closure_slack, eco_sl_slack, signoff_clean_eco, release_1_1
   * - ER-4
     - The fill read data inputs miss 52 % by 55.1 ps at SS, 186 of 519
       ends. The base itself reads -55.8 ps under the ECO's SDC on its own
       extraction (``make eco-report-base``): the capture registers take
       their clock up to 86 ps before the reference register, behind the
       base's hold buffers.
     - high
     - The base is synthesized and laid out against the ECO's SDC, and the
       ECO leaves the fill cones as the base built them. They meet 52 % in
       the slack-only sign-off run. Capture registers moved under their
       pins broke the global route and are not built.
     - eco_closure_slack
   * - ER-5
     - Two write outputs miss 52 % by 33.0 ps at SS: their registers stand
       280 to 390 um from the new pins.
     - medium
     - The base laid out against the ECO's 52 % on them; they meet in the
       slack-only sign-off run (+14.0 ps in the ECO's own report).
     - eco_closure_slack
   * - ER-6
     - Sign-off's reader does not take the router's database (schema 0.139
       against 0.129), so ``[frozen]`` could not start from the base's
       routed database.
     - low
     - ``[frozen]`` starts from the base's routed DEF, which the base's
       sign-off reads. Ports, clock tree, logic and outline pass with no
       change.
     - eco_revision
   * - ER-7
     - The proof of the routed ECO netlist against the RTL by the team's
       equivalence tool ends undecided at the top: no relation between the
       registers was found within 3,600 s, with 528 registers and the
       inferred clock gates unpaired.
     - medium
     - Both resets named for 8 ticks, clock gates read as enables and the
       control rule off for the three clocks, each with its reason. Three
       runs ended undecided (813, 2,389 and 2,405 s). The cause was the x
       of ER-12 in the reference: with x read as don't-care at the top,
       the routed ECO netlist and the placed base netlist are proved
       equal in about 25 s each. Sign-off's own equivalence checks pass
       as well (equiv, 6 items; rtl, 7 items).
     - eco-equiv, equiv-mci_top, eco_revision
   * - ER-8
     - A second run of the ECO's repair stage appended its nets to the list
       of the first, and the route stage then took out other nets' wires,
       so that a stage run again did not give what a run from the start
       gives.
     - medium
     - Each stage writes its own list, which a run again replaces.
     - run record of the ECO closure
   * - ER-9
     - The repair on the base's global routes took out the input buffers
       of ``wr_bvalid`` and ``wr_bresp[1]``; sign-off's electrical check
       failed on them.
     - medium
     - The repair after the detailed route puts a buffer behind each input
       port whose net meets logic. The base's electrical check then passed
       in its whole sign-off.
     - run record of the ECO closure, signoff_clean_eco
   * - ER-10
     - The route repair padded every end that met its hold margin (345
       buffers); two of them broke the 320 ps slew limit at SS in the
       ECO's sign-off.
     - medium
     - Hold is repaired only where it misses the margin, at the ends that
       miss. The electrical check passes on the ECO of that base.
     - eco_closure_whole, eco_closure_slack
   * - ER-11
     - Sign-off's levels check fails the top while the partition's
       sign-off report is older than a change to the top's RTL, which the
       partition's run reads through the shared testbench.
     - low
     - The partition's sign-off runs again in ``make signoff``. From a
       clean checkout, the top's levels check then passed.
     - eco_closure_whole, signoff_clean_eco
   * - ER-12
     - Each write lane selects ``beat_data`` from ``pair_q`` by
       ``beat_index``, whose range reaches 6 and 7 past the six entries.
       The counter wraps at 5 from reset, so the read is never taken, but
       simulation gives x there before reset and synthesis any value.
     - low
     - Closed in commit bc16c52: the store is padded to eight beats in
       the RTL, so that indexes 6 and 7 read zero, and synthesis no longer
       warns of the read. The top's equivalence job is back to
       ``golden_x: free``, under which the placed and the routed base
       netlists of commit 53c1ee2 were proved. A bench check in its own
       file asserts after reset that no lane's ``beat_index`` passes 5, in
       Verilator and the simulator, and ``test-beat-check`` shows it
       failing on a lane that wraps at 7. Sign-off's bench lists leave that
       file out, because its design check refuses a bench that binds into
       the design.
     - equiv-mci_top, equiv-routed-mci_top, tb-verilator and the
       simulator's runs, test-beat-check
   * - ER-13
     - The ECO's flat timing on sign-off's parasitics misses setup at SS by
       0.41 ps on ``fill_rdata``, where sign-off's slack check reads
       +2.6 ps. The two pick different registers nearest the mean clock
       arrival as the reference of the input delay, 3.0 ps apart at SS
       with derates.
     - medium
     - Closed in commit 32bb854: the ECO's finish stage gives each buffer
       on a fill read data path under 20 ps at SS the super-low-threshold
       flavour of its size (three base buffers, same footprint, wires as
       routed). Flat timing then reads +18.06 ps setup at SS on those
       ports and sign-off +21.1 ps, with hold at FF unchanged, and the
       pending row was removed. The two still pick different reference
       registers.
     - signoff_clean_eco, release_1_1
   * - ER-14
     - The ECO's legalization moved 27 cells by up to 17 um, four
       ``fill_rdata`` input buffers among them, whose nets are on neither
       list of nets that the route stage takes out and routes again.
     - low
     - The repair stage now notes every cell whose place legalization
       changed, with the added and resized ones, so the route stage takes
       out and routes again the nets of moved cells too (message 966 of
       the repair stage gives their count: 423 on the base of commit
       53c1ee2).
     - signoff_clean_eco, eco-mci_top

8 Repair and route review
=========================

Release 1.1 carried far more repair logic at the top than its function
needs, and both levels ended their global routes over the router's
reserve. The findings below come from the routed layouts of release 1.1
and the runs made to answer them (run record of the repair recovery). Rows
RR-1 to RR-6 rest on the layouts of commit 53c1ee2, RR-7 and RR-8 on those
of commit be1d29c (run record of the fill credits), the fix of RR-8 and
RR-10 on the layouts of release 1.2 (run record of release 1.2), RR-11 on
the ECO revision rebuilt on the base of RR-10's fix, and the fixes of RR-9
to RR-11 on the layouts of release 1.3 (run record of release 1.3).

.. list-table:: Repair and route review
   :header-rows: 1
   :widths: 8 40 8 32 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The top held 14,023 hold buffers. By their cause (``make
       hold-census-mci_top``), 11,292 sat on scan shift paths between
       flops on two leaf nets of the tree and 441 on shift paths within
       one, 1,551 behind input ports, 160 at the partitions' pins, 376
       between registers and 203 elsewhere. The chains had been stitched
       by place before the tree existed, and the tree's repair padded
       9,250 ends that met hold to its 15 ps margin.
     - medium
     - The chains of each clock are stitched again once the tree stands,
       by a walk that charges 3 um a tree level (``scan_reorder.tcl``),
       and the tree's hold margin is 8 ps. 2,235 hold buffers remain at
       the top, 1,999 in the partition (3,009 before).
     - hold-census-mci_top, signoff slack
   * - RR-2
     - On the global routes the clock's trunk stages read up to twice
       their delay after extraction (109 ps against 52 ps at FF for one
       BUFx6f). The flow also routed clock nets on every layer. The
       repair on the global routes then added 5,000 to 6,000 hold
       buffers, on paths that extraction finds up to 160 ps clear, and
       left setup at SS 38 ps short through them on the ``wr_wready``
       paths.
     - high
     - Clock nets are routed on M5 to M7 (partition M5 to M6). The top
       repairs nothing on the global routes; setup, hold and the limits
       are repaired on the extracted routed layout in up to three rounds,
       with 8 ps more hold for the clk_core input ports, whose reference
       register sign-off picks apart from the flow's.
     - check-route-mci_top, signoff slack
   * - RR-3
     - 8,346 slew buffers at the top. Most of them came from the repair
       on the global routes, which strung small buffers on long nets.
     - low
     - With no repair on the global routes, 2,356 slew buffers remain,
       and the electrical check passes. The top's own instances fell
       from 86,888 to about 70,000.
     - instance_census.py, signoff electrical
   * - RR-4
     - Global routing ended over the reserve: 2 gcell edges in the
       partition and 73 at the top.
     - low
     - Not met. The partition ends 2 edges over, beside bank column B.
       The top's count swings with small netlist changes, from 9 to 366
       edges, all at x 315 to 364 um above the write lanes, where the ECO
       band blocks M6; the layouts of releases 1.2 and 1.3 have 366, all
       with free tracks, and the route check fails both levels' final
       step in the release run, so the design is not signed off. Both
       rows stay in the pending list with their figures and
       attempts. Detailed routing ends with no violation.
     - check-route-mci_part, check-route-mci_top
   * - RR-5
     - The hand-off SDCs sourced a helper of the sign-off installation,
       which chip integration does not have.
     - medium
     - The hand-off SDCs are written with every port delay's reference
       register resolved (integration notes, section 10.1), and
       ``check-handoff-sdc`` reads them in OpenSTA with the hand-off views
       alone. Run on the views of release 1.1; the views of the new
       layouts were not written.
     - check-handoff-sdc, test-check-handoff-sdc
   * - RR-6
     - A first scan reorder moved the repeater that a chain's last flop
       shared with ``apb_prdata[23]``, so that output and three fill
       distribution registers followed the chain. Sign-off's equiv check
       and the routed netlist's proof under ``golden_x: free`` found it;
       the proof under ``dont_care`` after the tree did not.
     - high
     - Only repeaters that drive nothing else move with a chain's end.
       Both levels' whole flows now prove the routed netlist
       (``equiv-routed-LEVEL``), and the top's proof is back under
       ``free``.
     - equiv-routed-mci_top, signoff equiv
   * - RR-7
     - Rebuilt on the new base, the ECO revision misses setup at SS by
       83 ps at ``wr_wdata`` and 53 ps from ``wr_awready`` at sign-off.
       The base's write output registers are now SDFHx1 in RVT (206 of
       240), where release 1.1 had most of them in SLVT or larger, and the
       ECO may not change registers, since its clock network must equal
       the base's.
     - high
     - The ECO's repair puts its spares and the repeaters of its slew step
       in SLVT, and its sizing ladder takes a cell's SLVT flavour before a
       larger size. Registers keep their flavour, since swapping them moved
       the clock arrival at the port registers past sign-off's skew bar.
       The fill read data cones stay FIRM during the repair, since its
       legalization had moved a hold buffer there. On the base with six
       fill credits the ECO's own report reads +49.5 ps on the write
       outputs and +39.1 ps on the ready inputs at SS, and sign-off's
       slack passes (run record of the fill credits).
     - signoff slack and frozen of mci_top-eco
   * - RR-8
     - The base's port registers on ``clk_core`` are 43.98 ps from their
       mean clock arrival at SS, 0.42 ps inside sign-off's bar of 5 % of
       the period. The write channel's output registers, clocked early,
       set it. In the ECO revision sign-off reads their clock 2.5 ps
       earlier, on the same clock network, and the skew is 46.5 ps.
     - high
     - The tree's repair raised all seven leaves that clock only the
       write output registers, and three then stood 42 to 45 ps before the
       mean. A raised leaf whose earliest register would stand more than
       30 ps before the mean is now put back (``MCI_PORT_CLOCK_FLOOR``):
       four stay raised, three are put back. Sign-off reads 26.65 ps in
       the base and 27.74 ps in the ECO revision at SS (run record of
       release 1.2). Keeping the registers in their base flavour, tried
       first, gave 46.6 -> 46.5 ps.
     - signoff clocks of mci_top and mci_top-eco
   * - RR-9
     - No run from a clean checkout with the release bars was made on
       the layouts of main, and the sign-off command refuses
       ``--release`` together with ``--record``.
     - high
     - The records of both tops were renewed in runs of their own
       (``--record --only``) before the release run. From a clean clone of commit
       4bdbb3f, ``make signoff SIGNOFF_ARGS=--release`` brought the
       partition, the base top and the ECO revision to SIGNOFF PASS with
       the release bars, every recorded figure within its 2 % (run record
       of release 1.2), but the run's own clock pin check failed at the
       base top (RR-10). The release run of release 1.3, from a clean
       clone of commit e7228ec, is the one that the documents go by
       (run record of release 1.3).
     - make signoff SIGNOFF_ARGS=--release
   * - RR-10
     - On the layouts of release 1.2 the base top's register clock pins
       ``u_write.g_lane[3].u_lane.g_pair[22].pair[38]`` and ``pair[39]``
       read 61.23 ps at SS against the kit's 60 ps, on the flow's
       parasitics, with 41.9 ps at their BUFx16f leaf buffer. The leaf
       drives 12 registers over 21 x 32 um, and the router, which keeps
       only the tree's trunk to the clock layers, ran its 118 um of wire
       on M3 and M4 south and then east around the lane to the two far
       pins. The check was not run on the ECO revision, which read 61.51
       ps there once it was.
     - high
     - The top's repair on the extracted routed layout splits a leaf
       buffer that drives a register clock pin over 56 ps: a copy at the
       same depth, fed by the same net, takes the half of the registers
       that holds the worst pin, and both nets are routed again
       (``clock_split.tcl``). The base reads 57.14 ps at SS and the ECO
       revision 56.70 ps; ``make signoff`` runs the check on both.
     - clock-pins-mci_top, clock-pins-mci_top-eco
   * - RR-11
     - Rebuilt on the base with the split leaf, the ECO revision missed
       hold at FF at sign-off by 0.25 ps, from ``fill_rdata[329]``, whose
       capture register is clocked 48 ps after the input delay's
       reference register at FF. The ECO's finish stage, with both
       corners loaded, read the fill read data's hold at FF as +16.7 ps,
       since its reference pins then took the slow corner's arrivals.
     - high
     - A hold stage on the routed ECO, with the fast corner alone, puts a
       delay buffer before each fill read data capture register under
       6 ps of hold at FF (one, at ``capture_data[329]``), legalized with
       every other cell locked and routed again. Sign-off's slack then
       passes, with +2.99 ps of hold at FF on a scan chain path.
     - signoff slack of mci_top-eco

9 Fill and constraint review
============================

The findings below come from the bench run with a read memory that has a
latency per request, from the list of scripts that ``make signoff`` runs
and from the partition's delivered SDCs.

.. list-table:: Fill and constraint review
   :header-rows: 1
   :widths: 8 40 8 32 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - The workload with a read memory that returns, among the due beats
       of different ARIDs, the one that fell due first. Runs of one ARID
       then return back to back. A partition that had spent its four fill
       credits held its beat at the head of fill distribution, the
       two-entry skid filled and ``fill_rready`` fell for all four
       partitions. The workload gave 1.297 against the target of 1.5, and
       ten more meshes 1.193 to 1.423.
     - high
     - Six fill credits and a six-beat fill queue in each partition
       (specification, sections 4.3 and 7), and the skid entries let the
       beats of other partitions pass one without credit (section 3.4).
       The workload gives 1.598 in the due-first order and 1.612 in the
       random one. An eight-entry skid at the top alone gave 1.551, but
       took the top's synthesized cells to 59,258, over the size bar of
       54,000.
     - tb workload, workload_random, throughput
   * - FR-2
     - The four-state run in which no control output may be unknown after
       reset (``tb-xcheck``) was not among the scripts of ``make
       signoff``, so no release run included it.
     - medium
     - It runs in ``signoff-scripts``, and ``test-xcheck`` shows it
       failing on handshake flops that neither reset nor load.
     - tb-xcheck, test-xcheck
   * - FR-3
     - The partition's functional and shift SDCs, both handed off,
       described reset bypass muxes and synchronized resets that the
       partition does not have.
     - low
     - The comments say that the partition registers ``rst_core_n`` once,
       has no bypass and that nothing inside reads ``scan_mode``. The
       case analyses stay.
     - none (comments)
