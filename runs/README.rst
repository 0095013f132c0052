.. ---------------------------------------------------------------------------
.. README.rst  Run table of Anser-MCI
.. ---------------------------------------------------------------------------

=========
Run table
=========

Each row is a run that decided something, with the stage it reached and its
figures at the slow corner. Records of the runs are in this folder, named
in the last column.

.. table:: Runs

   =====================  ============  ==========  ===========  ========  ==========  =====  ===============  ==========================
   Run                    Stage         WNS (ps)    TNS (ps)     Hold      Overflow    DRC    Area (um2)       Record
   =====================  ============  ==========  ===========  ========  ==========  =====  ===============  ==========================
   partition, first       placed        0           0            -1.6 FF   n/a         n/a    20,913 die       part_place.rst
   top, first             placed        -1,030      n/a          n/a       n/a         n/a    131,317 die      top_place.rst
   partition, routed      GDS           +34.1       0            +9.4 FF   1 edge      0      20,913 die       mci_part_route.rst
   top, clock gates       placed        -22.2       -134.4       0         n/a         n/a    131,317 die      top_place.rst
   partition, resized     GDS           +42.3       0            +8.5 FF   5 edges     0      22,885 die       mci_part_route.rst
   partition sign-off     GDS           +47.1       0            +7.2      5 edges     0      22,885 die       mci_part_signoff.rst
   workload bench         RTL           n/a         n/a          n/a       n/a         n/a    n/a              workload_throughput.rst
   top size               synthesis     +2 (est.)   n/a          n/a       n/a         n/a    56,760 cells     top_size_clock_gating.rst
   scan flush, 20 chains  netlists      n/a         n/a          n/a       n/a         n/a    n/a              scan_flush.rst
   top, routed            GDS           +21.3       0            +10.4 FF  182 edges   0      159,521 die      mci_top_route.rst
   partition, tree 55 ps  GDS           +38.0       0            +9.7 FF   2 edges     0      22,885 die       signoff_closure.rst
   partition sign-off     GDS           +41.6       0            +9.1      2 edges     0      22,885 die       signoff_closure.rst
   top, tree and IR runs  GDS           +5.5        0            +8.3 FF   299 edges   0      159,521 die      signoff_closure.rst
   top, clean checkout    GDS           +5.0        0            +8.1 FF   544 edges   0      159,521 die      signoff_closure.rst
   top sign-off           GDS           +14.9       0            +4.7      544 edges   0      159,521 die      signoff_closure.rst
   top, gates 8 bits      GDS           -2.7        n/a          +1.7 FF   543 edges   0      159,521 die      top_closure_layouts.rst
   top, gates 32 bits     GDS           +16.2       0            +6.8 FF   83 edges    0      159,521 die      top_closure_layouts.rst
   ECO trial, second      ECO route     -87.0       n/a          +6.6 FF   442 edges   0      159,521 die      eco_trial.rst
   top, gates 20 bits     GDS           +22.9       0            +2.3 FF   127 edges   0      159,521 die      top_closure_layouts.rst
   ECO trial, third       ECO route     -170.7      n/a          +2.1 FF   165 edges   0      159,521 die      eco_trial.rst
   partition sign-off     GDS           +44.2       0            +9.1      2 edges     0      22,885 die       signoff_handoff.rst
   top sign-off           GDS           +38.7       0            +1.6      127 edges   0      159,521 die      signoff_handoff.rst
   ECO revision sign-off  GDS           -162.8      -71,150      +1.5      225 edges   0      159,521 die      eco.rst
   partition release      GDS           +44.2       0            +9.1      2 edges     0      22,885 die       release_1_0.rst
   top release            GDS           +38.7       0            +1.6      127 edges   0      159,521 die      release_1_0.rst
   top, register slices   GDS           +3.2 ECO    0            +6.0 FF   73 edges    0      159,521 die      eco_closure.rst
   ECO closure, whole     GDS           -6.3        -17.1        +4.9      n/a         0      159,521 die      eco_closure.rst
   ECO closure, slack     GDS           -7.8        -59.0        +5.0      n/a         n/a    159,521 die      eco_closure.rst
   ECO spares in SL       GDS           +2.6        0            +5.6      21 edges    n/a    159,521 die      eco_closure.rst
   partition, clean ECO   GDS           +44.2       0            +9.1      2 edges     0      22,885 die       signoff_clean_eco.rst
   base top, clean ECO    GDS           +30.3       0            +7.7      73 edges    0      159,521 die      signoff_clean_eco.rst
   ECO top, clean ECO     GDS           +2.6        0            +5.6      21 edges    0      159,521 die      signoff_clean_eco.rst
   ECO fill buffers SL    GDS           +21.1       0            +5.6      21 edges    n/a    159,521 die      eco_closure.rst
   partition release 1.1  GDS           +44.2       0            +9.1      2 edges     0      22,885 die       release_1_1.rst
   base top release 1.1   GDS           +30.3       0            +7.7      73 edges    0      159,521 die      release_1_1.rst
   ECO top release 1.1    GDS           +21.1       0            +5.6      21 edges    0      159,521 die      release_1_1.rst
   partition, repaired    GDS           +43.0       0            +9.3      1 edge      0      22,885 die       repair_recovery.rst
   base top, repaired     GDS           +13.5       0            +3.9      126 edges   0      159,521 die      repair_recovery.rst
   ECO on repaired base   GDS           -82.8       -2,328       +3.6      29 edges    n/a    159,521 die      repair_recovery.rst
   workload, due first    RTL           n/a         n/a          n/a       n/a         n/a    n/a              fill_credits.rst
   ECO, unchanged stages  ECO route     -73.1 own   n/a          +12.1 FF  n/a         n/a    159,521 die      fill_credits.rst
   partition, 6 credits   GDS           +47.3       0            +9.1      2 edges     0      22,885 die       fill_credits.rst
   base top, six credits  GDS           +3.6        0            +3.3      98 edges    0      159,521 die      fill_credits.rst
   ECO, SLVT registers    GDS           +3.6        0            +3.6      4 edges     n/a    159,521 die      fill_credits.rst
   ECO, SLVT repair       GDS           +3.6        0            +3.5      4 edges     0      159,521 die      fill_credits.rst
   base top, port floor   GDS           +24.8       0            +3.4      366 edges   n/a    159,521 die      release_1_2.rst
   ECO on port floor      GDS           +24.8       0            +3.5      9 edges     n/a    159,521 die      release_1_2.rst
   partition release 1.2  GDS           +47.3       0            +9.1      2 edges     0      22,885 die       release_1_2.rst
   base top release 1.2   GDS           +24.8       0            +3.4      366 edges   0      159,521 die      release_1_2.rst
   ECO top release 1.2    GDS           +24.8       0            +3.5      9 edges     0      159,521 die      release_1_2.rst
   ECO on split leaf      GDS           +24.8       0            -0.3 FF   73 edges    n/a    159,521 die      release_1_3.rst
   partition release 1.3  GDS           +47.3       0            +9.1      2 edges     0      22,885 die       release_1_3.rst
   base top release 1.3   GDS           +24.8       0            +3.4      366 edges   0      159,521 die      release_1_3.rst
   ECO top release 1.3    GDS           +24.8       0            +3.0      73 edges    0      159,521 die      release_1_3.rst
   full-width bench       RTL           n/a         n/a          n/a       n/a         n/a    n/a              full_width.rst
   =====================  ============  ==========  ===========  ========  ==========  =====  ===============  ==========================
