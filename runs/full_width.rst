.. ---------------------------------------------------------------------------
.. full_width.rst  Bench run at the largest frame width and the width check
.. ---------------------------------------------------------------------------

==================================================
Full-width bench run: 7680 pixels, 480 cells a row
==================================================

The interface specification (section 7, Registers) allows a frame width W
from 64 to 7680 pixels. The bench's cases were at most 1024 pixels wide, so
no run set bit 12 of ``FRAME_SIZE``, and the cell column count CW = W / 16
never needed its ninth bit. A triangle setup that takes CW from
``FRAME_SIZE[11:4]`` instead of ``[12:4]`` gives the same count for every
width below 4096 and passed every run in CI.

Run ``full_width``
==================

The case ``full_width`` is written by ``model/gen_cases.py`` from the
reference model: 7680 x 16 pixels, PHASE 160, the workload's mesh (a pan
with a zoom of about 1 % about the centre and noise on each node, seed
17), so the footprints of the east edge leave the frame at x = 7679. The
frame has 480 cells, 120 to each partition, and 962 nodes. The run uses
the workload's fill latency of 80 ``clk_core`` cycles with up to 16 of
jitter. ``make tb-verilator`` runs it as the fourth of fifteen runs.

.. table:: Run full_width on the RTL

   =================  ============================================================
   Simulator          Result
   =================  ============================================================
   Verilator          BENCH PASS, 122,880 pixels checked, 0 mismatches, 15,450
                      line requests as the model gives, 16,728 cycles from first
                      read to last response, 1.65 s
   the simulator      BENCH PASS, the same counts (the simulator's target in
                      ``tools/sim.mk`` with ``TB_RUNS=full_width``)
   =================  ============================================================

All fifteen Verilator runs passed together in 12 s.

Width check
===========

``make test-width-check`` (``mk/width_check.mk``) builds the bench on a copy
of the triangle setup with ``cell_columns = cfg_width[11:4]`` and requires
the ``full_width`` run to fail on the fill read addresses. CI's bench step
runs it after the beat check. With CW read as 224 instead of 480, partition
1 starts at cell column 56 instead of 120 (and partitions 2 and 3 at 112
and 168 instead of 240 and 360), so its first line request is already
wrong at the ``fill_araddr`` port::

   ERROR 1860.804 ns fill memory: ARID 2: request 0 is 0x00100dc0, lines.hex gives 0x00101e00
   ERROR 1861.692 ns fill memory: ARID 3: request 0 is 0x00340e80, lines.hex gives 0x00341e80
   ERROR 250000.000 ns full_width: watchdog expired after 250.0 us
   BENCH FAIL full_width: 9 errors, first at 1860.804 ns: fill memory: ARID 2: request 0 is 0x00100dc0, lines.hex gives 0x00101e00

The check passed (the run failed as required) in 14 s on a built copy.

Not covered
===========

* The sign-off command's bench keeps its twelve runs, the most it takes,
  and does not run ``full_width``; its gate-level runs and its mutant draw
  therefore never see a frame wider than 1024 pixels. The run is in the
  project's own bench list (``make tb-verilator``) only.
* At 7680 pixels the bench's memories (131,072 texels a reference, 131,072
  output pixels) hold one cell row, so no run has a full-width frame of
  more than one cell row: at full width the node store never writes a
  third node row over the first.
* The frame has no banded and no clamped cell.
