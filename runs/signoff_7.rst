..
   ===========================================================================
   signoff_7.rst: record of signoff-7, the top laid out again with its reset
   stages beside their units
   ===========================================================================

=====================================================
signoff-7, the top with its reset stages beside units
=====================================================

Runs signoff-7 (the top laid out again on the tile of signoff-6),
top-record-2 (``--record`` on its ECO database), top-full-18 (the top's
sign-off with the new record), the project's checks, antenna-5 and
handoff-5.

1. The run
==========

signoff-7 is not one ``make signoff`` from a clean checkout. The tile was
not laid out again: its sources are those of signoff-6, whose tile signs
off (tile-full-17, commit ``2b5ce17``), and its views, GDS and databases
in the build folder are that run's. The top ran in the same build folder,
on a 15-core machine, in these steps:

=====================================  ==============  ==========================================
Step                                   Time (UTC)      Commit and notes
=====================================  ==============  ==========================================
top-final (synthesis to GDS)           03:01 to 04:06  ``5ae37c3``, 11 threads
top-eco, four sessions                 04:06 to 04:55  ``5ae37c3``, 11 threads
top-record-2, checks, antenna-5,       04:55 to 05:31  ``5ae37c3``; sign-off at 8 jobs, the
handoff-5                                              strict antenna check at 3 threads
top-full-18                            from 05:26      ``1f3fffe``, which holds the new record,
                                                       10 jobs
=====================================  ==============  ==========================================

2. What changed
===============

In top-full-17 (signoff-6) all nine reset stages of the top's units stood
together in the band above tile 1, and the placement repair had fed each
unit's registers from its stage through a chain of buffers, each driving
seven loads and the next buffer: up to 22 deep, 20 behind constant store
3's stage, whose 518 registers missed recovery by 4.765 ns at the slow
corner. Commit ``5ae37c3``:

- moves each stage after global placement to the centre of the registers
  that it resets, and builds a tree of ``sg13g2_buf_4`` buffers with at
  most eight loads each, each at the centre of its loads, in place of the
  buffers that the placer's timing mode left (``flow/cleat_tf/reset_stages.tcl``,
  from ``place.tcl``);
- takes the 2.0 ns bound from ``rst_n`` to the stages' input pins out of
  the flow and shift SDCs: the bypass multiplexer's input is no timing
  endpoint (the hand-off check of handoff-4 failed on the reader's
  warnings), and the bound at the stage register's input timed the reset
  synchronizer's reset arc. The top's units are timed whole, from
  ``rst_n`` through their stages' bypass, by the bound of 7.142 ns
  (specification section 5.1);
- gives the ECO's first clock spread stage the driver's own cell where the
  driver is a stronger buffer: a ``sg13g2_buf_4`` in front of a
  ``sg13g2_buf_16``'s loads, two far-sink buffers up to 400 um away among
  them, had given 162 ps of clock-pin slew at the typical corner at three
  registers of constant store 2 (top-full-17).

The placement log::

    reset stage 4: 39 buffers removed, 6 cells moved from 1885.052 1500.548 to 2273.136 1878.906,
        the centre of 228 loads; 33 buffers in 2 levels
    reset stages: 9 stages beside their units, 262 tree buffers

On the routed database each stage stands within about 75 um of the centre
of its loads, and its tree is 1 to 4 buffers deep (6 to 22 in signoff-6).

3. The top
==========

==================  ===========  ===========  ==========================  ===========
Stage               Setup (ns)   Fast hold    Registers, slow (ns)        Spread (ns)
==================  ===========  ===========  ==========================  ===========
placement           +0.743       -            -                           -
global route        +0.455       -0.011       -                           -
routed              -0.696       -0.128       -                           -
ECO, first session  -1.576       +0.019       3.297 to 3.718, mean 3.436  0.421
ECO, second         +0.451       +0.020       -                           -
ECO, third          +0.385       +0.020       -                           -
ECO, final          +0.462       +0.020       3.299 to 3.715, mean 3.437  0.416
==================  ===========  ===========  ==========================  ===========

Setup is the flow's figure at the slow corner; at placement it is the
mission mode's worst of both corners with ideal clocks, where the
asynchronous group (the reset stages to their units) had +4.617 ns. The
global route had no overflow (3,017,786 um). The detailed route took
47 min 41 s at 11 threads: it reached no violation at its 7th iteration
(counted from 0), and three rounds of antenna repair, each routed again to
no violation, left no antenna net.

The first ECO session's worst path ran from ``u_merge.in_tile[1]`` into
``u_merge.g_entry[1].entry_reg[48]`` at -1.576 ns on its extraction: a
``sg13g2_buf_1`` repeater (``wire13943``) drove 0.472 pF with a slew of
2.98 ns, behind a chain of six ``sg13g2_buf_1`` fanout buffers. The
session's repair ran on estimates (its log warns EST-0027, no estimated
parasitics); it was not traced which step put the repeater in. The second
session, which repairs slew again on the first one's extraction, ended at
+0.451 ns.

top-record-2, ``signoff run signoff/cleat_tf.toml -j 8 --record`` on the
ECO database (``5ae37c3``): **SIGNOFF OPEN**, 29 groups passed, open the
die-area goal (listed), not applicable frozen, rebuilt, faults and record
(the record was written, not compared). Setup +0.457 ns (slow, mission
mode), hold +0.041 ns (fast), shift mode +0.541 ns; IR drop 0.29%,
128.7 mW; the mean clock arrival at the registers at the slow corner is
3.388 ns for ``clk`` and 1.742 ns for ``ahb_hclk``. Mutants 27 of 30 and
19 of 20, with the survivors of release 1.1 (9, 15, 21 and 105); coverage
99.6% of lines and 98.2% of branches. The record moved on these figures,
each against release 1.1's:

=======================  ============  ============  ==============================================
Figure                   Release 1.1   signoff-7     Cause
=======================  ============  ============  ==============================================
exceptions               19            22            each tile's shift-mode reset bound on a line of
                                                     its own (tile_reset_bound)
excepted_endpoints       4,070         4,082         not traced endpoint by endpoint
timed_endpoints          16,662        16,668        not traced endpoint by endpoint
setup_slack_ns           +0.437        +0.457        the new layout
hold_slack_ns            +0.033        +0.041        the new layout
max_delays_ns            9.142         7.250         not traced
wire_length_um           2,727,000     2,693,240     the new layout
cell_area_um2            287,862       292,095       the reset trees (262 buffers) and repair
bench alternating        109           111           the input FIFO's reserve of 11 (RF1)
=======================  ============  ============  ==============================================

In signoff-6 the stages' bound had left 482 excepted and 14,859 timed
endpoints; with it gone the counts lie within 0.3% of release 1.1's.

top-full-18, with the new record: section 6.

4. The project's checks
=======================

=========================  =========================================================  ========
Check                      Result on signoff-7                                        Verdict
=========================  =========================================================  ========
``scan-shift``             every chain of both routed levels                          pass
``four-state``             the RTL of both levels                                     pass
``targets``                tile: every target; top: utilization 9.7% (52%),          fail
                           listed; clock latency mean 3.437 ns and spread 0.416 ns
                           (3.299 to 3.715 ns) over 1,909 registers, tree slew
                           0.436 ns, pass
``flat-timing``            mission mode +0.112 ns (slow) and +2.908 ns (fast),        pass
                           from the feeder's conversion register into tile 3's hit
                           link; shift mode +1.212 ns (slow); hold +0.044 ns
``kit-grid``               no off-grid Metal1 pin outside the kit's SRAMs              pass
``antenna-strict``         14 gate polygons without a diode over the ratio of 200,   fail
                           from 200.2 to 280.0 (antenna-5, 33 min at 3 threads)
=========================  =========================================================  ========

antenna-5's polygons lie on six nets, found by the cells and tile pins at
their places in the ECO database (nearest tile input for a gate inside a
tile):

==========================  =======  ============  ========================================================
Place (um)                  Ratio    From layer    Net
==========================  =======  ============  ========================================================
(3649.2, 1301.1 to 1303.5)  280.0    Metal4        inside tile 3; nearest input ``hit_data[2]``, with
                                                   top diode ``tile_diode_1201``
(1293.3 to 1294.0, 57.3)    256.8    Metal3        ``place9896`` (``sg13g2_buf_4``) in the strip, on a net
                                                   with diode ``tile_diode_339`` and tile 1's
                                                   ``cfg_chi2_cut[12]``
(2890.7, 1369.2 to 1371.6)  227.7    Metal3        inside tile 2; nearest input ``cst_data[13]``, diode
                                                   ``tile_diode_748``
(3528.2, 1369.2 to 1371.6)  224.2    Metal4        inside tile 3; nearest input ``cst_data[20]``, diode
                                                   ``tile_diode_1088``
(906.9 to 907.3, 1523.9)    200.2    Metal5        a pin of ``u_cstore0.g_sram[0].wdata_q[14]``
(1186.8 to 1187.4, 1395.4)  200.2    Metal3        ``place10502`` (``sg13g2_buf_4``), a two-pin net from
                                                   ``place10503``
==========================  =======  ============  ========================================================

Each such net has a diode or a driver, which OpenROAD's antenna check
credits; the strict deck credits diffusion only through the layer that it
judges and those below it, so these diodes and drivers are joined through
a higher metal than the wire that breaks the ratio. Not repaired: the
check stays a listed miss.

5. Hand-off views
=================

handoff-5, ``make handoff HANDOFF_RUN=signoff-7`` after the ECO (exit
status 0): the views of both levels were written, the tile's from the
databases of signoff-6 (tile-eco of signoff-6, tile-full-17) and the top's
from the ECO database of this run, each Liberty view in a session of its
own corner. All eight plain SDC pass with the project SDC's slacks to
within 1 ps, and the four bad inputs are refused::

    HANDOFF SDC PASS cleat_tf_func_slow.sdc: 2 clocks, 43 commands, 0 unconstrained,
      setup clk 0.461639 (0.461639), hold clk 0.224667 (0.224667), setup ahb_hclk 4.45484 (4.45484),
      hold ahb_hclk 0.256914 (0.256914) ns, largest difference 0.000 ps
    HANDOFF SDC PASS cleat_tf_shift_slow.sdc: 2 clocks, 33 commands, 0 unconstrained,
      setup clk 0.541656 (0.541656), ...
    refused as it must be: source
    refused as it must be: no_clock
    refused as it must be: no_outputs
    refused as it must be: flow_netlist

These views replace release 1.1's (handoff-3).

6. Sign-off with the new record
===============================

top-full-18, ``signoff run signoff/cleat_tf.toml -j 10`` at ``1f3fffe``,
which holds top-record-2's record, on the same ECO database (from 05:26
to 05:48): **SIGNOFF OPEN**, 30 groups passed, the record 20 of 20 among
them, open the die-area goal (listed), not applicable frozen, rebuilt and
faults. Its figures equal top-record-2's: setup +0.457 ns, hold
+0.041 ns, IR drop 0.29%, 128.7 mW, mutants 27 of 30 and 19 of 20. The
clock-pin slew at the typical corner is 49 ps at worst
(``u_regs.cresp_rdata[7]``), against 162 ps in top-full-17. ``--release``
was not run; it fails on any open goal, as top-release-2 did in release
1.1. The top is not signed off: only SIGNOFF PASS is, and the die-area
goal that keeps it open is a miss of revision A (specification section
8.2).
