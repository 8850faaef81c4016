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

![Routed top after its ECO in signoff-9, with the diodes beside the macros' pins and the gates on their nets (flow final report image, drawn by make top-route-picture TOP_PICTURE_VARIANT=eco): four tiles along the south (tile 3 mirrored) with the plain channels between them, three rows of constant SRAMs above them with the band's logic between, the keep-out in the northeast corner](runs/top_route.png)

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
takes that arc off at the session's corner (-1.380 ns at the slow corner
in the tile's views of signoff-9, -1.89 ns with the views' former clock
driver). The top's own units are timed whole, from `rst_n`
through their reset stages' bypass, within the period (specification
section 5.1). Each unit's reset stage stands at the centre of the registers
that it resets, with a balanced tree of buffers to them
(`flow/cleat_tf/reset_stages.tcl`). The tile's bench list takes `dense`,
and the new bench run `short_sector` fails with the old reserve and passes
with the new one.

Every gate that can be reached across the edge of a tile or an SRAM is
given an antenna diode of its own beside it (`flow/cleat_tile/eco_diodes.tcl`):
each input pin of a macro, clocks excepted, has one beside the pin, each
cell input on a net that touches a macro pin one beside its cell, and in
the tile each cell input on an input port's net one beside its cell. The
tile places them in its ECO, after the repairs, and the top before its
global route. A diode beside the pin alone did not serve, since the router
may join it through a higher metal than the wire that breaks the ratio.
The top's ECO places none, and its repairs leave macro input pins and
gates without a diode of their own (717 pins and 260 gates in signoff-8;
listed below).

The tile's and the top's timing views are written without the mode SDC's
port drivers, which OpenSTA had kept through the view SDC's `set_drive 0`
(a driver on the tile's clk pin put 0.318 ns into every clock path of the
view), and each of their checks carries the SDC's derates, which
OpenSTA's timing model leaves out (`flow/cleat_tile/abstract.tcl`). The
top aligns its clock to the tile's mean register clock arrival from its
clk pin as the view step measures it (2.090 ns at the slow corner), and to
the mean that its ECO's spread stages will leave. Together these made flat
timing of signoff-8 miss on tile 3's hit link and the top's clock latency
mean miss its target (record of signoff-9, section 2).

The tile's views were written again and the top was laid out again from
its placement in signoff-9 (runs/signoff_9.rst), in steps in the build
folder of signoff-8 and not as one `make signoff` from a clean checkout.
The figures below name their runs:

- The tile keeps signoff-8's layout: tile-full-19 (commit `f0227e3`):
  **SIGNOFF PASS**, 29 groups, setup +0.209 ns, hold +0.048 ns.
- The top, from the sources of `f0227e3` through its route and with the
  ECO of `a8d5663` in four sessions: global route with no overflow, a
  detailed route with no violation, and the ECO ends at setup +0.180 ns
  and fast hold +0.018 ns in the flow, with a clock latency mean of
  3.047 ns and a spread of 0.435 ns. top-record-4 (`--record` on it, commit `a8d5663`) wrote the top's record: **SIGNOFF OPEN**, 29 groups passed, setup +0.133 ns, hold +0.027 ns, shift mode +0.371 ns, IR drop 0.26%, 129.2 mW, and open only the die-area goal, a listed miss. top-full-20 (commit `ef2cf3b`, with that record): **SIGNOFF OPEN**, 30 groups passed, the record (20 of 20) among them, with the same figures, and open only the die-area goal. `--release` was not run.
- The project's checks on these layouts: flat timing passes at both
  corners in both modes (mission mode +0.200 ns at the slow corner, tile
  3's hit link +1.068 ns, shift mode +1.092 ns, hold +0.033 ns); the
  layout targets pass but for the top's listed utilization (clock latency
  mean 3.047 ns, spread 0.435 ns); scan shift through every chain of both
  routed levels, the four-state reset of the RTL and the kit's Metal1 grid
  pass. The strict antenna check of the whole top GDS fails
  on 15 gate polygons on 7 gates, up to 435.6 from Metal3 (antenna-7),
  where signoff-8's layout had one gate at 233.8 (antenna-6): four gates
  inside tiles 0, 1 and 2 behind inputs whose nets lost their diode by the
  pin to the ECO's repair buffers, and three top gates without a diode of
  their own. It is listed below (pending row `antenna_strict`).
- The hand-off views are those of signoff-9 (handoff-7, `make handoff
  HANDOFF_RUN=signoff-9`): the eight plain SDC pass with the project SDC's
  slacks to within 1 ps, and the four bad inputs are refused. The
  integration notes give the figures of these runs.

The block is **not signed off**: the tile signs off, and the top's
sign-off is open on the die-area goal, which revision A misses by design
(specification section 8.2). On the top's layout the project's layout
targets and strict antenna check fail on the misses listed below.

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
it ran on the landed head (the last one on `180a82d`, in 1,195 s), and it
passed in a clean clone of `a8d5663` (the flow and constraints of
signoff-9; the later commits change the record, documents, pictures and
signoff/pending) with an empty environment and home folder in 22 min 19 s.

The targets and the measured results are given in the following table, on
the present sources (signoff-9 for the top and the tile's views, signoff-8
for the tile's layout, and the bench and mutant runs beside them) where a row names them, and otherwise as release 1.1 gave
them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, mixed sectors | 112 cycles an event or less | 98 | bench `workload` (bench-reserve) |
| Sustained rate, sorted by sector | 112 cycles an event or less | 98 | bench `sorted` |
| Sustained rate, alternating sorted order | 112 cycles an event or less | 111 (109 with the reserve of 10, 126 on the first design) | bench `sorted`, `alternating` case (bench-reserve) |
| Road flag to first constant column | 6 cycles or less | 5 | bench, assertion in every tile |
| Constant load wait during fitting | bounded by the free cycle after a road | 15 fabric wait states | bench `ahb` |
| Mutants, all modules and control | 26 of 30, 14 of 20 | top 27 of 30, 19 of 20; tile 28 of 30, 18 of 20 | sign-off `mutants` with the extra bench `short_sector` (top-record-4, tile-full-19) |
| Coverage, lines and branches | 90% | top 99.6%, 98.2%; tile 99.7%, 99.3% | sign-off `coverage` with the extra bench (top-record-4, tile-full-19) |
| Tile utilization | 58% | 57.2% placed | signoff-9, `make targets` |
| Tile setup and hold, routed | met at both corners | setup +0.209 ns, hold +0.048 ns (setup -0.624 ns in tile-full-4) | `tile-full-19` (signoff-9) |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% | clean, IR 0.07% | `tile-full-19` (signoff-9) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups, the record among them (and with `--release` in release 1.1, tile-release-3) | `tile-full-19` (signoff-9) |
| Top outline | 2:1 | 4104.96 x 2060.10 um (1.993) | `top-place-21` |
| Top die area (goal) | 6,526,438 um2 or less | 8,456,628 um2 (missed, specification section 8.2) | `top-place-21` |
| Top utilization | 52% | 9.7% at the floorplan (missed, specification section 8.2) | `top-place-21` |
| Plain channels between tiles | 30 um at most, no cell | 29.76 um under hard blockages, empty | `top-place-21` |
| Wire budget | every cut at 70% or less | 50% at worst, with the control registers in the band and Metal5 over row A counted | specification section 8.2.8 |
| Top global route | no overflow | 0 (29,365 on the first design) | `top-grt-32` |
| Top detailed route | no violation | 0, and after each of the ECO's four sessions (688 in top-route-7) | signoff-9 |
| Top clock tree, slow corner | mean latency 3.5 ns, spread 0.5 ns, tree slew 0.75 ns | mean 3.047 ns (3.584 ns in signoff-8), spread 0.435 ns, tree slew 0.374 ns; clock-pin slew at the typical corner 51 ps against 150 ps | signoff-9, `make targets`; sign-off `clocks` (`top-record-4`) |
| Top setup and hold | met at both corners | met: setup +0.133 ns, hold +0.027 ns, shift mode +0.371 ns (signoff-8: +0.279 ns and +0.014 ns) | `top-record-4` (signoff-9) |
| Top electrical limits | Liberty's and the SDC's | pass | `top-record-4` |
| Top DRC, LVS, antennas | clean | clean, router 0 (618 M4.b markers in top-drc-11); the strict check of the whole GDS fails on 15 gate polygons on 7 gates, up to 435.6 from Metal3 (antenna-7, listed; one gate at 233.8 in antenna-6, signoff-8) | `top-full-20`, `antenna-strict` in signoff-9 |
| Top IR drop | 1.5% | 0.26% | `top-record-4` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on the die area (listed); 30 groups pass, the record among them (signoff-8: the same, top-full-19) | `top-full-20` (signoff-9) |
| Scan chains | about 1,000 flops each, one domain | tile 7 x 936 or 937, top 954, 955 and 171 | `tile-place-4`, `top-place-19` |
| Scan shift, every chain | passes | every chain of both routed levels passes | `make scan-shift` (signoff-9) |
| Four-state reset | no control output unknown | pass on the RTL (signoff-9) and on both routed netlists of release 1.1 | `make four-state` (signoff-9), `four-state-gates`, `four-state-gates-top` (signoff-5) |
| Flat timing, both corners and modes | met | met: mission mode +0.200 ns at the slow corner, +2.802 ns at the fast one, shift mode +1.092 ns, hold +0.033 ns (signoff-8: -0.015 ns) | `make flat-timing` (signoff-9) |
| Tile cells | about 18,000 (estimate) | 40,628 at 12 bins, synthesis | `tile-full-19` (signoff-9) |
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
  (handoff-7).
- The top's reset stages beside their units with balanced trees, and the
  top of signoff-9 routed and timed on the tile's views: setup and hold in
  both modes at every corner, DRC, LVS, electrical limits, sign-off's
  clock checks, the clock latency mean and spread, IR drop and the record
  (top-record-4, top-full-20).
- Antenna diodes beside every input pin of a tile or an SRAM and beside
  every gate on their nets, in the tile's ECO and before the top's global
  route (`flow/cleat_tile/eco_diodes.tcl`), which left no gate inside a
  tile or an SRAM over the kit's ratio on signoff-8's layout (antenna-6);
  the top's ECO takes some of them off their targets (listed below).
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
- Flat timing of the routed top with its routed tiles in both modes at
  both corners (signoff-9: +0.200 ns in mission mode at the slow corner,
  +2.802 ns at the fast one, +1.092 ns in shift mode, hold +0.033 ns),
  with timing views that read the tiles' inputs 0.04 to 0.09 ns worse
  than flat at both corners, and the
  top's registers clocked with the tiles' (mean 3.086 ns against 3.095 to
  3.194 ns, flat).
- The top's clock tree targets: latency mean 3.047 ns, spread 0.435 ns,
  tree slew 0.374 ns at the slow corner (signoff-9, `make targets`).
- Scan shift through every chain of both routed levels and the four-state
  reset of the RTL (signoff-9), the four-state reset of both routed
  netlists of release 1.1 (signoff-5), and the kit's Metal1 grid
  (signoff-9).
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
  in signoff-9 on 15 gate polygons on 7 gates (antenna-7, pending row
  `antenna_strict`; `make antenna-trace` names them): gates inside tiles 0,
  1 and 2 behind the inputs `hit_data[39]` (tile 1, 435.6 from Metal3),
  `cst_data[76]` (tile 2, 326.1), `hit_data[40]` (tile 2, 304.5) and
  `cst_data[32]` (tile 0, 269.1 from Metal2), whose top nets keep no diode
  by the pin, and the top gates `place10494` (300.6), `place10298` (200.5)
  and `_6221_` (200.3), which have no diode of their own. signoff-8's
  layout had one such gate, at 233.8 (antenna-6), so this figure slipped
  back with the new layout. The top's ECO places no diode of its own: its
  repairs put gates on the macros' nets after the global route's diodes
  and take macro input pins off theirs behind repair buffers (717 pins
  and 260 gates in signoff-8). Diodes for them in the ECO stopped its
  incremental global route on congestion (976 diodes in the first session)
  or left its detailed route at about 2,350 violations after seven
  iterations (977 diodes in a session of their own, signoff-8), so they
  are not placed; no third way was tried in signoff-9.
- The tile's view reads the hold of the tiles' outputs 0.021 to 0.044 ns
  better than flat timing (signoff-9, both corners), since its
  clock-to-output arcs are single tables and its clk pin a lumped
  capacitance, and the path bound of `rst_n` 0.011 to 0.015 ns better. The
  top's ECO times the tiles' cells with an early derate of 0.92 for it;
  sign-off, which reads the view, does not, and flat timing is the check
  that covers it.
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
