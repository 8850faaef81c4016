..
   ===========================================================================
   tile_place_2.rst: tile placement with five chains
   ===========================================================================

=================================================
Run tile-place-2: five chains and registered cuts
=================================================

The tile was placed again after two changes that ``tile-place-1`` called
for: five scan chains instead of four, and pin registers on
``cfg_layer_min`` and ``cfg_chi2_cut``. The run used 4 threads
(``make tile-place check tile-report tile-abstract``).

The first pass of this run failed the CI's placed-database checks::

   unconnected supply pin rebuffer4096/VDD
   CHECK FAIL: 7968 supply pins are unconnected

The buffers that setup repair adds had no supply connections, because the
stock flow connects supplies only in its final report. The placement hook now
runs ``global_connect`` after repair, and the stage was run again.

The worst setup path is now inside the fit. It starts at the sequencer's
column register and ends in the accumulator of MAC 0::

   Startpoint: u_fit_sequencer.return_column[2]
   Endpoint: g_mac[0].u_fit_mac.acc[35]
   slack (MET)   0.084

The cut input no longer appears among the worst paths.

=======================  ===================  ===================
Figure                   tile-place-1         tile-place-2
=======================  ===================  ===================
WNS (slow, placed)       -0.072 ns            +0.071 ns
TNS                      -0.66 ns             0.00 ns
Hold (ideal clocks)      -0.53 ns             -0.55 ns
Utilization              57.0%                57.1%
Cell area                561,136 um2          562,029 um2
Chains                   4 x 1,221            5 x 984
Floorplan check          1 miss (chains)      0 misses
Placed-database checks   not run              pass
Early sign-off           sdc failed           PARTIAL, no failure
=======================  ===================  ===================

Hold is not repaired before the clock tree. Its worst path still ends at the
cluster buffer's data inputs.
