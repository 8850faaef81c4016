..
   ===========================================================================
   signoff_2.rst: record of signoff-2, and of top-exp-2 and top-exp-3
   ===========================================================================

=====================================================================
make signoff end to end from a clean checkout (signoff-2), and the
clock latency spread (top-exp-2, top-exp-3)
=====================================================================

Runs signoff-2 (one ``make signoff`` from a clean checkout of commit
``5bd1d2f``, end to end as one command, with tile-route-8, tile-full-11,
top-route-17, top-eco-17, top-full-14 and the project's checks inside it),
tile-release-2 and top-release-1 (``signoff run --release`` of each level on
that run's databases), handoff-1 (``make handoff`` in the same folder), and
top-exp-2 and top-exp-3 (two further attempts at the top's clock latency
spread, each an ECO from signoff-2's routed top in a folder of its own).

1. The run
==========

The machine was new, and no build folder of earlier work was left. Commit
``5bd1d2f`` sets the top's flow to 11 threads (8 before): the top's
placement, tree and routes had come out byte for byte the same at 3 and 8
threads (runs/signoff_1.rst, section 5), and 11 leave four of the machine's
15 cores to the tile's sign-off, which runs beside the top's build.

``make signoff`` ran in a fresh clone of ``5bd1d2f`` with an empty build
folder, an empty home folder and only the tools' paths and the kit's and
flow's locations in the environment (``env -i``), from 07:05:02 UTC to
12:32:03 UTC (5 h 27 min 1 s), as one command that was not stopped or resumed.
Its exit status was 2: every step ran, and the target failed at its end, as it is written to, because the project's layout targets failed on the top's two listed misses (below).

=====================  ==================  ===================================
Stage                  Ended (UTC)         Result
=====================  ==================  ===================================
tile synthesis to      07:13:32            40,767 cells; global route, no
global route                               overflow
tile detailed route    08:48:13            1 h 34 min 41 s at 12 threads, 0
(tile-route-8)                             violations; ``5_route.odb`` sha1
                                           ``dc531ae``, byte for byte that of
                                           tile-route-6 and signoff-1
tile ECO, GDS, views   09:21:20            read on the route: slow setup
                                           -1.027 ns, fast hold -0.006 ns;
                                           route 0 violations, 5 diodes in the
                                           second session; ECO ``6_final.odb``
                                           sha1 ``8e0ddb7`` and slow view
                                           ``d921015``, byte for byte those of
                                           tile-eco-9
tile sign-off          10:00 (beside the   **SIGNOFF PASS**, 28 passed, setup
(tile-full-11)         top)                +0.124 ns, hold +0.048 ns, 27.52 mW
top synthesis to       09:51:38            route 20 min 47 s at 11 threads, 0
route (top-route-17)                       violations
top ECO (top-eco-17)   12:00:56          four sessions, route 0 violations after each; ``6_final.odb`` sha256 ``79e0c5a2``, byte for byte top-eco-16's (the input of top-full-13)
top sign-off           12:14          **SIGNOFF OPEN**, 29 passed, open: goals (die area, listed); setup +0.603 ns, hold +0.024 ns
(top-full-14)
project checks         12:32:03             scan shift, four-state (RTL), flat timing and kit grid pass; layout targets: the tile passes, the top misses utilization (9.7%) and clock latency spread (0.694 ns), both listed
=====================  ==================  ===================================

The run's databases are those of the earlier runs: the tile's route and
ECO are byte for byte tile-route-6 and tile-eco-9, and the top's ECO
database is byte for byte top-eco-16's, so that the top's placement, tree
and route at 11 threads equal those at 3 and 8 threads again. The top's
sign-off and the project's checks give the figures of top-full-13 and
top-flat-10 once more.

The top's ECO, read at the start of each session on the previous one's
extraction (slow setup, fast hold) and the detailed router's violation
counts by iteration:

===========  =====================  ============================================
Session      Read at its start      Route
===========  =====================  ============================================
eco_repair   -1.002 ns, -0.146 ns   276 stages at early leaves, 151 SRAM input
                                    drivers raised, 8 hold buffers; 18,785 to 0
                                    in 20 iterations
eco_diodes   +0.414 ns, -0.076 ns   21 drivers raised, 9 hold buffers; 5,275 to
                                    0; 103 diodes for 60 nets, then 4 for 3;
                                    0 after each round
eco_third    +0.572 ns, +0.008 ns   4 drivers raised; 506 to 0
eco          +0.574 ns, +0.007 ns   6 hold buffers; 284 to 0
===========  =====================  ============================================

top-full-14, the top's sign-off in the run (``-j 12``, 12:02 to 12:14 UTC):

================  =========================================================
Group             Result
================  =========================================================
slack             42 of 42: setup +0.603 ns (func, slow), hold +0.024 ns
                  (shift, fast); shift slow setup +1.380 ns
electrical        19 of 19
drc, lvs          3 of 3 with 0 markers, 11 of 11
ir, power         0.27% (3.28 mV); 132.04 mW, of it 113.40 mW in the SRAMs
                  and the tiles, 12.20 mW in the clock
bench, gatesim    16 of 16, 24 of 24
equiv, rtl        6 of 6, 7 of 7
mutants           2 of 2; coverage 3 of 3
levels            1 of 1 (the tile's run tile-full-11 judged the GDS that
                  the top reads)
goals             1 of 2: die area 8,456,628 um2 against 6,526,438 um2
                  (listed)
record            20 of 20 (the figures of top-record-1)
================  =========================================================

The project's checks in the run:

==================  =======================================================
Check               Result
==================  =======================================================
scan-shift          every chain of both routed levels passes
four-state          tile and top pass on the RTL
targets             the tile passes (57.3% at placement); the top misses
                    utilization (9.7%) and clock latency spread (0.694 ns
                    from 3.219 ns at ``u_cstore2.g_sram[1].dout_reg[7]`` to
                    3.913 ns at ``u_regs.cresp_rdata[17]``), both listed;
                    mean latency 3.356 ns and tree slew 0.518 ns pass
flat-timing         top-flat-11, pass: func slow setup +0.168 ns, shift slow
                    +0.995 ns, func fast +2.601 ns, shift fast +4.913 ns,
                    hold +0.034 ns slow and +0.031 ns fast
kit-grid            passes (10,240 off-grid markers inside the kit's SRAMs
                    are not judged, 0 elsewhere)
==================  =======================================================

After the run, ``make four-state-gates four-state-gates-top`` in the same
folder checked the routed netlists of both levels: both pass.

2. Release runs (tile-release-2, top-release-1)
===============================================

``signoff run --release``, each with its own output folder, in the same
clone on the databases of signoff-2:

* tile-release-2 (``-j 3``, beside the top's ECO, 09:58 to 10:20 UTC):
  **SIGNOFF PASS**, 28 passed, the figures of tile-full-11.
* top-release-1: (``-j 3``, 12:01 to 12:32 UTC, beside the top's sign-off): **SIGNOFF FAIL**, 29 passed, failed: goals. Under ``--release`` nothing may be open, so the listed die-area goal fails; every other group passes with the figures of top-full-14.

3. Hand-off (handoff-1)
=======================

``make handoff`` in the same folder after the run (12:32:08 to 12:32:34
UTC): the top's views written from its ECO database (slow and fast
Liberty, each in a session of its own from its own SPEF, and the LEF
abstract), then GDS, LEF, Liberty (the tile's at slow, typical and fast),
netlist, SPEF at slow and fast and the SDC of each mode for both levels in
``build/handoff``, and the scan description of each level (the tile's
seven chains; the top's 31 chains with the tiles' 28 inside, the longest
955 flops), each with a PASS line. Nothing built is committed.

4. The clock latency spread (top-exp-2, top-exp-3)
==================================================

signoff-2's top repeats top-eco-16's tree and its ECO, so its spread is
0.694 ns, as there. The ECO's clock step (``flow/cleat_tf/eco_clock.tcl``) pads early
leaf clusters with ``sg13g2_buf_16`` stages. Read on top-eco-16, every
register above 3.6 ns sits behind four to six nested stages: a leaf was
judged by the registers on its own output net alone, so that a parent such
as ``clkbuf_5_7_0_clk_regs`` took four stages after a far-sink buffer below
it (``clock_far_14112904``) had taken two, and the registers behind both
came out late (``u_regs.cresp_rdata[17]`` at 3.913 ns).

Two changes were tried, each as the ECO's four sessions at 5 threads on a
copy of signoff-2's routed top (``base``), with the tile of signoff-2,
beside the clean run's ECO, and read with ``make targets-top``:

=============  ==========================================================  ===========
Run            Change                                                      Spread
=============  ==========================================================  ===========
top-exp-2      each buffer judged by all the registers below it, parents   0.538 ns
               first, a stage only while their latest stays a stage and a
               match below the latest register, and early registers on a
               driver whose other loads are late given stages of their
               own; arrivals measured again after each stage
top-exp-3      the same rule, planned on the extracted arrivals alone      0.410 ns
               (each stage counted as ``TOP_SPREAD_STAGE``, 0.10 ns) and
               put in at the end, every stage beside its driver in front
               of the driver's loads
=============  ==========================================================  ===========

top-exp-2 read a spread of 0.345 ns on its own arrivals after 488 stages
(218 above whole subtrees, 270 in front of early registers alone), and
0.538 ns once routed, from 3.360 ns at ``u_regs.trailer_dropped[13]`` to
3.898 ns at ``u_loader.cresp_rdata[2]``. The clock path of the latter, read
on its routed database: three stages in front of the far-sink buffer
``clock_far_14812911``, at the end of the wire from
``clkbuf_5_1_0_clk_regs`` (0.225 ns of wire, 0.483 ns of slew at the first
stage, whose delay was 0.239 ns against about 0.1 ns for the others). An
edited net loses its extracted parasitics, so after the first stage the
session read that wire as none, judged the registers below it early, and
padded them further.

top-exp-3 plans on the unedited arrivals: registers from 2.985 to
3.689 ns, lower bound 3.339 ns (target 0.4 ns, which leaves 0.1 ns for the
later sessions, less a match of 0.05 ns), ceiling 3.639 ns; 408 stages
planned and put in for a planned spread of 0.350 ns. Its four sessions
routed to 0 violations each (the second one's route after 45 diodes for 30
nets held one region for about 25 minutes). ``make targets-top`` on its ECO
database: **spread 0.410 ns** (3.315 ns at ``u_cstore1.g_sram[1].read_q`` to
3.724 ns at ``u_cstore2.g_sram[0].dout_reg[17]``), mean 3.453 ns (target
3.5 ns or less), tree slew 0.531 ns at the slow corner; only utilization
misses. Its sign-off, top-full-15 (``signoff run signoff/cleat_tf.toml -j
6`` in a folder of its own on top-exp-3's top and signoff-2's tile):
every group passes (setup +0.611 ns, hold +0.030 ns, DRC 0, LVS, IR
0.27%, 133.36 mW, of it 13.48 mW in the clock against 12.20 mW) but goals
(die area, listed) and record: ``excepted_endpoints`` 4,070 against the
recorded 4,072, with 16,662 timed endpoints against 16,663. Which two
endpoints changed has not been read.

Neither change is in commit ``5bd1d2f``, so signoff-2 and release 1.0 have
the spread of 0.694 ns; the change of top-exp-3 follows release 1.0 as a
commit of its own.

