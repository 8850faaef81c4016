..
   ===========================================================================
   signoff_4.rst: record of signoff-4, tile-route-10 and 11, antenna-1 and 2
   ===========================================================================

============================================================================
signoff-4 (stopped), the tile's detailed route, and the strict antenna check
============================================================================

Runs signoff-4 (``make signoff`` from a clean checkout of commit
``2a6d93c``, stopped in the tile's detailed route), tile-route-10 and
tile-route-11 (the tile's routes from signoff-4's tree with the tree's
non-default rules taken off, with and without diodes at the input pins),
tile-eco-10, tile-full-13 and tile-eco-11 (their ECOs and sign-off),
antenna-1 and antenna-2 (the strict antenna check on the ECO'd top of
top-exp-4) and antenna-bad-1 (the same check on its bad input).

1. The run (signoff-4)
======================

``make signoff`` ran in a fresh clone of ``2a6d93c`` with an empty build
folder, an empty home folder and only the tools' paths in the environment
(``env -i``), from 01:33:15 UTC. The tile's synthesis, floorplan,
placement, tree and global route ended at 01:49:36. Its detailed route (12
threads) started then, and was stopped at 04:16 UTC, 2 h 27 min later, in
its 43rd iteration with 4 violations. The run could not have ended within
the working window: signoff-2 took 5 h 27 min with a tile route of
1 h 35 min, and signoff-3's tile route took 2 h 13 min, so that the whole
run would have taken about 6 h at the tile route's pace.

The route followed signoff-3's step for step (the same violation count at
every iteration that both reached: 11 after the 15th, 5 from the 16th, 4
from the 32nd). The last violations stand in two places of the input FIFO,
on Metal2 beside its entry clock gates (the iteration reports
``5_route_drc.rpt-15`` to ``-40``):

.. code-block:: text

   Metal Spacing  net1424 / clknet_1_1_0_u_hit_input.g_entry[11].entry_clk   (136.90, 958.30) Metal2
   Short          clknet_1_1_0_u_hit_input.g_entry[21].entry_clk / _09529_  (159.78, 975.94) Metal2

From the 16th iteration on, each of the router's later iterations took up to
9 minutes for these two places, about 1 h 30 min of the route. Both are clock
nets that carry one of the tree's non-default rules (484 nets of the global
route carry one). Section 2 routes the same global route with the rules taken
off.

2. The tile's route without the tree's rules, with input diodes (tile-route-10)
===============================================================================

The tile's flow now takes the tree's non-default rules off every net before
the detailed route (``flow/cleat_tile/detail_route.tcl``, the flow's
``PRE_DETAIL_ROUTE_TCL``), as the top's global route already did, and puts
a diode beside each signal input pin but the clock before the global route
(section 4). tile-route-10 ran both from signoff-4's tree (``4_cts.odb``,
copied from its folder) in a clone of the commit with these changes, at the
flow's 12 threads, beside one 4-thread route of another floorplan:

=========================  ================================  ================================
Figure                     signoff-3 and signoff-4            tile-route-10
=========================  ================================  ================================
Input pin diodes           none                              245, at most 69.3 um from the pin
Global route, slow setup   +0.273 ns, hold +0.183 ns          +0.148 ns, hold +0.187 ns
Global route, fast hold    +0.046 ns                          +0.047 ns
Global-route wirelength    3,097,058 um                       3,104,121 um
Nets with a rule at DRT    484                                0 (484 taken off)
Violations after the 0th   19,587 (signoff-3)                 382
iteration
Detailed route             2 h 13 min (signoff-3), 4 left     26 min 35 s, 0 after the 3rd
                           after 2 h 27 min (signoff-4)       iteration
Routed, slow setup         -1.027 ns (signoff-3)              -0.743 ns
Routed, fast hold          -0.006 ns (signoff-3)              +0.002 ns
=========================  ================================  ================================

The routed figures are the flow's final report on each route before the
ECO. Section 4 gives the ECO and sign-off of tile-route-10, and section 5
the same route without the diodes.

3. The strict antenna check (antenna-1, antenna-bad-1)
======================================================

Sign-off reads each tile as a black box at the top, so no antenna check
there sees a net that crosses a tile's edge, and the kit's antenna deck
credits a driver that only a higher metal joins. ``make antenna-strict``
(``verify/antenna``) runs a strict copy of the kit's deck, written at run
time, on the whole top GDS, the tiles' and SRAMs' insides included.

antenna-bad-1: on ``make_bad.py``'s two gates on 0.3 x 300 um of Metal1,
``make antenna-strict-bad`` fails, as it must, on the gate without a diode
alone (ratio 346.1 from Metal1 up, limit 200); the gate with the 0.6 x
0.6 um diode is not reported. A report that is not XML fails as well.

antenna-1: the check on the ECO'd top of top-exp-4 (the ECO with
``sg13g2_buf_4`` padding on signoff-3's routed top, record of signoff-3,
section 5), at 3 threads, from 01:36:24 to 02:09:31 UTC (33 min, 3.9 GB),
fails on six nets, each with its two gate polygons (the n and p gates of one
cell input):

============================================  =====  ==========  ==========================================================
Gate (cell input)                             Ratio  From layer  Net at the top
============================================  =====  ==========  ==========================================================
tile 1 ``hold5834/A`` (``cst_data[110]``)     320.6  Metal3      158 um of Metal3; the diode beside the pin joins on Metal4
tile 2 ``hold6248/A`` (``hit_data[46]``)      291.4  Metal4      682 um of Metal5, 57 um of Metal4 at the top
tile 2 ``hold5974/A`` (``hit_data[47]``)      234.0  Metal4      733 um of Metal5, 165 um of Metal4 at the top
tile 0 ``hold6231/A`` (``hit_data[53]``)      205.2  Metal4      218 um of Metal3 at the top
tile 2 ``input166/A`` (``cfg_layer_min[3]``)  203.8  Metal5      1,091 um of Metal2; no diode on the net
SRAM ``u_cstore3.g_sram[0]``, inside          202.4  Metal4      an input of the macro (not traced further)
============================================  =====  ==========  ==========================================================

Three nets are over 220 and three between 200 and 220. Every one of the
tile inputs has a diode beside its pin at the top but ``cfg_layer_min[3]``,
whose net holds only the pin and the repair buffer ``wire14184`` that
drives it: the top's diodes go in before its repair on the global routes,
which buffers long nets after them. The
others reach their diode through a higher metal than the wire that breaks
the ratio, so at the layer where the ratio breaks the diode is not yet
joined. OpenROAD's own antenna check of the same top (``check_antennas``,
with each tile pin's gate, diffusion and in-tile wire areas set on the
tile's master from the tile's routed database) finds two nets: tile 1's
``cst_data[110]`` (294.6 on Metal3) and tile 2's ``cst_data[49]`` (255.0 on
Metal2); it does not count the in-tile wire areas
(``ANTENNAPARTIALMETALAREA``) of a block's pin, which make up most of the
ratio of the ``hit_data`` inputs.

Those figures are now written into the tile's abstract LEF by
``flow/cleat_tile/antenna_lef.py`` in ``make tile-abstract`` from the ECO
database: on tile-eco-10 it gave 246 pins a gate area (the largest
2.90 um2) and 330 a diffusion area. Run on the placed tile, whose nets have
no wires, it fails on all 331 signal pins and writes nothing, as it must.

antenna-2: ``make antenna-strict`` on the same GDS at 8 threads, beside
other runs at low priority, from 05:04:02 UTC: 30 min 38 s, 4.0 GB, the same
twelve gate polygons, exit status 2. Most of the deck's time is spent on
one thread, so ``make signoff`` runs it at 3 threads beside the top's
sign-off and the project's other checks.

Release 1.0 and signoff-3 were not checked by it. The miss is listed in the
README.

4. Diodes at the tile's input pins (tile-route-10, tile-eco-10, tile-full-13)
=============================================================================

To give every top wire into a tile a diode through the pin itself, the
tile's flow was given a diode (``sg13g2_antennanp``) beside each of its 245
signal input pins but the clock, in the row at the pin, before the global
route; only the diodes moved in the legalization, at most 69.3 um
(tile-route-10, section 2). The tile's ECO on that route (tile-eco-10):

=============  ==============================  ==============================
Session        signoff-3 (tile-eco-9's route)  tile-eco-10
=============  ==============================  ==============================
eco_repair     read -1.027 ns; after its       read -0.743 ns; 122 cells, 66
               route +0.088 ns                 hold buffers; after its route
                                               -0.111 ns
eco            nothing to repair               2 cells resized, one moved
                                               117.2 um; after its route
                                               -0.099 ns
=============  ==============================  ==============================

tile-full-13, the tile's sign-off on tile-eco-10 (``-j 4``, beside other
runs, 05:33 to 06:15 UTC): **SIGNOFF FAIL**, 26 groups pass (antenna, DRC,
LVS, electrical, IR drop, mutants and the rest), and two fail. Slack fails
in mission mode at the slow corner by 0.131 ns at one endpoint, from
``u_hit_input.read_ptr[0]`` to ``u_hit_input.beat_word[13]``, the input
FIFO's read path under the north pins where the diodes stand. The record
fails on that slack and on 13,118 excepted endpoints against the recorded
13,112. A diode's input is an endpoint, so diodes on nets under the SDC's
exceptions add excepted endpoints; the six were not traced one by one. The diodes are therefore not taken into the
flow: the tile's routed and ECO'd figures without them are those of
section 5. The antennas of the top's wires into the tiles stay open
(section 3).

5. The tile's route without the tree's rules (tile-route-11, tile-eco-11)
=========================================================================

tile-route-11 is tile-route-10 without the input pin diodes: the flow of
the commit that holds ``detail_route.tcl``, from signoff-4's tree, at 12
threads beside other runs. Its global route is signoff-4's to the
picosecond (slow setup +0.273 ns, hold +0.183 ns, fast hold +0.046 ns,
3,097,058 um). Its detailed route, with the rules taken off 484 nets, left
15,509, 5,119, 4,775, 84 and 10 violations after its 0th to 4th
iterations and none after the 5th (the router counts from 0), and took 38 min 45 s with the antenna repair and
its reroutes (``5_2_route.log``), against 2 h 13 min in signoff-3. The
routed tile reads -0.998 ns of slow setup and -0.005 ns of fast hold in the
flow's final report (signoff-3: -1.027 ns and -0.006 ns), which the ECO
repairs.

tile-eco-11, the tile's ECO on tile-route-11 (12 threads, 06:20 to
06:47 UTC):

=============  ==================================  ==================================
Session        signoff-3 (tile-eco-9)              tile-eco-11
=============  ==================================  ==================================
eco_repair     read -1.027 ns; after its route     read -0.998 ns; 62 cells resized,
               +0.088 ns                           58 hold buffers; after its route
                                                   +0.040 ns, fast hold +0.043 ns
eco            nothing to repair; 5 diodes         nothing to repair; 2 diodes for 2
                                                   nets, route 0 violations
final report   (tile-full-11: +0.124 ns at         slow setup +0.044 ns, fast hold
               sign-off)                           +0.043 ns
=============  ==================================  ==================================

``make tile-abstract`` then wrote the views and the LEF with antenna
figures (246 pins with a gate area).

tile-full-14, the tile's sign-off on tile-eco-11 (``-j 12``, from 06:50 UTC
in a clone of the same commit): every group that had ended when this record
was written passed, among them slack (39 of 39 items, both modes at every
corner), electrical, antenna, LVS, IR drop, power, equivalence, RTL match,
gate-level simulation, bench, coverage and mutants. DRC and the record had
not ended, and the run was stopped with the working window; it gave no
verdict. The record is expected to move, since the route and the ECO's
diodes differ from tile-eco-9's, and is renewed with ``--record`` on the
make signoff of release 1.1.
