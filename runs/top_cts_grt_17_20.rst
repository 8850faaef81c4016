..
   ===========================================================================
   top_cts_grt_17_20.rst: revision A clock tree and global route of the top
   ===========================================================================

============================================
Runs top-cts-17 to top-cts-20, top-grt-10 to 13
============================================

The top of revision A (placement top-place-20, on the tile's views from its
global route, tile-route-3) was taken through the clock tree and the global
route on 4 threads. The tile's final views came later and were used from the
ECO on.

1. Tree latency
===============

The first tree used the first design's settings (buf_8 every 200 um, root
buf_16). Its registers' mean latency was 5.1 ns at the slow corner with a
spread of 1.0 ns. The register clock path showed long unbuffered segments
with 0.3 to 0.5 ns of wire delay and slews up to 1.1 ns, where the tree
crossed the tile row and where legalization had moved its buffers off the
tiles:

.. code-block:: text

   wire13079/X (sg13g2_buf_16)          0.14    7.32
   wire13078/A (sg13g2_buf_16)   0.65   0.31    7.63
   ...
   max_length13083/X (sg13g2_buf_16)    0.14    9.63
   u_regs.u_cut_gate.u_cell/CLK  1.12   0.53   10.16

buf_16 alone changed little (top-cts-18). The builder plans with the
platform's clock wire of 2.5 ohm/um. Planned with Metal5's resistance, and
with the clock nets routed on Metal4 to TopMetal1 and obstruction-aware
buffer placement (top-cts-19), the mean fell to 3.9 ns, but the spread grew to
1.4 ns.

2. Far sinks
============

The gated branches of the settings registers (by the tiles' south pins) and
of the handshake (in the strip and the band) had registers on both sides of
the tile row. After legalization 547 register clock pins lay over 100 um
from their driver, up to 1,740 um, with 0.83 ns of slew at the slow corner
on the global routes (top-grt-12). top-cts-20 gives every group of up to
eight such pins within 60 um a buf_8 at the group (225 buffers). No register
clock pin is left far from its driver, and the worst sink slew on the global
routes fell to 0.37 ns, at an SRAM clock pin.

3. Global route
===============

With repair on the global routes, the incremental route after repair ended
with congestion: 97 buffers were added, one legalized 673 um away, and the
antenna repair's incremental route then stopped:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0015] Inserted 59 diodes.
   [ERROR GRT-0232] Routing congestion too high.

Without that repair (the timing after the tree had margin) the route has no
overflow, and the antenna repair leaves none of the 136 violations it found
(3, then 0 after jumpers and diodes). Hold misses on the global routes are
repaired in the ECO on the routed database.

4. Figures
==========

The runs are compared in the following table, at the slow corner for
latency and setup and at the fast corner for hold. The latencies of a tree
stage use placement estimates, those of a route stage its global routes.

==============  ==================================  =========  ======  ========  ========
Run             Tree                                Mean (ns)  Spread  Setup     Hold
==============  ==================================  =========  ======  ========  ========
top-cts-17      buf_8 every 200 um                  5.135      1.024   +0.214    +0.050
top-cts-18      buf_16                              4.934      1.004   +0.214    +0.050
top-cts-19      Metal5 wire, obstruction-aware      3.927      1.395   +0.217    +0.051
top-grt-12      top-cts-19 on global routes         4.098      0.946   -0.002    -0.525
top-cts-20      as 19, far sinks buffered           4.007      1.272   +0.217    +0.050
top-grt-13      top-cts-20 on global routes         4.788      1.155   +0.275    -0.343
==============  ==================================  =========  ======  ========  ========

The targets of a mean of 3.5 ns and a spread of 0.5 ns are missed by all
three tree settings. The spread comes from the gated branches, whose gate
adds about 0.4 ns, against the ungated registers of the same tree, and from
the branches across the tile row. A tree built by structure (a TopMetal1
trunk across the row and balanced branches in the band and the strip) was
not built.
