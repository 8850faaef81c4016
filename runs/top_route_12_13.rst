..
   ===========================================================================
   top_route_12_13.rst: record of top-place-27 to top-full-7
   ===========================================================================

=====================================================================
Strip subtrees, pin registers in their columns and the top's ECO
=====================================================================

Runs top-place-27, top-cts-29, top-grt-28, top-route-12, top-eco-4,
tile-route-5, top-place-28, top-cts-30, top-grt-29, top-route-13,
top-eco-5, top-cts-31, top-grt-30, top-route-14 and top-eco-6. Every top
run here uses 8 threads and every tile run 4.

1. Reset synchronizer in the strip (top-place-27 to top-route-12)
=================================================================

With the AHB slave and the clock-domain handshake in the strip as well,
the global route overflowed by 18,054 (probe of top-place-26's variant), so
the strip holds the reset synchronizer alone (``TOP_STRIP_UNITS =
u_rst_sync``). top-place-27 was built so, with the straightened trunks: the
tree step moves the driver of each clock net that crosses the tile row to
the foot of the nearest channel, with its loads beyond at the channel's
mouth (``straighten_trunks``). The logs of top-place-27 to top-route-12
were lost with the machine (section 2); the figures here are those noted
while they ran. On the global routes (top-grt-28) the mean register
latency was 3.661 ns and the spread 0.783 ns at the slow corner, from one
fabric-clock net behind
the AHB slave's read gate that still crossed the tile row (slew 1.647 ns):
the trunk search stopped at the clock gate. top-route-12 routed top-grt-28
to no violation in nine passes; it was stopped in its antenna repair when
the machine was shut down, and nothing of it is kept.

top-eco-4, the ECO of section 7 of the previous record on top-route-11, was
stopped the same way while routing its antenna round. Its log had read 14
to 15 buf_16 stages at each tile's clock pin (offsets -0.025 to +0.045 ns
from the register mean), 424 slew and 31 capacitance misses repaired with
138 buffers, 45 hold buffers and 948 nets to route again.

2. The tile rebuilt (tile-route-5)
==================================

Every database was lost with the machine. The tile was built again from
its sources at 4 threads (``make tile-final``, then ``make tile-eco`` and
``make tile-abstract``), as tile-route-4 and tile-eco-8 were. Its detailed
route started from the same 19,587 violations as tile-route-4's first pass
and fell by the same counts. While it routed, the top was built on views of
the tile written from its clock-tree database (``make tile-abstract
TILE_ABSTRACT_SOURCE=4_cts``). Their LEF carries the same pins as the
final one, but its obstruction on Metal1 to Metal5 spans x = 7.68 to
991.2 um of the tile, where the final abstract's spans 6.575 to 994.225 um:
the top's database holds the earlier abstract, so a top wire within 1.1 um
of a tile's west edge or 3.0 um of its east edge may meet the tile's own
wires, which only the DRC and LVS of the merged GDS show. Their timing
lacks the routed tile's parasitics; the final reports and sign-off of the
top read the final views.

3. Pin registers in their pins' columns and gated strip subtrees (top-place-28 to top-route-13)
================================================================================================

top-full-6 read up to 96.5 fF at the SRAMs' data outputs against 64 fF:
filling each row below an SRAM before the next put the registers that
overflowed a row at the macro's west edge, up to 700 um from their pins.
top-place-28 places each register in the row below the halo whose next
free site is nearest its pin (``column`` mode, ``TOP_PIN_REGISTER_ROWS``):
95 to 105 registers an SRAM in five or six rows.

The trunk search now walks through clock gates. Its first tree step
(top-cts-30's first attempt) stopped on a Tcl error: the strip subtrees
behind the AHB slave's two read gates had their first buffer moved off the
gate's output onto the root's chain, which would have clocked those
registers ungated, and the buffer that drove one gate was left with no
register under it. A strip subtree behind a gate now keeps its gate: the
gate's clock pin takes the chain where the gate stands in the strip, or
the gate moves with the strip buffer that drives it; a clock pin without
an arrival or a chain with no register stops the step by name (FLW-0930
to FLW-0932).

.. list-table:: Slow corner; tree by placement estimates, later stages by their own parasitics
   :header-rows: 1

   * - Run
     - Stage
     - Mean, spread (ns)
     - Note
   * - top-cts-30
     - tree
     - 3.260, 0.472
     - setup +0.045 ns, hold +0.192 and +0.051 ns; fabric clock 1.384 to
       1.568 ns after its strip chains
   * - top-grt-29
     - global route
     - 3.797, 0.774
     - overflow 0; setup +0.030 ns, hold +0.105 and +0.048 ns; the
       reset synchronizer's two stages at 3.303 ns, store 0's second SRAM's
       data registers behind far-sink buffers at 4.076 ns; 5% to 95% of
       the registers within 3.642 to 3.916 ns
   * - top-route-13
     - routed, extracted
     - 4.147, 1.079
     - setup -0.871 ns, hold +0.063 ns slow and -0.044 ns fast on the
       tile's tree views; reset synchronizer at 3.394 ns, the rest within
       3.921 to 4.472 ns

top-route-13 reached no violation after 44 passes (45 minutes). Its
antenna repair then found 62 nets, placed 87 diodes and routed again to
none; the second round found two nets and left one Metal5 short to the
supply net (``VDD`` and ``net10223``, at x = 1738 um, y = 1642 um, over row
A's SRAMs) after the flow's 64 passes:

.. code-block:: text

   13600 2969 2974 320 274 250 224 204 200 154 109 79 76 57 56 50 49 57 51
   50 42 39 39 35 35 72 63 63 8 5 5 5 2 6 6 3 3 2 2 1 1 1 1 0

The routed mean rose by 0.35 ns over the global routes (top-route-11:
0.80 ns, with the trunk's detour), so the trunks ran straight; the strip's
chains, mostly buffer delay, rose less than the band's tree, and the
reset synchronizer came 0.75 ns before the mean. The ECO now lengthens
each strip chain on the extracted top as it lengthens the tiles' pads
(``flow/cleat_tf/eco_clock.tcl``).

top-eco-5 ran the ECO on top-route-13 with the tile's tree views, as a
trial. It padded the tiles' clock pins with 10 or 11 buf_16 stages (offsets
-0.050 to +0.044 ns), the reset synchronizer's chain with 8 (4.098 ns
against the mean of 4.147 ns) and three of the fabric clock's four strip
chains with 3 or 4; repair of design resized 96 cells and placed 121
buffers on 265 nets, hold repair 22 buffers, and 673 nets were routed again.
Its route, limited to 24 passes, went from 5,358 violations to 19; the
jumper round for the 44 antenna nets left raised them to 64, then 51, and
the diode round to 75. It was stopped there. Every violation lay over
store 1's first SRAM (section 4), and the ECO now routes with the route's
64 passes and repairs antennas with diodes alone, in two rounds.

4. SRAM clock drivers beside their macros (top-cts-31 to top-route-14)
======================================================================

The violations that top-eco-5 left (section 3) lay in one spot over
store 1's first SRAM, at x = 1720 to 1765 um and y = 1610 to 1655 um, on
Metal5 and TopMetal1, among the nets of six of the eight SRAM clock
drivers: all eight had tapped the tree's root net in the channel above
row A and stood beside its driver at x = 1750 to 1776 um, so the wires down
to the row A macros' clock pins, on their south edges, crossed store 1's
macro there, as did the one short that top-route-13 left. A driver whose
straight way to its pin crosses an SRAM now stands below its macro, just
beyond the edge nearer the tap (``sram_driver_site`` in
``flow/cleat_tf/clock_macros.tcl``): the three row A drivers moved to
x = 1128.8, 2157.4 and 2371.6 um, y = 1531.0 um, and the two row C
drivers beside their macros' edges; the row B drivers, whose pins face the
channel that the tap stands in, stayed.

top-cts-31, top-grt-30 and top-route-14 were built from top-place-28 in a
folder of their own, with the tile's views as in section 3:

.. list-table:: Slow corner
   :header-rows: 1

   * - Run
     - Stage
     - Mean, spread (ns)
     - Note
   * - top-cts-31
     - tree
     - 3.302, 0.511
     - setup +0.045 ns, hold +0.112 and +0.051 ns; SRAM pins 2.275 to
       2.566 ns
   * - top-grt-30
     - global route
     - 3.777, 0.743
     - overflow 0; setup +0.224 ns, hold +0.088 and -0.018 ns
   * - top-route-14
     - routed, extracted
     - 4.237, 1.158
     - setup -0.888 ns, hold +0.053 and -0.030 ns on the tile's tree
       views; reset synchronizer at 3.402 ns, the rest within 3.909 to
       4.561 ns (2% to 98% within 3.974 to 4.455 ns); clock slew in the
       tree 0.791 ns at the slow corner

top-route-14 reached no violation after 33 passes and 50 minutes. Its
antenna repair placed diodes in two rounds and routed again to none, with
no antenna net and no violation left:

.. code-block:: text

   14037 2891 2844 456 236 175 140 129 129 69 46 43 42 42 29 29 29 108 31
   7 7 6 5 5 4 4 4 4 4 1 1 1 0

The latest registers, 0.3 ns after the mean, are SRAM data registers
behind far-sink buffers (store 2's first and store 0's second SRAM); the
fabric clock's registers lie within 1.513 and 2.202 ns.

5. The ECO on top-route-14 (top-eco-6 to top-eco-8)
===================================================

All three ran on the tile's tree views; the final report of each was
written on the final tile views (section 2).

top-eco-6 ran the ECO in one session. It padded the tiles' pins with 11 or
12 stages (offsets -0.037 to +0.034 ns) and the reset synchronizer's chain
with 9; repair of design placed 123 buffers on 268 nets for 264 slew
misses, setup repair took its 8 endpoints from -0.240 ns to +0.159 ns, hold
repair placed 9 buffers, and 629 nets were routed again, to one violation
after 60 passes in 13 minutes. The route after the 97 diodes for its 44
antenna nets then held one worker on one region for over 20 minutes at 80%
of its third pass, as the tile's did in tile-eco-2, and the run was
stopped. The ECO now runs in two sessions, as the tile's: the first aligns,
repairs and routes; the second repairs on the first one's extraction with
no margin, routes again the nets that the first one's route left with a
violation (``flow/cleat_tf/eco_violations.tcl``) and places diodes.

top-eco-7's first session read setup -2.729 ns at the slow corner on its
own extraction: its repair of design had put a ``sg13g2_buf_1`` repeater
on a link from the settings registers in the band to an inverter in the
strip, over tile 0, and legalization had moved it 1,300 um to the band's
edge, where it drove the whole link (0.74 pF, slew 4.6 ns); another such
repeater took the reset's path to tile 3 0.94 ns over its 2.0 ns bound.
The ECO now holds the 155 links across the tile row from buffering, as the
repair on the global routes does (``flow/cleat_tf/tile_row_nets.tcl``).

top-eco-8, with the links held: the first session placed 59 buffers on 203
nets for 199 slew and 4 fanout misses, and repaired setup and hold as
top-eco-6 did; its route left one violation after 60 passes, and its own
extraction read setup -0.060 ns and hold +0.116 ns slow, +0.054 ns fast.
The second session resized 2 cells, routed that net again, placed 26
diodes for the 15 antenna nets and routed to no antenna net, with two
Metal5 shorts to the supply stripes over store 1's first SRAM left
(``net13913`` to ``VSS`` at x = 1749.5 um, y = 1558.5 um; ``net9395`` to
``VDD`` at x = 1715.9 um, y = 1581.5 um). Its final report on the final tile
views:

.. code-block:: text

   final  slow  setup   0.168 ns  tns    0.000 ns  hold   0.114 ns
   final  fast  setup   1.507 ns  tns    0.000 ns  hold   0.053 ns
   final  slow  registers 1909  latency 3.919 to 4.574 mean 4.244 ns  spread 0.655 ns
   final  slow  slew at sinks 0.177 ns  in the tree 0.791 ns (wire12719/A)

The tiles' clock pins stand at 1.836 to 1.907 ns, their registers' mean
4.21 to 4.28 ns with the insertion of 2.37 ns, against the top's 4.244 ns.

top-eco-9 ran a third session on top-eco-8 with the same settings: it
routed the two shorted nets again from scratch, to no violation and no
antenna net, and changed no cell. The 19 nets that the ECO's clock stages
had named after another stage's buffer were then renamed (``make
top-eco-names``; the ECO now names them apart), and the final report and
GDS written again: setup +0.168 ns slow, hold +0.114 ns slow and +0.053 ns
fast, mean 4.242 ns and spread 0.655 ns, as top-eco-8.

6. Sign-off (tile-full-9, top-full-7, top-full-8, top-drc-8)
=============================================================

tile-eco-9 (``make tile-eco``, two sessions) read setup +0.163 ns and hold
+0.044 ns, as tile-eco-8, and ``signoff run signoff/cleat_tile.toml -j 4``
(tile-full-9) gave SIGNOFF PASS with 29 checks passed, setup +0.124 ns,
hold +0.048 ns, and its record within 2% of runs/signoff.csv.

top-full-7 (every layout and timing group but DRC, on top-eco-8 before the
rename) stopped in structure, crossings, power and IR drop on a netlist
that held a net and a cell of one name, and found 16 nets without
parasitics. top-full-8, the same groups on top-eco-9:

.. code-block:: text

   PASS  lock, structure, crossings, placement, parasitics, corners, grid,
         constrained, exceptions, sdc, power, ir, routing
   FAIL  slack, clocks, antenna: each only for its pending row, under
         which nothing fails any more (setup +0.162 ns, hold +0.043 ns)
   OPEN  electrical  30 slew misses at the slow corner: place11959 drives
                     558.4 fF, its loads see up to 3.703 ns against
                     2.507 ns; 21 SRAM inputs up to 0.754 ns against
                     0.595 ns; scan_in[30] and scan_out[30] unbuffered
   FAIL  macros      the tile's abstract in the database differs from the
                     LEF in its obstructions on Metal1 to Metal5
   FAIL  lvs         27 top wires touch a tile's inner Metal2 at its edge,
                     one short (net9825 with tile_trk_data[74] and [100]);
                     the tile's inside: no sign-off of the tile found where
                     make tile-signoff writes it
   ERROR goals       bench_cycles_per_event needs the bench in the same
                     run; die area 8,456,628 um2 against 6,526,438 um2

The edge faults and the short follow from building the top on the tile's
clock-tree abstract (section 2): its top wires ran within the 1.1 to
3.0 um that the final abstract adds. ``make targets-top`` on top-eco-9
read a mean latency of 4.242 ns, a spread of 0.655 ns and 0.791 ns of
clock slew at a tree buffer's input at the slow corner (0.444 ns fast);
``make scan-shift`` passed on every chain of both levels and ``make
four-state-gates-top`` on the top's netlist. Flat timing was not run on
these databases.

top-drc-8, the kit's main rules on top-eco-9's GDS (34 minutes at 6 jobs):

.. code-block:: text

   OPEN  drc   3 of 6 items passed
         M2.b   3    at (2030.50, 770.07), (2030.30, 770.07), (3059.04, 1383.25)
         M4.b   704  first at (2052.33, 963.90), (2897.62, 1462.86)
         metal1_pin_Offgrid  2,048  at x = 3961 to 3967 um, y = 1291 um

The spacing markers at x = 2030.3 and 2052.3 um lie on the tiles' edges,
where the top's wires ran within the margin of the clock-tree abstract; the
rest of the Metal4 markers and the off-grid pins inside the mirrored tile 3
were not looked into.
