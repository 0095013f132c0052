.. ---------------------------------------------------------------------------
.. top_place.rst  Top-level placement at 1.125 GHz
.. ---------------------------------------------------------------------------

================================
Top-level placement at 1.125 GHz
================================

The top was placed over four copies of the routed partition's views (LEF
and slow Liberty), with the node store and write buffers in the north strip
and the two pass-through stations fenced in the south corridor.

First run
=========

The first placement spilled logic into the fabric corridor and the channels
between the partitions, and setup at SS was -1,030 ps. Raising the
placement density to 0.70, removing the rows in the channels and a soft
blockage over the corridor outside the station fences cured it.

Current run
===========

This run uses the top with inferred clock gates (51,145 cells at
synthesis, see ``top_size_clock_gating.rst``) and the routed partition's
views. Timing is with ideal clocks at SS, one corner loaded.

.. table:: Top after placement

   ===============================  ==========================================
   Figure                           Value
   ===============================  ==========================================
   setup after placement            WNS -508.3 ps, TNS -28,758 ps
   setup after placement repair     WNS -22.2 ps, TNS -134.4 ps
   hold                             no negative slack
   worst path                       band point multiply in setup
                                    (``input_scale_a`` to ``product_a_x``)
   slew                             three pins over the limit after repair
   outline                          504 x 260.55 um, channels 8 um
   scan                             chains of 8,912 and 8,910 (clk_core), 211
                                    (clk_apb), 580 (clk_fab); 840 inferred
                                    clock gates given ``scan_en``
   ECO band                         M6 kept free, 377 tracks, 604 spare
                                    buffers along it
   early sign-off                   lock and placement pass
   ===============================  ==========================================

.. code-block:: text

   wns max -508.3
   tns max -28758.4
   ...
   wns max -22.2
   tns max -134.4

Open: the three slew violations, clock tree, routing and every later step;
the worst path is in the band point multiplier of setup, which is used only
for banded cells and can take a register stage more.
