..
   ===========================================================================
   signoff_6.rst: record of signoff-6, the relayout for the FIFO repair
   ===========================================================================

==============================================
signoff-6, both levels laid out for RF1
==============================================

Runs signoff-6 (the relayout of both levels after the input FIFO's repair,
design review RF1, and the top's shift-mode reset bound), tile-full-16 and
tile-full-17 (the tile's sign-off on it), tile-record-1 (``--record`` of
two of the tile's checks), bench-reserve (the bench on the repaired RTL)
and the top's runs listed in section 3.

1. The run
==========

signoff-6 is not one ``make signoff`` from a clean checkout. It ran in one
build folder that began empty, on a 15-core machine, in these steps:

=====================================  ==============  ==========================================
Step                                   Time (UTC)      Commit and notes
=====================================  ==============  ==========================================
tile-final, tile-eco, tile-abstract    20:52 to 22:30  ``23dad75``, whose tile sources equal those
                                                       of every later commit of this record
``make signoff``                       from 22:30      ``3d354ce``: the tile's targets were up to
                                                       date, its sign-off (tile-full-16) started,
                                                       and the top's synthesis stopped at its
                                                       SDC (a file sourced beside the SDC is not
                                                       found in the flow's copy); the run was
                                                       stopped there, tile-full-16 went on
top-final, top-eco                     22:32 to 01:42  ``af11e67``, which keeps the procedure in
                                                       each SDC
top sign-off, checks, handoff          from 01:42      ``af11e67``
=====================================  ==============  ==========================================

The tile's inputs (RTL, constraints, flow scripts and settings) are the
same at all these commits. The tile's detailed route took 30 min 42 s at
12 threads and reached no violation after its 4th iteration (counted from
0), its antenna round and 4 more iterations.

2. The tile
===========

=====================  ==============  ============  ===========
Stage                  Setup (ns)      Fast hold     Notes
=====================  ==============  ============  ===========
global route           -0.085          +0.015        3,065,472 um, no overflow
routed                 -1.624          +0.012        TNS -5.856 ns
ECO, first session     +0.188          +0.049        167 cells new or resized
ECO, second session    +0.164          +0.049        8 diodes
=====================  ==============  ============  ===========

tile-full-16, ``signoff run signoff/cleat_tile.toml -j 4`` (from 22:30,
beside the top's build): **SIGNOFF FAIL** on the record alone, 28 groups
passed (not applicable: frozen, rebuilt, levels, goals, faults), setup
+0.120 ns, hold +0.050 ns, 40,628 synthesized cells, IR drop 0.07%,
27.03 mW. The record failed on one figure::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 13122, recorded as 13112 (within 0.02)

The exceptions are the same (8, the longest 12.142 ns), and the new layout
has 5 more timed endpoints (39,847 against 39,842) and 10 more under the
exceptions. They were not traced endpoint by endpoint. tile-record-1,
``signoff run signoff/cleat_tile.toml --record --only bench,exceptions``,
wrote the figure into runs/signoff.csv, with the alternating order's rate
of 111 cycles an event (109 before the repair).

tile-full-17, ``signoff run signoff/cleat_tile.toml -j 3`` at ``2b5ce17``
with the new record (from 23:57, beside the top's route and ECO): **SIGNOFF
PASS**, 29 groups passed, the record 20 of 20, with the figures of
tile-full-16. ``--release`` was not run on the relaid tile.

The bench list holds twelve runs with ``dense``. The run ``short_sector``
is an extra bench (mutants and coverage) and is not in bench or gatesim:
sign-off allows twelve runs (signoff/pending, ``bench_short_sector``).
Mutants: 28 of 30 and 18 of 20, the four survivors of release 1.1 (10, 27,
92, 100) and one set aside; coverage 99.7% of lines and 99.3% of branches,
with ``tile_hit_input.sv`` lines 123 and 124 (the drop count's saturation)
not reached.

3. The top
==========

The top was synthesized, placed and routed on the relaid tile's views from
22:32 (``af11e67``). Its placement and tree ran as in signoff-5; the shift
mode's new bounds made the reset the critical endpoint after the tree
(``u_tile3/rst_n`` at -0.031 ns before repair, +0.086 ns after it), and the
global route had no overflow (setup +0.045 ns, fast hold +0.051 ns,
2,921,702 um). The detailed route took 58 min 21 s at 11 threads, against
19 min 31 s in signoff-5: its 5th and 6th iterations held 28 violations
for 23 and about 10 minutes on one worker. The iteration-5 report placed
them on Metal2 and Metal4 in the band at the north edges of tiles 1 and 2
(x 1,473 to 1,482 um and 2,894 to 2,901 um, y 1,388 to 1,395 um), between
repair nets and one track link, and on TopMetal1 at (2,074, 1,158 to
1,183) um. The route reached no violation at its 7th iteration, and after
93 diodes again at its 9th.

==================  ===========  ===========  ==========================  ===========
Stage               Setup (ns)   Fast hold    Registers, slow (ns)        Spread (ns)
==================  ===========  ===========  ==========================  ===========
global route        +0.045       +0.051       -                           -
routed              -0.732       -0.108       3.679 to 4.679, mean 4.332  1.001
ECO, first session  -0.500       +0.014       3.343 to 3.758, mean 3.481  0.415
ECO, second         +0.013       +0.007       3.346 to 3.749, mean 3.479  0.403
ECO, final          +0.013       +0.034       3.346 to 3.749, mean 3.479  0.403
==================  ===========  ===========  ==========================  ===========

The ECO ran from 00:19 to 01:42 (1 h 23 min at 11 threads). The setup
figures are the flow's, with the ECO's margin at the tiles' inputs.

The first session's route reached no violation at its 19th iteration (counted from 0). Its repair
left nine setup endpoints of its own margins; the worst in its report
(-0.32 ns at the slow corner) runs from tile 0's ``trk_valid`` through the
merger into ``u_merge.tile_ready[1]``. The tile's view gives that output
3.90 ns after the tile's clock pin with a slew of 1.02 ns into 0.16 pF,
the net at the pin before its first repeater. The reset to the units'
reset stages arrives within 1.80 ns of its 2.0 ns.

top-full-17, ``signoff run signoff/cleat_tf.toml -j 8`` on the ECO database
(from 01:42, beside the project's checks, the strict antenna check and
``make handoff``): **SIGNOFF FAIL**, 27 groups passed; failed slack, clocks and record; open the
die-area goal (listed); not applicable: frozen, rebuilt, faults. Setup
-4.765 ns, hold +0.035 ns, IR drop 0.31%, 127.9 mW; the mean clock arrival
at the registers is 3.435 ns for ``clk`` and 1.664 ns for ``ahb_hclk`` at
the slow corner. The failures:

- slack, on recovery in mission mode, 518 of 1,936 endpoints at the slow
  corner and 8 at the typical one::

      fail recovery/func/slow_1p08V_125C: -4.7649 ns (at least 0), g_unit_reset[4].u_stage/stage$_DFF_P_/Q
           to u_cstore3.g_sram[1].dout_reg[63]$_DFF_PN0_/RESET_B; 518 of 1936 endpoints miss, by 835.1 ns in all
      fail recovery/func/typ_1p20V_25C: -0.12761 ns (at least 0), ...

  All nine reset stages stand together in the band near (1,840 to 1,890,
  1,430 to 1,505) um, each with a clone that the repair made, where
  specification section 5.1 places each beside its unit. Constant store 3
  lies in row C towards the keep-out, so its stage's net crosses the field.
  The bound of 2.0 ns from ``rst_n`` to the stages, new in this run, is
  the likely pull: the stages' inputs arrive within 1.80 ns of it. Not
  traced further.
- clocks, on the clock-pin slew at the typical corner: 162.41 ps against
  150 ps at ``u_cstore2.g_sram[0].enable_q`` and two more pins, in both
  modes.

- record, on five figures: setup slack (above), 23 exceptions against 19
  (the four tiles' bounds in place of one, and the reset stages' bound),
  482 excepted endpoints against 4,070, 14,859 timed endpoints against
  16,662 and 2,576,700 um of wire against 2,727,000 um. The endpoint counts
  were not traced.

The other groups passed, DRC, LVS, antennas, electrical limits, IR drop,
bench, gate-level simulation, RTL match, coverage, mutants (27 of 30, 19 of
20), levels and power among them.

4. The project's checks
=======================

=========================  =========================================================  ========
Check                      Result on signoff-6                                        Verdict
=========================  =========================================================  ========
``scan-shift``             every chain of both routed levels                          pass
``four-state``             the RTL of both levels                                     pass
``targets``                tile: every target (utilization 57.2% at placement);       fail
                           top: utilization 9.7% (52%), listed; clock latency mean
                           3.479 ns and spread 0.403 ns (3.346 to 3.749 ns) pass
``flat-timing``            mission mode at the slow corner -4.750 ns on 521           fail
                           endpoints, the reset paths of section 3; shift mode
                           +0.013 ns (slow) and +1.081 ns (fast); mission mode at
                           the fast corner +2.724 ns; hold +0.034 ns
``kit-grid``               no off-grid Metal1 pin outside the kit's SRAMs              pass
``antenna-strict``         11 gates without a diode over the ratio of 200, from      fail
                           200.0 to 236.2 (antenna-4, 39 min at 3 threads), the
                           worst at (2521.6, 1301.1 to 1303.1) um from Metal4
=========================  =========================================================  ========

The spread passes on this layout for the first time (0.555 ns in
signoff-5), so its pending row goes; the layout is not signed off.

5. Hand-off views
=================

handoff-4, ``make handoff HANDOFF_RUN=signoff-6`` after the ECO: the views
were written, and the plain SDC check failed on the top's shift-mode SDC::

    HANDOFF SDC FAIL cleat_tf_shift_slow.sdc: 64 problems 2 clocks, 34 commands, 0 unconstrained,
    setup clk 0.244481 (0.244481), hold clk 0.132011 (0.132011), ... largest difference 0.000 ps

The slacks equal the project SDC's. The 64 problems are the reader's
warnings on the bound at the reset stages, whose pins are no timing
endpoints (STA-1551, "is not a valid endpoint"); the check counts every
warning. The bound holds (internal path endpoints), but the hand-off
check fails, and the views of release 1.1 stay the hand-off views.

antenna-4 found fewer and smaller ratios than antenna-3 (18 gate polygons
from 202.1 to 945.7 in signoff-5); its gates were not traced to their nets.
