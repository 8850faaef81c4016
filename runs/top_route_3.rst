..
   ===========================================================================
   top_route_3.rst: the top's detailed route, GDS and first sign-off runs
   ===========================================================================

=================================================================
Runs top-route-2, top-full-1, top-full-3, tile-full-3, top-flat-1
=================================================================

top-route-2: detailed route with overflow, fill and GDS
=======================================================

Commit ``9a3c65a``, started from the global route of top-route-1 (29,365
gcell tracks of overflow, as in top-grt-7), with 8 threads and
``DETAILED_ROUTE_END_ITERATION=2`` on the command line: three passes, since
the four passes of the committed setting did not fit the time left before
sign-off. Commit ``23ab90e`` makes two the default. The router's lines::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 264294.
   [INFO DRT-0267] cpu time = 03:50:07, elapsed time = 00:33:10, memory = 3969.82 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 221953.
   [INFO DRT-0267] cpu time = 03:55:50, elapsed time = 00:38:51, memory = 4077.65 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 210483.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Cut Spacing          0      2      0      0      0   1672      0     13      0
   Metal Spacing    13801      0   1304      0   9175      0   6813      0   7642
   Short            44728     41  27940     12  40282     36  50690     49   6269
   Total wire length = 5481917 um.

Shorts are 170,047 of the 210,483. Each pass removed less than the one
before (42,341, then 11,470), so more passes would not approach zero: the
route ends where the global route's overflow put it. Fill placed 87,247
``sg13g2_fill_2`` and 5,042 ``sg13g2_fill_1``, no decap. The final report's
hook extracted each corner and timed the routed top::

   final  slow  setup  -5.740 ns  tns -1390.283 ns  hold  -0.652 ns
   final  fast  setup   2.528 ns  tns    0.000 ns  hold  -0.330 ns

The GDS (6_final.gds, 131 MB) merges the kit's cells, the SRAMs and the
tile's GDS; KLayout found no orphan cell. The layout picture
(runs/top_route.png, ``make top-route-picture``) shows the violation markers
in the SRAM rows and the channels above tiles 1 and 2, where the global
route overflowed; the tiles and the south strip carry almost none.

.. image:: top_route.png

top-full-1: the first full sign-off run of the top
==================================================

``signoff run signoff/cleat_tf.toml -j 8`` on the routed top (commit
``23ab90e``'s database and power sources). Verdict ``SIGNOFF FAIL``: 17
checks passed, 12 failed, routing and slack open. The DRC deck ran 862 rules
in 45 minutes. Passed: lock, size, design, placement, grid, bench, equiv,
macros, parasitics, corners, sdc, coverage, power, ir (0.367% on VSS,
0.282% on VDD, against 1.5%), mutants, levels and goals. Routing found no
open among 33,285 signal nets.

Failures that come from the overflowing route, each now in signoff/pending:

==========  ================================================================
Check       Figure
==========  ================================================================
drc         28,269 markers in 20 rules: M2.b 9,615, M4.b 8,184, M5.b 4,707,
            TM1.b 2,654, M3.b 912, V4.b 907, M4.e 613, M5.e 559, others 118
lvs         987 shorts, one of them VDD with VSS; a wire on an SRAM's inner
            Metal2; no open
antenna     366 nets, worst ratio 825.96 against 200 on Metal5 (the top's hook
            checks and does not repair)
electrical  536 pins over the slew limit at the slow corner (9.727 ns at tile
            1's feeder FIFO clock gates), 64 over 300 fF, and five gated-clock
            roots with fanout 16 against 8
clocks      register clock slew 825 ps at the typical corner against 150 ps,
            at 269 of 6,248 registers
slack       setup -5.818 ns slow, hold -0.626 ns slow and -0.356 ns fast,
            recovery -0.926 ns (mission) and -2.198 ns (shift)
==========  ================================================================

Failures that had other causes, and what changed for them:

* gatesim, 0 of 24: every test from every start stopped at 4 ns, the first
  rising edge, on a tile assertion ("road results arrived while a trailer
  waits"). The netlist simulation starts the registers from random values or
  all ones, and the bench holds ``rst_n`` high for eight cycles before the
  first reset so that the synchronizers fill with ones; the tile runs as RTL
  there and its assertions judged the state before any reset. The bench now
  switches the assertions off at time 0 and on four cycles after ``rst_n``
  falls, and fails if they never come on (commit ``8a11ed0``). With it the
  same check gave 24 of 24 (``--only bench,gatesim``, out folder
  top_gatesim2). The new check was seen to fail: the bench built with the
  switch-on call removed from the power-on sequence ran test ``quarters`` to
  ``CHECK FAILED: bench: the RTL's assertions were never switched on`` and
  ``BENCH FAIL``.
* rtl: design.json called ``ahb_hresetn`` a synchronous reset, while the
  fabric registers take it at their asynchronous clear (its release is
  timed as an AHB input, review row R3). design.json now says
  ``"sync": false``.
* structure: ``ahb_htrans[0]`` is not read. AHB-Lite's HTRANS bit 1 tells a
  transfer from IDLE and BUSY, and the slave treats SEQ as NONSEQ, as the
  interface document says; it is listed under ``[[allow]]`` with that reason.
* crossings, constrained, exceptions: the tile's views were written with
  ``scan_en`` held at 0, so the tile's scan outputs (an and gate with
  ``scan_en`` after the last flop of each chain) had no timing arc. The top's
  20 scan outputs from the tiles were then unconstrained in both modes, the
  false paths on the scan pins matched nothing, and the crossing search took
  the tile outputs as asynchronous. The view SDCs of both levels now leave
  ``scan_en`` free (commit ``e9035f7``), which adds 22 arcs to each tile view
  (485 to 507). A first rerun (top-full-2, stopped after 11 minutes) passed
  constrained and exceptions and showed the tiles' scan inputs instead, which
  the mission-mode SDC lifts from setup: they are listed as static in
  mission mode, as each tile gates them with ``scan_en``.
* record: runs/signoff.csv had no row for the top; top-full-3 runs with
  ``--record``.

top-full-3: the full run after these changes
============================================

``signoff run signoff/cleat_tf.toml -j 8 --record`` on the same routed top
with commit ``a979a19``'s configuration, views and bench. Verdict::

   SIGNOFF OPEN cleat_tf (not signed off): 23 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
   faults, record

gatesim (24 of 24), rtl, structure, crossings (9 of 9), constrained and
exceptions now pass. The open checks carry the figures of top-full-1 (same
database and GDS), plus output hold of -0.362 ns at the slow corner from the
tiles' scan outputs to the top's scan_out pins, which the tile views now
time. The run wrote its 17 figures to runs/signoff.csv. The tile's own run
on the same bench and views (tile-full-3, ``signoff run
signoff/cleat_tile.toml -j 4``) gave SIGNOFF PASS with 29 checks, setup
+0.084 ns slow and hold +0.047 ns fast, as tile-eco-1.

top-flat-1: flat timing at both corners
=======================================

``make flat-timing`` on the routed top of top-route-2 and the tile of
tile-eco-1: each level's netlist written from its final database, each
level's SPEF per corner, both modes, in OpenSTA::

   flat   func  slow  setup WNS  -5.740 TNS -1296.950  hold WNS  -0.652 TNS  -38.779 ns  unannotated 0+0
   flat   shift slow  setup WNS  -2.270 TNS  -416.245  hold WNS  -0.652 TNS  -40.496 ns  unannotated 0+0
   flat   func  fast  setup WNS  +2.474 TNS    +0.000  hold WNS  -0.330 TNS  -30.562 ns  unannotated 0+0
   flat   shift fast  setup WNS  +3.679 TNS    +0.000  hold WNS  -0.349 TNS  -32.284 ns  unannotated 0+0
   FLAT TIMING FAIL

Every net carries parasitics. Inside the tiles the flat run finds the tile's
own figures (setup +4.382 ns and hold +0.052 ns at the fast corner, against
+4.371 and +0.052 ns alone), and across the tile boundary the flat slack is
within 0.17 ns of the top's timing with the tile's view. The misses are the
top's own: tile 1's feeder FIFO on the overflowing route (setup), scan paths
between feeder FIFO entries and at the handshake (hold, no repair after
routing), and in shift mode ``rst_n`` through the bypassed synchronizers
(2.270 ns over its one-period bound). The three stand in signoff/pending
as ``flat_timing_setup``, ``flat_timing_hold`` and
``flat_timing_shift_reset``. The run used the tile views from before commit
``e9035f7``; the flat figures do not read the views, only the comparison
column does.
