..
   ===========================================================================
   revision_a_signoff.rst: tile ECO and sign-off runs of revision A
   ===========================================================================

==========================================================
Runs tile-eco-2 to tile-eco-4, tile-full-4, top-full-4, top-flat-2
==========================================================

1. Tile ECO
===========

The routed tile of revision A (tile-route-3) had no router violation but
missed setup by 1.349 ns at the slow corner, in the cluster buffer's read
data and the input FIFO's paths. The ECO's repair reached +0.045 ns before
its route, with three buffers at the SRAM's outputs, 45 resized cells and
66 hold buffers.

After the ECO's first route (0 violations), the antenna repair placed nine
diodes among the input FIFO's registers, and the router then held one
region at 90% of a pass for over 20 minutes, twice (tile-eco-2 with
diodes, tile-eco-3 with jumpers tried first, which placed the same diodes):

.. code-block:: text

   [INFO GRT-0015] Inserted 9 diodes.
   Number of violations = 445.
   Number of violations = 70.
   Number of violations = 49.
       Completing 90% with 16 violations.

Both were stopped. tile-eco-4 repairs no antenna after its route. Its
rerouted FIFO nets lost the repaired setup: the final report read
-0.592 ns, and sign-off -0.624 ns.

2. Sign-off of the tile (tile-full-4)
=====================================

SIGNOFF FAIL, 25 checks passed. Setup -0.624 ns at the slow corner from the input FIFO's hit
count to its entry registers (90 endpoints), six antenna nets (worst ratio
245.70 against 200), and the tree's root buffer of the replay gate with 16
sinks against the fanout limit of 8. DRC, LVS, equivalence, crossings,
clocks, constraints, gate-level simulation, mutants and IR (0.05%) passed.

3. Sign-off of the top (top-full-4)
===================================

The top was signed off on its routed database (top-route-6), without an
ECO. Setup is met. Hold misses by 0.425 ns at the slow corner from the
scan_in pins to the tiles' scan inputs. The route's 2,215 violations give
46 LVS shorts and fail routing, 106 nets break an antenna rule, and 41 pins
exceed the slew limit. The macros check finds the tile's final abstract
different from the abstract of its global route that the top was built on.
IR drop is 0.39% on VDD and 0.30% on VSS with the chip's feed points. The
pending row for clock slew was stale: register clock slews now pass.

4. Flat timing (top-flat-2)
===========================

Flat timing of both routed levels fails. Setup -0.591 ns inside the tiles,
in the input FIFO's write path, as the tile alone. Hold -0.263 ns on the
scan inputs. In shift mode the reset from the pin to tile 0's FIFO entries
is 0.930 ns over its one-period bound (2.270 ns on the first design), so
the top's part is still over the 2.0 ns that the shared budget gives it.
