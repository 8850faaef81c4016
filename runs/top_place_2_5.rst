..
   ===========================================================================
   top_place_2_5.rst: top placements after the RTL timing fixes
   ===========================================================================

===============================================
Runs top-place-2 to top-place-5: top placements
===============================================

These runs placed the top after the three RTL fixes of ``top-place-1`` (the
feeder's ready select, one reset register beside each unit and the split
status counters), with the tile's views of ``tile-place-2``. Each used 4
threads (``make top-place``).

top-place-2: routability inflation
==================================

Global placement with the routability mode did not converge and was stopped
after 40,000 iterations::

   [INFO GPL-0053] Target density 1.0312 exceeds the maximum allowed 0.9900.
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
       40100 |   0.6515 |  1.975088e+07 |   +0.69% |  3.39e-08 |

The top's cells sit in narrow strips between the tiles and the SRAMs, and
the mode inflated them towards a density above 0.99. It is off for the top,
and congestion will be judged at global route.

top-place-3: a chain of rebuffer cells
======================================

The top's own worst path was a register path into ``clu_ready`` at -0.519 ns.
Setup repair had put 32 ``buf_1`` cells in series on it (``rebuffer23083`` to
``rebuffer23106``, about 0.1 ns each, 3.3 ns in all). The resize hook now
removes every chain of three or more single-fanout rebuffer cells after
repair.

top-place-4: chains removed
===========================

The hook removed 24 cells and the top's own worst slack rose to -0.217 ns.
The worst slack over all endpoints was -3.384 ns, at the tiles' ``rst_n``
pins. The tile's slow view gave ``rst_n`` a setup of 5.41 ns, because it had
been written from the flow's SDC, which leaves ``scan_mode`` free, so the
reset synchronizer's scan bypass and the whole reset tree appeared as a
setup check. The views are now written in mission mode from their own SDC
(``constraints/cleat_tile_view.sdc``), without port drivers, and the setup
on ``rst_n`` fell to 0.50 ns.

top-place-5: mission-mode tile views
====================================

With the new views no path into a tile fails. The worst path is again the
feeder's ready register, which collects the room of four FIFOs that stand
beside their tiles across the die::

   u_feeder.u_ready/clu_ready/D    required 6.601   actual 7.006   slack -0.406

=======================  ============  ============  ============
Figure                   top-place-3   top-place-4   top-place-5
=======================  ============  ============  ============
WNS, top's endpoints     -0.519 ns     -0.217 ns     -0.406 ns
WNS, all endpoints       -3.374 ns     -3.384 ns     -0.406 ns
TNS (func, slow)         -14.259 ns    -14.009 ns    -0.411 ns
WNS (shift, slow)        not read      +0.326 ns     +0.623 ns
Hold (fast, ideal)       -3.312 ns     -3.311 ns     -0.680 ns
=======================  ============  ============  ============

Hold is not repaired before the clock tree.

top-place-6: a second setup repair
==================================

A second setup repair after the chain removal was tried on the clu_ready
path. It had covered 20,000 of about 25,500 endpoints after more than 40
minutes, far slower than the first pass (73 s), and was stopped. The hook
keeps one repair, and the placement was made again as ``top-place-7``.
