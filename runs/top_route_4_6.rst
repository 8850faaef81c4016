..
   ===========================================================================
   top_route_4_6.rst: revision A detailed routes of the top
   ===========================================================================

=====================================
Runs top-route-4 to top-route-6
=====================================

The revision-A top routes globally with no overflow (top-grt-13), but its
detailed route does not converge. Three routes were made.

1. Unpadded placement (top-route-4)
===================================

The route of top-grt-13, on 4 threads, with no limit on its passes. The
violations fell slowly, and the run was stopped after seven passes, at 6 to 11 minutes
a pass:

.. code-block:: text

   Number of violations = 23886.
   Number of violations = 10219.
   Number of violations = 10008.
   Number of violations = 5673.
   Number of violations = 4416.
   Number of violations = 3998.
   Number of violations = 3638.

Of the 3,998 markers of pass 5, 1,407 lay in one 200 um square of the band
above tile 2 (x 2600 to 2800 um, y 1400 to 1600 um), between tile 2's data
pins and the pins of its low constant SRAM in row A, where the track links
of tiles 0 to 2 also pass to the merger. They were shorts and spacing on
Metal2 to Metal5 (988 and 318 on Metal2, 1,105 and 172 on Metal4) and with
the supply via stacks (966 markers name VDD or VSS). The nets named most
were repair buffers' nets, tile 2's constant data, the SRAMs' read data and
tile 1's track data.

2. Padded placement (top-route-5)
=================================

The placement was padded by two sites (one in legalization), from
top-place-21 on, and routed on 12 threads with a limit of nine passes. The
tree's spread fell to 0.64 ns (top-cts-21) and the route came down further:

.. code-block:: text

   Number of violations = 19625.
   Number of violations = 6964.
   Number of violations = 6737.
   Number of violations = 2795.
   Number of violations = 2215.
   Number of violations = 1967.
   Number of violations = 1883.
   Number of violations = 1748.
   Number of violations = 1720.
   [INFO GRT-0015] Inserted 155 diodes.
   Number of violations = 7969.

The flow's antenna repair after routing then placed 155 diodes and routed
again from 7,969 violations. Each round of it costs another nine passes, so
the run was stopped at 3,393 in that round, without a database.

3. Five passes (top-route-6)
============================

The route was made again from top-grt-14 with five passes and no antenna
repair after it, so that the GDS and a sign-off run exist. Its figures are in
the run table.

4. Cause and what is left
=========================

The global route has capacity everywhere, so the detailed router's trouble
is local: the band above tile 2 is a crossing of the north-south constant
links of tile 2 (138 wires) and the east-west track links of tiles 0 to 2
(201 wires) and the hit bus (68), next to the merger's inputs and the pin
registers of slot 2, over supply via stacks every 151.2 um. The wire budget
counted these cuts one at a time (68% at the boundary of tiles 1 and 2) but
not their crossing. The architecture's other option, the track links in the
south strip with the tiles' ``trk_`` pins on their south edge and the merger
in the south-east corner, takes the track links out of that crossing. It
changes the tile's pins and the top's pin table, and was not tried.
