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
``make tile-final tile-eco             20:52 to 22:30  ``23dad75``, whose tile sources equal those
tile-abstract``                                        of every later commit of this record
``make signoff``                       from 22:30      ``3d354ce``: the tile's targets were up to
                                                       date, its sign-off (tile-full-16) started,
                                                       and the top's synthesis stopped at its
                                                       SDC (a file sourced beside the SDC is not
                                                       found in the flow's copy); the run was
                                                       stopped there, tile-full-16 went on
``make top-final top-eco``             from 22:32      ``af11e67``, which keeps the procedure in
                                                       each SDC
=====================================  ==============  ==========================================

The tile's inputs (RTL, constraints, flow scripts and settings) are the
same at all three commits. The tile's detailed route took 30 min 42 s at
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
==================  ===========  ===========  ==========================  ===========

The first session's route reached no violation at its 19th iteration (counted from 0). Its repair
left nine setup endpoints of its own margins; the worst in its report
(-0.32 ns at the slow corner) runs from tile 0's ``trk_valid`` through the
merger into ``u_merge.tile_ready[1]``. The tile's view gives that output
3.90 ns after the tile's clock pin with a slew of 1.02 ns into 0.16 pF,
the net at the pin before its first repeater. The reset to the units'
reset stages arrives within 1.80 ns of its 2.0 ns.
