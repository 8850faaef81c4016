..
   ===========================================================================
   signoff_8.rst: record of signoff-8, diodes beside the gates reached across
   the macros' edges
   ===========================================================================

==================================================================
signoff-8, diodes beside the gates reached across the macros' edges
==================================================================

Runs signoff-8 (both levels laid out again, in one build folder that began
empty), tile-eco-12 (a first ECO of the tile, not taken), tile-record-2,
tile-full-18, top-eco-18 (a fifth ECO session of the top, stopped),
top-record-3, antenna-6, the project's checks and handoff-6.

1. The run
==========

signoff-8 is not one ``make signoff`` from a clean checkout. It ran in steps
in one build folder that began empty, on a 15-core machine:

=====================================  ==============  ==========================================
Step                                   Time (UTC)      Commit and notes
=====================================  ==============  ==========================================
tile-final (synthesis to GDS)          14:46 to 15:18  ``d5b0799`` (the tile's flow is unchanged
                                                       up to its route), 12 threads
tile-eco-12                            15:18 to 15:46  ``962da6e``, 12 threads; not taken
                                                       (section 3)
tile-eco and tile-abstract             15:56 to 16:20  ``b46614c``, 12 threads
top-final (synthesis to GDS)           16:20 to 16:50  ``b46614c``, 11 threads
tile-record-2                          16:20 to 17:02  ``b46614c``, 4 jobs
top-eco, first session, first start    16:50 to 17:23  ``b46614c``; stopped on GRT-0232
                                                       (section 4)
top-eco, sessions 1 to 4               18:19 to 19:02  ``0c3c9e6``, 11 threads
tile-full-18                           18:20 to 18:57  ``0c3c9e6``, which holds tile-record-2's
                                                       record, 4 jobs
top-eco-18 (fifth session)             19:02 to 19:19  ``0c3c9e6``; stopped (section 4)
GDS of the fourth session              19:19           ``0c3c9e6``; its results became variant
                                                       ``eco`` at ``b4268e0``
top-record-3, antenna-6, checks,       from 19:20      ``b4268e0``
handoff-6
=====================================  ==============  ==========================================

The tile's flow up to its route and the top's flow up to its placement do
not read the changed files; the tile's global route equals signoff-6's to
the picosecond (slow setup -0.085 ns, fast hold +0.015 ns).

2. What changed
===============

The strict antenna check of the whole top GDS (verify/antenna) had failed
in signoff-7 on gates inside tiles 2 and 3 behind their inputs and on top
gates of nets into the tiles (antenna-5: 280.0, 256.8, 227.7 and 224.2 over
220, and two at 200.2). Each such net had a diode beside the tile's pin at
the top, but the router had joined the diode to the net through a higher
metal than the wire that broke the ratio, so the kit's rule, which counts a
diode only from the metal that joins it, did not credit it.
``flow/cleat_tile/eco_diodes.tcl`` now gives a diode of its own to every
gate that can be reached across a macro's edge, whichever way the net is
routed:

- each signal input pin of a tile or an SRAM, clocks excepted, gets a diode
  beside the pin, outside the macro;
- each cell input on a net that touches a signal pin of a macro gets a
  diode beside its cell;
- in the tile, each cell input on an input port's net gets a diode beside
  its cell, since the top's wire into the tile joins there.

Each diode names the pin or cell input that it serves (odb property
``cleat_diode_for``), so that a later session keeps it wherever the
legalization put it. The tile places them in both ECO sessions, after the
repairs; the top before its global route (``global_route.tcl``, after the
tile-edge diodes).

3. The tile
===========

The tile's route: 16 min 18 s at 12 threads, no violation after its 8th
iteration (counted from 0), no antenna net; the flow's final report reads
-1.624 ns of slow setup and +0.012 ns of fast hold, which the ECO repairs.

=============  ===========================================  ===========================================
Session        tile-eco-12 (``962da6e``)                    signoff-8 (``b46614c``)
=============  ===========================================  ===========================================
eco_repair     598 cells new or resized, 431 of them        the same: 431 diodes (152 SRAM input pins,
               diodes, 735 nets routed again; after its     279 gates), 307 legalized more than 10 um
               route -0.056 ns, fast hold +0.049 ns         from their place, the farthest 66.7 um;
                                                            -0.056 ns, fast hold +0.049 ns
eco            292 more diodes, placed again for the        no new diode, one cell resized, 4 nets
               diodes moved more than 10 um; 296 nets       routed again; slow setup +0.195 ns, fast
               routed again; +0.195 ns, +0.041 ns           hold +0.041 ns, no antenna net
=============  ===========================================  ===========================================

The tile's routed database also holds 90 diodes of the flow's antenna
repair. The abstract LEF gives 245 of the 246 input pins (all but ``clk``)
an ``ANTENNADIFFAREA``.

tile-record-2, ``signoff run signoff/cleat_tile.toml -j 4 --record``:
**SIGNOFF PASS**, 28 groups (the record written, not compared): setup
+0.209 ns, hold +0.048 ns, 27.04 mW, 830,571 um2 of cells, 2,270,440 um of
wire, 13,128 excepted and 39,850 timed endpoints (13,122 and 39,842 in
signoff-6). tile-full-18, the plain run on ``0c3c9e6``, which holds that
record: **SIGNOFF PASS**, 29 groups, the record among them, with the same
figures.

4. The top
==========

The global route placed 1,324 tile-edge diodes and then 3,851 more
(``eco_diodes.tcl``: 2,240 SRAM input pins and the gates on the macros'
nets), 2,546 legalized more than 10 um from their place, the farthest
60.0 um. It had no overflow (3,107,368 um), and read +0.537 ns of slow
setup and +0.041 ns of fast hold. The detailed route took 13 min 47 s at
11 threads and ended with no violation and no antenna net; the flow's final
report reads -0.788 ns of slow setup and -0.201 ns of fast hold.

The ECO's first session, in its first start, also placed diodes after its
repairs (976, for the targets that the repairs on the global routes and its
own had taken off their diodes, among 2,009 new or resized cells and 2,846
nets to route), and its incremental global route stopped on GRT-0232
(routing congestion too high). The sessions then ran without diodes:

==================  ============  ============  =================================
Session             Slow setup    Fast hold     Registers, slow (ns)
==================  ============  ============  =================================
routed              -0.788        -0.201        -
eco_repair          -1.735        -0.119        mean 3.611, spread 0.466
eco_diodes          +0.123        -0.010        mean 3.589, spread 0.455
eco_third           +0.281        +0.032        mean 3.584, spread 0.410
eco (fourth)        +0.281        +0.032        3.469 to 3.880, mean 3.584,
                                                spread 0.410
==================  ============  ============  =================================

top-eco-18, a fifth session after the fourth, placed diodes for the
targets that the repairs had left without one: 977 (717 macro input pins,
most behind repair buffers, and 260 gates), with its incremental global
route let through with overflow. Its detailed route stood at 9,313, 3,244,
3,014, 2,567, 2,406, 2,381 and 2,354 violations after its first seven
iterations, about two minutes each, and was stopped. On the fourth
session's database, placing a pin's diode only where no driver stood within
20 um or 40 um of the pin would have saved 29 or 113 of the 977, and
joining a named diode to its target's new net again covered 112 pins. The
top signs off the fourth session's database, whose results were moved to
the variant ``eco`` that the flow now writes (``b4268e0``).

top-record-3, ``signoff run signoff/cleat_tf.toml -j 8 --record`` on the
ECO database (``b4268e0``, 19:20 to 19:36): **SIGNOFF OPEN**, 29 groups
passed, open the die-area goal (listed), not applicable frozen, rebuilt,
faults and record (the record was written, not compared). Setup
+0.279 ns (slow, mission mode), hold +0.014 ns (fast, from
``u_cstore0.g_sram[1].addr_q[6]`` to a scan input of the same unit),
shift mode +0.469 ns; IR drop 0.35% (4.23 mV); 130.81 mW; the mean clock
arrival at the registers at the slow corner is 3.529 ns for ``clk`` and
1.708 ns for ``ahb_hclk``, and the clock-pin slew at the typical corner
66 ps at worst. Mutants 27 of 30 and 19 of 20, with the survivors of
signoff-7 (15, 21 and 105 among them); coverage 99.6% of lines and 98.2% of
branches. Against top-record-2 the record moved on these figures:

=======================  ============  ============  ==============================================
Figure                   signoff-7     signoff-8     Cause
=======================  ============  ============  ==============================================
setup_slack_ns           +0.457        +0.279        the new layout
hold_slack_ns            +0.041        +0.014        the new layout
cell_area_um2            292,095       322,285       5,175 diodes (5.44 um2 each, 28,169 um2) and
                                                     repair
wire_length_um           2,693,240     2,800,539     the diodes' connections and the new route
excepted_endpoints       4,082         4,098         not traced endpoint by endpoint
timed_endpoints          16,668        16,676        not traced endpoint by endpoint
power_mw                 128.7         130.81        the new layout
max_delays_ns            7.250         7.255         not traced
=======================  ============  ============  ==============================================

top-full-19, ``signoff run signoff/cleat_tf.toml -j 9`` at ``28c77e5``,
which holds top-record-3's record, on the same ECO database (19:41 to
19:55): **SIGNOFF OPEN**, 30 groups passed, the record 20 of 20 among
them, open the die-area goal (listed), not applicable frozen, rebuilt and
faults. Its figures equal top-record-3's. ``--release`` was not run; it
fails on any open goal. The top is not signed off: only SIGNOFF PASS is,
and the die-area goal that keeps it open is a miss of revision A
(specification section 8.2).

5. The strict antenna check (antenna-6)
=======================================

antenna-6, ``make antenna-strict ANTENNA_THREADS=3`` on the ECO's GDS, beside
top-record-3 (19:20 to 19:41), exit status 2: the report holds all 31
categories and no marker of the other rules, and two gate polygons without
a diode over the ratio of 200, against 14 polygons on six nets from 200.2
to 280.0 in signoff-7 (antenna-5). ``make antenna-trace`` names them:

==========================  =======  ============  ========================================================
Place (um)                  Ratio    From layer    Gate
==========================  =======  ============  ========================================================
(1000.0, 1388.0 to 1390.4)  233.8    Metal4        both polygons of input ``A`` of ``wire14669``
                                                   (``sg13g2_buf_1``), a repeater of the top's repair on
                                                   ``tile_trk_data[52]``, a net that a tile output drives;
                                                   no diode of its net within 10 um
==========================  =======  ============  ========================================================

The repeater is one of the 260 gates that the repairs put on the macros'
nets after the global route's diodes, and that the stopped fifth session
(section 4) would have given a diode. No gate inside a tile or an SRAM,
and no tile or SRAM input, is reported. The check fails, and the miss is
listed in the README.

6. The project's checks
=======================

=========================  =========================================================  ========
Check                      Result on signoff-8                                        Verdict
=========================  =========================================================  ========
``scan-shift``             every chain of both routed levels                          pass
``four-state``             the RTL of both levels                                     pass
``targets``                tile: every target; top: utilization 9.7% (52%),          fail
                           listed; clock latency mean 3.584 ns over 1,909 registers
                           against 3.5 ns or less, spread 0.410 ns (3.469 to
                           3.880 ns), tree slew 0.528 ns
``flat-timing``            mission mode -0.015 ns at the slow corner on one path,     fail
                           from ``u_feeder.conv_hit1[9]`` into
                           ``u_tile3/u_hit_input.link_data[41]``, where the top with
                           the tile's view reads +0.281 ns; +2.752 ns at the fast
                           corner; shift mode +1.168 ns (slow); hold +0.032 ns
``kit-grid``               no off-grid Metal1 pin outside the kit's SRAMs              pass
``antenna-strict``         one gate, 233.8 from Metal4 (antenna-6, section 5)         fail
=========================  =========================================================  ========

At tile 3's hit inputs the flat session reads -0.015 ns, the top with the
tile's Liberty view +0.562 ns (0.577 ns apart) and the tile alone
+0.230 ns; in signoff-7 the flat figure was +0.112 ns. The ECO's clock
step padded the early registers up to a lower bound of 3.442 ns on its
estimates (377 stages), and the first session's route left the mean at
3.611 ns; the later sessions brought it to 3.584 ns. Neither rise against
signoff-7 was traced further, and neither is repaired.

7. Hand-off views
=================

handoff-6, ``make handoff HANDOFF_RUN=signoff-8`` after the ECO (19:20 to
19:25, exit status 0): the views of both levels were written from the ECO
databases of this run, each Liberty view in a session of its own corner.
All eight plain SDC pass with the project SDC's slacks to within 1 ps
(the top's mission mode at the slow corner: setup 0.281 ns, hold
0.226 ns for ``clk``; at the fast corner hold 0.032 ns), and the four bad
inputs (``source``, ``no_clock``, ``no_outputs``, ``flow_netlist``) are
refused. These views replace those of signoff-7 (handoff-5).
