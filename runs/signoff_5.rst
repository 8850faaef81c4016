..
   ===========================================================================
   signoff_5.rst: record of signoff-5, the run of release 1.1
   ===========================================================================

===========================================
signoff-5, the make signoff of release 1.1
===========================================

Runs signoff-5 (one ``make signoff`` from a clean checkout of commit
``fe73865``), tile-full-15 and top-full-16 (the sign-off runs inside it),
tile-release-3 and top-release-2 (``signoff run --release`` of its
databases, each with its own ``--out``), top-record-1 (``--record`` of its
top) and handoff-3 (``make handoff`` on its databases).

1. The run
==========

``make signoff`` ran in a fresh clone of ``fe73865`` with an empty build
folder, an empty home folder and only the tools' paths in the environment
(``env -i``), from 07:42:07 UTC, end to end as one command, not stopped or
resumed. The commits after ``fe73865`` up to the release change the
README, doc/handoff.rst and the run records and pictures in runs/, which
the run does not read, and runs/signoff.csv (written by top-record-1) and
signoff/pending (the record's row out, the spread row's figure renewed),
which sign-off reads. From 11:30 UTC the clone's parent folder held a link to the
project's locked limits, so that the release runs could compare them; the
run itself does not read that folder. Beside it ran, at low priority, the
revision B work of another branch (3 to 4 threads), which slowed the top's
ECO.

=====================================  ==============  =====================================
Step                                   Ended (UTC)     Notes
=====================================  ==============  =====================================
Tile synthesis to global route         07:59:00        setup +0.273 ns, fast hold +0.046 ns,
                                                       3,097,058 um, no overflow
Tile detailed route (12 threads)       08:20           21 min 25 s, 0 violations after the
                                                       5th iteration (counted from 0)
Tile ECO, first session                08:32           +0.040 ns, fast hold +0.043 ns
Tile ECO, second session and GDS       08:50           2 diodes; +0.044 ns, +0.043 ns
Tile views, one corner a session       08:51:48
Tile sign-off (tile-full-15, -j 4)     09:34:49        beside the top's build
Top synthesis to route                 09:30:18        route 19 min 31 s, 0 violations
Top ECO, first session                 11:12           clock step, repairs; route
Top ECO, second session (diodes)       12:10           55 diodes
Top ECO, third and fourth sessions     12:25
Top GDS                                12:27:46
Top sign-off (top-full-16, -j 12)      12:47:58        strict antenna check beside it
Project checks, end of the run         13:13:20        exit status 2: the layout targets and
                                                       the strict antenna check failed
=====================================  ==============  =====================================

2. The tile
===========

The tile's global route, detailed route and ECO give the figures of
tile-route-11 and tile-eco-11 (record of signoff-4, section 5), which ran
the same flow on signoff-4's tree: global route +0.273 ns, fast hold
+0.046 ns and 3,097,058 um of wire; routed -0.998 ns and fast hold
-0.005 ns; after the ECO's first session +0.040 ns and +0.043 ns, after its
second +0.044 ns and +0.043 ns. The detailed route took 21 min 25 s at 12
threads against 38 min 45 s for tile-route-11, which shared the machine
with another route.

tile-full-15, the tile's sign-off in the run: **SIGNOFF PASS**, 28 groups
passed (not applicable: lock, frozen, rebuilt, levels, goals, faults), setup
+0.015 ns, hold +0.046 ns, 40,767 synthesized cells, 39,842 timed and
13,112 excepted endpoints. The record passed as it stands: the tile's
figures did not move from release 1.0's beyond their bounds, so the tile's
record is not written again.

tile-release-3, ``signoff run signoff/cleat_tile.toml --release -j 3`` on
the run's databases (from 11:31 UTC, beside the top's ECO): **SIGNOFF
PASS**, 29 groups passed, the locked limits compared among them.

The mutants check of both tile runs lists four survivors, which no test
kills (the same four in signoff-3's tile sign-off):

=====  =======================================================  ======================================
No.    Mutant                                                   Why the bench does not see it
=====  =======================================================  ======================================
10     ``clock_gate.sv`` line 13: the clock of                  the capture registers behind the
       ``u_hit_capture.g_road[2].g_layer[2].u_coord_gate``      gate take the same words on either
       inverted                                                 edge, since their data stand still
                                                                for whole cycles
27     ``fit_mac.sv`` line 158: ``propagate_level[70]`` of      the carry term feeds only copies of
       ``g_mac[1]`` stuck at 0                                  the sign above any reachable sum
92     ``fit_sequencer.sv`` line 394: ``pass_done`` never       its own logic clears it within a cycle
       reset                                                    of any specified reset
100    ``fit_sequencer.sv`` line 463: ``fit_idle`` stuck at 1   the tile's idle status is not read
                                                                while a fit is under way
=====  =======================================================  ======================================

The reasons are read from the RTL, not shown by a test. The bench is
locked, so no test was added for them; they are listed in the README.

3. The top
==========

The top's placement, tree, global and detailed route ran as in signoff-3
(route 19 min 31 s at 11 threads, no violation; global route +0.659 ns and
fast hold +0.045 ns, 3,152,577 um). The ECO's four sessions took 2 h 57 min,
of which the first 1 h 42 min, longer than signoff-2's and signoff-3's
since the revision B work shared the machine. Its clock step put in 173
padding stages of ``sg13g2_buf_4`` and planned the registers from 3.154 to
3.503 ns (0.349 ns); the extraction after the first session's route read
them from 3.152 to 3.707 ns:

==================  ===========  ===========  ==========================  ===========
Session             Setup (ns)   Fast hold    Registers, slow (ns)        Spread (ns)
==================  ===========  ===========  ==========================  ===========
routed (before)     -0.541       -0.124       3.416 to 4.388, mean 4.092  0.972
1, repairs          +0.515       -0.015       3.152 to 3.707, mean 3.396  0.554
2, diodes (55)      +0.132       +0.017       3.150 to 3.705, mean 3.395  0.555
3                   +0.465       +0.017       3.149 to 3.705, mean 3.394  0.555
4                   +0.466       +0.032       3.150 to 3.705, mean 3.394  0.555
==================  ===========  ===========  ==========================  ===========

top-full-16, the top's sign-off in the run: **SIGNOFF OPEN**, 29 groups
passed (DRC, LVS, antenna, electrical, slack in both modes at every corner,
clocks, IR drop, bench, gate-level simulation, equivalence, RTL match,
mutants, levels among them; not applicable: frozen, rebuilt, faults), setup
+0.437 ns, hold +0.033 ns. Open are the die-area goal (8,456,628 um2
against 6,526,438 um2, listed) and the record, on three figures:

==================  ===========  ===========  ============  ==============================================
Figure              signoff-5    Record       Bound         Cause
==================  ===========  ===========  ============  ==============================================
cell_area_um2       287,860      301,380      6,030         the padding cell: sg13g2_buf_4 in place of
                                                            sg13g2_buf_16 (record of signoff-3, section 2)
excepted_endpoints  4,070        4,072        2%            the reset net's antenna diode of release 1.0
                                                            (record of signoff-3, section 1)
setup_slack_ns      +0.437       +0.603       0.143         moved with the ECO's clock step and padding
                                                            cell since release 1.0, not traced path by
                                                            path; setup is met
==================  ===========  ===========  ============  ==============================================

timed_endpoints (16,662 against 16,663) stayed within its bound. The top's
survivors of the mutants check are the four that the README lists: a MAC
adder bit of tile 2 (``propagate_level[175]`` stuck at 1), the scan-mode
bypass of tile 0's reset synchronizer, constant store 2's reset stage
(``g_unit_reset[3].u_stage.stage`` stuck at 1) and
``u_tile0.u_cluster_buffer.rd_active`` without reset.

4. The record
=============

top-record-1, ``signoff run signoff/cleat_tf.toml --record -j 8`` on the
run's databases in its own folder, wrote the top's 18 figures to
runs/signoff.csv (the tile's rows are unchanged). Its record group failed
on one item only, that the pending row of the record still stood in the
run's commit while nothing failed under it; the release takes the row out.
Every other group gave what top-full-16 gave.

top-release-2, ``signoff run signoff/cleat_tf.toml --release -j 12`` on the
run's databases with the new record and the release's signoff/pending
copied into the run's folder (from 13:15 UTC): **SIGNOFF FAIL**, 30 groups
passed, the record (20 of 20 against the new figures) and the locked limits
among them; failed the goals group alone, on the die-area goal, since
nothing may be open under ``--release`` (as top-release-1 for release 1.0).

5. The project's checks
=======================

=========================  =========================================================  ========
Check                      Result in signoff-5                                        Verdict
=========================  =========================================================  ========
``scan-shift``             every chain of both routed levels (tile 7 chains of 936     pass
                           or 937 flops, top 954, 955 and 171)
``four-state``             the RTL of both levels                                     pass
``targets``                tile: every target; top: utilization 9.7% (52%) and        fail
                           clock latency spread 0.555 ns (0.5 ns), both listed;
                           mean latency 3.394 ns, tree slew 0.493 ns and the
                           floorplan targets pass
``flat-timing``            both corners and modes: setup +0.061 ns in mission mode    pass
                           at the slow corner (``u_feeder.conv_hit1[10]`` into tile
                           3's hit link), +1.062 ns in shift mode, hold +0.035 ns
``kit-grid``               no off-grid Metal1 pin outside the kit's SRAMs              pass
``antenna-strict``         18 gate polygons without a diode over the ratio of 200,    fail
                           from 202.1 to 945.7 (antenna-3, 35 min at 3 threads)
``four-state-gates``,      run after the run in its folder, on both routed            pass
``four-state-gates-top``   netlists
=========================  =========================================================  ========

The spread's latest register is a constant store's read register,
``u_cstore3.g_sram[1].dout_reg[63]`` at 3.705 ns, and its earliest
``u_merge.trk_done`` at 3.150 ns. The clock step's plan (3.154 to 3.503 ns)
held at its early end and not at its late end, where the stores' read
registers came up to 0.2 ns later after the first session's route; on
signoff-3's routed top the same step gave 0.390 ns (top-exp-4). Flat timing
reads the tile's hit inputs 0.532 ns worse than the top with the tile's
Liberty view (+0.061 against +0.593 ns), and passes.

The strict check's worst gates, two polygons each:

==========================  ========  ===========
Gate polygon near (um)      Ratio     From layer
==========================  ========  ===========
(3058.2, 1399.4 to 1401.8)  945.7     Metal2
(2504.8, 1289.6 to 1292.0)  243.1     Metal4
(2826.9, 1354.0 to 1356.4)  213.9     Metal4
(2522.1, 1338.9 to 1341.3)  212.2     Metal4
(2514.4, 1289.6 to 1292.0)  210.4     Metal4
(1664.3, 1551.3 to 1553.9)  210.0     Metal3
(2519.2, 1274.5 to 1276.8)  209.8     Metal4
(2532.7, 1886.8 to 1889.3)  202.3     Metal3
(1485.7, 1289.6 to 1292.0)  202.1     Metal4
==========================  ========  ===========

The gates at y 1,274 to 1,356 um lie inside tiles 1 and 2 (the tile row
ends at 1,383.48 um), the others in the band and the SRAM rows. They were
not traced to their nets in this session.

6. Hand-off
===========

handoff-3, ``make handoff HANDOFF_RUN=signoff-5`` in the run's folder after
it: exit status 0. Every view of doc/handoff.rst was written, the eight
plain SDC pass in plain OpenSTA with the slacks of the project's SDC to
within 1 ps (for example setup 0.465892 ns and hold 0.10458 ns on the top's
mission mode at the slow corner), and the four bad inputs are refused.
