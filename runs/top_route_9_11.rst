..
   ===========================================================================
   top_route_9_11.rst: route over the SRAM rows, clock by structure, strip
   ===========================================================================

=====================================================================
Runs top-route-9 to 11, top-place-23 to 26, top-cts-23 to 28, probes
=====================================================================

top-route-7 ended with 688 detailed-route violations over SRAM rows A and B
(runs/top_route_7_8.rst), and top-full-5 read a mean register latency of
6.19 ns, hold misses at the ports and a shift-mode reset 0.616 ns over its
bound. This record covers the runs that took these on. All top runs use 6 or
8 threads; from top-place-23 on the top is built on the views of the signed-off
tile (tile-eco-8).

1. More detailed-route passes (top-route-9)
===========================================

top-grt-18's guides routed again with the flow's limit of 64 passes instead
of nine. The count kept falling, slowly, and the run was stopped after
fourteen passes and 36 minutes:

.. code-block:: text

   15842 4037 3898 1017 839 789 763 705 688 619 546 495 454 406

2. SRAM pin registers and Metal4 over the SRAMs
===============================================

The violations of top-route-7 sat in the columns where links cross rows A
and B, on nets such as ``u_cstore2.g_sram[1].addr_q`` and the macros'
``sram_dout``. Global placement had left the row B SRAMs' capture registers
in the band (store 0: all 64, store 2: 49) and some of store 3's in row B's
channel, so the macros' raw outputs crossed a row; and the detailed router
laid Metal4 wires between the macros' supply bars, which shorted the via
arrays under the Metal5 stripes (299 of the 688).

top-place-23 places every SRAM's pin registers under their pins in the rows
below its halo (``flow/common/pin_registers.tcl``, shared with the tile):
90 to 106 registers an SRAM in five to eight rows. A routing obstruction
keeps signals off Metal4 over the SRAMs (``TOP_SRAM_BLOCK_LAYERS``), whose
signal pins are on Metal2 at their south edge.

.. list-table:: Global routes of top-place-23 (top-cts-23's tree)
   :header-rows: 1

   * - Run
     - Setting
     - Overflow
   * - top-grt-20
     - Metal4 obstructed, TopMetal1 over the SRAMs held back by 0.5
     - 75 (Metal5 56, Metal3 18), in the band at x = 2300 to 2500 and
       2900 to 3100 um
   * - top-grt-22
     - as top-grt-20, TopMetal1 held back by 0.3
     - 34
   * - top-grt-21
     - Metal4 obstructed, TopMetal1 not held back
     - 17, in the band's top rows under row A, x = 2500 to 3000 um
   * - top-grt-24
     - no obstruction, TopMetal1 not held back
     - 17, the same as top-grt-21: the global route never used Metal4 over
       the SRAMs
   * - top-grt-23
     - as top-grt-21, Metal3 held back by 0.2 instead of 0.3
     - 0

top-route-10 routed top-grt-23 to no violation in eight passes and 18
minutes (51 antenna nets left, with no repair after the route):

.. code-block:: text

   16737 3573 3306 218 68 54 54 0

3. Clock tree by structure
==========================

top-cts-22 had padded every register to about 4.9 ns at the slow corner with
308 delay buffers. Probes of the tree builder on top-place-22's placement
(``clock_tree_synthesis`` in a scratch session, slow corner, placement
parasitics with the clock wires at Metal5's resistance) found why:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Mean, spread (ns)
     - Tiles' pins (ns)
   * - top-clock-1
     - ``-delay_buffer_derate 0``
     - 4.885, 0.558 (still 308 delay buffers)
     - 1.90 to 2.23
   * - top-clock-2
     - delay buffers removed after the tree
     - 1.961, 1.147 (registers 1.401 to 2.549)
     - 1.77 to 2.36
   * - top-clock-3
     - SRAM clock pins off the net during the tree
     - 4.345, 0.434
     - 1.68 to 1.71
   * - top-clock-4
     - as top-clock-3, a buf_16 at the clk pin
     - 3.415, 1.311
     - 1.04 to 1.46
   * - top-clock-5
     - as top-clock-3, buffers every 500 um
     - 4.172, 0.373
     - 1.43 to 1.51
   * - top-clock-6
     - as top-clock-3, buffers every 800 um
     - 4.208, 0.422
     - 1.52 to 1.54

The builder balances the registers against the latest macro sink, and counts
a tile's pin with the view's clock tree path (2.10 to 2.64 ns): the registers
were padded to the tiles' arrival plus that insertion, and the tiles were
reached late on a macro tree rooted in the middle of the die. The tree is now
built by structure (``flow/cleat_tf/clock_macros.tcl``, specification section
8.2.9): tiles and SRAMs leave the clock net before the tree; after it a
buf_16 at the pin drives the register tree and a spine to the tiles' pins,
buf_16 stages delay the registers to the tiles' arrival plus 2.37 ns, and
each SRAM gets a driver of its own, tapped 0.8 ns ahead of its capture
registers.

.. list-table:: Trees (slow corner, placement parasitics)
   :header-rows: 1

   * - Run
     - Placement
     - Mean, spread (ns)
     - Note
   * - top-cts-23
     - top-place-23, tree as top-cts-22
     - 5.129, 0.827
     - setup +0.413 ns, hold +0.170 ns slow, +0.050 ns fast
   * - top-cts-24
     - top-place-23
     - 3.416, 0.689
     - register tree alone 1.535, 0.255; tiles 0.742 to 0.795 ns after 3
       repeaters and 8 pad stages; 14 alignment stages; SRAM pins attached
       to tree nets directly slowed their branches
   * - top-cts-25
     - top-place-23
     - 3.230, 0.453
     - SRAM pins behind drivers of their own; setup +0.506 ns, hold +0.164
       and +0.051 ns
   * - top-cts-26
     - top-place-25 (strip units with the control registers)
     - 3.192, 0.568
     - setup -0.275 ns at the control registers' counters and read
       responses
   * - top-cts-27
     - top-place-26 (strip units without the control registers)
     - 3.137, 0.774
     - the strip's compute-clock registers came 0.56 ns after the mean
   * - top-cts-28
     - top-place-26
     - 3.166, 0.414
     - the strip's two subtrees on chains of their own (17 and 29 stages);
       setup +0.346 ns, hold +0.218 and +0.055 ns; clock slew 0.417 ns

4. Units of the strip
=====================

top-full-5's reset of test mode went from the rst_n pin up to the reset
synchronizer in the band and back down to the tiles' reset pins, and the
fabric clock's registers stood on both sides of the tile row. A region fence
for the strip's units in global placement did not converge (GPL-0302,
overflow held at 1.12, then a logger error; top-place-24). The flow now moves
them into the strip after global placement (``TOP_STRIP_UNITS``). With the
control registers among them (top-place-25, 672 cells) setup missed by
0.275 ns after the tree, so they stay in the band (top-place-26, 290 cells
of the AHB slave, the handshake and the reset synchronizer). The fabric
clock's registers then lay within 0.767 to 1.272 ns (2.026 to 2.880 ns in
top-place-23's tree).

5. Repair on the global routes
==============================

The flow's repair of design and timing on the global routes runs again
(``SKIP_INCREMENTAL_REPAIR = 0``). Its repair of design split the links
across the tile row with repeaters over the tiles, and its own legalization
stopped on them (DPL-0036 on five wire buffers, top-grt-25; again with
``-max_wire_length 2500``, top-grt-26). The 150 nets across the tile row
are now held from buffering while it runs (top-grt-27 on top-cts-25's tree:
114 buffers for 201 slew, 2 fanout and 2 capacitance misses, 142 hold
buffers for 291 endpoints, antenna repair to none; setup +0.133 ns, hold
+0.191 ns slow and -0.005 ns fast).

6. Route and sign-off of top-place-23 (top-route-11, top-full-6)
================================================================

top-route-11 routed top-grt-27 to no violation in nine passes and 32
minutes at 6 threads, with no antenna repair after it:

.. code-block:: text

   15739 3629 3470 297 76 58 57 57 0

Its final report, extracted at both corners, read setup -1.356 ns and hold
-0.193 ns at the slow corner and hold -0.273 ns at the fast one. The
registers' mean latency was 4.567 ns at the slow corner (spread 0.766 ns),
against 3.230 ns after the tree and 3.767 ns on the global routes, while
the tiles' pins stayed at 0.72 to 0.77 ns. Most of the difference is one
trunk net: the builder's buffer in the strip stood 400 um beside the
nearest channel, and the router took the net there and back on Metal4 and
Metal5 (1,389 um of Metal4 and 1,247 um of Metal5 for 1.42 mm between its
ends, 0.676 pF), with a slew of 1.21 ns and 1.2 ns of delay.

``signoff run --only`` every layout and timing group but DRC (top-full-6):

.. code-block:: text

   PASS  placement, parasitics, grid, corners, constrained, sdc, exceptions,
         macros, ir (0.36%)
   FAIL  routing, lvs: each only for its pending row, under which nothing
         fails any more (0 router violations, LVS clean)
   OPEN  antenna      56 nets, worst ratio 297.38 on Metal4
   OPEN  electrical   53 slew misses at the slow corner (worst 0.847 ns at an
                      SRAM data input), 32 capacitance misses (407.3 fF)
   OPEN  slack        setup -1.280 ns slow, u_feeder.conv_hit0[17] to
                      u_tile3/hit_data[17]; hold -0.394 ns fast,
                      u_tile0/cst_addr[5] to u_cstore0's addr_q[5];
                      shift-mode setup +0.194 ns
   OPEN  clocks       fabric clock port registers 1.029 ns from their mean
                      (u_cdc.ack_last at 3.408 ns, mean 2.379 ns)

The setup and hold misses cross the tile boundary in both directions: the
top's registers were clocked 1.46 ns after the tiles'. The rows for routing
and LVS leave signoff/pending. ``make targets-top`` on top-route-11 read a
mean latency of 4.567 ns, a spread of 0.766 ns and 1.228 ns of slew at a
far-sink buffer's input at the slow corner (0.671 ns fast, within 0.75 ns).
