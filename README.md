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

![Routed top of revision A after its ECO, run top-eco-16, whose database signoff-2 rebuilt byte for byte (flow final report image): four tiles along the south (tile 3 mirrored) with the plain channels between them, three rows of constant SRAMs above them with the band's logic between, the keep-out in the northeast corner](runs/top_route.png)

![Routed sector tile after its ECO, run tile-eco-9, whose database signoff-2 rebuilt byte for byte (flow final report image, drawn by make tile-route-picture): the SRAM in the northwest corner, pins on the north and south edges, and the densest wiring in the west half](runs/tile_route.png)

## Status

Release 1.0 is commit `e29bfc2` (tag `release-1.0`). The block is **not
signed off**: the tile signs off, and the top does not, because of the
misses listed below.

After release 1.0 these changes are committed, and none of them has yet been
built by one `make signoff` from a clean checkout, so the figures below stay
those of release 1.0. Release 1.1 is to be that run.

- The top's ECO clock step (`flow/cleat_tf/eco_clock.tcl`) plans its padding
  stages on the extracted arrivals, since an edited net loses its
  parasitics. On signoff-2's routed top (top-exp-3, record of signoff-2,
  section 4) it meets the clock latency spread with 0.410 ns (mean
  3.453 ns), and its sign-off (top-full-15) passes every group but the
  listed die area and the record, where one antenna diode on a reset net
  fewer is counted (record of signoff-3, section 1).
- `make handoff` writes plain SDC for each level, mode and corner, with the
  port budgets' clock references resolved on the routed database, and reads
  each back alone in plain OpenSTA with the hand-off netlist, Liberty and
  SPEF; the check must refuse four bad inputs (CLEAT-TF hand-off views,
  section 2). The hand-off netlists keep the antenna diodes that the SPEF
  holds. `make handoff` on signoff-3's routed tile and routed top (before
  the top's ECO) ran end to end, and every written SDC passes with the
  slacks of the project's SDC to 0.001 ps (handoff-2).
- The tile's `rst_n` has an input delay in both modes, without which its
  reset bound had no start. The tile's Liberty views and its record do not
  move (record of signoff-3, sections 3 and 4).
- The clock padding cell is a setting (`TOP_SPREAD_CELL`) and is now
  `sg13g2_buf_4`: on signoff-3's routed top it gave a spread of 0.390 ns,
  mean 3.468 ns and tree slew 0.534 ns, with its stages at 1.45 mW against
  5.24 mW for `sg13g2_buf_16` (top-exp-4 and top-exp-6; the record of
  signoff-3, sections 2 and 5, gives the kit's buffers and delay cells).
- The kit's and flow's folders default to the machine's, so that
  `make signoff` runs with an empty environment.
- The strict antenna check of the top's whole GDS (`make antenna-strict`,
  verify/antenna) runs in `make signoff` beside the top's sign-off. It
  reads the nets that cross the tiles' edges, which sign-off does not, and
  fails on top-exp-4's top (antenna-1; the miss is listed below).
- The tile's detailed route takes the tree's non-default rules off its 484
  nets first (`flow/cleat_tile/detail_route.tcl`): on signoff-4's global
  route it then reached no violation after its 5th iteration (counted from
  0), in 38 min 45 s at 12 threads, against 2 h 13 min in signoff-3
  (tile-route-11, record of signoff-4, sections 1, 2 and 5).
- The tile's abstract LEF from its ECO database carries each pin's gate,
  diffusion and in-tile wire areas (`flow/cleat_tile/antenna_lef.py`),
  which OpenROAD's abstract leaves out, so that the top's antenna repair
  sees the gates behind the tile's inputs (CLEAT-TF hand-off views,
  section 1).

signoff-4, the `make signoff` of release 1.1 from a clean checkout of
`2a6d93c`, was stopped after 2 h 27 min in the tile's detailed route,
whose last four violations stood for over 30 iterations of up to
9 minutes each, as in signoff-3; at that pace the whole run takes about
6 h, longer than its working window (record of signoff-4, section 1).
Release 1.1 therefore still waits for its run.

signoff-3, a `make signoff` from a clean checkout of `1b1171a` made while
this work was written, rebuilt the tile byte for byte (route and ECO as
tile-route-6 and tile-eco-9) and signed it off again (**SIGNOFF PASS**,
tile-full-12); it was stopped in the top's ECO, since its commit holds
neither the hand-off SDC nor the padding choice.

The figures of release 1.0 come from one run, signoff-2
(runs/signoff_2.rst): `make signoff` from a clean checkout of commit
`5bd1d2f` with an empty build folder and an empty home folder, end to end
as one command, not stopped or resumed, from 07:05:02 to 12:32:03 UTC
(5 h 27 min) on a 15-core machine. The commits from `5bd1d2f` to release
1.0 change only the README, the documents in doc/ and tb/README.rst and the
run records in runs/; nothing that the run reads. Its exit status was 2:
every step ran, and the target failed at its end, as it is written to,
because the project's layout targets failed on the top's two listed misses.

- The tile, rebuilt from its sources (its routed and ECO databases are byte
  for byte those of tile-route-6 and tile-eco-9): **SIGNOFF PASS**
  (tile-full-11, 28 checks passed, setup +0.124 ns, hold +0.048 ns), and
  `signoff run --release` of the tile gives **SIGNOFF PASS** as well
  (tile-release-2).
- The top, rebuilt on the tile's views through its placement, tree, route
  and the four sessions of its ECO (the ECO database is byte for byte
  top-eco-16's): **SIGNOFF OPEN** (top-full-14): 29 checks pass, among
  them DRC (0 markers), LVS, antennas, electrical limits, slack in both
  modes at every corner (setup +0.603 ns, hold +0.024 ns), IR drop
  (0.27%), bench, gate-level simulation, equivalence, RTL match, mutants,
  levels and the record of figures; open is the die-area goal, a miss
  that revision A expects (listed). `signoff run --release` of the top
  gives **SIGNOFF FAIL** (top-release-1): the same 29 pass, and the die-area
  goal fails, since nothing may be open under `--release`.
- The project's checks in the run: scan shift through every chain of both
  routed levels, the four-state reset on the RTL, flat timing at both
  corners in both modes (top-flat-11: setup +0.168 ns in mission mode,
  +0.995 ns in shift mode for the reset, hold +0.031 ns) and the kit's
  Metal1 grid pass; the layout targets pass for the tile and miss the top's
  utilization (9.7%) and clock latency spread (0.694 ns against 0.5 ns),
  both listed. The four-state reset of both routed netlists passes
  (`make four-state-gates four-state-gates-top`, run after it in the same
  folder).
- `make handoff` in the same folder built the hand-off views of both levels
  (handoff-1, doc/handoff.rst).

The hand-off views of release 1.0, built by `make handoff` (handoff-1) in
`build/handoff/` from the databases of signoff-2 (nothing built is
committed; doc/handoff.rst gives each file):

| Level | View | Corner | Run that made its source |
|---|---|---|---|
| `cleat_tile` | GDS, LEF abstract, scan-inserted netlist, scan description | all | tile-eco of signoff-2 (tile-full-11) |
| `cleat_tile` | Liberty, mission mode | slow, typical, fast (a session each, from its own SPEF) | tile-abstract of signoff-2 |
| `cleat_tile` | SPEF | slow, fast | tile-eco of signoff-2 |
| `cleat_tf` | GDS with tiles and SRAMs, scan-inserted netlist, scan description | all | top-eco-17 (signoff-2; top-full-14) |
| `cleat_tf` | LEF abstract, Liberty, mission mode | slow, fast (a session each, from its own SPEF) | top-abstract in handoff-1, from top-eco-17 |
| `cleat_tf` | SPEF | slow, fast | top-eco-17 |
| both | SDC of mission and shift mode | all | constraints/ of commit `5bd1d2f` |

CI (`.ci/run`, the test command `make ci`) passed in a clean clone with an
empty home folder on commit `5bd1d2f` in about 15 minutes, and again on
commit `a6421e8` (the ECO clock step after release 1.0) in about 17 minutes,
and on commit `3248eed` (the hand-off SDC and the tile's reset input delay)
in about 26 minutes at low priority beside other runs; the commits after it
change the ECO's padding cell, which CI does not build, a script of the run
record and documents.

The targets and the measured results are given in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, mixed sectors | 112 cycles an event or less | 98 | bench `workload` (bench-revA) |
| Sustained rate, sorted by sector | 112 cycles an event or less | 98 | bench `sorted` |
| Sustained rate, alternating sorted order | 112 cycles an event or less | 109 (126 on the first design) | bench `sorted`, `alternating` case |
| Road flag to first constant column | 6 cycles or less | 5 | bench, assertion in every tile |
| Constant load wait during fitting | bounded by the free cycle after a road | 15 fabric wait states | bench `ahb` |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` (mutants-revA2) |
| Coverage, lines and branches | 90% | 99.6%, 98.2% | sign-off `coverage` (mutants-revA2) |
| Tile utilization | 58% | 57.3% placed | `tile-place-4` |
| Tile setup and hold, routed | met at both corners | setup +0.124 ns, hold +0.048 ns (setup -0.624 ns in tile-full-4) | `tile-full-11` (signoff-2) |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% | clean, IR 0.05% | `tile-full-11` (signoff-2) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | `tile-full-11`, `tile-release-2` (signoff-2) |
| Top outline | 2:1 | 4104.96 x 2060.10 um (1.993) | `top-place-21` |
| Top die area (goal) | 6,526,438 um2 or less | 8,456,628 um2 (missed, specification section 8.2) | `top-place-21` |
| Top utilization | 52% | 9.7% at the floorplan (missed, specification section 8.2) | `top-place-21` |
| Plain channels between tiles | 30 um at most, no cell | 29.76 um under hard blockages, empty | `top-place-21` |
| Wire budget | every cut at 70% or less | 50% at worst, with the control registers in the band and Metal5 over row A counted | specification section 8.2.8 |
| Top global route | no overflow | 0 (29,365 on the first design) | `top-grt-32` |
| Top detailed route | no violation | 0, and after each of the ECO's four sessions (688 in top-route-7) | `top-route-17`, `top-eco-17` (signoff-2) |
| Top clock tree, slow corner | mean latency 3.5 ns, spread 0.5 ns, tree slew 0.75 ns | mean 3.356 ns, tree slew 0.518 ns; spread 0.694 ns (missed; 0.472 ns on top-eco-13) | `top-eco-17` (signoff-2), `make targets` |
| Top setup and hold | met at both corners | met in both modes at every corner; setup +0.603 ns, hold +0.024 ns (setup -1.280 ns, hold -0.394 ns in top-full-6) | `top-full-14` (signoff-2) |
| Top electrical limits | Liberty's and the SDC's | pass (SRAM data inputs 0.816 ns against 0.595 ns in top-full-11) | `top-full-14` |
| Top DRC, LVS, antennas | clean | clean, router 0 (618 M4.b markers in top-drc-11) | `top-full-14` |
| Top IR drop | 1.5% | 0.27% | `top-full-14` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass; open the die area (a listed miss); under `--release` SIGNOFF FAIL on the same goal | `top-full-14`, `top-release-1` (signoff-2) |
| Scan chains | about 1,000 flops each, one domain | tile 7 x 936 or 937, top 954, 955 and 171 | `tile-place-4`, `top-place-19` |
| Scan shift, every chain | passes | every chain of both routed levels passes | `make scan-shift` (signoff-2) |
| Four-state reset | no control output unknown | pass on the RTL and on both routed netlists | `make four-state` (signoff-2), `four-state-gates`, `four-state-gates-top` after it |
| Flat timing, both corners and modes | met | met: setup +0.168 ns (mission) and +0.995 ns (shift, the reset; 0.312 ns over in top-flat-8), hold +0.031 ns | `top-flat-11` (signoff-2) |
| Tile cells | about 18,000 (estimate) | 40,767 at 12 bins, synthesis | `tile-full-11` (signoff-2) |
| Top cells | about 12,000 (estimate) | 7,457 at the floorplan | `top-place-21` |

Closed:

- Revision A in the specification, the interface and the review table
  (RA1 to RA4), with the wire budget, the tile's input FIFO and its depth,
  the shared reset bound and the tree targets.
- The RTL of revision A, which passes all twelve bench runs (bench-revA),
  with 109 cycles an event on the alternating sorted order that the first
  design missed at 126. Mutants and coverage pass (run mutants-revA2); the
  feeder's slope-clamp mutant now has a test.
- The tile at 57.3% in its new outline of 998.88 x 1319.22 um, routed with
  no violation, with the cluster buffer's pin registers under its pins and
  every pin inside its span; its layout targets pass, its ECO repairs timing
  and then antennas in a session of its own, and it signs off, rebuilt from
  its sources, also under `--release` (tile-full-11, tile-release-2;
  signoff-2).
- One `make signoff` from a clean checkout, end to end as one command, in
  5 h 27 min (signoff-2), and `make handoff` from its databases.
- The top's floorplan from the wire budget, and its route on the tile's
  final views: no overflow, no detailed-route violation, no antenna net
  (top-route-17, top-eco-17).
- The top's DRC: the M4.b markers of top-drc-11 came from the GDS merge,
  which joined the two levels' equally named but differently drawn via
  cells; the tile's own cells are renamed in its GDS (top-full-14).
- The top's electrical limits: the ECO raises the drivers of SRAM inputs
  above 0.45 ns, and a fourth ECO session repairs what the third one's
  extraction shows (top-full-14).
- The top's timing: setup and hold pass in both modes at every corner, and
  so do the clocks' port checks; LVS, IR drop, bench, gate-level
  simulation, equivalence, RTL match, mutants, levels and the record pass
  (top-full-14).
- Flat timing at both corners in both modes, with the reset's shift-mode
  bound: the bypass multiplexer of the compute reset sits in the strip, and
  the reset nets feed the field through one buffer each (top-flat-11).
- Scan shift through every chain of both routed levels, the four-state
  reset of the RTL and of both routed netlists, and the kit's Metal1 grid
  (signoff-2).

Open (each with its figure in signoff/pending):

- The top's clock latency spread: 0.694 ns at the slow corner against
  0.5 ns in release 1.0 (0.472 ns on top-eco-13), from the constant stores'
  read registers (3.219 ns) to the control registers' read data
  (3.913 ns): the ECO's padding judged each leaf by its own registers, and
  nested stages made the registers below two padded buffers late. Two
  further attempts on signoff-2's routed top (runs/signoff_2.rst, section
  4): judging each buffer by all the registers below it gave 0.538 ns
  (top-exp-2); planning the stages on the extracted arrivals, since an
  edited net loses its parasitics, gave 0.410 ns (top-exp-3), whose
  sign-off passes every group but the listed die area and the record (two
  fewer excepted endpoints and one fewer timed endpoint: an antenna diode
  on a reset net that the ECO's diode session put in for release 1.0 and
  not for top-exp-3; record of signoff-3, section 1). That change is
  committed after release 1.0 and waits for a `make signoff` from a clean
  checkout, on which the record is renewed. Mean latency and tree slew
  pass.
- The top's utilization (9.7%) and die area (8,456,628 um2 against
  6,526,438 um2) are misses that revision A expects (specification section
  8.2).
- Antennas across the tiles' edges: sign-off reads each tile as a black
  box, and the strict antenna check of the whole top GDS (`make
  antenna-strict`), run on top-exp-4's ECO'd top, finds six gates over the
  kit's ratio of 200: three tile inputs at 320.6, 291.4 and 234.0, two at
  205.2 and 203.8, and one input inside an SRAM at 202.4 (antenna-1, record
  of signoff-4, section 3). Their diodes beside the tile pins are joined
  through a higher metal than the wire that breaks the ratio, and one was
  split from its net by the top's repair. Release 1.0 was not checked by
  it. A diode beside each of the tile's 245 input pins inside the tile
  (tile-route-10) cost the tile its setup: its sign-off failed by 0.131 ns
  on the input FIFO's read path under the pins (tile-full-13, record of
  signoff-4, section 4), so the flow does not take it.
- Cell counts stand above their estimates: the tile synthesizes to 40,767
  cells at the smallest bin count of 12, against about 18,000.
- Three mutants survive: a MAC adder bit that only feeds sign copies above
  any reachable sum, a reset bypass in a tile's synchronizer, and constant
  store 2's reset stage stuck inactive, which the bench's reset sweep shows
  only through an RTL assertion (tb/README.rst, section 6), and in control
  logic `cluster_buffer.rd_active` without reset, which its own logic
  clears in any specified reset.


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
is frozen again at that commit.

## Use

The sign-off command `signoff` (installed on the machine) is the project's
sign-off and is required, together with OpenROAD-flow-scripts, Yosys with
`read_slang`, OpenROAD, Verilator and the IHP SG13G2 kit.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, vector check, bench at both levels, mutants and coverage, tile through placement with its floorplan and placed-database checks, early sign-off at both levels |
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
| tb/ | top-level testbench, twelve runs, and the table of verification items |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated vectors |
| constraints/ | SDC per level and mode, and the flows' own SDC |
| flow/ | ORFS configuration and Tcl hooks per level, shared scan hooks, the wire budget, checks |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, design review, hand-off, integration notes |
| verify/ | the project's own checks: scan shift, four-state reset, layout targets, flat timing, the Metal1 pin grid, the strict antenna check |
| runs/ | table of runs and run records |
