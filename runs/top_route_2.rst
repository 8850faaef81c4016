..
   ===========================================================================
   top_route_2.rst: the top's global route with more iterations, and why
   it overflows
   ===========================================================================

=============================================
Runs top-grt-7 to top-grt-9 and top-route-1
=============================================

All three global routes start from the clock tree of top-cts-16 (commit
bb734fb, build/cleat_tf) with no routing capacity held back on any layer.

Figures
=======

=============  ===========================================  ==============
Run            Router and iterations                        Overflow
=============  ===========================================  ==============
top-grt-3      FastRoute, 3 congestion iterations (before)  36,070
top-grt-7      FastRoute, 10 congestion iterations          29,365
top-grt-8      FastRoute, 30 congestion iterations          50,302
top-grt-9      CUGR (``global_route -use_cugr``)            77,907 (wire)
=============  ===========================================  ==============

top-grt-7 is the global route of the flow as now configured
(``GLOBAL_ROUTE_ARGS`` in flow/cleat_tf/config_route.mk) and the best
figure so far. The router's own lines::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          392662        136720           34.82%             1 /  7 / 1662
   Metal3          497359        277956           55.89%            10 /  1 / 9470
   Metal4          401397         91727           22.85%             1 /  9 / 7157
   Metal5          570346        201634           35.35%            12 /  1 / 7692
   TopMetal1       116037         39976           34.45%             1 /  5 / 3384
   Total          1977801        748013           37.82%            25 / 23 / 29365

With 30 iterations the negotiation moved overflow about rather than
removing it (top-grt-8, 26 minutes), and CUGR left 18,197 nets with
overflow after its maze stage (top-grt-9).

Where the overflow stands
=========================

runs/top_congestion.png is written by flow/cleat_tf/congestion_map.py from
the congestion report of top-grt-7 (``make top-congestion-map``): red is
horizontal overflow, green vertical, blue a gcell with no capacity, white
the macros. The overflow lies in the middle of the field, above tiles 1 and
2; the columns of tiles 0 and 3 are clean. By region (sum of the report's
overflow):

===========================================  ==========  ===========
Region and direction                         Overflow    No capacity
===========================================  ==========  ===========
over the SRAMs, north-south                  9,496       0
inside tiles 1 and 2, east-west (detours)    7,341       7,341
over the SRAMs, east-west                    5,217       2,115
band above the tiles, east-west              2,958       0
row channels, east-west                      1,661       0
inside the tiles, north-south                1,521       1,475
row channels, north-south                    1,076       0
===========================================  ==========  ===========

Diagnosis, from the placed database and the report (not from a new run):

* The top's cells after the tree cover 726,801 um2 (4,284 feeder FIFO
  flops alone 268,118 um2, repair buffers 104,509 um2), against about
  1.01 mm2 where the top can place cells at all: the band, the row channels,
  row C's west slot, the field east of the SRAMs and the south strip. That is
  72% of the placeable area, where the plan assumed 275,000 um2 of top cells.
* The feeder FIFO of tile 1 finds no room near its tile and is strung along
  the row channels over 2.4 mm; its read multiplexers then cross the field.
* Over an SRAM only TopMetal1 runs north-south, and the top's TopMetal1
  straps (2.2 um every 18.9 um) take about a quarter of its tracks. The
  technology LEF gives TopMetal1 a pitch of 2.28 um but a width and spacing
  of 1.64 um each, so the router counts more TopMetal1 tracks than a
  detailed route can use.
* Over the tiles there is no east-west layer at all (the tiles hold Metal1
  to Metal5, and TopMetal2 is the chip's), so every detour that the router
  sends into a tile is overflow.

A routable top needs either less top logic in the field or more free area
near tiles 1 and 2; neither fits in this session's floorplan. The route stays
open in signoff/pending with the figure of top-grt-7.

top-route-1: detailed route with overflow allowed
=================================================

So that a GDS and a sign-off run of the top can exist, the flow now lets the
global route end with overflow (``TOP_ALLOW_CONGESTION``), skips repair at
global route and after detailed route, and stops detailed routing after four
passes. Two hooks had to change on the way:

* The tile's antenna hook inserted diodes whose legalization inside
  ``repair_antennas`` (500 sites of reach) failed on six flops in the SRAM
  channels (``DPL-0036``).
* Repair by jumpers alone found the same 305 nets in five rounds and then
  left the database without global routes (``EST-0005``).

The top's own hook (flow/cleat_tf/antenna.tcl) now checks antennas and
repairs none. On the third start of top-route-1 its global route gave the
same 29,365 as top-grt-7, and the check and the estimate on the global
routes read::

   [INFO ANT-0002] Found 490 net violations.
   [INFO ANT-0001] Found 552 pin violations.
   grt    slow  setup  -2.856 ns  tns -119.841 ns  hold  -1.371 ns
   grt    fast  setup   2.236 ns  tns    0.000 ns  hold  -1.245 ns

These figures rest on global routes with overflow and on no repair. Detailed
routing had begun its first pass when the session ended, so there is no
detailed route, GDS or sign-off run of the top yet.
