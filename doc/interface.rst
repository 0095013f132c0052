.. ---------------------------------------------------------------------------
.. interface.rst  Anser-MCI ports, registers and link formats
.. ---------------------------------------------------------------------------

=====================================
Anser-MCI interface specification
=====================================

1 Overview
==========

Anser-MCI builds an output frame at phase t between a previous reference
frame A and a next reference frame B, from a mesh of motion vectors. This
document gives everything that is seen at the ports of the top level
``mci_top`` and of the partition ``mci_part``: signals, transfer formats,
registers, resets and the outcome wherever two requests can meet on one
address or resource. The arithmetic that defines every output pixel is given
in section 9, and the reference model in ``model/`` follows it bit for bit.

All buses are little endian. Bit 0 is the least significant bit, and the
pixel or texel at the lower address sits in the lower bits of a beat.

2 Clocks and resets
===================

The three clocks are mutually asynchronous.

.. table:: Clocks

   =============  ==========  ============================================
   Port           Frequency   Contents
   =============  ==========  ============================================
   ``clk_core``   1.125 GHz   everything except APB registers and the
                              pass-through
   ``clk_fab``    1.0 GHz     the two pass-through stations only
   ``clk_apb``    100 MHz     APB slave and configuration registers
   =============  ==========  ============================================

Each reset port is asserted asynchronously and released through a
two-stage synchronizer in its own domain.

.. table:: Resets

   ==============  ==================================  ======================
   Port            Clears                              Minimum length
   ==============  ==================================  ======================
   ``rst_core_n``  every ``clk_core`` register, the    8 ``clk_apb`` cycles
                   partitions, the core's copy of the  (80 ns), with
                   configuration, status and counters  ``clk_apb`` and
                                                       ``clk_core`` running
   ``rst_apb_n``   APB registers (configuration,       4 ``clk_apb`` cycles
                   ``STOP``) and the APB side of the   (40 ns), with
                   core crossing                       ``clk_apb`` running
   ==============  ==================================  ======================

The minimum of ``rst_core_n`` covers its synchronizer in ``clk_apb`` (two
cycles), the withdrawal of a pending core request by the APB side (one
cycle) and one cycle of margin, so that no request from before the reset is
seen by the core after its release. At ``clk_core`` the same length is 90
cycles, far more than the partition reset path (synchronizer, boundary
register) needs.

A reset of one domain alone has these effects.

* ``rst_core_n`` alone: the frame in progress is abandoned. Outstanding
  AXI transactions are forgotten, so the three AXI interfaces must be reset
  with it (section 4.4), or software must first stop and wait for idle
  (section 7.3). The APB configuration registers keep their values.
  Core-side APB accesses during the reset complete with ``apb_pslverr``
  (section 7). The pass-through is not affected.
* ``rst_apb_n`` alone: the APB registers return to their reset values and
  ``STOP`` clears. A frame that is running continues unchanged with the
  configuration that the core copied at ``START``; an APB access that was in
  progress is abandoned, which the APB master sees as its own reset.
* The pass-through has no reset (section 6).

The flops that drive handshake outputs (``node_tready``, ``fill_rready``,
``wr_bready``, ``apb_pready``, ``fill_arvalid``, ``wr_awvalid`` and
``wr_wvalid``) clear as soon as their reset asserts, and stay 0 until the
synchronized reset of their domain releases, two cycles after the port. No
port therefore accepts or offers a transfer while the logic behind it is in
reset, including in the cycle in which the reset asserts. An APB access
that is under way when ``rst_apb_n`` releases waits, and is decoded and
completed once the APB logic has left reset.

3 Modes
=======

In functional mode ``scan_mode`` and ``scan_en`` are 0. In scan shift mode
every clock runs at 100 MHz, ``scan_mode`` is 1, each synchronized reset is
replaced by its port, and ``scan_en`` selects the shift path of every chain.

4 Top-level ports
=================

4.1 Clocks, resets and scan
---------------------------

.. table:: Clock, reset and scan ports

   =====================  =====  =====  ==========================================
   Port                   Dir    Width  Function
   =====================  =====  =====  ==========================================
   ``clk_core``           in     1      core clock
   ``clk_fab``            in     1      fabric pass-through clock
   ``clk_apb``            in     1      APB clock
   ``rst_core_n``         in     1      core reset, active low
   ``rst_apb_n``          in     1      APB reset, active low
   ``scan_en``            in     1      shift enable
   ``scan_mode``          in     1      test mode, resets bypassed
   ``scan_in``            in     20     chain inputs
   ``scan_out``           out    20     chain outputs
   =====================  =====  =====  ==========================================

Chain ``4p+j`` (``p`` = 0 to 3, ``j`` = 0 to 3) is chain ``j`` of partition
``u_part<p>``. Chains 16 and 17 are the top's own ``clk_core`` registers,
chain 18 its ``clk_apb`` registers and chain 19 its ``clk_fab`` registers.

4.2 Node input (AXI4-Stream, ``clk_core``)
------------------------------------------

.. table:: Node input ports

   ================  =====  =====  ==============================================
   Port              Dir    Width  Function
   ================  =====  =====  ==============================================
   ``node_tvalid``   in     1      beat valid
   ``node_tready``   out    1      beat accepted when both are 1
   ``node_tdata``    in     64     one mesh node (table below)
   ``node_tlast``    in     1      last node of a node row
   ``node_tuser``    in     1      first node of a frame
   ================  =====  =====  ==============================================

A frame of width W and height H pixels has a mesh of CW = W/16 by CH = H/16
cells and (CW + 1) x (CH + 1) nodes. Nodes arrive in raster order, row 0
first, one node a beat. The node input counts rows and columns itself.
``node_tlast`` and ``node_tuser`` are checked against that count, and every
beat whose flags disagree increments ``ERROR_COUNT``; the node is still
stored at the counted position. Beats are accepted only while a frame runs
(``STATUS.BUSY``) and still needs nodes, and the node store has room for the
row (section 8.1).

.. table:: Node word

   ========  ==========  ==============================================
   Bits      Field       Meaning
   ========  ==========  ==============================================
   13:0      ``vb_x``    backward vector x, into A, quarter pixels, signed
   27:14     ``vb_y``    backward vector y, quarter pixels, signed
   41:28     ``vf_x``    forward vector x, into B, quarter pixels, signed
   55:42     ``vf_y``    forward vector y, quarter pixels, signed
   63:56     ``conf``    confidence, 0 to 255
   ========  ==========  ==============================================

4.3 Fill read (AXI4 read master, ``clk_core``)
----------------------------------------------

.. table:: Fill read ports

   ==================  =====  =====  ==============================================
   Port                Dir    Width  Function
   ==================  =====  =====  ==============================================
   ``fill_arvalid``    out    1      read request valid
   ``fill_arready``    in     1      request taken when both are 1
   ``fill_araddr``     out    32     byte address of one line, 64-byte aligned
   ``fill_arid``       out    3      {partition, reference}, reference A = 0
   ``fill_rvalid``     in     1      read data valid
   ``fill_rready``     out    1      read data taken when both are 1
   ``fill_rdata``      in     512    16 texels of one row
   ``fill_rid``        in     3      ID of the request
   ``fill_rresp``      in     2      response, anything but OKAY is counted
   ==================  =====  =====  ==============================================

Every request is one beat of 64 bytes. ARLEN, ARSIZE, ARBURST and RLAST are
left at their AXI defaults (0, the full 64 bytes, INCR and 1), so they are
not ports. Beats of one ID return in order and beats of different IDs in any
order. At most 128 reads of one ID are outstanding, and the order of the
requests within one ID is given in section 10.4. A response other than OKAY
increments ``ERROR_COUNT`` and the beat is still written. ``fill_arready``
drives the load enable of the request register directly, so requests can
issue in consecutive cycles.

4.4 Write channel (AXI4 write master, ``clk_core``)
---------------------------------------------------

.. table:: Write channel ports

   ================  =====  =====  ==============================================
   Port              Dir    Width  Function
   ================  =====  =====  ==============================================
   ``wr_awvalid``    out    1      address valid
   ``wr_awready``    in     1      address taken when both are 1
   ``wr_awaddr``     out    32     byte address of one output row of a block
   ``wr_awlen``      out    8      always 1 (two beats)
   ``wr_wvalid``     out    1      data valid
   ``wr_wready``     in     1      data taken when both are 1
   ``wr_wdata``      out    256    8 output pixels
   ``wr_wlast``      out    1      second beat of a row
   ``wr_bvalid``     in     1      response valid
   ``wr_bready``     out    1      always 1 out of reset
   ``wr_bresp``      in     2      response, anything but OKAY is counted
   ================  =====  =====  ==============================================

Each write is one row of 16 pixels of a 16 x 16 block, 64 bytes at
``OUT_BASE + y * OUT_STRIDE + 4 * x``, where (x, y) is the row's first
pixel. AWSIZE, AWBURST, WSTRB and the IDs keep their AXI defaults (32 bytes,
INCR, all bytes, ID 0). Beat 0 holds pixels x to x + 7 and beat 1 pixels
x + 8 to x + 15. A row's address may be sent before, with or after its data.
While the address channel is held off, the data can run one row ahead of
the addresses, as AXI allows. Rows of one partition leave in descriptor
order, so the rows of one block leave in order. Rows of different
partitions interleave in any order, and the memory must accept that.
``wr_awready`` and ``wr_wready`` drive the load enables of their output
registers directly; a skid entry behind each channel's output registers
keeps them from the logic behind (a register slice).
The ``rst_core_n`` reset is also the reset of this interface and of the
fill read interface at the interconnect.

4.5 APB slave (``clk_apb``)
---------------------------

.. table:: APB ports

   =================  =====  =====  ==============================================
   Port               Dir    Width  Function
   =================  =====  =====  ==============================================
   ``apb_psel``       in     1      select
   ``apb_penable``    in     1      access phase
   ``apb_pwrite``     in     1      write
   ``apb_paddr``      in     12     byte address, bits 1:0 ignored
   ``apb_pwdata``     in     32     write data
   ``apb_prdata``     out    32     read data, valid with ``apb_pready``
   ``apb_pready``     out    1      access complete
   ``apb_pslverr``    out    1      access failed, 1 only with ``apb_pready``
   =================  =====  =====  ==============================================

The slave decodes a transfer in the first cycle of its access phase
(``apb_psel`` and ``apb_penable`` both high) and raises ``apb_pready`` one
cycle later at the earliest, so every transfer has at least one wait
state. A transfer completes in the access phase, in the cycle where
``apb_psel``, ``apb_penable`` and ``apb_pready`` are all high. ``apb_psel``
may stay high between back-to-back transfers, because the setup phase of
the next transfer has ``apb_penable`` low. A master must keep ``apb_psel``
and the address, control and write data steady until ``apb_pready``, as
APB requires.

4.6 Pass-through (``clk_fab``)
------------------------------

.. table:: Pass-through ports

   =================  =====  =====  ==============================================
   Port               Dir    Width  Function
   =================  =====  =====  ==============================================
   ``fab_w_valid``    in     1      word valid, from the scaler
   ``fab_w_data``     in     288    word
   ``fab_w_credit``   out    1      one credit returned to the scaler
   ``fab_e_valid``    out    1      word valid, to the encoder
   ``fab_e_data``     out    288    word
   ``fab_e_credit``   in     1      one credit returned by the encoder
   =================  =====  =====  ==============================================

5 Partition ports
=================

``mci_part`` is placed four times. Its ports are point to point with the top
and registered on both sides; a partition output is a flop, and each
partition input goes into a flop. All are in ``clk_core``.

.. table:: Partition ports

   ==================  =====  =====  ==============================================
   Port                Dir    Width  Function
   ==================  =====  =====  ==============================================
   ``clk_core``        in     1      core clock
   ``rst_core_n``      in     1      the top's synchronized core reset,
                                     registered once more inside
   ``scan_en``         in     1      shift enable
   ``scan_mode``       in     1      test mode
   ``scan_in``         in     4      chain inputs
   ``scan_out``        out    4      chain outputs
   ``fill_valid``      in     1      fill beat valid
   ``fill_ref``        in     1      reference, A = 0
   ``fill_slot``       in     7      line slot, the word address of all 8 banks
   ``fill_data``       in     512    16 texels, texel k in bits 32k+31:32k
   ``fill_credit``     out    1      pulse: one fill beat is written
   ``disp_valid``      in     1      descriptor flit valid
   ``disp_data``       in     64     descriptor flit
   ``disp_credit``     out    1      pulse: one descriptor buffer entry freed
   ``res_valid``       out    1      result pair valid
   ``res_data``        out    64     two pixels, left pixel in bits 31:0
   ``res_last``        out    1      last pair of a descriptor
   ``res_credit``      in     1      pulse: one result FIFO entry freed
   ==================  =====  =====  ==============================================

5.1 Fill link
-------------

A fill beat carries one line of 16 texels, columns 16c to 16c + 15 of one
row y of one reference. Its line slot is {c[1:0], y[4:0]}. The partition
holds a queue of six beats. The top starts with six fill credits for each
partition, spends one for each beat sent and gets one back for each
``fill_credit`` pulse, which the partition sends when every word of a beat
is in its bank. The top never sends a beat without a credit.

5.2 Dispatch link
-----------------

A descriptor is 8 flits, sent in order, flit 0 first; flits need not be in
consecutive cycles. The partition buffers two descriptors. The top starts
with two dispatch credits, spends one at flit 0 and gets one back for each
``disp_credit`` pulse, which the partition sends when a descriptor leaves
its buffer to start.

.. table:: Descriptor, as one 512-bit word (flit k is bits 64k+63:64k)

   =========  ===============  ==================================================
   Bits       Field            Meaning
   =========  ===============  ==================================================
   24:0       ``a_base_x``     reference A, 16 x N00.x, in 1/1024 pixel, signed
   49:25      ``a_base_y``     reference A, 16 x N00.y, signed
   69:50      ``a_ux_x``       A, upper triangle x step: N10.x - N00.x, signed
   89:70      ``a_ux_y``       A, upper x step, y part: N10.y - N00.y
   109:90     ``a_uy_x``       A, upper y step: N11.x - N10.x
   129:110    ``a_uy_y``       N11.y - N10.y
   149:130    ``a_lx_x``       A, lower x step: N11.x - N01.x
   169:150    ``a_lx_y``       N11.y - N01.y
   189:170    ``a_ly_x``       A, lower y step: N01.x - N00.x
   209:190    ``a_ly_y``       N01.y - N00.y
   419:210    ``b_*``          the same ten fields for reference B
   435:420    ``fence_a``      beats of reference A to be written first
   451:436    ``fence_b``      beats of reference B to be written first
   459:452    ``weight_b``     temporal weight of B, 0 to 255, in 1/256
   463:460    ``row_first``    first pixel row of the descriptor, 0 to 15
   467:464    ``row_last``     last pixel row, row_first to 15
   480:468    ``x_max``        W - 1
   493:481    ``y_max``        H - 1
   511:494    reserved, 0
   =========  ===============  ==================================================

The node positions N00 (top left), N10 (top right), N01 (bottom left) and
N11 (bottom right) are the cell's warped corners in 1/64 pixel (section
9.2). Steps are in 1/64 pixel per pixel of the cell, which is 1/1024 pixel
per 1/16 of the cell, so the position sum of section 9.3 needs no divider.

5.3 Result link
---------------

Each result flit carries two adjacent output pixels of one row, left pixel
in bits 31:0. Pairs leave in raster order of the descriptor's rows,
8 pairs a row, and ``res_last`` marks the last pair of the descriptor. The
partition holds 24 result credits after reset, reserves one for each pair
before the pair issues its bank reads, and gets one back for each
``res_credit`` pulse, which the top sends when it takes a pair out of that
partition's result FIFO.

5.4 Fences and slot release
---------------------------

The partition keeps, for each reference, a 16-bit count of fill beats
written (every word in its bank), from 0 at reset. A descriptor starts only
when, for both references, the count minus the fence, as a 16-bit signed
number, is zero or more. The top computes each fence as its own 16-bit
count of the beats that it has requested for that partition and reference,
up to and including the descriptor's own lines.

The top refills a line slot only after every descriptor that reads that slot
has returned its ``res_last``. So a fill never overwrites a texel that a
started descriptor can still read, and a descriptor never reads a slot
before its line is in the banks.

6 Pass-through
==============

Data and valid pass through two stations of flops, and the credit back
through two more, so each direction has a latency of exactly two
``clk_fab`` cycles and a word or credit is never dropped, duplicated or
reordered. The stations have no reset. After any reset of the scaler or the
encoder, both link ends must hold their outgoing valid and credit at 0, and
also ignore incoming valid and credit, for at least three running
``clk_fab`` cycles after the later release. Two cycles flush the stations,
and the third covers the end's own input register. A reset during which
``clk_fab`` is stopped counts from the first running cycle. The credit round
trip grows by four ``clk_fab`` cycles.

7 Registers
===========

The APB registers are 32 bits wide. Configuration registers sit in
``clk_apb`` and answer with one wait state. Core-side accesses (a
``STATUS`` or counter read, and a ``CTRL`` write with ``START`` at 1) are
reached through a handshake into ``clk_core``, which adds wait states. At
the rated clocks a ``STATUS`` or counter read has 4 wait states and a
``START`` write 5. A slower ``clk_core`` adds wait states. While
``rst_core_n`` is asserted (as seen through its synchronizer in
``clk_apb``), a core-side access completes after one wait state with
``apb_pslverr``, and a core-side access in progress is abandoned with
``apb_pslverr``. A write to ``STATUS`` or a counter is an APB-side access
and completes without error, also during a core reset. It changes nothing.
An access to an unmapped address completes with ``apb_pslverr`` and
changes nothing. Reserved bits read as 0.

The register map follows. A ``CTRL`` read and a ``CTRL`` write with
``START`` at 0 are configuration accesses.

.. table:: Register map

   ========  ================  ======  ===================  ===============================================
   Offset    Name              Access  Side                 Fields
   ========  ================  ======  ===================  ===============================================
   0x000     ``CTRL``          RW      APB; core for a      [0] ``START``, write 1 to start a frame, reads 0;
                                       write with           [1] ``STOP``, 1 halts new read requests and
                                       ``START`` at 1       new rows
   0x004     ``STATUS``        RO      core                 [0] ``BUSY``, [1] ``IDLE``, [2] ``DONE``
   0x008     ``FRAME_SIZE``    RW      APB                  [12:0] width W, [28:16] height H
   0x00C     ``PHASE``         RW      APB                  [7:0] phase t in 1/256
   0x010     ``REF_A_BASE``    RW      APB                  [31:6] base of frame A, bits 5:0 read 0
   0x014     ``REF_A_STRIDE``  RW      APB                  [23:6] row pitch of A in bytes
   0x018     ``REF_B_BASE``    RW      APB                  [31:6] base of frame B
   0x01C     ``REF_B_STRIDE``  RW      APB                  [23:6] row pitch of B
   0x020     ``OUT_BASE``      RW      APB                  [31:6] base of the output frame
   0x024     ``OUT_STRIDE``    RW      APB                  [23:6] row pitch of the output
   0x028     ``CLAMP_COUNT``   RO      core                 cells whose corner spread was clamped
   0x02C     ``BAND_COUNT``    RO      core                 cells sent as one-row bands
   0x030     ``ERROR_COUNT``   RO      core                 AXI error responses and node flag mismatches
   0x034     ``FRAME_COUNT``   RO      core                 frames completed since reset
   ========  ================  ======  ===================  ===============================================

All registers reset to 0, except ``STATUS.IDLE``, which reads 1 once the
core is out of reset. W must be a multiple of 64 from 64 to 7680 and H a
multiple of 16 from 16 to 4320; other values give undefined output but the
block still completes the frame, and how many node beats it takes is free.
The counters wrap at 2^32 and clear only with ``rst_core_n``.

7.1 Start
---------

A write of 1 to ``CTRL.START`` while ``STATUS.BUSY`` is 0 copies the whole
configuration (``FRAME_SIZE``, ``PHASE``, the bases and strides) into
``clk_core`` registers through one handshake, clears ``DONE``, sets
``BUSY`` and completes the write. The frame then runs on that copy, so later
register writes and an APB reset change nothing until the next start. The
frame starts only if the start request is still held three ``clk_core``
cycles after the copy, so an APB reset that arrives while a start crosses
cancels the start and never runs a partly cleared copy. A start while
``BUSY`` is 1, or while the core is in reset, completes with
``apb_pslverr`` and starts nothing, but the ``STOP`` bit of the same write
still takes effect. Writing ``STOP`` with ``START`` in one write applies
``STOP`` first. With a slow ``clk_apb`` a short frame can end before its
``START`` write completes.

7.2 Status
----------

``BUSY`` is 1 from the start until the last write response of the frame.
``DONE`` is set then, and ``FRAME_COUNT`` increments. ``IDLE`` is 1 when no
read request or write address is presented or outstanding, no write burst
is open and no write response is outstanding. A ``STATUS`` or counter read
returns a snapshot taken in ``clk_core`` during the access.

7.3 Stop and idle
-----------------

While ``STOP`` is 1, no new read request is issued and no new row starts.
A row that started before sends its address, which can follow the ``STOP``
write, and both data beats. Every R beat and every B response is still
taken. ``STOP`` takes effect at most four ``clk_core`` cycles after the
``clk_apb`` edge that ends its write's decode cycle. ``IDLE`` then rises
within the memory's latency. Software stops, waits for ``IDLE``, and may
then assert ``rst_core_n`` alone without the interconnect. Clearing
``STOP`` resumes the frame where it stopped.

8 Shared resources and ordering
===============================

Each row below names a place where two requests can meet, and its outcome.

.. table:: Collisions and their outcomes

   ==========================================  ===================================================
   Case                                        Outcome
   ==========================================  ===================================================
   both pixels of a pair on one bank, same     one read serves both
   word
   both pixels of a pair on one bank,          pixel A reads; pixel B's requests on banks that A
   different words                             uses at another word replay in the next cycle,
                                               while B's other requests issue with A
   fill word and read on one bank, queue not   the read goes; the word waits for a cycle with no
   full                                        read on its bank
   fill word and read on one bank, all four    the oldest queued beat writes all its remaining
   queue entries waiting                       words; the pair at the decision stage issues no
                                               read in that cycle and issues in the next
   fill of a slot that a started descriptor    never happens: the top holds the fill until the
   reads                                       descriptor has returned ``res_last`` (5.4)
   descriptor whose lines are not yet written  waits at its start for both fences
   APB write to a configuration register       the running frame keeps its copy; the write takes
   while a frame runs                          effect at the next start
   APB access and core reset                   core-side access ends with ``apb_pslverr``;
                                               configuration accesses complete normally
   result FIFO full                            never happens: a pair issues only with a credit
   write channel held off                      rows go into the write buffers only after the
                                               channel has stalled for two cycles; while the
                                               buffers hold rows no row goes direct, so buffered
                                               rows leave first
   write buffer read and write in one cycle    the buffers are single port; a cycle either stores
                                               one beat or sends one, sending first
   node store write and triangle setup read    never on one bank: node row j + 2 is accepted only
                                               after setup has read every cell of cell row j
   node row and descriptor slot in the node    never on one word (section 8.1); a node write goes
   store                                       first, then a slot write, a setup read and a slot
                                               read
   ==========================================  ===================================================

8.1 Node store
--------------

The node store holds two node rows in four 256 x 64 banks, bank {row parity,
column parity}, word address column / 2. Node row j + 2 is accepted only
after triangle setup has read every cell of cell row j, and setup of cell
row j waits until node row j + 1 is complete. A node row uses at most words
0 to 240. Words 241 to 254 of bank p hold the two descriptor slots of
partition p, flits 0 to 6 of one descriptor each.

9 Arithmetic
============

9.1 Texels and pixels
---------------------

A texel or output pixel is a 32-bit container holding three 10-bit
components: c0 in bits 9:0, c1 in 19:10 and c2 in 29:20; bits 31:30 are 0 in
every output and ignored in every input. Frames in memory are linear raster
images, texel (x, y) at ``BASE + y * STRIDE + 4 * x``.

9.2 Node warp
-------------

With P the register ``PHASE`` (0 to 255), the node at mesh position (i, j)
is warped into each reference, in 1/64 pixel, with ``>>>`` an arithmetic
shift (floor):

* dA = (vb * P) >>> 4 for each component;
* dB = (vf * (256 - P)) >>> 4;
* N_A = (1024 i + dA.x, 1024 j + dA.y), N_B = (1024 i + dB.x, 1024 j + dB.y).

The cell's confidence is the least ``conf`` of its four nodes, and its
temporal weight of B is weight_b = (P * conf + 128 * (256 - conf)) >> 8.

9.3 Pixel positions
-------------------

Output pixel (16 ci + u, 16 cj + v) of cell (ci, cj), with u and v from 0
to 15, lies in the upper triangle if u >= v and in the lower one otherwise.
Its position in each reference, in 1/1024 pixel, is

* upper: Q = 16 N00 + u (N10 - N00) + v (N11 - N10);
* lower: Q = 16 N00 + u (N11 - N01) + v (N01 - N00).

The texel column is X = Q.x >>> 10 and the horizontal fraction fx =
Q.x[9:6], 0 to 15; Y and fy likewise.

9.4 Footprint and clamp
-----------------------

The bilinear footprint is the texels x0 = clamp(X), x1 = clamp(X + 1),
y0 = clamp(Y) and y1 = clamp(Y + 1), where clamp limits x to 0 to W - 1 and
y to 0 to H - 1. Every texel address, in the partition and in the tile
prefetch alike, is clamped so before any bank or address is formed, so a
pixel that maps outside the frame repeats the edge texels.

In the tile cache, texel (x, y) sits in bank {y[0] ^ x[3], x[2:1]} at word
{x[5:4], y[4:0]}, in bits 31:0 of the word if x[0] is 0 and bits 63:32
otherwise.

9.5 Blend
---------

For each component, with T(x, y) the texel's component:

* h0 = T(x0, y0) (16 - fx) + T(x1, y0) fx;
* h1 = T(x0, y1) (16 - fx) + T(x1, y1) fx;
* bil = (h0 (16 - fy) + h1 fy + 128) >> 8.

With bilA and bilB from both references, the output component is
out = (bilA (256 - weight_b) + bilB weight_b + 128) >> 8.

10 Tile windows, bands and clamping
===================================

Each partition caches, for each reference, a window of 64 texels by 32
rows, four line columns of 16 texels. A line is 16 texels of one row at a
column that is a multiple of 16, and it always fills the slot
{(x / 16)[1:0], y[4:0]}.

10.1 Boxes
----------

The box of a cell in a reference is x from floor(min Q.x / 1024) to
floor(max Q.x / 1024) + 1 and y likewise, over the positions Q (section
9.3) of its four corner pixels, (0, 0), (15, 0), (0, 15) and (15, 15),
which are 16 N00, N00 + 15 N10, N00 + 15 N01 and N00 + 15 N11. Each end is
then clamped to the frame. The map is linear on each triangle and these
pixels span both triangles' pixel sets, so the box holds every footprint
texel of every pixel of the cell. A pure translation gives a box of 17 x 17
texels, which always spans two line columns. The box of a one-row band v is formed the same way from
the positions Q of pixels u = 0, max(v - 1, 0) (lower triangle), v and 15
(upper triangle) of that row, in 1/1024 pixel.

10.2 Fit, bands and clamp
-------------------------

A box fits if it spans at most 3 line columns ((x_hi / 16) - (x_lo / 16)
< 3) and at most 24 rows. The fourth column and the other 8 rows are room
for the next cell's lines while the cell is read.

* A cell whose boxes fit in both references is sent as one descriptor with
  rows 0 to 15.
* Otherwise it is sent as 16 one-row bands, each with its own lines, fences
  and descriptor, if every band's box fits in both references. The 16 bands
  of a cell go out in row order, row 0 first. ``BAND_COUNT`` increments.
* Otherwise, in each reference whose cell box does not fit, the corner
  spread is clamped: each of N10, N01 and N11 is replaced by N00 plus its
  offset from N00, limited to -960 to 960 in x (15 pixels) and -704 to 704
  in y (11 pixels), in 1/64 pixel. The clamped cell then fits and is sent as
  one descriptor, and ``CLAMP_COUNT`` increments.

10.3 Work split and order
-------------------------

Partition p takes cell columns p CW / 4 to (p + 1) CW / 4 - 1 of every cell
row. Cells are set up row by row, and within a row in the order (column
offset k, partition p) with p running fastest, so the four partitions are
fed alike. Each partition's descriptors go out in that order, and its
results return in the same order.

10.4 Line request order
-----------------------

Each ID ({partition, reference}) has its own window state of four slot
columns, indexed by line column modulo 4, each with a line column tag and a
resident row range, all empty at the start of a frame. For each descriptor
of the partition in order, the line columns of its box in that reference
are taken from the highest down, and each column requests lines as
follows.

* If the slot column holds the tag and the hull of its resident rows and
  the box rows spans at most 32 rows, the rows of the hull below the
  resident range are requested, then those above it, each in increasing y.
  The range becomes the hull.
* Otherwise the box rows whose slots ({y[4:0]}) the old range does not hold
  are requested in increasing y, then the rest of the box rows in
  increasing y. An empty slot column holds no slot. Tag and range become
  the box's.

Requests of one ID leave in this order. Requests of different IDs
interleave in any order.
