# CLEAT-TF track finder and fitter

CLEAT-TF finds and fits tracks for one detector half of a collider trigger
processor, on IHP SG13G2 at 140 MHz. Clusters enter on a 64-bit valid/ready
stream on the west edge. A feeder converts both clusters of a beat and
broadcasts them on one 64-bit bus to four identical hardened tiles
(`cleat_tile`). Each tile keeps the words of its azimuth sector in a 48-word
input FIFO, fills a Hough accumulator, flags up to four roads, captures their
hits and fits them with four multiply-accumulate units against constants held
in eight SRAMs at the top (`cleat_tf`). Fitted tracks and one trailer per
event leave on the east edge. Constants, settings and status are reached over
AHB-Lite on a 50 MHz fabric clock. The specification is
doc/specification.rst, the ports and registers are in doc/interface.rst, the
review table in doc/design_review.rst and the integration notes in
doc/integration.rst.

![Routed top after its ECO in signoff-8, with the diodes beside the macros' pins and the gates on their nets (flow final report image, drawn by make top-route-picture TOP_PICTURE_VARIANT=eco): four tiles along the south (tile 3 mirrored) with the plain channels between them, three rows of constant SRAMs above them with the band's logic between, the keep-out in the northeast corner](runs/top_route.png)

![Routed sector tile after its ECO in signoff-8, with its diodes beside the gates on its input ports' and SRAM's nets (flow final report image, drawn by make tile-route-picture): the SRAM in the northwest corner, pins on the north and south edges, and the densest wiring in the west half](runs/tile_route.png)

## Status

### Since release 1.1

The tile's input FIFO keeps a reserve of 11 entries (design review, finding
RF1), for which the RTL freeze was lifted (section "Revision A and the RTL
freeze" below). The top's mode constraints hold the shift-mode reset at
2.0 ns to each tile's `rst_n` pin at sign-off: the tile's view checks
`rst_n` by a setup arc, negative by about the tile's clock insertion, which
a path delay adds to its required time, so sign-off had accepted about
3.7 ns to the tiles' pins with release 1.1's view. Each tile's bound now
takes that arc off at the session's corner (-1.89 ns at the slow corner on
the relaid tile). The top's own units are timed whole, from `rst_n`
through their reset stages' bypass, within the period (specification
section 5.1). Each unit's reset stage stands at the centre of the registers
that it resets, with a balanced tree of buffers to them
(`flow/cleat_tf/reset_stages.tcl`). The tile's bench list takes `dense`,
and the new bench run `short_sector` fails with the old reserve and passes
with the new one.

Every gate that can be reached across the edge of a tile or an SRAM has an
antenna diode of its own beside it (`flow/cleat_tile/eco_diodes.tcl`):
each input pin of a macro, clocks excepted, has one beside the pin, each
cell input on a net that touches a macro pin one beside its cell, and in
the tile each cell input on an input port's net one beside its cell. The
tile places them in its ECO, after the repairs, and the top before its
global route. A diode beside the pin alone did not serve, since the router
may join it through a higher metal than the wire that breaks the ratio.
The top's ECO places none: its repairs leave 717 macro input pins and 260
gates without a diode of their own (listed below).

Both levels were laid out again in signoff-8 (runs/signoff_8.rst), in one
build folder that began empty, in steps and not as one `make signoff` from
a clean checkout. The figures below name their runs:

- The tile, from commit `b46614c`: routed with no violation in 16 min 18 s
  at 12 threads; its ECO placed 431 diodes (152 SRAM input pins, 279
  gates) and ends at setup +0.195 ns at the slow corner and fast hold
  +0.041 ns. tile-record-2 (`--record` on it) wrote the tile's record, and
  tile-full-18 (commit `0c3c9e6`, with that record): **SIGNOFF PASS**, 29
  groups, setup +0.209 ns, hold +0.048 ns.
- The top, from commit `b46614c` with the ECO of `0c3c9e6` in four
  sessions (`b4268e0` holds the flow that they ran): 5,175 diodes at its
  global route (no overflow), detailed route with no violation in
  13 min 47 s at 11 threads, and the ECO ends at setup +0.281 ns and fast
  hold +0.032 ns in the flow, with a clock latency mean of 3.584 ns and a
  spread of 0.410 ns. top-record-3 (`--record` on it) wrote the top's
  record: **SIGNOFF OPEN**, 29 groups passed, setup +0.279 ns, hold
  +0.014 ns, shift mode +0.469 ns, IR drop 0.35%, 130.8 mW, and open only
  the die-area goal, a listed miss. top-full-19 (commit `28c77e5`, with that record): **SIGNOFF OPEN**, 30
  groups passed, the record (20 of 20) among them, with the same figures,
  and open only the die-area goal. `--release` was not run;
  it fails on any open goal (top-release-2 in release 1.1).
- The project's checks on these layouts: scan shift through every chain,
  the four-state reset of the RTL and the kit's Metal1 grid pass. Flat
  timing fails in mission mode at the slow corner by 0.015 ns on one path,
  from the feeder's conversion register `conv_hit1[9]` into tile 3's hit
  link (`link_data[41]`), where the top with the tile's view reads
  +0.562 ns at tile 3's hit inputs; the rest passes (shift mode +1.168 ns, the fast corner
  +2.752 ns, hold +0.032 ns). The layout targets miss the top's listed
  utilization and its clock latency mean (3.584 ns against 3.5 ns). The
  strict antenna check of the whole top GDS fails on one gate, the input
  of the repair repeater `wire14669` on `tile_trk_data[52]`, at 233.8 from
  Metal4 (antenna-6; 14 polygons on six nets, up to 280.0, in signoff-7).
  All three are listed below.
- The hand-off views are those of signoff-8 (handoff-6, `make handoff
  HANDOFF_RUN=signoff-8`): the eight plain SDC pass with the project SDC's
  slacks to within 1 ps, and the four bad inputs are refused. The
  integration notes give the figures of these runs.

The block is **not signed off**: the tile signs off on the present sources,
and the top's sign-off is open on the die-area goal, which revision A
misses by design (specification section 8.2). On the top's layout the
project's flat timing, layout targets and strict antenna check fail on the
misses listed below.

### Release 1.1

Release 1.1 (tag `release-1.1`) has the figures of one run, signoff-5
(runs/signoff_5.rst): `make signoff` from a clean
checkout of commit `fe73865` with an empty build folder and an empty home
folder, end to end as one command, not stopped or resumed, from 07:42:07 to
13:13:20 UTC (5 h 31 min) on a 15-core machine. The commits from `fe73865` to
the release change the README, doc/handoff.rst and the run records and
pictures in runs/, which the run does not read, and two files that
sign-off reads: runs/signoff.csv, written by top-record-1 from the run's
databases, and signoff/pending, which loses the record's row and gets the
spread row's new figure. Its exit
status was 2: every step ran, and the target failed at its end, as it
is written to, because the project's layout targets failed on the top's
listed misses and the strict antenna check failed (both listed below). The
block is **not signed off**: the tile signs off, and the top does not,
because of the misses listed below. Release 1.0 (`e29bfc2`, tag
`release-1.0`) stays buildable from its own commit.

Release 1.1 builds these changes after release 1.0:

- The top's ECO clock step (`flow/cleat_tf/eco_clock.tcl`) plans its padding
  stages on the extracted arrivals, and its padding cell is a setting
  (`TOP_SPREAD_CELL`), now `sg13g2_buf_4` (record of signoff-3, sections 2
  and 5).
- `make handoff` writes plain SDC for each level, mode and corner, with the
  port budgets' clock references resolved on the routed database, and reads
  each back alone in plain OpenSTA with the hand-off netlist, Liberty and
  SPEF; the check must refuse four bad inputs (CLEAT-TF hand-off views,
  section 2). The hand-off netlists keep the antenna diodes that the SPEF
  holds.
- The tile's `rst_n` has an input delay in both modes, without which its
  reset bound had no start.
- The kit's and flow's folders default to the machine's, so that
  `make signoff` runs with an empty environment.
- The tile's detailed route takes the tree's non-default rules off its 484
  nets first (`flow/cleat_tile/detail_route.tcl`): in signoff-5 it reached
  no violation after its 5th iteration in 21 min 25 s at 12 threads,
  against 2 h 13 min with the rules in signoff-3.
- The tile's abstract LEF from its ECO database carries each pin's gate,
  diffusion and in-tile wire areas (`flow/cleat_tile/antenna_lef.py`),
  which OpenROAD's abstract leaves out (CLEAT-TF hand-off views, section 1).
- The strict antenna check of the top's whole GDS (`make antenna-strict`,
  verify/antenna) runs in `make signoff` beside the top's sign-off; it reads
  the nets that cross the tiles' edges, which sign-off does not.

Results of signoff-5:

- The tile: **SIGNOFF PASS** (tile-full-15: 28 groups passed, setup
  +0.015 ns, hold +0.046 ns), and `signoff run --release` of the tile gives
  **SIGNOFF PASS** as well (tile-release-3, 29 groups with the locked
  limits compared). Its record did not move, and stands as written for
  release 1.0.
- The top, rebuilt on the tile's views through its placement, tree, route
  and the four sessions of its ECO: **SIGNOFF OPEN** (top-full-16): 29
  groups pass, among them DRC (0 markers), LVS, antennas, electrical
  limits, slack in both modes at every corner (setup +0.437 ns, hold
  +0.033 ns), IR drop (0.25%), bench, gate-level simulation, equivalence,
  RTL match, mutants and levels; open are the die-area goal, a miss that
  revision A expects (listed), and the record, which moved on three
  figures, each explained (record of signoff-5, section 3). The record was
  then written again from the run's databases (top-record-1: its 18 figures are now runs/signoff.csv, and its record group failed only because the pending row of the record still stood in the run's commit; this release takes the row out),
  and `signoff run --release` of the top, with the new record and this
  release's signoff/pending, gives **SIGNOFF FAIL** (top-release-2): 30
  groups pass, the record (20 of 20) and the locked limits among them, and
  the die-area goal fails, since nothing may be open under `--release`.
- The project's checks in the run: scan shift through every chain of both
  routed levels, the four-state reset on the RTL (and on both routed
  netlists, `make four-state-gates four-state-gates-top` run after it in
  the same folder), flat timing at both corners in both modes (setup +0.061 ns in mission mode at the slow corner, from the feeder's conversion register into tile 3's hit link; +1.062 ns in shift mode; hold +0.035 ns) and the kit's
  Metal1 grid pass; the layout targets pass for the tile and miss the
  top's utilization (9.7%) and clock latency spread (0.555 ns against
  0.5 ns), both listed; mean latency (3.394 ns) and tree slew (0.493 ns)
  pass. The strict antenna check of the whole top GDS (antenna-3, 35 min at 3 threads beside the top's sign-off) fails on 18 gate polygons without a diode over the kit's ratio of 200, from 202.1 to 945.7 (listed below).
- `make handoff HANDOFF_RUN=signoff-5` in the same folder built the hand-off
  views of both levels (handoff-3, doc/handoff.rst), exit status 0: the eight plain SDC pass with the slacks of the project's SDC to within 1 ps, and the four bad inputs are refused.

The hand-off views of release 1.1, built by `make handoff` (handoff-3) in
`build/handoff/` from the databases of signoff-5 (nothing built is
committed; doc/handoff.rst gives each file):

| Level | View | Corner | Run that made its source |
|---|---|---|---|
| `cleat_tile` | GDS, LEF abstract with antenna figures, scan-inserted netlist, scan description | all | tile-eco of signoff-5 (tile-full-15) |
| `cleat_tile` | Liberty, mission mode | slow, typical, fast (a session each, from its own SPEF) | tile-abstract of signoff-5 |
| `cleat_tile` | SPEF | slow, fast | tile-eco of signoff-5 |
| `cleat_tf` | GDS with tiles and SRAMs, scan-inserted netlist, scan description | all | top-eco of signoff-5 (top-full-16) |
| `cleat_tf` | LEF abstract, Liberty, mission mode | slow, fast (a session each, from its own SPEF) | top-abstract in handoff-3, from top-eco of signoff-5 |
| `cleat_tf` | SPEF | slow, fast | top-eco of signoff-5 |
| both | plain SDC of mission and shift mode | slow, fast | handoff-3 |

CI (`.ci/run`, the test command `make ci`) passed in a clean clone with an
empty home folder on commit `5bd1d2f` (release 1.0's run) in about 15
minutes and on commit `3248eed` in about 26 minutes; on each landing since,
it ran on the landed head (the last one on `d5b0799`, in 1,766 s), and it
passed in a clean clone of `28c77e5` (the sources of signoff-8; the later
commits change documents, pictures and a pending row) with an empty environment and home folder
in 18 min 41 s.

The targets and the measured results are given in the following table, on
the present sources (signoff-8 for both levels, and the bench and mutant
runs beside them) where a row names them, and otherwise as release 1.1 gave
them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, mixed sectors | 112 cycles an event or less | 98 | bench `workload` (bench-reserve) |
| Sustained rate, sorted by sector | 112 cycles an event or less | 98 | bench `sorted` |
| Sustained rate, alternating sorted order | 112 cycles an event or less | 111 (109 with the reserve of 10, 126 on the first design) | bench `sorted`, `alternating` case (bench-reserve) |
| Road flag to first constant column | 6 cycles or less | 5 | bench, assertion in every tile |
| Constant load wait during fitting | bounded by the free cycle after a road | 15 fabric wait states | bench `ahb` |
| Mutants, all modules and control | 26 of 30, 14 of 20 | top 27 of 30, 19 of 20; tile 28 of 30, 18 of 20 | sign-off `mutants` with the extra bench `short_sector` (top-record-3, tile-full-18) |
| Coverage, lines and branches | 90% | top 99.6%, 98.2%; tile 99.7%, 99.3% | sign-off `coverage` with the extra bench (top-record-3, tile-full-18) |
| Tile utilization | 58% | 57.2% placed | signoff-8, `make targets` |
| Tile setup and hold, routed | met at both corners | setup +0.209 ns, hold +0.048 ns (setup -0.624 ns in tile-full-4) | `tile-full-18` (signoff-8) |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% | clean, IR 0.07% | `tile-full-18` (signoff-8) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups, the record among them (and with `--release` in release 1.1, tile-release-3) | `tile-full-18` (signoff-8) |
| Top outline | 2:1 | 4104.96 x 2060.10 um (1.993) | `top-place-21` |
| Top die area (goal) | 6,526,438 um2 or less | 8,456,628 um2 (missed, specification section 8.2) | `top-place-21` |
| Top utilization | 52% | 9.7% at the floorplan (missed, specification section 8.2) | `top-place-21` |
| Plain channels between tiles | 30 um at most, no cell | 29.76 um under hard blockages, empty | `top-place-21` |
| Wire budget | every cut at 70% or less | 50% at worst, with the control registers in the band and Metal5 over row A counted | specification section 8.2.8 |
| Top global route | no overflow | 0 (29,365 on the first design) | `top-grt-32` |
| Top detailed route | no violation | 0, and after each of the ECO's four sessions (688 in top-route-7) | signoff-8 |
| Top clock tree, slow corner | mean latency 3.5 ns, spread 0.5 ns, tree slew 0.75 ns | mean 3.584 ns (missed; 3.437 ns in signoff-7), spread 0.410 ns, tree slew 0.528 ns; clock-pin slew at the typical corner 66 ps against 150 ps | signoff-8, `make targets`; sign-off `clocks` (`top-record-3`) |
| Top setup and hold | met at both corners | met: setup +0.279 ns, hold +0.014 ns, shift mode +0.469 ns (signoff-7: +0.457 ns and +0.041 ns) | `top-record-3` (signoff-8) |
| Top electrical limits | Liberty's and the SDC's | pass | `top-record-3` |
| Top DRC, LVS, antennas | clean | clean, router 0 (618 M4.b markers in top-drc-11); the strict check of the whole GDS fails on one gate, 233.8 from Metal4 at a repair repeater's input (antenna-6, listed; 14 polygons up to 280.0 in antenna-5, signoff-7) | `top-full-19`, `antenna-strict` in signoff-8 |
| Top IR drop | 1.5% | 0.35% | `top-record-3` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on the die area (listed); 30 groups pass, the record among them (signoff-7: the same, top-full-18) | `top-full-19` (signoff-8) |
| Scan chains | about 1,000 flops each, one domain | tile 7 x 936 or 937, top 954, 955 and 171 | `tile-place-4`, `top-place-19` |
| Scan shift, every chain | passes | every chain of both routed levels passes | `make scan-shift` (signoff-8) |
| Four-state reset | no control output unknown | pass on the RTL (signoff-8) and on both routed netlists of release 1.1 | `make four-state` (signoff-8), `four-state-gates`, `four-state-gates-top` (signoff-5) |
| Flat timing, both corners and modes | met | missed in mission mode at the slow corner by 0.015 ns on one path into tile 3 (listed); the fast corner +2.752 ns, shift mode +1.168 ns, hold +0.032 ns (signoff-7: +0.112 ns) | `make flat-timing` (signoff-8) |
| Tile cells | about 18,000 (estimate) | 40,628 at 12 bins, synthesis | `tile-full-18` (signoff-8) |
| Top cells | about 12,000 (estimate) | 7,457 at the floorplan | `top-place-21` |

Closed:

- Revision A in the specification, the interface and the review table
  (RA1 to RA4), with the wire budget, the tile's input FIFO and its depth,
  the shared reset bound and the tree targets.
- The RTL of revision A with the input FIFO's reserve of 11 (RF1), which
  passes all twelve bench runs at both levels (bench-reserve) and the run
  `short_sector`, which fails with the reserve of 10 (`make
  bench-short-bad`: `fifo_no_overflow` in tile 2, event 16), with 111
  cycles an event on the alternating sorted order that the first design
  missed at 126. Mutants and coverage pass at both levels (top-mutants-1,
  tile-full-16); the feeder's slope-clamp mutant has a test.
- The top's shift-mode reset bound in its mode constraints and hand-off
  SDC: 2.0 ns at each tile's pin, less the tile view's setup arc, and the
  whole period to the top's own units through their reset stages' bypass
  (handoff-6).
- The top's reset stages beside their units with balanced trees, and the
  top of signoff-8 routed and timed on the tile's views: setup and hold in
  both modes at every corner, DRC, LVS, electrical limits, sign-off's
  clock checks, the clock latency spread, IR drop and the record
  (top-full-19).
- Antenna diodes beside every input pin of a tile or an SRAM and beside
  every gate on their nets, in the tile's ECO and before the top's global
  route (`flow/cleat_tile/eco_diodes.tcl`): no gate inside a tile or an
  SRAM, and no macro input, is over the kit's ratio in the strict check of
  the whole top GDS (antenna-6).
- The tile at 57.3% in its outline of 998.88 x 1319.22 um, routed with no
  violation, with the cluster buffer's pin registers under its pins and
  every pin inside its span; its layout targets pass, its ECO repairs timing
  and then antennas in a session of its own, and it signs off, rebuilt from
  its sources, also under `--release` (tile-full-15, tile-release-3;
  signoff-5).
- One `make signoff` from a clean checkout, end to end as one command, for
  each release (signoff-2 for release 1.0, signoff-5 for release 1.1), and
  `make handoff` from its databases.
- The tile's detailed route converges: without the tree's non-default
  rules it takes about 21 minutes at 12 threads (signoff-5).
- The top's floorplan from the wire budget, and its route on the tile's
  final views: no overflow, no detailed-route violation, no antenna net
  that sign-off reads, DRC, LVS, IR drop, electrical limits and timing in
  both modes at every corner (top-full-19; top-full-16 in release 1.1).
- Flat timing in shift mode and at the fast corner, with the reset's
  shift-mode bound (signoff-8: +1.168 ns in shift mode, +2.752 ns at the
  fast corner, hold +0.032 ns).
- Scan shift through every chain of both routed levels and the four-state
  reset of the RTL (signoff-8), the four-state reset of both routed
  netlists of release 1.1 (signoff-5), and the kit's Metal1 grid
  (signoff-8).
- The hand-off views of signoff-8, with the hand-off SDC in plain SDC,
  read back alone and checked against four bad inputs (handoff-6).

Open (each with its figure in signoff/pending where sign-off or the
targets read it):

- The bench run `short_sector` is in neither level's bench or gatesim list,
  since sign-off allows twelve runs and both lists hold twelve (pending row
  `bench_short_sector`, a fault of the tool's limit rather than of the
  design): sign-off draws it into mutants and coverage as an extra bench,
  which does not count under `--release`, and `make bench-short` runs it on
  the RTL in `make ci`. No netlist runs it. Tried again with signoff 1.6d
  in a scratch copy whose tile list held 13 runs: the design check still
  fails with "13 runs (at most 12)".
- The top's utilization (9.7%) and die area (8,456,628 um2 against
  6,526,438 um2) are misses that revision A expects (specification section
  8.2); revision B is the work on them.
- Antennas: sign-off reads each tile and SRAM as a black box, and the
  strict antenna check of the whole top GDS (`make antenna-strict`) fails
  in signoff-8 on one gate, the input of the repair repeater `wire14669`
  (`sg13g2_buf_1`) on `tile_trk_data[52]`, a net that a tile output drives,
  at 233.8 from Metal4 (antenna-6, record of signoff-8, section 5). The
  top's ECO places no diode of its own: its repairs put 260 gates on the
  macros' nets after the global route's diodes and took 717 macro input
  pins off theirs, mostly behind repair buffers. Diodes for them in the
  ECO stopped its incremental global route on congestion (976 diodes in
  the first session) or left its detailed route at about 2,350 violations
  after seven iterations (977 diodes in a session of their own), so they
  are not placed. Of those targets only `wire14669`'s input is over the
  ratio.
- Flat timing misses in mission mode at the slow corner by 0.015 ns, on
  the one path from the feeder's conversion register `conv_hit1[9]` into
  tile 3's hit link register `link_data[41]` (signoff-8, `make
  flat-timing`); the top with the tile's Liberty view reads the same path
  family at +0.562 ns at tile 3's hit inputs, 0.577 ns more than flat
  timing, and sign-off's +0.279 ns does not see it. signoff-7's layout
  met it at +0.112 ns. Not repaired.
- The top's clock latency mean is 3.584 ns against the target of 3.5 ns or
  less (signoff-8, `make targets`; 3.437 ns in signoff-7). The ECO's clock
  step pads the early registers up to a lower bound of 3.442 ns on its
  estimates, and the registers' latest arrival after its route is
  3.880 ns; the rise against signoff-7 was not traced. Not repaired.
- Cell counts stand above their estimates: the tile synthesizes to 40,628
  cells at the smallest bin count of 12, against about 18,000.
- Mutants that survive, which no test of the locked bench kills (the
  reasons are read from the RTL, record of signoff-5, sections 2 and 3):
  - at the top (top-full-16, and the same four in top-record-2): a MAC adder bit of tile 2
    (`propagate_level[175]` stuck at 1) that only feeds sign copies above
    any reachable sum, the scan-mode bypass of tile 0's reset synchronizer,
    constant store 2's reset stage stuck inactive, which the bench's reset
    sweep shows only through an RTL assertion (tb/README.rst, section 6),
    and in control logic `u_tile0.u_cluster_buffer.rd_active` without
    reset, which its own logic clears in any specified reset;
  - in the tile (tile-full-15): the clock of one hit-capture coordinate
    gate inverted (its registers take the word launched at the same edge),
    a MAC adder bit (`propagate_level[70]` stuck at 0), `pass_done` of the
    fit sequencer without reset, which its own logic clears, and the fit
    sequencer's `fit_idle` stuck at 1, since no test reads the tile's idle
    status while a fit is under way.

## Revision A and the RTL freeze

The first full pass signed off the tile but not the top, whose global route
overflowed by 29,365 gcell tracks at best (runs/top_route_2.rst). Its cause
lay in the plan: the feeder FIFOs took 268,000 um2 of the 1.01 mm2 where the
top could place cells. The RTL freeze of commit `e0049b1` was lifted for
revision A alone (architecture section 11, specification sections 3, 8 and
12.2): each tile's input FIFO moved into the tile behind a two-word hit link
with a registered `hit_room`, the feeder keeps no storage, the tile has
seven scan chains and the top three, `ahb_hrdata` is zero with every ERROR
response, and assertions check the fit sequencer's end of an event. The
revised RTL passed the bench (run bench-revA, commit `c338bab`), and the RTL
was frozen again at that commit.

The freeze is lifted a second time for one repair of the tile's input FIFO
(design review, finding RF1; specification section 12.2): `hit_room` keeps a
reserve of 11 entries where revision A kept 10, since the end entry of a last
beat comes in the slot after the five beats that the reserve counted, and one
sector's short events wrote into the full FIFO. The change is one constant
of the compare that loads `hit_room` in each tile, and the same package
changes the top's flow and mode constraints for the shift-mode reset, so
both levels are laid out again from their sources by `make signoff` rather
than by an ECO on routed databases. An ECO would have kept the old RTL as
the source that make rebuilds, with the repair as a patch on a copy, and the
layout would still have been rebuilt for the constraints. The repaired RTL
passes the bench (run bench-reserve, commit `3d354ce`) and is frozen at
that commit. The ECO's own re-bound of the reset at the tiles' pins
(`flow/cleat_tf/tile_margins.tcl` at `d6f12cf`) is no longer used, since the
mode constraints now hold that bound at sign-off.

## Use

The sign-off command `signoff` (installed on the machine) is the project's
sign-off and is required, together with OpenROAD-flow-scripts, Yosys with
`read_slang`, OpenROAD, Verilator and the IHP SG13G2 kit.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, vector check, bench at both levels, the run `short_sector` on the RTL, mutants and coverage, tile through placement with its floorplan and placed-database checks, early sign-off at both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make tile` | the tile from RTL through placement (`build/cleat_tile`) |
| `make tile-final`, `tile-eco`, `tile-abstract` | the tile through routing and GDS, its ECO, and its views one corner a session |
| `make top` | the top through placement with the tile's views (`build/cleat_tf`) |
| `make top-probe` | the global-route probe of the placed top and its congestion map |
| `make top-cts`, `top-route`, `top-final`, `top-eco` | the top's clock tree, routing, GDS and ECO (four sessions) |
| `make top-eco-names` | renames the ECO database's nets that bear an instance's name, and writes its report and GDS again |
| `make top-abstract`, `handoff` | the top's views, and GDS, LEF, Liberty, netlist, SPEF, SDC and scan description of both levels in one folder (doc/handoff.rst); `HANDOFF_RUN` names the run in the SDC headers |
| `make handoff-sdc` | the plain SDC of each level, mode and corner and their check in plain OpenSTA, which must refuse four bad inputs |
| `make signoff` | every level to GDS, `signoff run` at both levels, and the project's own checks |
| `make scan-shift`, `four-state`, `four-state-gates`, `four-state-gates-top`, `targets`, `flat-timing`, `kit-grid` | the project's own checks (verify/); `kit-grid-bad`, `targets-bad`, `four-state-bad`, `flat-timing-bad` and `scan-shift-broken` must fail |
| `make antenna-strict` | the strict antenna check of the routed top's whole GDS, tiles and SRAMs included (verify/antenna); `antenna-strict-bad` must fail |
| `make cases` | checks that `tests/cases` equals a fresh run of `model/gen_cases.py` |
| `make bench-short` | the bench's run `short_sector` on the RTL with Verilator, which the bench list of twelve runs leaves out; `bench-short-bad` must fail |
| `make top-route-picture` | runs/top_route.png from the routed top's final report (`TOP_PICTURE_VARIANT=eco` for the ECO's) |
| `make tile-route-picture` | runs/tile_route.png from the tile ECO's final report |

The tile's flow runs at 12 threads and the top's at 11 (`TILE_NUM_CORES`,
`TOP_NUM_CORES`), pinned so that runs repeat; `NUM_CORES` (4 unless given)
sets the jobs of the sign-off runs beside a build, and `SIGNOFF_TOP_JOBS`
(12) those of the top's sign-off in `make signoff`, which runs alone. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, twelve runs in sign-off's bench list and the run `short_sector`, and the table of verification items |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated vectors |
| constraints/ | SDC per level and mode, and the flows' own SDC |
| flow/ | ORFS configuration and Tcl hooks per level, shared scan hooks, the wire budget, checks |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, design review, hand-off, integration notes |
| verify/ | the project's own checks: scan shift, four-state reset, layout targets, flat timing, the Metal1 pin grid, the strict antenna check |
| runs/ | table of runs and run records |
