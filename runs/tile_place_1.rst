..
   ===========================================================================
   tile_place_1.rst: first tile placement at 12 bins
   ===========================================================================

=======================================
Run tile-place-1: first tile placement
=======================================

The tile was synthesized, floorplanned and placed with ``NBINS`` = 12, four
scan chains and 4 threads (``make tile-place``). It was the first placement
of the full tile, and it decided the azimuth bins per row, the chain count
and the settings' pin registers.

Synthesis
=========

The tile came out far above its estimate of 18,000 cells at every accepted
bin count, as the flow's synthesis reports show.

=======  =======  =======  ===============  =====  ============
NBINS    cells    buffers  without buffers  flops  area (um2)
=======  =======  =======  ===============  =====  ============
12       35,839   6,385    29,454           4,882  571,098
16       39,217   6,873    32,344           5,242  607,568
20       42,573   7,511    35,062           5,602  645,545
24       46,001   8,199    37,802           5,954  690,205
=======  =======  =======  ===============  =====  ============

``NBINS`` = 12 is the nearest, and was set in the package.

Placement
=========

The die is 861.60 x 1243.62 um and the utilization by the specification's
definition came to 57.0% (561,136 um2 of cells). Without a setup repair after
the resize step, weak ``buf_1`` fanout trees left WNS at -2.0 ns. With the
repair the worst path was the chi-square cut input::

   Startpoint: cfg_chi2_cut[31] (input port clocked by clk)
   Endpoint: u_fit_output.g_entry[10].data[27]
   data arrival time   6.660
   data required time  6.588
   slack (VIOLATED)   -0.072

The input has a budget of 1.5 ns and then passed the 38-bit compare, the
record select and the FIFO write. The settings are now registered at the
tile's pins, since a setting applies from the next track anyway.

The floorplan check failed on the chains. Four chains over 4,882 flops held
1,220 or 1,221 flops each, over the limit of about 1,000. The tile now has
five chains (976 or 977 flops each) on its own top-level pins.

=======================  ============  ==============================
Figure                   This run      Next run
=======================  ============  ==============================
WNS (slow, placed)       -0.072 ns     see ``tile-place-2``
TNS                      -0.66 ns
Hold (ideal clocks)      -0.53 ns      hold is repaired after the tree
Utilization              57.0%
Chains                   4 x 1,221     5 x 977
=======================  ============  ==============================

Hold was not repaired at placement. Its worst path ends at the cluster
buffer's data inputs, the macro hold window of finding R10.
