..
   ===========================================================================
   signoff_9.rst: record of signoff-9, tile views without the port drivers
   and with derated checks, and the top's clock aligned to them
   ===========================================================================

==============================================================================
signoff-9, tile views without the port drivers and with derated checks
==============================================================================

Runs signoff-9 (the tile's views rebuilt and the top laid out again from
its placement), tile-full-19, top-record-4, antenna-7, the project's checks
and handoff-7.

1. The run
==========

signoff-9 is not one ``make signoff`` from a clean checkout. It ran in steps
in the build folder of signoff-8, on a 15-core machine, on 28 and 29
December:

=====================================  ==============  ==========================================
Step                                   Time (UTC)      Commit and notes
=====================================  ==============  ==========================================
views of the tile (the recipe of       20:55 to 21:01  the sources of ``f0227e3``, from the tile
``make tile-abstract``)                                ECO database of signoff-8; 1 thread each
top-final (synthesis to GDS)           21:02 to 21:50  the same sources, from a cleaned placement;
                                                       11 threads
tile-full-19                           21:07 to 21:47  ``f0227e3``, 4 jobs
top-eco, first session, first start    21:52 to 21:58  stopped, to add the tiles' early derate
                                                       (section 2)
top-eco, sessions 1 to 4               21:59 to 00:47  ``a8d5663``, 11 threads
top-record-4, antenna-7, checks,       01:09 to 01:28  ``a8d5663``
handoff-7
top-full-20                            01:28 to 01:44  ``ef2cf3b``, which holds top-record-4's
                                                       record, 8 jobs
handoff-7
=====================================  ==============  ==========================================

The tile's layout is signoff-8's: its database, SDC and sign-off inputs are
unchanged, and only its views were written again. The tile ECO's earlier
sessions (variant ``eco_repair``) had been removed from the build folder,
so ``make tile-abstract`` would have run the tile's ECO again; its recipe
was run on its own instead (``make -n``'s commands).

2. What changed
===============

Flat timing of signoff-8 read every tile input 0.54 to 0.61 ns worse than
the top with the tile's Liberty view at the slow corner, and every output
0.38 ns better (``make flat-timing`` of signoff-8). On the failing path, from
``u_feeder.conv_hit1[9]`` into ``u_tile3/u_hit_input.link_data[41]``
(-0.015 ns flat, +0.583 ns in the view), three causes were read from the
two sessions' paths and from the tile alone with the view's SDC:

- The view SDC's ``set_drive 0`` did not take off the mission-mode SDC's
  ``sg13g2_buf_4`` on the inputs: OpenSTA keeps a driving cell through a
  later ``set_drive`` and has no command that removes one. On the clk pin
  (0.246 pF) it put 0.318 ns and a slew of 0.397 ns into every clock tree
  path and check of the view: the view's clock tree paths were 2.19 to
  2.75 ns, 1.86 to 2.45 ns without it. The top aligned its registers to
  the tiles by that insertion, so that flat, the tiles' registers were
  clocked about 0.3 ns before the top's that they met.
- ``write_timing_model`` writes its setup and hold values without the
  SDC's derates: ``hit_data[41]`` read -0.725 ns, exactly the path's
  nominal delays, where the same session gives -0.546 ns with the 5% OCV.
  Over the 244 inputs the derated values lie 0.08 to 0.26 ns above the
  model's at the slow corner.
- The data inputs' checks were taken at the buf_4's edge of 0.075 ns; the
  top's routes give 0.33 ns at the median tile input and 0.41 ns at that
  pin, where the tile's input hold buffer (``sg13g2_dlygate4sd3_1``) takes
  0.909 ns against 0.727 ns.

The top's clock latency mean rose with the same views: its alignment
counted the tile's insertion as a constant of 2.37 ns (the midpoint of an
older view's tree paths, with the driver), and the ECO's clock step
aligned the tiles to the registers' mean before its spread stages, which
then raised the mean from 3.393 ns to 3.584 ns once routed (signoff-8).

The changes:

- ``constraints/cleat_tile_view.sdc`` and ``cleat_tf_view.sdc`` read the
  mission-mode SDC with ``set_driving_cell`` set aside, and give the clock
  pins an edge of 0.10 ns (the top's pads give 0.09 to 0.12 ns at the slow
  corner), the data inputs 0.75 ns (the top's transition limit) for setup
  and a sharp edge for hold.
- ``flow/cleat_tile/abstract.tcl`` writes each input check again from the
  worst checked path from its pin, with the derates, raising only (972
  values raised by 0.082 to 0.256 ns at the slow corner, 0.036 to
  0.100 ns at the fast one), and writes the tile's mean register clock
  arrival from its clk pin beside each view: 2.090 ns at the slow corner.
- The top's alignment (``post_cts.tcl``, ``eco_clock.tcl``) reads that
  insertion in place of 2.37 ns. ``eco_clock.tcl`` forecasts the lift of
  its spread stages from a plan on the present arrivals and aligns the
  registers and the tiles' pins to the mean that the registers will have.
- The ECO's extra setup margin at the tiles' inputs falls from 0.55 to
  0.05 ns (``TOP_TILE_INPUT_MARGIN``), and the ECO times the tiles' cells
  with an early derate of 0.92 (``TOP_TILE_EARLY_DERATE``): on the routed
  top before the ECO, flat timing read the hold of the tiles' outputs at
  the fast corner 0.019 to 0.041 ns worse than the new view (constant store
  3's ``fetch_stage1`` from tile 3's ``cst_req``: -0.122 ns flat, -0.087 ns
  in the view, -0.128 ns with the derate). The view's clock-to-output arcs
  are single tables, and its clk pin is a lumped 0.246 pF, which slows the
  top's driver beside it (0.019 ns of the 0.035 ns on that path).

With the new views on signoff-8's layout (``flat_timing.py``, mission mode,
scratch runs), the view read every tile input 0.08 to 0.17 ns worse than
flat at the slow corner (the hit link -0.113 ns against -0.015 ns flat) and
0.05 to 0.10 ns worse at the fast one; the outputs' setup 0.02 to 0.05 ns
worse, and their hold 0.02 to 0.04 ns better.

3. The tile
===========

tile-full-19 (``f0227e3``, ``signoff run signoff/cleat_tile.toml -j 4``):
**SIGNOFF PASS**, 29 groups, setup +0.209 ns, hold +0.048 ns, 27.04 mW,
the record among them; the figures equal tile-full-18's, as the layout is
the same.

4. The top
==========

The top ran again from its placement on the new views (its synthesis and
floorplan ran again as well, since the flow reads the tile's Liberty there). The tree's alignment put 13 stages at the
clk pin's buffer, for a registers' mean of 3.002 ns against the tiles'
pins (0.900 to 0.952 ns) plus 2.090 ns. The global route had no overflow
(3,100,046 um) and read +0.131 ns of slow setup and +0.049 ns of fast
hold; the detailed route ended with no violation, and the flow's final
report reads +0.190 ns of slow setup and -0.087 ns of fast hold
(signoff-8: -0.788 ns and -0.201 ns).

The ECO's clock step forecast a lift of 0.211 ns, took 10 alignment stages
out (registers' mean 2.841 ns, with the lift 3.045 ns, against the latest
tile's 0.933 ns plus 2.090 ns), padded three tiles by one stage each
(offsets -0.040 to +0.032 ns) and put in 529 spread stages.

==================  ============  ============  ====================================  ===================
Session             Slow setup    Fast hold     Registers, slow (ns)                  Route (violations)
==================  ============  ============  ====================================  ===================
routed              +0.190        -0.087        -                                     -
eco_repair          -1.299        +0.030        2.893 to 3.354, mean 3.063            21,891 to 0 in 20
                                                                                      iterations
eco_diodes          -0.037        +0.018        mean 3.046                            3,517 to 0, and
                                                                                      again 1,965 to 0
eco_third           +0.179        +0.018        mean 3.046                            747 to 0
eco (fourth)        +0.180        +0.018        2.903 to 3.338, mean 3.047,           68 to 0
                                                spread 0.435
==================  ============  ============  ====================================  ===================

The first session's detailed route took about 1 h 45 min: 1,207 new or
resized cells (263 slew buffers, 261 resized cells, the 529 spread stages
and 9 hold buffers) and 2,378 nets, against 2,009 cells in signoff-8; from
its 8th iteration it ran at about two threads on a few regions. The second
session took about 50 minutes.

5. Sign-off
===========

top-record-4 (``signoff run signoff/cleat_tf.toml --record -j 8`` on the
ECO database, commit ``a8d5663``, 01:09 to 01:25): **SIGNOFF OPEN**, 29
groups passed and only the listed die-area goal open; the record wrote 18
figures to runs/signoff.csv (commit ``ef2cf3b``). Setup +0.133 ns at the
slow corner (``u_tile0/trk_last`` into ``u_merge.tile_ready[1]``), hold
+0.027 ns at the fast one, shift mode +0.371 ns, IR drop 0.26% (VSS) and
0.22% (VDD), 129.2 mW, 326,980 um2 of cells, 2,735,600 um of wire, 4,094
excepted and 16,674 timed endpoints; clock-pin slew 51 ps at the typical
corner; the port registers' mean clock arrival 3.009 ns (``clk``) and
1.725 ns (``ahb_hclk``) at the slow corner; mutants 27 of 30 and 19 of 20,
coverage 99.6% of lines and 98.2% of branches.

top-full-20 (``signoff run signoff/cleat_tf.toml -j 8`` on commit
``ef2cf3b``, which holds that record, 01:28 to 01:44): **SIGNOFF OPEN**,
30 groups passed, the record (20 of 20) among them, with the same figures,
and only the die-area goal open.

6. The project's checks
=======================

=========================  =========================================================  ========
Check                      Result on signoff-9                                        Verdict
=========================  =========================================================  ========
``flat-timing``            mission mode +0.200 ns (slow) and +2.802 ns (fast), shift  pass
                           mode +1.092 ns (slow) and +4.952 ns (fast), hold
                           +0.033 ns
``targets``                tile: every target; top: utilization 9.7% (52%),          fail
                           listed; clock latency mean 3.047 ns and spread 0.435 ns
                           (2.903 to 3.338 ns) over 1,909 registers, tree slew
                           0.374 ns, pass
``scan-shift``             every chain of both routed levels                          pass
``kit-grid``               no off-grid Metal1 pin outside the kit's SRAMs              pass
``four-state``             the RTL of both levels                                     pass
``antenna-strict``         15 gate polygons on 7 gates over the ratio of 200, up to   fail
                           435.6 (antenna-7, 3 threads)
=========================  =========================================================  ========

Flat timing at tile boundaries, slow corner, mission mode (worst slack in
ns over the tiles; flat, the top with the tile's view, and the difference):

===========  ======  ======  ======  ======  ======  ======
Ports        Setup   View    Diff    Hold    View    Diff
===========  ======  ======  ======  ======  ======  ======
cfg in       +1.314  +1.222  +0.092  +1.955  +1.828  +0.127
cst in       +2.733  +2.690  +0.043  +0.897  +0.756  +0.141
cst out      +0.950  +0.900  +0.050  +1.137  +1.181  -0.044
hit in       +1.068  +1.013  +0.055  +1.012  +0.876  +0.136
hit out      +2.354  +2.308  +0.046  +1.758  +1.796  -0.038
sts out      +1.312  +1.283  +0.029  +2.311  +2.351  -0.040
trk in       +1.020  +0.961  +0.059  +1.482  +1.360  +0.122
trk out      +0.200  +0.180  +0.020  +1.921  +1.947  -0.026
===========  ======  ======  ======  ======  ======  ======

In signoff-8 the inputs' setup read -0.536 to -0.613 ns in the same
column. At the fast corner the inputs read 0.053 to 0.092 ns worse in the
view and the outputs' hold 0.021 to 0.036 ns better; ``rst_n``'s path bound
reads 0.011 to 0.015 ns better in the view at both corners. Flat, the top's
registers have a mean clock arrival of 3.086 ns and the tiles' 3.095 to
3.194 ns (signoff-8: 3.603 ns against 3.205 to 3.259 ns).

antenna-7 (``make antenna-strict``, 01:09 to 01:28) names, by ``make
antenna-trace``:

==========================  =======  ==========  ======================================================
Place (um)                  Ratio    From layer  Gate
==========================  =======  ==========  ======================================================
(1489.2, 1372.9 to 1374.9)  435.6    Metal3      inside tile 1, behind ``hit_data[39]`` (8.4 um), no
                                                 diode by the pin on the top net
(2881.6, 1372.9 to 1374.9)  326.1    Metal3      inside tile 2, behind ``cst_data[76]``, no diode by
                                                 the pin
(2518.7, 1369.4 to 1371.1)  304.5    Metal3      inside tile 2, behind ``hit_data[40]``, no diode by
                                                 the pin
(2525.7, 1395.8 to 1397.5)  300.6    Metal3      ``place10494`` (``sg13g2_buf_2``), no diode
(811.4, 1372.9 to 1374.9)   269.1    Metal2      inside tile 0, behind ``cst_data[32]``, no diode by
                                                 the pin
(1432.6 to 1433.1, 1691)    200.5    Metal5      ``place10298`` (``sg13g2_buf_4``), no diode
(2743.0, 1478.9 to 1480.6)  200.3    Metal5      ``_6221_`` (``sg13g2_inv_1``), no diode
==========================  =======  ==========  ======================================================

Each tile input here had a diode beside its pin after the global route
(``eco_diodes.tcl``); the ECO's repair buffers leave the pin's net without
it, as for the 717 pins counted in signoff-8, where only one gate broke the
ratio. The figure slipped back from antenna-6's one gate, and is listed
(pending row ``antenna_strict``). No diode session was tried in signoff-9.

7. Hand-off views
=================

handoff-7, ``make handoff HANDOFF_RUN=signoff-9`` (01:21 to 01:26, exit
status 0): the top's views were written again from its ECO database (556
check values of its slow view raised by the derates), the tile's from the
views of section 2. All eight plain SDC pass with the project SDC's slacks
to within 1 ps, and the four bad inputs (``source``, ``no_clock``,
``no_outputs``, ``flow_netlist``) are refused.

CI (``.ci/run``) passed in a clean clone of ``a8d5663`` with an empty
environment and home folder in 22 min 19 s, beside the top's ECO.
