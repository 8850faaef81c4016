..
   ===========================================================================
   top_probe_1_3.rst: revision A floorplan probes of the top
   ===========================================================================

==========================================
Runs top-place-16 to top-place-19
==========================================

Revision A moved the feeder FIFOs into the tiles, so the top was placed
again on the placed tile's views (tile-place-3, 998.88 x 1319.22 um) with
the strip and band of the wire budget, plain tile channels under hard
blockages and tile 3 in MY. Each placement was routed globally as a probe
before the clock tree (``make top-probe``: ten congestion iterations,
overflow allowed, no repair), on 4 threads.

1. Legalization over the tile row
=================================

top-place-16 stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  wire13011
   [INFO DPL-0035]  wire12889
   [INFO DPL-0035]  place12150
   [ERROR DPL-0036] Detailed placement failed.

Repair buffers on the links across the tile row are first placed over the
tiles, up to 660 um from the nearest row now that the channels hold no cell,
and the legalizer's reach was 600 um. It is 900 um since top-place-17.

2. Congestion at tile 2
=======================

The probe of top-place-17 (top-probe-1) left 5 gcells over capacity, all
on Metal3 and Metal5 in the band at x = 2290 to 2370 um, above tile 2:

.. code-block:: text

   Metal3          717282        169981           23.70%             1 /  0 /  3
   Metal5          845365         98736           11.68%             1 /  0 /  2
   Total          2927098        361086           12.34%             2 /  0 /  5

A placement density of 0.55 (top-place-18) spread the band's cells and gave
14, all in one column at x = 2365 um. Its guides showed 758 nets crossing
the band there, against the 316 of the wire budget, 80 of them tile 2's
constant data. The slots still stood at the first design's pitch of
824.48 um, while the tiles now stand 1028.64 um apart, so slot 2 lay about
400 um west of tile 2's data pins and its 128 bits ran east along the band.
From top-place-19 on, each slot is centred over its tile's data pins (taken
from the tile's view), and the density is 0.70 again.

3. Figures
==========

The runs are compared in the following table. Setup is at the slow corner
on the placed tile's views, whose clock insertion of 3.96 ns (no tree yet)
makes the tile pins look late.

==============  =====================================  ========  =========  ==========
Run             Floorplan                              Overflow  WNS (ns)   Wirelength
==============  =====================================  ========  =========  ==========
top-place-16    reach 600 um                           -         -          -
top-place-17    slots at the old pitch                 5         -1.20      2,888,841
top-place-18    as 17, density 0.55                    14        -1.29      2,904,357
top-place-19    slots over the tiles' data pins        0         -1.29      2,656,663
==============  =====================================  ========  =========  ==========

The static drop of top-place-17's grid (TopMetal1 straps every 151.2 um,
four Metal5 stripes a SRAM) was 0.41% on VDD and 0.62% on VSS with the straps
as sources and the flow's default activity (38 mW). The chip's feed points
and the workload's activity were not used here, and the clock tree was not
built.
