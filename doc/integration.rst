..
   ===========================================================================
   integration.rst: notes for placing the block on the chip
   ===========================================================================

============================
CLEAT-TF chip integration
============================

1. Outline and orientation
==========================

CLEAT-TF is a hard macro ``cleat_tf`` on IHP SG13G2 that holds four hardened
tiles and eight constant SRAMs. Its outline is a rectangle about twice as
wide as tall, with a width over height of 2 within 0.05. The die measures
4104.96 x 2060.10 um (run top-place-21). The tiles stand in a row along the south edge with
``u_tile0`` in the west, the SRAMs fill the field north of them, and the
northeast corner is a keep-out (section 3). Every statement of edges below
holds for the block in the orientation of its views.

2. Pins
=======

The pins lie on the die edges given in the following table, at least one
track apart. The spans follow the specification (CLEAT-TF track finder and
fitter, section 8.2.5) with the chain indices of revision A (sections 6 and
8.2.7). The layers and the exact positions are those of the final LEF.

=============================================  ======  ==========================================  ==========================
Ports                                          Edge    Span                                        Layer
=============================================  ======  ==========================================  ==========================
``clu_valid``, ``clu_ready``, ``clu_data``,    west    top of the tiles to the top of the lowest   Metal3
``clu_last``                                           SRAM row's halo
``trk_valid``, ``trk_ready``, ``trk_data``,    east    top of the tiles to the keep-out            Metal3
``trk_last``
``scan_in[7t+6:7t]``, ``scan_out[7t+6:7t]``    south   120 um centred on tile ``t``                Metal2
``clk``, ``rst_n``, ``ahb_*``, ``scan_en``,    south   70 um east of tile 1's centre to 70 um      Metal2
``scan_mode``, ``scan_in[30:28]``,                     west of tile 2's centre
``scan_out[30:28]``
``VDD``, ``VSS``                               face    TopMetal1 straps over the die (section 4)   TopMetal1
=============================================  ======  ==========================================  ==========================

3. Keep-out
===========

The keep-out covers the die from 0.85 of its width to the east edge and from
0.75 of its height to the north edge. It holds no cell, rail, strap or wire
of the block, and it carries routing obstructions on Metal1 to TopMetal2.
Its corners are (3489.22, 1545.08) and (4104.96, 2060.10) um.

4. Power
========

The block's supply pins are its TopMetal1 straps, 2.2 um wide, which cross
the die except the keep-out at a pitch of 151.2 um. TopMetal2 is
left to the chip. The chip's TopMetal2 straps are assumed to run east-west
across the block every 150 um, starting 75 um above the south edge, and to
feed each TopMetal1 strap with vias where they cross it. The top's IR drop
analysis takes those crossings as its only sources, so a chip grid with
fewer or other crossings needs the analysis again.

The static drop of 3% is shared as 1.5% in a tile and 1.5% at the top. The
results of the routed levels whose views are handed off (the tile and the
top of run signoff-9) are given in the following table.

=====================  ======  ======================
Level                  Budget  Worst static drop
=====================  ======  ======================
Tile                   1.5%    0.07% at worst (tile-full-19)
Top                    1.5%    0.26% at worst (top-record-4)
=====================  ======  ======================

5. Clocks
=========

The block has two asynchronous clocks, which meet only in the block's own
synchronized crossings. Port budgets count from the mean arrival of the clock
at the block's registers, so the chip balances its clock tree to the block's
clock pins ahead of its own registers by the insertion delay. The clocks are
given in the following table.

==============  ===========  ==============  ==================================
Clock           Mission      Shift           Insertion delay, slow corner
==============  ===========  ==============  ==================================
``clk``         7.142 ns     40 ns           3.009 ns mean (top-record-4)
``ahb_hclk``    20 ns        40 ns           1.725 ns mean (top-record-4)
==============  ===========  ==============  ==================================

Both figures are sign-off's mean clock arrival at the port registers of the
routed top of signoff-9 (top-record-4, slow corner, mission mode). The
project's layout targets measure the ``clk`` latency of the top's 1,909
registers at 3.047 ns mean, against the target of 3.5 ns or less, with a
spread of 0.435 ns, from 2.903 to 3.338 ns, against 0.5 ns or less
(``make targets`` in signoff-9). The top aligns its registers to the
tiles' clock pins plus the tile's mean register clock arrival from its clk
pin (2.090 ns at the slow corner, written beside the tile's slow view), and
the tiles' clock pins are padded so that the tiles' registers are clocked
with the top's: flat, the top's registers have a mean of 3.086 ns and the
tiles' 3.095 to 3.194 ns (``make flat-timing`` in signoff-9). In shift mode both clocks run at
40 ns from the tester. They are not taken to be in phase, since every chain
holds one clock.

6. Resets
=========

Both resets are active low. The minimum lengths are given in the following
table.

=================  ====================  ===================================================
Reset              Minimum length        Conditions
=================  ====================  ===================================================
``rst_n``          100 ns                with ``clk`` running, which is 14 compute and five
                                         fabric cycles
``ahb_hresetn``    16 fabric cycles      320 ns, released synchronously to ``ahb_hclk``
=================  ====================  ===================================================

``rst_n`` is asynchronous to both clocks and has no budget at the chip. Its
assertion and release pass a two-stage synchronizer, and each tile
synchronizes it again. Inside the block its path from the pin is bounded to
7.142 ns and has no hold check.
``ahb_hresetn`` follows the AHB-Lite rules and is timed as an AHB input. A
compute reset keeps the SRAM contents. After it the cluster source starts
with the first beat of a new event and the track sink discards a partial
record or event.

In shift mode the synchronizers are bypassed and ``rst_n`` reaches the flops
directly. The path is bounded to 7.142 ns, with 2.0 ns from the top's pin to
each tile's pin and 5.0 ns inside the tile; the top's own units are timed
whole within the 7.142 ns, through their reset stages' bypass.
The shift-mode SDC holds the 2.0 ns at each tile's pin with the tile's
Liberty view, whose setup arc on ``rst_n`` (-1.380 ns at the slow corner
in the views of signoff-9) it takes off each tile's bound, and so does the
hand-off SDC of signoff-9 (handoff-7). The hand-off SDC of release 1.1
(handoff-3) has the bound without that correction, which its view widens to
about 3.7 ns at the slow corner.

7. Port budgets
===============

An input budget is the time that the chip takes outside the block, from the
mean clock arrival at the block's registers to the block's pin. An output
budget is the time that the chip takes from the block's pin to its own
capture register. Every minimum is 0 ns, so the chip holds each input at
least to the clock edge and captures each output no earlier. The chip meets
the budgets in the following table.

=======================  =========  =======================  ========================
Ports                    Mode       Input and output budget  Clock
=======================  =========  =======================  ========================
``clu_*``                mission    2.9 ns                   ``clk``
``trk_*``                mission    3.2 ns                   ``clk``
``ahb_*``                mission    10.0 ns                  ``ahb_hclk``
``scan_*``               mission    10.0 ns, no setup check  ``clk``, chain 30
                                    on ``scan_in`` and       on ``ahb_hclk``
                                    ``scan_out``
every port               shift      10.0 ns of the 40 ns     as in mission mode
``rst_n``                both       none, asynchronous       none
=======================  =========  =======================  ========================

Inputs are timed with a driver of ``sg13g2_buf_4``. Outputs are timed with a
load of 10 fF, and the ``trk_`` outputs with 20 fF. Paths between the clocks
are bounded to 7.142 ns inside the block. At the budgets the routed top of
signoff-9 meets setup (+0.133 ns) and hold (+0.027 ns) in both modes at
every corner, timed with the tile's views (top-record-4).
Flat timing with the routed tiles (``make flat-timing`` in signoff-9)
meets both modes at both corners: +0.200 ns in mission mode at the slow
corner (tile 3's hit link +1.068 ns), +2.802 ns at the fast corner,
+1.092 ns in shift mode and hold +0.033 ns. The tile's views read its
inputs 0.04 to 0.09 ns worse than flat timing, and the hold of its
outputs 0.021 to 0.044 ns better (section 8).

8. Views
========

The views are listed in CLEAT-TF hand-off views, section 1, with their
corners and sources. The timing models hold mission mode at the slow and the
fast corner, with ``scan_en`` left free so that the scan paths keep their
arcs. The constraints of both modes are handed off with them.

The timing models are written without the mode SDC's port drivers, with a
clock edge of 0.10 ns, the data inputs' setup checks at an edge of 0.75 ns
and their hold checks at a sharp edge, and each check carries the 5% derates
(CLEAT-TF hand-off views, section 1). A model's checks are single values, so
an input reached by a sharper edge than 0.75 ns meets its setup with time to
spare that the model does not show, and one reached by a slower edge has
less than the model shows.

9. Scan access
==============

Every flop is a scan flop. The block has 31 chains, seven through each tile
on ``scan_in[7t+6:7t]``, two through the top's compute domain on
``scan_in[29:28]`` and one through its fabric domain on ``scan_in[30]``. Each
chain holds one clock domain and at most about 1,000 flops. Shift mode holds
``scan_mode`` and ``scan_en`` at 1, and ``scan_out[i]`` then follows
``scan_in[i]`` one chain length later. In mission mode each ``scan_out`` is
low and no ``scan_in`` reaches a flop. The chain lengths and the order of
the flops are those of the scan descriptions (CLEAT-TF hand-off views,
sections 2 and 3).

10. Listed misses
=================

Two targets cannot be met once the feeder FIFOs leave the top, and both are
listed misses. The top's utilization lies below 52%, at 9.7% (run
top-place-21), and its die area exceeds the goal of 6,526,438 um2, at
8,456,628 um2. The top of signoff-9, whose views are handed off, gives
SIGNOFF OPEN at its sign-off with the die area open (top-record-4,
top-full-20). One more miss stands on the layout of signoff-9: the strict
antenna check of the whole GDS finds 15 gate polygons on 7 gates over the
kit's ratio, up to 435.6, four of them inside tiles behind inputs whose top
nets lost their diode by the pin to the ECO's repair buffers (antenna-7,
pending row ``antenna_strict``). The tile signs off (tile-full-19). The
block is not signed off: the top is open.
