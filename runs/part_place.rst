.. ---------------------------------------------------------------------------
.. part_place.rst  First partition placement at 1.125 GHz
.. ---------------------------------------------------------------------------

=======================================
First partition placement at 1.125 GHz
=======================================

The first full-size partition (28,137 cells at synthesis, 6,201 registers,
16 banks) went from synthesis through scan swap, floorplan, global and
detailed placement and location-ordered stitching of four chains, at 888 ps
from the start.

.. table:: Partition after detailed placement (ideal clocks, SS)

   ==========================  ===========================================
   Figure                      Value
   ==========================  ===========================================
   setup WNS, TNS              0, 0 (worst slack +8.76 ps)
   hold at FF                  -1.64 ps (SRAM ``ce_in``, repaired after CTS)
   port paths                  more than 100 ps of slack
   utilization                 54.0 % (10,959 um2 in a 116.64 x 173.88 um core)
   die                         118.80 x 176.04 um
   SLVT share                  4.3 % (1,309 of 30,704 placed cells)
   scan                        6,201 flops in chains of 1,550 to 1,551
   equivalence                 placed netlist equal to the RTL, 15 s
   early sign-off              PARTIAL, no failing item
   ==========================  ===========================================

The die came out taller than the plan's 118 x 162 um because the core was
sized so that the placed design, with scan flops, port buffers and taps,
lands at 54 %. Sized from the synthesized area alone it would have been
about 58 %. The worst path is the B0 to B1 bilinear stage (about 18 cells,
nine full adders in series, 821.6 ps against 830.4 ps required), which is
the first candidate once the tree and hold buffers are in.

Not checked here: anything after placement (see ``mci_part_route.rst``).
