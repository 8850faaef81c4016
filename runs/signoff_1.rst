..
   ===========================================================================
   signoff_1.rst: record of top-drc-12 to top-flat-10, and signoff-1
   ===========================================================================

=======================================================================
Three fixes on top-eco-13, and the first whole make signoff (signoff-1)
=======================================================================

Runs top-drc-12 and tile-drc-10 (the GDS fix), top-place-30 and top-place-31
(the reset's placement), top-eco-14 (the SRAM inputs' drivers), top-exp-1
(the top built again through its ECO on the fixed placement, for a first
look, with top-full-12 and top-flat-9), signoff-1, one ``make signoff``
from a clean checkout with an empty build folder (with tile-route-7,
tile-full-10 and tile-release-1), and top-eco-16 with top-full-13,
top-record-1 and top-flat-10 (section 8). The experiments ran in the
working build folder on the tile of tile-eco-9, at 3 threads beside the
clean run (top-eco-16 at 8); signoff-1 ran at the pinned counts (tile 12,
top 8). As far as they were compared (section 5), the databases did not
depend on the thread count.

1. The wider Metal4 landing of top-drc-11 (top-drc-12, tile-drc-10)
===================================================================

top-drc-11 found 618 M4.b markers, each between a 2.2 x 0.29 um Metal4
rectangle at a via stack of the top's supply grid and a signal wire of
another net 0.08 to 0.175 um beside it. The database's vias there give
landings of 1.84 x 0.29 um, which the router kept 0.26 um from the wires.

Cause. Both levels' grids build a via named
``via3_4_2200_440_1_5_410_410`` (the name gives the footprint, the rows and
columns and the pitch, not the enclosures). The two DEFs define it
differently:

=========  ==================================================  ====================
Level      Definition in the DEF's VIAS section                Metal4 landing
=========  ==================================================  ====================
top        ``+ CUTSPACING 220 220 + ENCLOSURE 50 5 5 50``      1.84 x 0.29 um
tile       ``+ CUTSPACING 220 220 + ENCLOSURE 50 5 185 50``    2.20 x 0.29 um
=========  ==================================================  ====================

The stream-out builds a cell ``VIA_via3_4_2200_440_1_5_410_410`` for each
level, and the top's GDS merge reads the tile's GDS into the same layout,
where cells of one name become one. The merged cell held both landings
(read from top-eco-13's GDS: Metal4 shapes of 1.84 and 2.20 um; every other
via cell held each of its shapes twice, equal). KLayout reading the top's
DEF alone with the kit's technology LEF gives the 1.84 um landing only.

Fix (commit ``3d7a7fd``, then ``456113f``). ``flow/cleat_tile/unique_gds.py``
renames every cell of the tile's GDS that is neither the tile's top cell
nor a cell of the kit's standard-cell and SRAM GDS with the prefix
``cleat_tile_`` (10 cells: the tile's generated and fixed vias); it checks
that the shape count on every layer is unchanged in the written copy
(9,565,244 shapes on 32 layers for tile-eco-9). The tile's ECO writes its
GDS so, and the tile signs off the renamed GDS that the top reads: with a
renamed copy for the top alone, sign-off's ``levels`` check found no run of
the tile that had judged the top's copy (seen on the working build).

==============  =========================================================  ==========================
Run             What                                                       Result
==============  =========================================================  ==========================
top-drc-12      top-eco-13's database streamed again (``do-gds``) with     no M4.b marker (618 in
                the renamed tile GDS; ``--only lock,drc,lvs,macros``,      top-drc-11); 2,048
                3 jobs, 55 min beside other runs                           ``metal1_pin_Offgrid``
                                                                           markers and an LVS error
                                                                           inside ``cleat_tile``
tile-drc-10     tile-eco-9's GDS renamed; ``--only lock,drc,lvs``          DRC 3 of 3 pass, LVS 10
                                                                           of 10 pass
==============  =========================================================  ==========================

The off-grid Metal1 pin markers of top-drc-12 lie at x 3,961 to 3,968 um,
y 1,291 um, inside tile 3's kit SRAM, and the LVS error reads "nothing
shows that this macro is clean": in that build folder no run of the tile
had judged the renamed GDS, so sign-off checked inside the tile, as in
top-drc-8. In signoff-1 the tile's own run judges that GDS (section 6).

2. The reset's placement (top-place-30, top-place-31)
=====================================================

top-flat-8 missed the reset's one-period bound in shift mode by 0.312 ns at
tile 3; the top's part reached tile 3's pin at 2.95 ns against 2.0 ns. The
path, read in top-flat-8's report: ``rst_n`` (strip, x 1,651 um) to its
input buffer, 1.44 mm north over Metal3 and Metal4 in the channel between
tiles 1 and 2 to the reset stages in the field (0.854 ns on that wire), the
bypass multiplexer ``_8263_`` (driver of ``compute_rst_n``) at y 1,486 um,
and 1.43 mm south again to the strip (0.719 ns), then along the strip to
tile 3. The multiplexer ends ``u_rst_sync``, which the flow moves into the
strip, but synthesis gives it no name of the unit, and global placement put
it among the reset stages that it feeds.

=============  ========================================================  ===========  ==============
Run            Change (placement, 3 threads, place.tcl)                  Tile 3 pin   Shift WNS
=============  ========================================================  ===========  ==============
top-place-29   as top-eco-13 (8 threads)                                 3.226 ns     +0.512 ns
top-place-30   multiplexer moved into the strip (``TOP_STRIP_NETS``)     3.938 ns     -0.208 ns
top-place-31   and each reset net's loads above the strip behind one     1.655 ns     +1.573 ns
               buffer of their own (``TOP_SPLIT_NETS``)
=============  ========================================================  ===========  ==============

The pin arrivals are those of the flow SDC's bound at placement (required
3.729 ns: 2.0 ns and the view's arc of 1.729 ns). In top-place-30 the
repair built each reset net's tree from its loads' centre in the field, so
that ``rst_n`` went north to ``place12014`` (y 1,467 um), came back to the
multiplexer in the strip, went north again through ``wire12115`` (y 1,391
um) and came back to the tiles: four crossings. top-place-31 removes the
buffer trees that timing-driven placement left on ``rst_n`` (4) and
``compute_rst_n`` (9), gives the 9 loads above the strip of each a
``sg13g2_buf_8`` at their centre (1,848, 1,483 um and 1,829, 1,479 um), and
leaves the strip's loads (2 and 4) on the net. Mission-mode setup at
placement stays at +0.775 ns.

3. The SRAM inputs' drivers (top-eco-14)
========================================

top-full-11 left 8 SRAM data inputs over the macros' 0.595 ns of slew at
the slow corner. Two worst cases, read on top-eco-13 with its extraction:

* ``u_cstore2.g_sram[0]`` ``A_DIN[40]``, 0.811 ns: ``wire13909``, a
  ``sg13g2_buf_1`` from the repair on the global routes, drives 95 fF over
  about 300 um.
* ``u_cstore3.g_sram[0]`` ``A_DIN[48]``, 0.700 ns: ``place10875``, a
  ``sg13g2_buf_4``, drives 279 fF to two pins of the macro 430 um apart.

Sign-off's limit is not a limit that the flow's SDC can narrow for these
pins alone (OpenSTA's ``set_max_transition`` takes no pin). The ECO
(``flow/cleat_tile/eco.tcl``, ``size_macro_input_drivers``) now raises the
driver of each input of the masters in ``ECO_MACRO_INPUT_MASTERS`` whose
slew at the slow corner exceeds ``ECO_MACRO_INPUT_SLEW`` (0.45 ns at the
top) a size at a time within its family, after the repair of slew and
before the setup and hold repair, and reports the pins that stay above.

top-eco-14 ran one more session (the third's settings) on top-eco-13 with
it: 111 drivers raised, 0 pins left above 0.45 ns in the session; its route
ended with 0 violations, and one antenna net was left after its one round
of diodes. On its extraction at the slow corner, of the 2,256 SRAM inputs
none is over 0.595 ns (8 in top-full-11), 8 are over 0.45 ns, the worst at
0.513 ns, and the design has no slew violation.

4. The pending list before signoff-1
====================================

A row under which nothing fails makes sign-off fail ("nothing fails under
the pending row ...: remove the row", seen with a test row on macros), so
the rows of the top's electrical limits and DRC went out with the fixes of
sections 1 and 3, and ``cleat_tf:record`` came in: runs/signoff.csv holds
the top's figures of its first full run (top-full-3, before revision A),
which every run of revision A moves by more than 2%.

5. The first whole make signoff (signoff-1)
===========================================

``make signoff`` from a clean clone of commit ``456113f``, with an empty
build folder and an empty home folder, only the tools' paths in the
environment, started at 23:18:21 UTC. Two earlier starts, at commits
``e43d23a`` and ``3d7a7fd``, were stopped after 4 and 22 minutes to take in
the fixes of sections 1 to 3.

* The tile was built from its sources at 12 threads. Its global route and
  its detailed route (2 h 8 min 55 s, 12 threads, beside the experiments
  of this record) are byte for byte the databases of tile-route-6 (7
  threads, ``5_route.odb`` sha1 ``dc531ae``), and its ECO database and the
  Liberty views written from it are those of tile-eco-9 (4 threads; ECO
  ``6_final.odb`` sha1 ``8e0ddb7``, slow view ``d921015``). The detailed
  router's result did not depend on the thread count here, and 12 threads
  were not faster than 7.
* The run stopped at 02:25:52 UTC (3 h 7 min): the tile's GDS rename wrote
  ``6_final.gds.unique``, and KLayout answered "Cannot determine format from
  filename in Layout.write". Commit ``7e6edcf`` writes ``6_final.unique.gds``
  (the script now refuses any name that does not end in ``.gds``), and the
  Makefile removes a target whose recipe fails (``.DELETE_ON_ERROR``). The
  clone was brought to ``7e6edcf``, the stale ``eco/6_final.gds`` was
  removed, and ``make signoff`` went on in the same folder at 02:35:48 UTC.
  It wrote the tile's final report and GDS again and renamed 10 cells
  (9,565,244 shapes on 32 layers unchanged).
* tile-full-10, the tile's sign-off in the run: **SIGNOFF PASS**, 28
  checks passed, setup +0.124 ns, hold +0.048 ns, 27.52 mW; ``lock`` is not
  applicable in a clean clone, which has no lock beside it. tile-release-1,
  ``signoff run --release`` of the tile in the same folder: **SIGNOFF
  PASS**, the same figures.
* The top was synthesized, placed, given its tree and routed. Its
  ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and routed ``6_final.odb``
  are byte for byte those of the top built at 3 threads in the working
  build folder (section 6), whose placement is top-place-31.
* The run was stopped at 04:19:09 UTC, in the first of the top's ECO
  passes (34 route violations left at its 13th iteration), since the rest
  would have needed about two and a half hours more. The project therefore
  has no ``make signoff`` that ran end to end as one command yet.

6. The top through its ECO at 3 threads (top-exp-1: top-route-16, top-eco-15)
=============================================================================

``make top-eco`` at 3 threads in the working build folder (``build/top_exp``,
``TOP_WORK``), on the tile of tile-eco-9, from top-place-31:

=======================  ==================================================
Stage                    Result
=======================  ==================================================
tree, global route       6 min 55 s, 3 min 1 s
detailed route           0 violations in 54 min 48 s; final report setup
                         -0.57 ns before the ECO (-0.970 ns in top-route-15)
ECO first pass           routed slow setup -1.002 ns, fast hold -0.146 ns;
                         151 drivers of SRAM inputs raised, 3 pins left
                         above 0.45 ns (``A_BM[61:63]`` of
                         ``u_cstore0.g_sram[1]``, 0.511 ns)
ECO second pass          from slow setup +0.414 ns, fast hold -0.076 ns; 21
                         drivers raised
ECO third pass           from slow setup +0.572 ns, fast hold +0.008 ns; 4
                         drivers raised; route 0 violations; final report
                         setup +0.88 ns, TNS 0
=======================  ==================================================

Its own checks (``make flat-timing targets scan-shift four-state kit-grid``
with ``TOP_WORK`` and ``FLAT_WORK`` set to the working build's folders):

* flat timing: **pass** at both corners in both modes. The shift-mode reset
  of top-flat-8 (0.312 ns over) now passes.
* layout targets: the tile passes; the top misses its utilization (9.7%,
  listed) and now its clock latency spread: 0.694 ns from 3.219 ns at
  ``u_cstore2.g_sram[1].dout_reg[7]`` to 3.913 ns at
  ``u_regs.cresp_rdata[17]`` (target 0.5 ns; 0.472 ns on top-eco-13). Mean
  3.356 ns and tree slew 0.518 ns pass.
* scan shift through every chain, four-state reset of both levels, and the
  kit's Metal1 grid: pass.

7. Sign-off of top-eco-15 (top-full-12, stopped)
================================================

``signoff run signoff/cleat_tf.toml -j 6`` in a clone of ``7e6edcf`` whose
build folder links the tile of signoff-1 (and its sign-off run) and the top
of top-eco-15. It was stopped after 7 min, when the fourth ECO pass of
section 8 took that build's folders. By then size, design, equiv,
structure, crossings, placement, antenna, grid, parasitics, corners, bench
(16 of 16), macros, clocks, constrained, exceptions, sdc, power, routing,
gatesim (24 of 24) and coverage had passed, and two had failed:

* electrical: ``wire14170`` (``sg13g2_buf_1``), which the third ECO pass's
  repair of slew had put on a link to ``u_tile2/cfg_layer_min[3]`` without
  parasitics for it (EST-0027), drives 478 fF (limit 300 fF) with a slew
  of 3.026 ns (limit 2.507 ns) at the slow corner, and over 300 fF at every
  corner. The SRAM inputs pass.
* slack: hold at the fast corner, -0.007 ns on one endpoint in both modes,
  ``u_regs.g_counter[0].count[17]`` to ``u_regs.cresp_rdata[17]``, the
  latest register of the tree above.

DRC, LVS, IR drop, mutants, levels, goals and record had not ended.

8. The fourth ECO pass (top-eco-16), its sign-off (top-full-13) and checks
==========================================================================

Commit ``5682835`` gives the top's ECO a fourth pass: the third writes the
variant ``eco_third``, and the fourth (variant ``eco``) starts from its
extraction with the third's settings, without ``sg13g2_buf_1`` in its
repair of design (``ECO_REPAIR_DONT_USE``) and with hold repaired to 0.03 ns.
A first start with the hold margin at 0 found no hold violation (the
session read the path of section 7 at +0.007 ns) and was stopped. On
top-eco-15's third pass, moved to ``eco_third``, at 8 threads:

* read on the extraction: slow setup +0.574 ns, fast hold +0.007 ns;
  repair of design: 66 slew violations against the flow SDC's 0.75 ns, 3
  cells resized, 1 buffer; no SRAM input driver raised (3 pins above
  0.45 ns, ``A_BM[61:63]`` at 0.491 ns); 5 hold endpoints, 6 hold buffers;
  route 284, 27, 12, 0 violations; no antenna net; final report setup
  +0.88 ns, TNS 0. About 5 minutes.
* On its extraction, no pin breaks a slew or capacitance limit at the slow
  corner (``wire14170`` is resized); the one fanout over 8 that OpenSTA
  counts is a net with 77 antenna diodes, which sign-off counts as
  capacitance, not fanout.

top-full-13, ``signoff run signoff/cleat_tf.toml -j 12`` (every group, 14
min) in the clone of section 7: **SIGNOFF OPEN**, 28 passed; open: goals
(die area, listed) and record (listed); not applicable: lock, frozen,
rebuilt, faults.

================  =========================================================
Group             Result
================  =========================================================
slack             42 of 42: setup +0.603 ns (func, slow), hold +0.024 ns
                  (shift, fast); shift slow setup +1.380 ns
electrical        19 of 19 (8 SRAM inputs failed in top-full-11)
drc               3 of 3, 0 markers (618 M4.b in top-drc-11); extra rules
                  left out as configured
lvs, levels       11 of 11, 1 of 1 (the tile's run tile-full-10 judged the
                  renamed GDS that the top reads)
ir, power         0.27% (3.28 mV); 132.04 mW, of it 113.40 mW in the SRAMs
                  and the tiles' runs
bench, gatesim    16 of 16, 24 of 24
equiv, rtl        6 of 6, 7 of 7; the tool notes that rtl compared with
                  ``scan_en`` and ``scan_mode`` at 0, and that 1 of 9,586
                  compare points (``u_cdc.held_addr[15]``) rests on 20,000
                  random cycles, not a proof
mutants           90% of all, 95% of control
coverage          lines 99.6%, branches 98.2%
routing, antenna  6 of 6 (router 0), 1 of 1
goals             die area 8,456,628 um2 against 6,526,438 um2 (listed)
record            13 of 19 figures moved beyond 2% of the first design's
                  (listed)
================  =========================================================

The project's checks on top-eco-16 (``TOP_WORK`` set to the working build's
top):

==================  =======================================================
Check               Result
==================  =======================================================
flat-timing         top-flat-10, pass: func slow setup +0.168 ns, shift slow
                    +0.995 ns (the reset), func fast +2.601 ns, shift fast
                    +4.913 ns, hold +0.034 ns slow and +0.031 ns fast
targets             tile passes; top misses utilization (9.7%, listed) and
                    clock latency spread (0.694 ns, target 0.5 ns); mean
                    3.356 ns, tree slew 0.518 ns pass
scan-shift          every chain of both levels passes
four-state          tile and top pass on the RTL; ``four-state-gates`` on
                    tile-eco-9's netlist and ``four-state-gates-top`` on
                    top-eco-16's, run by hand afterwards, pass
kit-grid            passes (10,240 off-grid markers inside the kit's SRAMs
                    are not judged, 0 elsewhere)
==================  =======================================================

The spread's ends are ``u_cstore2.g_sram[1].dout_reg[7]`` (3.219 ns) and
``u_regs.cresp_rdata[17]`` (3.913 ns). On top-eco-13 it was 0.472 ns; the new
reset placement changed the tree from the start, and the first ECO pass's
padding of early leaf clusters (toward 0.5 ns) left the control registers'
late leaf as it was. This is listed (signoff/pending) with its figure; a
fix starts at that leaf in the ECO's clock step.

The record (top-record-1). ``signoff run signoff/cleat_tf.toml -j 12
--record`` in the same clone, on the same databases, wrote 18 of the top's
figures to runs/signoff.csv (setup +0.603 ns, hold +0.024 ns, 132.04 mW,
cell area 301,385 um2, wire length 2,723,742 um), in place of those of
top-full-3. Its other groups gave the results of top-full-13; its record
check failed only on the pending row of the record, under which nothing
failed any more ("remove the row"), and the row was removed with the new
file.

9. What was not run
===================

* ``make signoff`` end to end as one command: signoff-1 was stopped in the
  top's ECO (section 5), so the top's sign-off and the project's checks of
  the clean folder did not run, and release 1.0 was not made;
  ``signoff run --release`` of the top was not run.
* ``make handoff`` on top-eco-16: the hand-off folder in the working build
  still holds tile-eco-9 and top-eco-13's views.
* The fourth ECO pass ran at 8 threads, the first three at 3 and the
  route at 3; the clean run's placement, tree and route were byte for byte
  the same as those at 3 threads, and its first ECO pass matched
  top-eco-15's violation counts as far as it ran, but its ECO was not run
  to the end.
