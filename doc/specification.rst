.. ---------------------------------------------------------------------------
.. specification.rst  Anser-MCI design specification
.. ---------------------------------------------------------------------------

=================================
Anser-MCI design specification
=================================

1 Design
========

Anser-MCI is the motion-compensated interpolator of an 8K broadcast
standards converter. It builds an output frame at phase t between a previous
reference frame A and a next reference frame B. The output frame is covered
by a regular mesh of 16 x 16 pixel cells. Every mesh node carries a backward
vector into A, a forward vector into B and a confidence byte. The node is
moved to p + t v_back in A and to p + (1 - t) v_fwd in B, and each cell is
split along its diagonal into two triangles, each with an affine map from
output pixel to both references. Because the output mesh is regular, the map
coefficients are corner differences in units of 1/16 of a cell, and no
divider is needed. Every output pixel is a bilinear sample of A and of B,
blended with a temporal weight that follows t and the cell's confidence.
The arithmetic is defined bit for bit in the interface specification,
section 9, and the reference model in ``model/`` follows it.

The design is implemented in the ASAP7 PDK at 1.125 GHz. It holds about
130,000 cells and 72 SRAMs.

1.1 Data flow
-------------

Nodes arrive on the AXI4-Stream input in raster order and are written into
the node store, which holds two node rows. Node warp scales each node's
vectors by the phase, and triangle setup forms, for every cell and both
references, the base position and the x and y steps of both triangles.
Setup also computes each cell's footprint box in each reference and decides
whether the cell goes out whole, as one-row bands or with its corner spread
clamped. The descriptor is written into one of two slots that each partition
has in the node store. Eight prefetch engines, one for each partition and
reference, issue the line reads that the partition's window lacks and give
each descriptor its fence. Fill distribution returns each line to its
partition. Dispatch sends the descriptor once both fences are known. The
partition rasterizes the cell at two pixels a cycle, reads the bilinear
footprints from its two tile caches, blends the pixels and returns them as
pairs to the top. The write path collects each 16-pixel row of a block and
writes it on the AXI4 write channel.

1.2 Levels and hierarchy
------------------------

The design is hardened in two levels. The partition ``mci_part`` is placed
four times in a row, ``u_part0`` to ``u_part3`` from west to east. The top
level ``mci_top`` holds every other unit. Each level has its own sign-off
configuration and limits, listed in the table below with the planned and
synthesized sizes.

.. table:: Levels

   ===========  ============  ==================================  =============  ================  ==========  ========
   Level        Module        Limits                              Cells planned  Cells, synthesis  Signals     IR share
   ===========  ============  ==================================  =============  ================  ==========  ========
   partition    ``mci_part``  ``signoff/mci_part.limits.toml``    28,000         33,793            M1 to M6    0.5 %
   top          ``mci_top``   ``signoff/mci_top.limits.toml``     46,500 own     46,495 own        M1 to M7    2.5 %
   ===========  ============  ==================================  =============  ================  ==========  ========

The partition synthesized to 28,137 cells at full size, and to 33,793 cells
with 8,394 registers (6,201 before) after the throughput changes of
section 9, mostly for the four added 512-bit fill queue entries. The top's
own logic synthesized to 46,495 cells with 14,826 registers at its first
synthesis, before its result FIFOs grew to 24 pairs.

The planned size of the top's own logic is corrected from 18,000 to about
46,500 cells. The top is larger than planned because of the 512-bit fill
path (capture, skid, middle and output stages, about 3,100 flops), the four
write lanes (about 1,475 flops each with 16-pair FIFOs), the eight window
engines and the datapath of triangle setup and boxes. The sign-off size bar
is 1.5 times the locked 36,000 cells, 54,000, and 46,495 cells pass it.

The sizing parameter is the bank count of each tile cache, which the
requirements allow from 4 to 8. Only 8 banks give the 72 SRAMs and the
sustained rate of section 9, so it stays at 8.

1.3 Work split
--------------

Partition p takes a contiguous quarter of the cell columns of every cell row
(columns 120p to 120p + 119 at 7680 pixels). Contiguous runs let a partition
reuse the reference lines that the previous cell fetched, which the fill
bandwidth of section 9 depends on. All four partitions work in the same cell
row, because the node store holds only two node rows. Within a row, cells
are set up in the order (column offset k, partition p) with p running
fastest, so the four partitions are fed alike. The order is defined in the
interface specification, section 10.3.

2 Clocks, resets and modes
==========================

The ports, their directions and widths are defined in the interface
specification, sections 4 and 5, and are not repeated here.

2.1 Clocks
----------

The three clocks are mutually asynchronous in functional mode. Every
crossing goes through ``mci_sync2`` or a handshake built on it.

.. table:: Clocks

   ============  ==========  =======  =============================================
   Clock         Frequency   Period   Contents
   ============  ==========  =======  =============================================
   ``clk_core``  1.125 GHz   888 ps   everything except APB registers and stations
   ``clk_fab``   1.0 GHz     1000 ps  the two pass-through stations each way
   ``clk_apb``   100 MHz     10 ns    APB slave and configuration registers
   ============  ==========  =======  =============================================

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5 % OCV,
3 % of each period as setup uncertainty and 8 ps as hold uncertainty.

2.2 Resets
----------

``rst_core_n`` and ``rst_apb_n`` are asserted asynchronously and released
through ``mci_reset_sync`` in their own domain. Functional registers use the
synchronized reset synchronously, so they can become scan flops, because no
ASAP7 scan flop has an asynchronous reset. The flops that drive handshake
outputs are ``mci_hs_flop`` instances. They are reset asynchronously by the
reset port itself and carry a scan multiplexer in front of their data input,
so no port accepts or offers a transfer from the moment its reset asserts.
Their data inputs are gated with the synchronized reset, so they also stay
low until the logic behind them has left reset. The partitions receive the
top's synchronized core reset, registered once more at the partition
boundary.

The ``scan_mode`` bypass of each synchronizer is an instantiated kit AND-OR
cell (``AO22x1_ASAP7_75t_R``). When the bypass was written as logic,
synthesis mapped it to a cell with a consensus term through which the raw
core reset reached 1,407 registers in functional mode, and the crossings
check failed on them.

The minimum lengths are set in the interface specification, section 2. They
follow from the paths each reset must clear, as counted below.

.. table:: Reset minimum lengths

   ==============  ===============================================  ==============  =============
   Reset           Path to clear                                    Cycles needed   Minimum
   ==============  ===============================================  ==============  =============
   ``rst_core_n``  core synchronizer 2, partition boundary 1,       5 ``clk_core``  90 ``clk_core``
                   partition register 1, one reset edge 1
   ``rst_core_n``  synchronizer into ``clk_apb`` 2, withdrawal of   4 ``clk_apb``   8 ``clk_apb``
                   a pending core request 1, margin 1                               (80 ns)
   ``rst_apb_n``   synchronizer 2, one edge on every synchronously  4 ``clk_apb``   4 ``clk_apb``
                   reset flop 1, request flop of the crossing 1                     (40 ns)
   ==============  ===============================================  ==============  =============

The core reset is bound by its ``clk_apb`` path. The specified 8 cycles are
twice the 4 cycles counted, so a withdrawn APB request has also crossed
into ``clk_core`` before the core leaves reset. Both clocks must run during
the reset. A reset of one domain alone has the effects given in the
interface specification, section 2. ``rst_core_n`` is also the reset of the
three AXI interfaces. The pass-through has no reset.

2.3 Modes
---------

Two modes are signed off. In ``func`` the three clocks run at their
functional periods and ``scan_mode`` and ``scan_en`` are 0. In ``shift``
every clock runs at 100 MHz with ``scan_mode`` at 1, each synchronized reset
replaced by its port, and ``scan_en`` timed as an input. Capture at speed is
covered by ``func``.

3 Top-level units
=================

The top's units follow the data flow from node input to write channel. The
table gives each unit and its memories.

.. table:: Top-level units

   ==================  =====================================================  =====================
   Unit                Function                                               Memories
   ==================  =====================================================  =====================
   node input          stream receive, row and column count, flag check
   node store          two node rows, four banks by row and column parity,    4 x ``fakeram_256x64``
                       two descriptor slots per partition
   node warp           vectors scaled by the phase, grid position added
   triangle setup      base and steps of both triangles in both references,
                       boxes, bands and clamp
   tile prefetch       eight engines, window state per partition and
                       reference, line runs, fences
   line request        urgent-first round robin over the eight streams,
                       line addresses, ``fill_ar``
   fill distribution   read data capture, run list per ARID, skid, fill
                       credits, broadcast
   dispatch            slot and fence state, descriptors over the links
   write path          result FIFOs, row issue, write buffers, responses      4 x ``fakeram_256x64``
   APB registers       configuration, start, stop, status and counters
   pass-through        two stations of 288 data bits and valid each way
   ==================  =====================================================  =====================

3.1 Node input and node store
-----------------------------

The node input counts rows and columns itself and stores every node at its
counted position. A beat whose ``node_tlast`` or ``node_tuser`` disagrees with
the count increments ``ERROR_COUNT``. The node store bank is {row parity,
column parity} and the word address is the column divided by 2, so a cell's
four corners are read in one cycle. A row of 481 nodes (7680 pixels) needs
241 words of each bank's 256. Node row j + 2 is accepted only after setup
has read every cell of cell row j, so the node input and setup never meet on
one bank.

The spare words hold the descriptor slots. Partition p has two slots in
bank p, slot 0 at words 248 to 254 and slot 1 at words 241 to 247, each
holding flits 0 to 6 of one descriptor. A bank serves one access a cycle in
this order: node write, slot write, setup read, slot read. Setup never reads
the store in a cycle in which it writes a slot.

3.2 Node warp and triangle setup
--------------------------------

Warp and setup follow the interface specification, sections 9.2 and 9.3.
Setup emits per cell and reference the base 16 N00 and the steps of both
triangles, and the cell's weight of B. It forms the boxes of section 5 from
the four corner pixels, where a multiply by 15 is a shift and a subtract,
and chooses between cell, bands and clamp. Each descriptor goes into the
next free slot of its partition, and its box in each reference goes to that
reference's prefetch engine.

3.3 Tile prefetch
-----------------

Each of the eight engines keeps the state of one partition's window in one
reference, in four slot columns indexed by line column modulo 4. Each slot
column holds a tag (the line column), the resident row range and the
sequence number of its last reader with a pending flag. Boxes wait for the
engine in a two-entry FIFO, which cannot overflow because dispatch holds at
most two descriptors of a partition. The engine takes one box at a time and
the line columns of the box from the highest down, the order in which their
slots are released as cells advance to the right. For each column it does
one of the following.

* When the column holds the tag and the hull of its resident rows and the
  box rows spans at most 32 rows, the rows of the hull that are not resident
  are requested, and the range becomes the hull. This needs no wait,
  because the new rows land in slots that no unreleased descriptor reads.
* Otherwise the column is reloaded with the box rows. The rows whose slots
  the old entry does not hold are requested at once, because no descriptor
  can read them. The engine then waits until the old entry's last reader
  has completed, sets tag and range to the box and requests the rows whose
  slots the old entry held.

The column then records the descriptor's sequence number as its last reader
and sets the pending flag. A returned ``res_last`` clears the flag of every
column whose last reader carries the same 8-bit sequence number. The match
is by equality, so a column that no descriptor touches for a long time never
looks busy after the numbers wrap. Waiting never changes the order of the
requests, which the interface specification, section 10.4, defines and the
reference model writes into each case's ``lines.hex``.

An engine issues requests as runs of consecutive rows in one line column.
A column needs at most three runs. Each run goes at once to the line
request stage and to the run list of its ARID, and the engine waits while
either has no room. The fence of each reference is the engine's 16-bit
count of lines requested, taken after the descriptor's last run
(section 6).

The line request stage holds one run for each of the eight streams and
sends one line a cycle. It picks round robin among the urgent streams, and
among all streams when none is urgent. A stream is urgent while its engine
works on the oldest descriptor of its partition that has not completed,
because that partition waits on exactly these lines. The rule is kept this
narrow because a wider one lets the next descriptors of every partition
share the read port with the waiting lines at a cell-row change. The line
address is the base plus row times stride, formed over two pipeline stages,
and a four-entry queue feeds the request register. ``STOP`` holds the
request register.

3.4 Fill distribution
---------------------

The read data is captured next to the north pins. Fill distribution keeps,
for each of the eight ARIDs, a list of up to four runs (line column bits,
first row, length) and steps through the head run for each beat of that
ARID, which gives the beat's line slot. A run is 1 to 32 lines, so at most
128 reads of one ARID are outstanding. The beat goes out on the fill
broadcast with a valid for its partition, which must hold a fill credit.
The top starts with six credits per partition and can spend a credit in
the cycle in which it returns. Every captured beat is also written into a
free one of two skid entries. In each cycle the oldest waiting beat whose
partition holds a credit goes out, so a beat without credit waits in its
entry while the beats of other partitions pass it, and the beats of one
partition, and so of one ARID, keep their order. ``fill_rready`` is held
low whenever the free entries could not take every beat already under way.
The broadcast runs along the strip's south edge with one register stage at
its middle. Lists drain without waiting for any
descriptor, so a full list delays only its own engine.

3.5 Dispatch
------------

A descriptor is 8 flits of 64 bits, defined in the interface specification,
section 5.2. Flits 0 to 6 are read from the partition's slot in the node
store, with the fences merged into flit 6, and flit 7 is formed from the
fields that dispatch keeps beside each slot (weight, rows and frame
limits). The fences of each slot are written when the engines finish the
descriptor's box. A descriptor leaves when its slot is loaded, both fences are written,
a dispatch credit is held and the write path has room for its block
record. Dispatch spends the credit at flit 0. Descriptors leave in the order
of section 1.3. The partition buffers two descriptors, and there are two
dispatch credits.

3.6 Write path
--------------

Each partition has a result FIFO of 24 pairs at the top. A row of 16 pixels
leaves when its 8 pairs are present, as two 256-bit beats at one address.
The next row is chosen a cycle ahead, round robin over the lanes that hold
a whole row. Rows go directly from the FIFOs to the channel while the write
buffers are empty.

A row is stored in the write buffers only after the channel has stalled for
two cycles, and then only if the buffers already hold rows or its lane holds
20 pairs or more. A ready that toggles every cycle therefore keeps rows on
the direct path. While the buffers hold rows, no row goes direct, so the
buffered rows leave first and rows keep their order. The write buffers are
four ``fakeram_256x64`` side by side, one 256-bit beat a word, so they hold
128 rows. They are single port, and a cycle either stores one beat or reads
one, reading first.

A buffered row keeps its address in bits 31:30 of its sixteen pixel
containers, which are 0 in every output. Beat 0 carries address bits 31:16
and beat 1 carries bits 15:6 in pixels 0 to 4. Those bits are cleared again
on the bus.

The AW and W channels each end in a register slice: the output registers
that drive the ports and a skid entry of the same width (26 address bits;
240 pixel bits and WLAST). The write path hands a beat to a slice while the
slice's skid entry is empty, which it reads from a register. The beat goes
straight into the output registers when they are empty or their beat is
being taken, and into the skid entry otherwise; the output registers take
the skid entry first once their beat is taken. ``wr_awready`` and
``wr_wready`` therefore drive only the output registers' load enables, the
valid flops, the skid entries' valid flops and the stall count. Beats still
leave in consecutive cycles, and a beat takes no extra cycle while the
channel takes every beat; a stall reaches the write path one cycle later,
once the skid entry holds a beat. The W output registers load in every
cycle in which they are empty or taken, also when no beat comes
(``wr_wvalid`` then falls), so that the write path's decisions stay off
their load enables. The AW output register loads beats only.

The write path returns one ``res_credit`` pulse a cycle per partition and
keeps a count of credits owed when it takes four pairs at once. The address
and data valid flops and ``wr_bready`` follow the synchronized core reset.

3.7 APB registers and control
-----------------------------

The register map is defined in the interface specification, section 7.
Configuration registers sit in ``clk_apb``. An access is decoded in the
first cycle of its access phase, when ``apb_psel`` and ``apb_penable`` are
both high and the register logic is out of reset, and ``apb_pready`` rises
a cycle later at the earliest. Configuration registers are written in that
cycle. A write of 1
to ``CTRL.START`` copies the whole configuration into ``clk_core``
registers through one handshake, and the frame runs on that copy.

The core starts the frame three cycles after the copy, and only if the
request is still seen then. An APB reset clears the registers and drops the
request on one ``clk_apb`` edge, so a copy taken near it can be partly
cleared, and the wait is longer than the synchronizer's delay. ``STOP`` is
written when the access is decoded, and a start always waits one cycle
before its request rises, so ``STOP`` reaches the core ahead of the start. ``STOP``
halts new AR and AW requests, and ``IDLE`` reports when no read, write
burst or write response is outstanding. ``apb_pslverr`` is driven only
together with ``apb_pready``.

3.8 Pass-through
----------------

The pass-through carries 288 data bits with a valid from the scaler to the
encoder and a credit back, each through two stations of flops. The stations
are the only flops of the link, sit at one third and two thirds of the
width in the fabric corridor, and have no reset. The pins reach them by
wire and buffers, about 168 um against 520 ps. The link rules are given in
the interface specification, section 6, and in the integration notes.

4 Partition pipeline
====================

The partition issues one pixel pair per cycle. Only the stages before the
bank request registers can stall. A pair takes a result credit before its
first bank read, so nothing after the bank request registers stalls and the
SRAM outputs are never held. The stages are listed below.

.. table:: Partition pipeline

   =========  ==========================================================================
   Stage      Work
   =========  ==========================================================================
   R0         pair counter over the descriptor's rows, triangle select for each pixel
   R1a        step select and affine sums for both pixels in both references, in
              carry-save form
   R1b        carry-propagate adds, positions registered
   A0         clamped texel coordinates, fractions, bank masks and word addresses of
              both 2 x 2 footprints, registered (the footprint registers)
   A1         conflict check, forced-write and credit checks, advance or replay,
              bank request registers
   M0         SRAM read (``fakeram7_128x64``, 218 ps clock to output, estimate)
   M1         texel select from the 8 banks of each reference, registered
   B0         horizontal blend
   B1         vertical blend and rounding
   B2         temporal products
   B3         temporal sum, result register
   =========  ==========================================================================

A bank request reaches the blender input within 4 cycles (A1 to B0).

4.1 Tile caches
---------------

Each reference has a tile cache of 8 banks of 128 words of 64 bits, a
direct-mapped window of 64 texels by 32 rows. Texel (x, y) sits in bank
{y[0] ^ x[3], x[2:1]} at word {x[5:4], y[4:0]}, in the low half of the word
for even x. A 2 x 2 footprint therefore always hits distinct banks, a
conflict between the two pixels needs one bank at two different words, and
one fill beat puts exactly one word into each of the 8 banks.

4.2 Conflict and replay
-----------------------

A1 works on the footprint registers. When both pixels use one bank at the
same word, one read serves both. When they use one bank at different words,
pixel A issues with every request of pixel B that is on a bank A does not use
or at A's word, and B's remaining requests stay in the footprint registers
and issue in the next cycle. The replay decision drives only the bank
request registers and the hold of B's footprint.

The hold of R0 to R1b is the decision registered one cycle late, which
keeps the decision's fanout near 300 flops. In the first cycle of a stall,
R1b has already advanced, and the pair leaving A0 is caught by a one-pair
skid entry. When A1 advances again, the footprint registers load from the
skid first. While the registered hold is set, R1b keeps its pair and is not
consumed.
This is the only bypass around A0, and one entry is enough, because the
registered hold is set in every cycle in which the skid is occupied.

4.3 Fill queue and bank arbitration
-----------------------------------

Each partition holds a fill queue of six beats, matching its six fill
credits. A beat loads into the lowest free entry, and an age matrix records
which entries are older. The bank request registers drive the SRAMs in M0,
and in every cycle a fill word is written only into a bank that has no read
in that cycle. For each bank and reference, the oldest entry with a word
pending for that bank writes first. So the beats of one reference complete
in arrival order, which the fence rule of section 6 depends on.

A forced write happens only when all six entries wait. A1 then issues no
read in that cycle and holds its pair, whatever the pair reads, so the
decision does not wait for the footprint compare. Every bank is free for
the queue, the oldest entry writes all its remaining words and leaves the
queue, and A1 issues the pair in the next cycle. A beat counts as written
when its last word is granted, and ``fill_credit`` pulses in the next cycle.
The finished beats are registered once more before they are added to the
written counts, because the age pick and the bank grants leave no room for
the adds. This adds one cycle before a descriptor can start.

4.4 Descriptors and result credits
----------------------------------

The partition buffers two descriptors and returns a dispatch credit when one
leaves the buffer to start. A descriptor starts when, for both references,
the written count minus its fence, as a 16-bit signed number, is zero or
more. The check is registered, one cycle behind the counts. The partition
holds 24 result credits after reset and reserves one at A1 for each pair
before its first bank read. A pair that finds no credit waits at A1, and its
replay needs none.

5 Tile windows, bands and clamping
==================================

Each partition caches, for each reference, a window of 64 texels by 32 rows
in four line columns of 16 texels. The rules below are those of the
interface specification, section 10, and this section derives their limits.

5.1 Fit limits and lead
-----------------------

A box fits when it spans at most 3 line columns and at most 24 rows. The box
is taken over the positions of the cell's four corner pixels, so a
translated cell's box is 17 x 17 texels and always spans two line columns
before the frame clamp. The box over the four warped nodes, used before, is
one texel wider at the far ends, and a translated cell then often spanned
three columns. With two columns a cell, the next cell needs one new column
and the cell after it another, so the fourth slot column gives the prefetch
two cells of lead. The 8 rows beyond 24 give the same room for vertical
drift between neighboring cells. This lead hides the memory latency
(section 9). A column reload waits only for descriptors that have already
been dispatched, and a descriptor never waits for a slot that it reads
itself, because its box touches each slot column once.

5.2 Bands
---------

A cell whose box does not fit in one reference is sent as 16 one-row bands
if every band's box fits in both references. A band's box is formed from the
positions of pixels u = 0, max(v - 1, 0), v and 15 of row v, because the row
is affine along u within each triangle and its extreme positions are the
ends of the lower segment (u below v) and of the upper segment (u from v to
15). Each band has its own lines, fences and descriptor. With the corner
pixel box, a cell pushed past three columns by one node usually fails a
one-row band too and is clamped, so ``BAND_COUNT`` counts fewer cells than it
did with the node box.

5.3 Corner spread clamp
-----------------------

When a band still does not fit, the corner spread is clamped in each
reference whose cell box does not fit. N10, N01 and N11 are each limited to
N00 plus an offset of -960 to 960 in x and -704 to 704 in y, in 1/64 pixel.
The corner pixels lie at 16 N00 and N00 + 15 N in 1/1024 pixel, that is at
15/16 of each offset from 16 N00. In x the positions therefore spread over
at most 15/16 x 30 = 28.125 pixels, the floors differ by at most 29, and the
box is at most 31 texels wide. 31 texels touch at most 3 line columns for
any alignment ((x_lo + 30) / 16 - x_lo / 16 is at most 2). In y the spread is
at most 15/16 x 22 = 20.625 pixels, so the box is at most 23 rows tall, and
a limit of 12 pixels would give 25. Pixel positions are affine combinations
of the corner pixels within each triangle, so they stay inside the box, and
clamping the box to the frame only shrinks it. A clamped cell therefore
always fits and goes out as one descriptor, which the reference model
checks over a sweep of clamped cells. ``CLAMP_COUNT`` counts such cells.

6 Fences and slot release
=========================

6.1 Fence rule
--------------

Beats of one ARID return in order, fill distribution and the fill link keep
that order, and the fill queue completes the beats of one reference in
arrival order (section 4.3). The partition's written count of a reference
therefore equals k exactly when the first k lines requested for it are in
the banks, and a descriptor whose fence is the top's count after its own
lines starts only when all of them are written. One count over both
references is not enough, because lines of A can return ahead of the lines
of B that an earlier descriptor needs.

A line is requested into a slot only after every reader of the slot's
previous line has released it, and those readers started only after that
line was written. So at most one line per slot is requested and not yet
written, which is 128 lines per partition and reference, the same bound
that the run lists set. The difference of the 16-bit counts stays far below
2^15, and the signed comparison is exact across wrap.

6.2 Slot release
----------------

The top refills a slot only after every descriptor that reads it has
returned ``res_last``, and the release is judged per line slot. Rows of a
reloaded column whose slots the old entry did not hold are free at once,
and only the held rows wait for the old entry's last reader. Descriptors of
one partition start and return in order, so the last reader's ``res_last``
releases all earlier readers too. The release reaches the prefetch about 8
cycles after the last pair's bank reads issue, and the fourth column and the
8 spare rows hide that delay within a cell row.

At a cell-row change the lead is lost. A partition takes 16 cells of a row
at 1024 pixels, and its last cell puts line column c + 16 on the slot of
column c, which the first cell of the next row needs. That cell waits for
the release, and each partition drains at every cell-row change, about 130
cycles each in the workload run (389 to 464 cycles a partition over the
frame's three changes).

The release is not the whole of the drain. The first cell of a row needs two
new line columns in each reference, about 34 lines against 17 for any
other cell, and all four partitions start their rows together (section
1.3), on a read port busy 84 % of the run. A trial that moved each line to
slot column (c + r (N + 1)) mod 4 in cell row r, for N cells a partition
row, so that the first cell of a row waits only for the row's second last
cell, measured the same drain: the first cell's lines then waited for the
read port instead of the release. Requesting the free rows of every column
of a box before any held row, and eight runs per ARID in place of four,
did not shorten it either. None of these is built, and the figures are in the
run record of the sustained workload.

7 Credits and buffers
=====================

Each link has the credit count given below. The counts and depths are
derived in the paragraphs that follow.

.. table:: Link credits

   ==========  =======  =====================  ==========================================
   Link        Credits  Storage                Returned
   ==========  =======  =====================  ==========================================
   fill        6        6-beat queue           when the beat's last word is written
   dispatch    2        2 descriptors, and 2   when a descriptor starts
                        slots at the top
   result      24       24-pair FIFO           when the top takes the pair out
   ==========  =======  =====================  ==========================================

**Fill.** A fill credit returns about 7 cycles after it is spent (broadcast
middle and output registers, partition input register, queue entry, word
write, credit flop and the top's input register), and the top spends it in
the cycle in which it returns, so c credits cap a partition near c / 7
beats a cycle. When one request of an ARID draws a long latency, the later
requests of that ARID fall due behind it and return back to back, so a
partition must take runs near the read port's rate of one beat a cycle. On
the workload run (section 9), four, five, six and eight credits gave 1.318,
1.505, 1.598 and 1.620 pixels per cycle per partition. Six credits cap a
partition near 0.86 beats a cycle and keep 6 % above the target. Each queue
entry costs about 530 flops.

**Dispatch.** When a descriptor starts, its credit reaches the top in 2
cycles and the next descriptor's 8 flits arrive in about 10 more, so about
12 cycles, against at least 128 cycles for a cell. One waiting descriptor is
therefore enough for cells, and the second entry lets the top send a
descriptor while the previous one still waits at its fences. A one-row band
of 8 pairs takes as long as its 8 flits, so the two entries also keep bands
at their full rate when the fences are met. The two slots at the top let
setup and the prefetch engines run a descriptor ahead of dispatch.

**Result.** A credit reserved at A1 returns about 21 cycles later. The loop
holds the six stages from M0 to the result register, the link and capture
registers, seven cycles until the row's eighth pair is in the FIFO, the row
choice and move, one credit pulse a cycle in pair order, and the credit
registers on both sides. At one pair a cycle the loop needs about 21
credits. With 16, a partition was capped near 16 / 21 = 0.76 pairs, or 1.52
pixels, a cycle, and stalled about 1,400 cycles in the workload run. 24
credits leave the issue rate of one pair a cycle as the only limit.

**Result FIFO depth.** The FIFO holds every pair that owns a credit, so 24
pairs (three rows) never overflow. The four FIFOs are about 6,100 flops.

8 Memories
==========

The design holds 72 SRAMs from the kit's fakeram set, each behind a wrapper
module. Their Liberty views are typical only, so every timing figure through
them is an estimate, and sign-off derates them by 10 %. The table gives each
use.

.. table:: SRAMs

   ==================  =====================  =====  ===============  ================
   Use                 Macro                  Count  Size (um)        Power (estimate)
   ==================  =====================  =====  ===============  ================
   tile caches         ``fakeram7_128x64``    64     16.72 x 21.60    4 mW each
   node store, slots   ``fakeram_256x64``     4      16.72 x 42.00    6 mW each
   write buffers       ``fakeram_256x64``     4      16.72 x 42.00    6 mW each
   ==================  =====================  =====  ===============  ================

Each partition holds 16 tile-cache banks, 8 for each reference. The pins of
both macros sit on the left edge in M4, which blocks M1 to M4 over the macro.
Macros are placed in N or FN only, pins facing the logic they serve. The kit
ships no simulation model for ``fakeram7_128x64``, so the project provides
``sim/fakeram7_128x64.sv``.

9 Throughput and bandwidth budgets
==================================

The peak is 2 pixels per cycle per partition, 8 for the design. The target
is 1.5 per partition, 6 for the design, on the sustained workload, against
0.9 needed for 8K at 120 frames.

The workload run prints ``FIGURE partition_pixels_per_cycle N``, the output
pixels per partition per cycle from the first read request to the last
write response, which the top's limits hold to at least 1.5. Its case is
``tests/cases/workload``, a frame of 1024 x 64 pixels, 256 cells, at
``PHASE`` 96. The testbench models the read memory with 80 ``clk_core``
cycles of latency plus up to 16 of jitter for each request, in order within
an ARID, and one read beat a cycle. Among the due beats of different ARIDs
the memory returns the one that fell due first. The run
``workload_random`` picks among them at random and prints its figure as
``partition_pixels_per_cycle_random``.

9.1 Measured throughput
-----------------------

The table gives the figures of the RTL as it stands, from ``make
tb-verilator`` and ``make throughput``. The ten further meshes have the
workload's size and come from ``model/gen_cases.py --sized``.

.. table:: Sustained figures, pixels per cycle per partition

   ============================================  ============  ============
   Run                                           Memory order  Figure
   ============================================  ============  ============
   workload                                      due first     1.598
   workload_random                               random        1.612
   six workload meshes (seeds 21 to 26)          due first     1.572 to 1.608
   two pan meshes (seeds 31 and 32)              due first     1.710, 1.719
   two meshes with the largest vectors (41, 42)  due first     1.313, 1.305
   ============================================  ============  ============

The fill read port is the limit. A cell needs about 35.6 lines against a
budget of 32 at 2 pixels per cycle, and the port is busy 89 % of the
workload run. Each partition also drains at every cell-row change (section
6.2). The meshes with the largest vectors, at six nodes and 20 clamped
cells, lose most of their cycles within the rows, around the clamped cells.

The features below set the figure. Each was measured on the workload run
with the random order when it was added, from 0.830 for the first complete
RTL, and the last with both orders.

.. table:: Workload figure after each feature

   ========================================================  ======  ==========
   Feature                                                   Random  Due first
   ========================================================  ======  ==========
   four fill credits, spent in the cycle they return         1.242   n/a
   eight prefetch engines, two dispatch slots per partition  1.288   n/a
   24 result credits and 24-pair result FIFOs                1.349   n/a
   box over the corner pixels                                1.467   n/a
   columns from the highest, free rows first, urgency rule   1.516   1.297
   six fill credits, skid passed by other partitions         1.612   1.598
   ========================================================  ======  ==========

9.2 Budgets
-----------

The table gives each shared resource at the target of 6 pixels per cycle.

.. table:: Budgets at 6 pixels per cycle

   =======================  ======================  ==========================  ==================================
   Resource                 Capacity                Demand                      Note
   =======================  ======================  ==========================  ==================================
   tile cache, per ref.     8 accesses a cycle      about 4 reads and 1 write   adjacent pixels share words
   fill writes, per part.   0.86 beats a cycle      0.21 beats a cycle          six credits, section 7
   fill read port           1 line a cycle          0.83 lines a cycle          35.6 lines per cell
   result loop, per part.   1 pair a cycle          0.75 pairs a cycle          24 credits over 21 cycles
   write channel            8 pixels a cycle        6 pixels a cycle            rows of 2 beats
   write buffers            256 bits a cycle        384 bits if all passed      used only under back-pressure
   =======================  ======================  ==========================  ==================================

The fill read port binds. The prefetch must keep enough reads outstanding
to cover the memory latency, and the window's spare column gives about two
cells of lead within a cell row. The fill writes bind only in runs of one
ARID, which six credits take near the port's rate. The write buffers cannot
pass every pixel, because four single-port 64-bit macros give 256 bits a
cycle in total, so they hold rows only while the write channel
back-pressures.

10 Floorplan
============

The outline is a rectangle about twice as wide as it is tall. RTL freeze is
declared on the RTL as last changed in commit 2876f74, and the outline is
fixed with it from the measured partition at 54 % utilization (section
10.1) and the 2:1 rule (section 10.2): die 547.56 x 291.33 um, core 543.24
x 287.01 um, and partitions of 129.60 x 176.58 um with a core of 127.44 x
174.42 um. A later RTL change needs a reason from a report, a review or a
failing test, and names it. The figures below are the frozen floorplan.

.. table:: Floorplan regions

   ==================  ==========================  =============================================
   Region              Place                       Contents
   ==================  ==========================  =============================================
   north strip         full width, about 90 um     top logic, node store, write buffers, fill
                                                   broadcast and link wiring
   partition row       four of 129.60 x 176.58 um  ``u_part0`` to ``u_part3``, pins on their
                                                   north edges
   fabric corridor     full width, 16.2 um         pass-through stations at one and two thirds
   ==================  ==========================  =============================================

10.1 Partition
--------------

The partition's width holds its four bank columns of 16.72 um (66.9 um) and
two channels of 14 um, each between a facing pair (FN beside N) that holds
that reference's texel select. Reference A takes the west pair of columns
and B the east pair, with the banks at the south and the raster, address,
conflict and blend stages in the north part near the pins. The die is
129.60 x 176.58 um with a core of 127.44 x 174.42 um.

The first die (118.80 x 176.04 um) was sized for 54 % from the planned
28,000 cells. The throughput changes grew the partition to 32,262 cells,
which filled that core to 57.4 % at placement and 59.7 % after routing, so
the die was widened. The extra width goes to the logic between the two
reference caches and keeps the top near 2:1.

.. table:: Partition utilization, measured (run mci_part_route)

   =========================================  ==============
   Item                                       Area (um2)
   =========================================  ==============
   cells, banks and taps after routing        about 12,000
   core 127.44 x 174.42 um                    22,228
   utilization after placement                52.4 %
   utilization after routing                  54 %
   =========================================  ==============

10.2 Top
--------

The four partitions and three channels of 8 um take 4 x 129.60 + 3 x 8 =
542.4 um of the 543.24 um core width, which sets the die at 547.56 um. The
channels stay within the limit of 12 um. In height, the corridor (16.2 um),
a 4 um gap, the partitions (176.58 um) and the strip (about 90 um) give a
die of 291.33 um, 1.88 times as wide as it is tall. A strip of 60 um did not
route: the SRAMs and the ECO's M6 band leave too few horizontal tracks
there, and global routing overflowed on 88,236 gcell edges (run
mci_top_route).

The strip carries all horizontal top-level wiring on M2, M4 and M6, because
M7 is vertical and the partitions own M1 to M6 over their area. The node
store sits at the west end near the node pins, and the write path at the
east end of the west third, next to the write channel pins and toward the
middle, for the ECO of section 12. The fill capture registers sit at the
fill pins. The pass-through keeps its 290 wires and its clock in its own
corridor, out of the strip.

11 Power, layers and scan
=========================

11.1 Layers
-----------

Partitions route on M1 to M6 and bring their supply out as M6 stripes. The
top routes signals on M1 to M7 and carries its mesh on M8 (horizontal) and
M9 (vertical), joined to the partitions' M6 stripes through M7 and to its
own lower grid.

11.2 IR drop, bump pitch and straps
-----------------------------------

Static IR drop is limited to 3 % per rail. It is shared at 0.5 % inside a
partition and 2.5 % for the top, because the drops of the two levels add.
The top's share at 0.7 V is 17.5 mV, the partition's 3.5 mV.

The first estimate assumed 0.4 W. Sign-off's power at the typical corner
with the workload's activity is 132 mW a partition and about 114 mW for the
top's own cells and SRAMs, 0.64 W in all (runs signoff_closure and
mci_part_signoff), and a partition draws 5.8 W/mm2 over its 22,885 um2,
J = 8.3 uA/um2 at 0.7 V.

The bumps are modelled as 16 um pads on a 20 um checkerboard centred on the
die, VDD and VSS alternating, so each rail has a pad every 40 um along rows
and columns. A pad joins the M9 straps of its own rail that lie wholly
under it. The die is covered to its edges: the first model's columns
stopped 68 um short of the east edge.

A strap of width w at pitch s in its rail, uniformly loaded over length L
between feeds, drops J s (R_sq / w) L^2 / 8, with R_sq = 0.40 ohm/sq on M7
to M9 as sign-off reads them.

.. table:: Mesh estimate at the partitions' current density

   =====  ==========  ==========  =======================  =========
   Layer  Width (um)  Pitch (um)  Length between feeds     Drop (mV)
   =====  ==========  ==========  =======================  =========
   M8     1.6         8           8 um (M9 straps)         0.1
   M9     1.6         8           40 um (pads)             3.3
   M7     0.544       5.4         8 um (M8 straps)         0.3
   =====  ==========  ==========  =======================  =========

M8 and M9 carry power alone, so each rail takes a fifth of both. The first
mesh, 1.6 um straps at 20 um on M8 and 40 um on M9, gave 8.3 and 16.6 mV by
the same formula at this density, and the measured drop at the die's
corners, away from the pads, reached 37 mV. Straps wider than 2.0 um break
the deck's width rule.

M7 feeds each partition's M6 straps where it crosses them. The partition's
own analysis is fed at those crossings: its sources are the centres of its
M6 straps cut to the 5.4 um M7 pitch, and its abstract's supply pins are cut
the same way. The top's analysis takes a partition as one cell and draws
its current at the centres of the abstract's pin shapes; with whole straps
as pins, all of a partition's 189 mA came from one column at its middle,
and the top read 8.0 % there. At a 10.8 um M7 pitch the partition alone
dropped 0.60 %, over its share, so M7 has a rail every 5.4 um.

11.3 Scan
---------

Every functional flop is a scan flop. Each partition has four chains, and
the top has four of its own (two in ``clk_core``, one in ``clk_apb`` and one
in ``clk_fab``). Port ``scan_in[4p+j]`` and ``scan_out[4p+j]`` serve chain j
of partition p, and ports 16 to 19 the top's chains. Chains follow placement
and keep to one clock. Reset synchronizers are left off the chains, and
``scan_mode`` replaces each synchronized reset with its port. Clock gates
are the kit's ICG cell behind ``mci_clock_gate``, with the test enable on
``scan_en``. The kit's flow configuration marks SDF and ICG cells as
don't-use, and the flow lifts that. The replay decision is a data enable,
never a clock gate enable, because a gate's enable has less time than the
flop's data input.

11.4 Clock trees
----------------

Register clock pins are held to the kit's 60 ps clock-pin limit at the slow
corner. Both trees are built to 55 ps. At the top, the drivers of register
clock pins over 45 ps on the placed estimate, and over 54 ps on the global
routes, are made one size larger before timing repair, since gated
branches in the crowded write lanes otherwise reached 63 ps after routing.
The router keeps only the tree's trunk to the clock layers, and a leaf net
in the write lanes can run around its lane on M3 and M4, where a larger
driver does not help: on the top's extraction after detailed routing, a
leaf buffer that drives a register clock pin over 56 ps is split in two
at the same depth, the copy taking the half of its registers that holds
the worst pin. The routed top reads 57.14 ps at SS in the base and 56.70
ps in the ECO revision, and the partition 55.26 ps (run release_1_3).
SRAM clock pins come off the clock before the tree and
are fed after it, each by a buffer of its own from the register tree two
levels above the nearest leaf. The partitions' clock pins stay on the top's
tree, which balances them against the insertion delay of their timing
views. Each partition's ``scan_en`` pin has two small buffers in series at
the top, for hold at the fast corner across the boundary.

12 ECO provisions
=================

The ECO moves the write channel pins to the upper half of the east edge and
raises the fill read data input delay and the write channel output delay to
52 %. The clock tree and all flops stay as they are, and at most 6 % of the
top's own instances may be added or moved. The base layout prepares for it
as follows.

* The fill data is captured next to its pins, so 52 % costs nothing inside.
* The ECO's pins stay on the east edge within the strip's height, so the
  rerouted write channel stays in the strip.
* A band of about 370 M6 tracks (some 28 um with straps) along the strip's
  north edge, from the write path to the east edge, is kept free, because
  only M6 gives the 400 to 480 um paths their time at 52 %.
* Spare buffers along that band, about two per write channel output and per
  ready input, let the ECO reroute without adding cells.
* The write channel output flops are placed between both pin positions on
  an early branch of the clock tree.

At 48 % the output budget is 888 x 0.48 - 27 = 400 ps from the clock edge
at the port to the pin, and a clock insertion delay of 150 ps would leave
250 ps. Port budgets are therefore taken against the mean clock arrival at
the port registers, the insertion delay of the write channel flops is
budgeted explicitly, and the 52 % paths to the ECO pins are checked on the
base database before the tree is frozen.

The M6 band, the spare buffers and the write channel output registers'
clock are in the top's layout scripts. The output registers keep their
enable multiplexers and hang on the register tree, so that no clock gate
delays them, and the tree's repair step holds their mean clock arrival to
no later than the mean of the clk_core registers, without raising any
leaf so far that its earliest register stands more than 30 ps before that
mean, since sign-off holds the registers on port paths within 44.4 ps (5 %
of the period) of it. In the base their mean comes 0.15 ps before the
clock's mean on the placed tree, and sign-off reads the port registers
within 26.65 ps of it at SS. The capture registers are left to placement next
to the fill pins, and their clock arrival has no budget. Placing the
output registers between both pin positions was tried with two fences and
broke the base's global route, so it is not built.

The ECO revision is built by scripted stages from the base's routed
database, with the pin order files of both revisions, and goes through
sign-off as its own configuration. It keeps the clock network and the partitions. Two
changes to the base prepare for it. The AW and W channels end in register
slices (section 3.6), so that the ready inputs reach only the output
registers' load enables from the east edge. And the base is synthesized and
laid out against the ECO's constraints, 52 % on the fill read data inputs
and the write outputs, while its own sign-off keeps 40 %. On the base so
built, the ECO adds or moves 0.79 % of the top's own instances. Its
spares and the repeaters that it adds are super-low-threshold cells, and
a stage after its route, timed with the fast corner alone, puts a delay
buffer before each fill read data capture register under 6 ps of hold at
FF. The sign-off command with its release bars passes on it, with 24.8 ps
of setup at SS and 3.0 ps of hold at SS (run record of release 1.3), and
the fill read data and the write outputs meet their 52 %.

13 Protocol models
==================

The link between the top and one partition, and the partition's read
pipeline, were checked with Murphi models before their RTL (``make model``,
with Rumur 2025.02.02, the verifier's C built with ``-O2 -mcx16`` and run on
4 threads). The models keep a fill queue of two beats and two result
credits. That is their cut-down size, the smallest at which requests
collide, and not the design's six beats and 24 credits. The six-beat
queue orders its writes by the same rule (each bank takes the oldest
pending word of its reference). The results are given below.

.. table:: Model runs

   ================  ===========  =================  ===========  =====================
   Model             States       Rules fired        Time         Result
   ================  ===========  =================  ===========  =====================
   ``link.m``        20,346,134   74,533,485         152 s        no error
   ``pipeline.m``    161,467      1,017,895          13 s         no error
   ================  ===========  =================  ===========  =====================

13.1 Link model
---------------

``model/murphi/link.m`` holds the prefetch with its slot columns, the slot
lists, the memory (each ARID in order, ARIDs in any order), fill
distribution, dispatch, the partition's fill queue, written counts,
descriptor buffer and start rule, and the result FIFO with release. A
message that arrives where its receiver has no room is an error. It checks
the following.

* Ownership: no fill writes a slot that a started descriptor reads.
* Data: a descriptor reads only lines written for it since its slot column
  was refilled.
* Order: descriptors are released in dispatch order.
* Credits: each credit count is conserved and never exceeds its start.
* Progress: from every state the release count can still change (two
  liveness properties), and no state is stuck.

It leaves out the following, to finish in under five minutes.

* The sizes are 2 slot columns of 2 rows per reference (not 4 of 32) over a
  frame of 3 line columns and 3 rows, with boxes of one line per reference.
  Reference B reads the line column after that of A, so the two references
  hit and refill at different times.
* Fill distribution keeps a list of 3 line slots per ARID in place of four
  runs of lines. Two fill credits and a two-beat queue stand for six, and
  each descriptor returns 2 pairs against 2 result credits, not 24.
* A descriptor is one message, not 8 flits. Links deliver in the cycle they
  send, and credits return at once.
* The prefetch waits for the column's readers before it requests any row of
  a reload, and issues all new lines of one column in one step once the
  list has room for them. The free rows first, the column order and the
  urgency rule of section 3.3 are not in the model, and neither are the
  two descriptor slots at the top.
* Written counts and fences are kept relative to each other, so the 16-bit
  wrap is not modelled. Section 6.1 shows why it is exact.
* Only one partition is modelled, and the skid entries of fill distribution
  are not.

13.2 Pipeline model
-------------------

``model/murphi/pipeline.m`` runs one cycle per rule from A0 to M1, with the
skid entry, the footprint registers, the conflict and replay decision, the
bank request registers, M0 and M1, the fill queue of two beats with its bank
arbitration and forced write, and the result credits. It checks that every
texel request of a pair is read exactly once, that pairs reach M1 in order,
that a forced write never meets a read, that the beats of the queue complete
oldest first, that the queue and the skid never overflow, that credits never
go below zero, and that pairs and beats keep completing.

It leaves out R0 to R1b (a stream of pair numbers), B0 to B3 (a credit
returns any time after M1), the second reference (its requests share the
decision), and all banks but 2. A footprint is any combination of bank uses
of both pixels, which covers every real footprint. The model's queue is
full at two beats, where the design forces a write only when all six
entries wait.

13.3 Decisions and fault runs
-----------------------------

Writing the models fixed these points of the design.

* The beats of one reference complete in arrival order, by giving each bank
  to the oldest beat with a word for it. Without this the written count
  steps for a younger beat and releases a fence early. The six-beat queue
  keeps this rule with its age matrix.
* A column's last reader is matched by equality at release, with a pending
  flag, not compared by order.
* The stop for a full queue does not depend on the pair, and the forced
  write lasts one cycle, after which the queue is no longer full, so a
  forced write is never followed by a second stall.
* Fills never wait for descriptor progress, so a full list cannot
  deadlock. The first version of the link model made the prefetch reserve
  room for a whole box and deadlocked on a box taller than the list. The
  design pushes one run at a time, and a column needs at most three of the
  four runs that a list holds.

Each check was seen to fail on a model with one fault set (``make
model-faults``). Every fault run below ended in the error named.

.. table:: Fault runs

   ==========  ========================================  =================================
   Run         Fault                                     Error found
   ==========  ========================================  =================================
   link 1      one fence count for both references       data
   link 2      either queued beat may complete first     ownership
   link 3      refill without waiting for readers        ownership
   link 4      extension to one row past the window      ownership
   link 5      a box taller than the window              data
   link 6      a fill beat sent without a credit         fill queue full on arrival
   pipeline 1  the younger beat writes first             beat completion order
   pipeline 2  forced write without holding the pair     forced write meets a read
   pipeline 3  issue without a result credit             negative result credit
   pipeline 4  no skid entry at A0                       pair order at M1
   pipeline 5  replay drops the rest of pixel B          texel not read exactly once
   ==========  ========================================  =================================
