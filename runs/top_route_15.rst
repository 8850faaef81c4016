..
   ===========================================================================
   top_route_15.rst: record of top-flat-5 to top-eco-10
   ===========================================================================

======================================================================
The top on the final tile abstract, straight trunks and the ECO's tree
======================================================================

Runs top-flat-5, top-place-29, top-cts-32, top-grt-31, top-route-15,
tile-route-6, top-eco-10 (two starts, stopped), top-eco-11 (the first
complete ECO) with top-full-9, top-drc-9 and top-flat-6 on it, and
top-eco-12 and top-eco-13 with the runs of sections 7 and 8. Every top run
here uses 8 threads; tile-route-6 used 7 (section 7). The tile is that of
tile-eco-9 and tile-full-9 throughout, with its final views
(``make tile-abstract`` from its ECO database).

1. Flat timing of top-eco-9 (top-flat-5)
========================================

``make flat-timing`` on top-eco-9 (the ECO database of the previous record,
its routed tiles from tile-eco-9), at the slow and fast corners in both
modes:

==============  ================================  ================================
Mode, corner    Flat                              Worst path
==============  ================================  ================================
func, slow      setup -0.094 ns, hold +0.114 ns   feeder ``conv_hit0[17]`` into
                                                  tile 3's hit link register
shift, slow     setup -0.089 ns (TNS -0.724 ns)   ``rst_n`` to tile 3's input
                                                  FIFO resets
func, fast      setup +2.800 ns, hold +0.044 ns   passes
shift, fast     passes                            passes
==============  ================================  ================================

Against top-flat-4 (setup -0.299 ns, hold -0.753 ns, shift reset 1.819 ns
over) hold now passes at both corners. Two causes remain:

* The tile's Liberty view reads its inputs 0.44 to 0.53 ns better than flat
  timing at the slow corner (configuration, constants, hit link and track
  inputs: hit link +0.373 ns in the view, -0.094 ns flat); its outputs read
  0.25 to 0.34 ns worse. The top's registers at the boundary are clocked
  0.26 to 0.49 ns after the tiles' registers that they meet.
* ``rst_n`` reaches tile 3's pin at 2.66 ns (bound 2.0 ns to the pin): two
  strip wires of 0.39 and 0.45 pF take 0.55 and 0.75 ns. The view's
  recovery arc at the tile's ``rst_n`` pin adds 1.729 ns to the required
  time of the ``set_max_delay 2.0`` to that pin, so the top's own timing
  reads +0.996 ns there and no repair saw the miss.

2. Units of the strip and the scan ports (top-place-29)
=======================================================

top-eco-9's one capacitance miss (``place11959``, a buf_1 driving 558 fF,
with 3.7 ns of slew at its loads) was the enable of a clone of the AHB
slave's scratch clock gate: global placement had put 15 of the scratch
register's 32 registers, and the read multiplexers behind them, in the
band and between the SRAM rows, and the tree builder cloned the gate there,
so that its enable crossed the tile row as a held net. The placement hook
now moves the register and its gate (``TOP_STRIP_CELLS``) into the strip,
and with them the combinational cells that lie both in their fan-out and
in the fan-in of the strip's registers (up to eight levels, through nets of
at most 12 pins). On top-place-29: 20 cells moved, 94 followed. The six top
chain ports get a ``sg13g2_buf_2`` beside their pins, since the RTL ties the
chains' outputs and leaves their inputs unread, and the flow's port
buffering passed them by (``scan_in[30]`` and ``scan_out[30]`` had none).

3. Clock trunks straightened after the alignment (top-cts-32, top-grt-31)
=========================================================================

top-eco-9's tree slew of 0.791 ns, and 0.76 ns of its registers' delay
beyond the tree's estimate, came from one net: the alignment's last
``sg13g2_buf_16`` at the ``clk`` pin drove a load in the band 1.5 mm away
across tile 1, and the router took it round by the channel (0.482 pF
extracted against 0.147 pF estimated). The alignment had taken over the
pin's net after the trunks were straightened, and the straightening passes
a net that a port drives. The trunks are now straightened again after the
alignment, and the registers aligned again (0 further stages needed).

====================  =============  ==============  ============  ==========
Stage (slow corner)   Mean (ns)      Spread (ns)     Tree slew     Setup (ns)
====================  =============  ==============  ============  ==========
top-cts-31, cts       3.302          0.511           -             +0.045
top-cts-32, cts       3.340          0.457           0.462         +0.512
top-grt-30, grt       3.777          0.743           -             +0.224
top-grt-31, grt       3.662          0.620           0.300         +0.485
top-route-14, final   4.237          1.158           0.791         -0.888
top-route-15, final   4.132          1.051           0.440         -0.970
====================  =============  ==============  ============  ==========

top-route-15 routed top-grt-31 in 12 min 42 s to no violation, with no
antenna net (0 net and 0 pin violations).

4. The ECO's tree (top-eco-10)
==============================

Padding the tiles' pins up to the routed registers (top-eco-9) kept the
register mean where the routes put it. ``eco_clock.tcl`` now first takes the
alignment's stages out again, one at a time from the pin's buffer on, while
the mean stays more than 0.1 ns above the latest tile's pin plus the tile's
insertion (2.37 ns), shortens the strip's chains likewise, pads the tiles to
what is left, and pads early leaf clusters (``TOP_SPREAD_TARGET``, 0.5 ns).
In a scratch session on top-route-14's routed database the mean fell from
4.237 to 3.273 ns (9 stages out) and the spread from 0.652 to 0.467 ns (60
leaf stages).

The first start of top-eco-10 set out to route every net again, and was
stopped: the hook's variable ``before`` had replaced ``eco.tcl``'s record
of each net's pins. The hook is now sourced inside a procedure, and the second start routed 1,563 nets. Its
first session took 8 alignment stages out (mean 4.132 to 3.278 ns before
the route), and after its route and extraction the tree read mean
3.365 ns, spread 0.413 ns and tree slew 0.439 ns at the slow corner. It had
also repaired with ``-max_wire_length 800``: the new nets had no parasitics
in the session (EST-0027), and one repeater, a buf_1, drove 480 fF, which
made the worst setup path -1.066 ns. A preview sign-off of that session's
database (a copy of the configuration in the build folder, pointed at it,
``--only macros,electrical,slack,clocks,placement``) passed
macros and clocks, and failed electrical on ``u_ahb.fabric_start`` (a held
net of 637 fF from a register) and that repeater. The second session's
route held one worker on one region for over 30 minutes in its fourth pass,
and the run was stopped. Repeaters by wire length were left out again, and
held nets over 240 fF for each unit of their driver's strength (the kit
allows 300 fF) are now cut at the row's edges by two ``sg13g2_buf_16``
at the far loads' x: on top-route-15's routed database, ``fabric_start``
and one more net.

5. Off-grid Metal1 pin markers at the top (top-drc-8)
=====================================================

The 2,048 ``metal1_pin_Offgrid`` markers of top-drc-8 lie at y = 1290.74
to 1291.34 um across all four tiles (x from 19.2 to 4085.7 um), not in
tile 3 alone as first read. They are vertices of Metal1 pin boxes in the
kit's SRAM cells inside each tile's cluster buffer (cell
``RM_IHPSG13_1P_BLDRV``, box (0.001, 3.9; 0.601, 4.5) um, 1 nm off the
5 nm grid): 512 in one tile's GDS, four tiles, 2,048. top-drc-8 ran while
tile-full-9 was still running, so sign-off found no passing run of the tile
and checked inside it, kit SRAM and all; the tile's own sign-off holds that
SRAM as a black box. top-drc-9, run after tile-full-9, held the tile as a
black box, and the markers are gone. ``make kit-grid`` runs the same grid
test on the Metal1 pin layer of the whole top GDS, tiles' insides
included, with the kit's SRAM cells left out: 0 markers outside them
(10,240 inside, not judged), and ``make kit-grid-bad`` fails on a drawn
input with an off-grid pin box in a cell of its own.

6. The tile's route at 7 threads (tile-route-6)
===============================================

A clean ``make signoff`` needs the tile's detailed route, about 3.5 h at
the pinned 4 threads (tile-route-5), and the top after it. The tile was
routed once more from its sources at 7 threads, in a build folder of its
own and for its time only: the detailed route reached 0 violations in
1 h 52 min 53 s (passes from the same 19,587 violations). Its database is
not used.

7. The complete ECO runs (top-eco-11, top-eco-12)
=================================================

top-eco-11 ran the three sessions with the cut by capacitance alone (two
nets cut). Its sign-off (top-full-9, every layout and timing group but DRC)
passed macros and LVS for the first time on revision A, since the top now
holds the tile's final abstract: their pending rows were the only fault.
Setup +0.156 ns and hold +0.028 ns, clocks, routing, antennas, IR, power
and crossings pass. Electrical failed on 26 slew pins at the slow corner
(worst 3.07 ns): the select of the scratch read multiplexers, which the
strip's move left crossing the row, and other held links whose capacitance
lay under their drivers' limits, and 11 SRAM data inputs. top-drc-9 (12 min)
read 611 M4.b markers and no off-grid marker. Flat timing (top-flat-6)
passed the mission mode at both corners (setup +0.052 ns slow, hold
+0.038 ns fast) and missed the reset in shift mode by 0.661 ns: rst_n
reached tile 3's pin at 3.29 ns.

Two changes followed, and top-eco-12 ran with them: held nets are also cut
where their slew passes 2.0 ns at the slow corner (34 in its first session,
4 more in the second), and ``tile_margins.tcl`` bounds the reset at each
tile's pin less the view's recovery arc (1.738 ns), so that the ECO's setup
repair sees the 2.0 ns at the pin. The reset bound was added while the
first session ran, so that session ran without it; its second and third
sessions ran with it (the hooks of commit 18196fa). The second session's
first start stopped when the antenna repair found a diode's net held
(ODB-0373); holds now end before the antenna repair, and each session that
repairs holds the nets across the row itself.

8. Results on top-eco-13
========================

top-eco-12's sign-off (top-full-10) passed every group but electrical
(10 SRAM data inputs up to 1.070 ns against 0.595 ns at the slow corner)
and goals; macros and LVS failed only on their pending rows, which were
removed. Its DRC (top-drc-10) read 622 M4.b markers, and its flat timing
(top-flat-7) equalled top-flat-8's below. Those inputs were driven by buf_1 repeaters that the repair of
slew had sized on nets whose new parts had no parasitics in the session
(EST-0027). top-eco-13 runs the third session again with a repair of slew
on the second session's extraction (commit 45d862d); its first two
sessions are top-eco-12's.

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
Route and antennas (flow)                0 violations, 0 antenna nets
Sign-off top-full-11 (all but DRC)       19 groups pass; goals err for want of the
                                         bench figure (not run in this subset) and
                                         miss the die area (listed)
Setup, hold (sign-off)                   +0.489 ns, +0.028 ns
Electrical (sign-off)                    8 SRAM data inputs over 0.595 ns at the slow
                                         corner, worst 0.816 ns; 1 at typical
                                         (0.478 ns against 0.476 ns)
DRC main rules (top-drc-11, 14 min)      618 M4.b markers (below)
Metal1 pin grid (``make kit-grid``)      0 markers outside the kit's SRAM cells
Flat timing (top-flat-8)                 mission mode passes at both corners (setup
                                         +0.110 ns slow, hold +0.038 ns fast); shift
                                         mode slow corner: reset 0.312 ns over on
                                         165 endpoints
Tree (``make targets-top``)              mean 3.378 ns, spread 0.472 ns, tree slew
                                         0.449 ns at the slow corner: pass
Scan shift, four-state (top)             pass
=======================================  ==========================================

The M4.b markers lie between a Metal4 rectangle of 2.2 by 0.29 um at a via
stack of the supply grid (from a TopMetal1 strap down to the rails) and a
Metal4 wire of another net 0.08 to 0.175 um beside it; about 200 of them
are in the channel between tiles 1 and 2, and the first ones at
x = 2897.6 um in the band. The database's two vias there (``via3_4`` and
``via4_5``, five cuts at 0.41 um) give Metal4 landings of 1.84 by 0.29 um,
0.26 um from the wire, which the router's check passes. The GDS holds those
two and a third, wider one, which is what five cuts at the via rule's
0.48 um pitch would give; its source in the GDS stream was not found. The
tile's GDS holds 6,450 Metal4 rectangles of the same 2.2 by 0.29 um, but
there they lie within the tile grid's own Metal4 stripes, 2.2 um wide, of
the same net, while the top's grid has no Metal4 stripe and its stacks run
from the rails to TopMetal1.

The reset's top part reaches tile 3's pin at 2.95 ns: two strip wires of
0.62 and 0.44 pF, driven by buf_16, take 0.85 and 0.72 ns. The ECO's setup
repair saw the miss (-1.29 ns at tile 3's pin before it) and sized what it
could, but placed no repeater on these wires (RSZ-0062); the repair on the
global routes, whose new nets have estimates, does not see the 2.0 ns yet.
