..
   ===========================================================================
   signoff_3.rst: record of signoff-3, top-exp-4 and top-exp-5
   ===========================================================================

==============================================================================
signoff-3, the record's endpoints, the clock padding cell and the hand-off SDC
==============================================================================

Runs signoff-3 (one ``make signoff`` from a clean checkout of commit
``1b1171a``), and top-exp-4 and top-exp-5 (the ECO of signoff-3's routed top
with smaller padding cells, each in a folder of its own). The earlier
records of the clock step are in the record of signoff-2, section 4.

1. The record's endpoints
=========================

top-full-15, the sign-off of top-exp-3, counted 4,070 excepted endpoints
against the 4,072 of the record, and 16,662 timed endpoints against 16,663.
The sign-off tool's audit of each exception (``audit.tsv`` of each mode at
the slow corner) was read for top-full-14 (top-eco-17) and top-full-15
(top-exp-3) and compared exception by exception. Mission mode is the same
in both (242 excepted, 8,303 timed). In shift mode every exception covers
the same endpoints but two: ``set_max_delay 7.142 -from rst_n`` and
``set_false_path -hold -from rst_n`` (the reset port's budget in shift mode,
where the reset synchronizers are bypassed) each cover 1,831 endpoints in
top-full-14 and 1,830 in top-full-15, and the one endpoint between them is
also the timed endpoint that moved.

That endpoint is ``ANTENNA_320/A``, an ``sg13g2_antennanp`` diode on the
reset net ``net9598`` (driven by ``place9598``, which resets
``u_cstore3.g_sram[0].wdata_q[0..4]`` and ``dout_reg[10]``). The diode
exists in top-eco-17 and not in top-exp-3. The ECO's second session puts in
diodes where the kit's antenna check of the session's own route finds a
violation, and the clock step changes the routes that it sees, so the
diode sets differ (1,547 antenna cells in the routed base, 1,654 after
top-eco-17's ECO and 1,592 after top-exp-3's). A diode's input is a timing
endpoint with no check, so a diode on a net from ``rst_n`` is one more
endpoint under the two exceptions.

Every exception of both modes names ports or clocks only, and none names an
instance or net that an ECO session renames or removes, so no exception
lost its object. The move is a property of the ECO's diodes, not a
constraint fault, and the record is renewed with ``--record`` on the run
that the release's figures come from.

2. The clock padding cell
=========================

The ECO's clock step pads early clock buffers with stages of one buffer
cell, ``TOP_SPREAD_CELL`` (``sg13g2_buf_16`` in release 1.0 and top-exp-3).
A stage is judged before it goes in by ``TOP_SPREAD_STAGE``, its delay beside
its driver at the slow corner, and the target spread leaves 0.1 ns for the
later sessions, so the step wants stages of about 0.1 ns with sharp output
edges. The tree's slew limit is 0.75 ns (``set_max_transition`` of the
flow's SDC), and the tree of top-exp-3 reached 0.531 ns.

The candidates from the kit's Liberty (``flow/cleat_tf/padding_cells.py``,
input transition 0.06 ns; delay and output transition the mean of rise and
fall; energy of one rise and one fall at 20 fF at the typical corner, and
the power of a stage at 140 MHz with its own input charged once a cycle):

====================  ======  ==========  ==========  ==========  ==========  ======  ========
Cell                  Cin fF  Slow delay  Slow tran.  Slow delay  Slow tran.  Energy  Power
                              20 fF ns    20 fF ns    50 fF ns    50 fF ns    fJ      uW/stage
====================  ======  ==========  ==========  ==========  ==========  ======  ========
sg13g2_buf_16         17.05   0.116       0.031       0.125       0.041       143.6   23.5
sg13g2_buf_8          8.57    0.122       0.038       0.140       0.058       72.5    11.9
sg13g2_buf_4          3.70    0.146       0.054       0.182       0.093       36.3    5.8
sg13g2_buf_2          2.62    0.153       0.076       0.221       0.156       19.6    3.3
sg13g2_dlygate4sd1_1  1.49    0.301       0.127       0.422       0.294       25.1    3.8
sg13g2_dlygate4sd2_1  1.48    0.386       0.131       0.509       0.297       29.6    4.4
sg13g2_dlygate4sd3_1  1.50    0.683       0.151       0.815       0.312       42.1    6.2
====================  ======  ==========  ==========  ==========  ==========  ======  ========

The delay cells were not tried. Their smallest step (0.30 ns) is three of
the step's 0.1 ns stages in a window of 0.4 ns, so a register could only
be moved by whole thirds of the window, and their output edges (0.13 to
0.31 ns) on a clock net would spend much of the tree's slew margin in one
cell. Their delay also shrinks a little more from the slow to the fast
corner than a buffer's (2.2 times against 1.9 to 2.0 times), so their
padding would hold less of the spread at the fast corner. ``sg13g2_buf_2``
gives 0.156 ns edges at 50 fF, and the last stage of a padded leaf drives
up to seven registers.

``sg13g2_buf_16`` was the cell of the clock step from its start because
its delay changes least with load (0.116 to 0.125 ns from 20 to 50 fF), so
that a planned stage is the stage that is built. In top-exp-3, 408 stages
padded the tree. The sign-off's power report (top-full-15) gives them
4.64 mW of the top's 133.36 mW, about 11.4 uW a stage at the switching
activity of the power run, and the clock's power rose from 12.20 mW to
13.48 mW. ``sg13g2_buf_4`` would cost about a quarter of that per stage by
the Liberty, and ``sg13g2_buf_8`` about a half. Section 5 measures both.

3. The hand-off SDC
===================

The SDC that ``make handoff`` handed over in release 1.0 were the project's
constraints as written, which source the sign-off tool's helper for the
clock references of the port budgets. ``make handoff`` now writes one SDC
for each level, mode and corner (``flow/handoff_sdc.tcl``), in a session of
its own with that corner's Liberty and SPEF on the database that the views
come from, and reads each back alone in plain OpenSTA
(``flow/check_handoff_sdc.tcl``) with the hand-off netlist, Liberty and
SPEF. The check refuses any command outside plain SDC, counts every warning
while the design and the SDC are read, and fails on a missing clock, an
unconstrained endpoint, any other ``check_setup`` problem and a worst setup
or hold slack more than 1 ps from that of the project's SDC on the same
database (CLEAT-TF hand-off views, section 2).

The first reading on signoff-3's routed tile, before its ECO, failed every
one of the tile's four SDC, and two faults came out that the earlier
hand-off had carried:

* The tile's ``rst_n`` had no input delay in either mode, so its
  ``set_max_delay`` had no start: ``check_setup`` gave one input port
  without a delay and one unconstrained endpoint
  (``u_reset_sync.stage1$_DFF_P_/D``), with the project's SDC as with the
  written one. The tile's SDC now give ``rst_n`` an input delay of 0 from
  the clock's edge, as the top's always did. The bound is then met with
  6.64 ns to spare in mission mode and 0.20 ns in shift mode (the reset
  tree to ``u_hit_input.g_entry[35].entry_reg[17]``, 4.39 ns against the
  5.0 ns share, before the ECO). The tile's Liberty views, written with the
  view SDC that reads the mission-mode SDC, came out byte for byte the same
  at all three corners, so nothing that the top reads moves.
* The flow's final netlist (``6_final.v``) leaves out every physical-only
  cell, the antenna diodes among them, while the SPEF holds their pins. The
  plain session warned on each diode (``Warning 1648``/``1650``), and the
  fast hold slack came out 2.35 ps off (-0.008375 against -0.006025 ns).
  The hand-off netlists are now written from the final database with the
  diodes (``flow/handoff_netlist.tcl``), and fill, taps and end caps alone
  are left out.

With both mended, on signoff-3's tile ECO (``6_final.odb`` sha1
``8e0ddb7``, byte for byte tile-eco-9's), with the hand-off steps for the
tile run by hand in a scratch folder:

=============================  =========  ==========  ==========  ===========
SDC                            Commands   Setup (ns)  Hold (ns)   Difference
=============================  =========  ==========  ==========  ===========
``cleat_tile_func_slow.sdc``   36         +0.163291   +0.191159   0.000 ps
``cleat_tile_func_fast.sdc``   36         +2.019919   +0.044137   0.000 ps
``cleat_tile_shift_slow.sdc``  20         +0.567063   +0.191181   0.000 ps
``cleat_tile_shift_fast.sdc``  20         +3.450595   +0.044161   0.000 ps
=============================  =========  ==========  ==========  ===========

The check refused each of the bad inputs that ``make handoff`` gives it:

======================================  =============================================
Input                                   First lines of the verdict
======================================  =============================================
the project's mission-mode SDC          ``line 5: not a plain SDC command: source``
written SDC without ``create_clock``    ``read_sdc: Warning 351: ... clock 'clk' not
                                        found``
written SDC without output delays       ``check_setup: Warning: There are 78 output
                                        ports missing set_output_delay``
the flow's netlist                      ``reading the design: Warning 1650: ... net
                                        ANTENNA_122 not found``
======================================  =============================================

``make handoff HANDOFF_RUN=signoff-3`` then ran end to end in a fresh
clone of ``306b02a`` on signoff-3's databases (run handoff-2; the top's
routed base, since its ECO had been stopped, so the top's setup reads
-1.002 ns before the ECO's repairs): exit status 0 in 6 min 51 s, the eight
SDC pass with their slacks within 0.001 ps of the project's SDC, the four
bad inputs are refused, and the top's hand-off netlist holds its 1,547
antenna diodes.

4. The run (signoff-3)
======================

The machine was new and no build folder was left. ``make signoff`` stopped at
once in a fresh clone of ``19aaf3f`` with an empty environment, because the
tile's configuration took the kit's folder from ``PDK_ROOT`` alone; the next
commit (``1b1171a``) gives the kit and flow folders the machine's defaults.
``make signoff`` then ran in a fresh clone of ``1b1171a`` with an empty build
folder and an empty home folder (``env -i`` with the tools' path), from
19:32:52 UTC. It was a development run: the hand-off SDC and the choice of
the padding cell came after its commit, so it cannot give release 1.1's
figures, and it was stopped at 23:51 UTC in the first session of the top's
ECO to give its cores to the padding measurements of section 5.

=====================  ============  ============================================
Stage                  Ended (UTC)   Result
=====================  ============  ============================================
tile detailed route    22:02         2 h 0 min at 12 threads beside other work,
                                     19,587 violations to 0 in 43 iterations;
                                     ``5_route.odb`` sha1 ``dc531ae``, byte for
                                     byte that of tile-route-6 and signoff-2
tile ECO and views     22:45         ``6_final.odb`` sha1 ``8e0ddb7`` and slow
                                     view ``d921015``, byte for byte those of
                                     tile-eco-9
tile sign-off          23:30         **SIGNOFF PASS** (tile-full-12), 28 passed,
                                     the record's 20 figures as recorded
top synthesis to       23:39         0 violations; ``5_route.odb`` sha1
route                                ``6a343c1``
top ECO                stopped       first session, 23:42 to 23:51
=====================  ============  ============================================

On the same tile databases, the tile's sign-off groups that read its SDC
(slack, clocks, electrical, crossings, corners, parasitics, sdc,
constrained, exceptions and record) were run again with the SDC of
``3248eed``, where ``rst_n`` has its input delay (section 3): all pass, with
setup +0.124 ns, hold +0.048 ns and the recorded 39,842 timed endpoints,
8 exceptions and 13,112 excepted endpoints, so the tile's record does not
move.

5. The padding cell measured (top-exp-4 to top-exp-6)
=====================================================

Three copies of signoff-3's routed top (``base``, with the tile of
signoff-3) ran the ECO's four sessions at 4 threads each, side by side from
23:45 UTC, with the padding cell and its stage delay given on the command
line (``TOP_SPREAD_CELL``, ``TOP_SPREAD_STAGE``) and the rest of commit
``1b1171a``. Each was read with ``make targets-top`` on its ECO database
(slow corner, as the target), and its padding stages and clock network with
``report_power`` at the typical corner on the ECO's own extraction, with the
activity that the SDC's clocks give and no bench activity, so the power
figures compare the cells with one another and not with the sign-off's
power group. The plan of the first session was the same for all three
(registers planned from 3.339 to 3.689 ns, as in top-exp-3, whose routed
base was signoff-2's), and only the number of stages differed.

==========  ===============  ======  ===========  ========  ===========  ==========  ===========
Run         Cell, stage      Stages  Spread (ns)  Mean      Tree slew    Stages mW   Clock mW
==========  ===============  ======  ===========  ========  ===========  ==========  ===========
top-exp-6   buf_16, 0.10 ns  408     0.379 (1)    3.435     0.517        5.235 (1)   17.9 (1)
top-exp-5   buf_8, 0.11 ns   362     0.377        3.454     0.519        2.621       15.1
top-exp-4   buf_4, 0.13 ns   323     0.390        3.468     0.534        1.452       13.8
top-exp-3   buf_16, 0.10 ns  408     0.410        3.453     0.531        -           -
==========  ===============  ======  ===========  ========  ===========  ==========  ===========

(1) after the first session: top-exp-6 was still in its second session's
route when this record was written, and its later sessions were not read.
top-exp-3 (record of signoff-2, section 4) is the same plan on signoff-2's
routed top at 5 threads, read after all four sessions. The routed base
alone reads 12.9 mW in the clock network by the same method.

Every run routed each session to 0 violations. ``sg13g2_buf_4`` holds the
spread within the target (0.390 ns against 0.5 ns; 0.382 ns after its
first session against 0.379 ns with ``sg13g2_buf_16``) and the tree slew
within 0.75 ns, its mean latency stays within 3.5 ns, and its stages take
1.45 mW against 5.24 mW, the clock network 13.8 mW against 17.9 mW.
The sign-off's slack, electrical and clock groups on top-exp-4's ECO
database (``signoff run signoff/cleat_tf.toml --only
slack,electrical,clocks``) pass: 42 of 42 with setup +0.581 ns and hold
+0.027 ns (top-full-15 on top-exp-3: +0.611 ns and +0.030 ns), 19 of 19 and
16 of 16. The padding cell is therefore ``sg13g2_buf_4`` with a stage of
0.13 ns from the next commit on, for the clean run of release 1.1. Its mean
latency is 15 ps later than with ``sg13g2_buf_16`` and 32 ps inside its
target, which the release run reads again. The other groups of the top's
sign-off (DRC, LVS, antennas, IR drop, power with the bench's activity,
record) were not run on top-exp-4.
