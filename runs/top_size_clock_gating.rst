.. ---------------------------------------------------------------------------
.. top_size_clock_gating.rst  Top level over the size bar
.. ---------------------------------------------------------------------------

=====================================================
Top level over the size bar, cured by clock gating
=====================================================

After the throughput changes the top's own logic synthesized to 57,965
cells (18,620 registers). The sign-off size check failed on it.

.. code-block:: text

   FAIL  size         1 of 2 items passed, 20 s
           fail cells: 57875 cells (at most 54000), buffers and ties aside; 36000 planned

The cell list showed 12,662 inverters and 6,770 AO32 cells. Most of the
AO32 cells were the hold multiplexers of registers that load on an enable:
the 24-pair result FIFOs, the record FIFOs and the window state. Synthesis
now turns every enable of eight or more bits at the top into an ICG clock
gate, and the scan swap ties the test enable of each such gate to
``scan_en``.

.. table:: Top level at synthesis

   =====================  ==========  ========  ===========================
   Run                    Cells       Gates     Estimated slack at 888 ps
   =====================  ==========  ========  ===========================
   without clock gating   57,965      130       0 ps
   with clock gating      51,145      849       2 ps
   =====================  ==========  ========  ===========================

The top's own size was planned at 18,000 cells, and the locked limit sets
36,000 with a bar of 1.5 times that. The first synthesis of the top gave
46,495 cells. The plan did not count the 512-bit fill capture, skid,
middle and output stages (about 3,100 flops), the eight window engines and
the setup datapath, and the result FIFOs grew from 16 to 24 pairs for
throughput. The partition is not gated by synthesis, so only its RTL
clock gates (35) stand there.
