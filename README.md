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

![Routed top of revision A after its ECO, run top-eco-16 (flow final report image): four tiles along the south (tile 3 mirrored) with the plain channels between them, three rows of constant SRAMs above them with the band's logic between, the keep-out in the northeast corner](runs/top_route.png)

## Status

The block is **not signed off**, and release 1.0 has not been made.

`make signoff` was started from a clean checkout of commit `456113f` with an
empty build folder and an empty home folder (run signoff-1,
runs/signoff_1.rst). It rebuilt the tile from its sources at 12 threads:
its routed database is byte for byte that of tile-route-6 (7 threads), and
its ECO database and Liberty views are those of tile-eco-9 (4 threads). It
stopped after 3 h 7 min, when the new step that renames the tile's own GDS
cells gave KLayout a file name without `.gds`. Commit `7e6edcf` changed that
name alone, and `make signoff` went on in the same folder: the tile's
sign-off run `tile-full-10` gives **SIGNOFF PASS** (28 checks passed, setup
+0.124 ns, hold +0.048 ns, DRC, LVS and antennas clean, on the renamed GDS),
and so does `signoff run --release` of the tile (`tile-release-1`). The top
was placed, given its tree and routed again; each of these databases is byte
for byte that of the same top built at 3 threads in the working build
folder (top-place-31 to top-route-16). The run was stopped in the first of
the top's three ECO passes, since the rest (the top's ECO, its sign-off and
the project's checks) needed about two and a half hours more. So the
project still has no `make signoff` run that went end to end as one command.

The top's ECO took a fourth pass afterwards (commit `5682835`): the third
pass's repair of slew had put a `sg13g2_buf_1` on a 478 fF link to a tile's
input without parasitics for it, and one hold path missed by 7 ps at the
fast corner (top-full-12). The top's figures below come from the same
design built in the working build folder at 3 threads through its
placement, tree, route and first three ECO passes (top-eco-15), and at 8
threads through the fourth (top-eco-16), and signed off there on the tile of signoff-1 (top-full-13,
every group, 12 jobs) in a clean clone of `7e6edcf` whose build folder
links those two databases. That run gives **SIGNOFF OPEN**: 28 checks pass,
among them DRC (the 618 M4.b markers of top-drc-11 are gone), LVS,
electrical limits (the SRAM data inputs now within theirs), slack in both
modes at every corner (setup +0.603 ns, hold +0.024 ns), IR drop (0.27%),
bench, gate-level simulation, equivalence, RTL match, mutants and levels;
open are the die-area goal, a miss that revision A expects, and the record
of figures, whose file held the first design's (both listed). A run with
`--record` on the same databases (top-record-1) then wrote the top's figures
to runs/signoff.csv, and the record's row left the pending list. The project's
own checks on the same top: flat timing passes in both modes at both
corners (the shift-mode reset of top-flat-8, 0.312 ns over, passes with
+0.995 ns), scan shift through every chain, the four-state reset and the
kit's Metal1 grid pass; the layout targets miss the top's utilization
(listed) and now its clock latency spread (0.694 ns against 0.5 ns).

The figures below were measured on the commits that the run table
(runs/index.rst) gives for each run. The RTL of every run here is that of
commit `c338bab` (revision A, unchanged since); later commits changed the
bench, the flows, the checks and the documents. CI (`.ci/run`, the test
command `make ci`) was run in a clean clone with an empty home folder on
commit `5682835`, where it passed in about 17 minutes; the commits after it
change a comment, the documents, the run record and runs/signoff.csv.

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
| Tile setup and hold, routed | met at both corners | setup +0.124 ns, hold +0.048 ns (setup -0.624 ns in tile-full-4) | `tile-full-10` (signoff-1) |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% | clean, IR 0.05% | `tile-full-10` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | `tile-full-10`, `tile-release-1` (signoff-1) |
| Top outline | 2:1 | 4104.96 x 2060.10 um (1.993) | `top-place-21` |
| Top die area (goal) | 6,526,438 um2 or less | 8,456,628 um2 (missed, specification section 8.2) | `top-place-21` |
| Top utilization | 52% | 9.7% at the floorplan (missed, specification section 8.2) | `top-place-21` |
| Plain channels between tiles | 30 um at most, no cell | 29.76 um under hard blockages, empty | `top-place-21` |
| Wire budget | every cut at 70% or less | 50% at worst, with the control registers in the band and Metal5 over row A counted | specification section 8.2.8 |
| Top global route | no overflow | 0 (29,365 on the first design) | `top-grt-32` |
| Top detailed route | no violation | 0, and after each of the ECO's four passes (688 in top-route-7) | `top-route-16`, `top-eco-16` (runs/signoff_1.rst) |
| Top clock tree, slow corner | mean latency 3.5 ns, spread 0.5 ns, tree slew 0.75 ns | mean 3.356 ns, tree slew 0.518 ns; spread 0.694 ns (missed; 0.472 ns on top-eco-13) | `top-eco-16`, `make targets-top` |
| Top setup and hold | met at both corners | met in both modes at every corner; setup +0.603 ns, hold +0.024 ns (setup -1.280 ns, hold -0.394 ns in top-full-6) | `top-full-13` |
| Top electrical limits | Liberty's and the SDC's | pass; SRAM data inputs 0.491 ns at worst against 0.595 ns (0.816 ns in top-full-11) | `top-full-13` |
| Top DRC, LVS, antennas | clean | clean, router 0 (618 M4.b markers in top-drc-11) | `top-full-13` |
| Top IR drop | 1.5% | 0.27% | `top-full-13` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; open the die area (a listed miss) and the record of figures (listed, renewed in top-record-1) | `top-full-13`, `top-record-1` |
| Scan chains | about 1,000 flops each, one domain | tile 7 x 936 or 937, top 954, 955 and 171 | `tile-place-4`, `top-place-19` |
| Scan shift, every chain | passes | every chain of both routed levels passes | `make scan-shift` (top-eco-16) |
| Four-state reset | no control output unknown | pass on the RTL and on both routed netlists | `make four-state` (top-eco-16) |
| Flat timing, both corners and modes | met | met: setup +0.168 ns (mission) and +0.995 ns (shift, the reset; 0.312 ns over in top-flat-8), hold +0.031 ns | `top-flat-10` |
| Tile cells | about 18,000 (estimate) | 40,768 at 12 bins, synthesis | `tile-place-3` |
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
  its sources in signoff-1 and under `--release` (tile-full-10,
  tile-release-1; runs/signoff_1.rst).
- The top's floorplan from the wire budget, and its route on the tile's
  final views: no overflow, no detailed-route violation, no antenna net
  (top-route-16, top-eco-16).
- The top's DRC: the M4.b markers of top-drc-11 came from the GDS merge,
  which joined the two levels' equally named but differently drawn via
  cells; the tile's own cells are now renamed in its GDS (top-full-13).
- The top's electrical limits: the ECO raises the drivers of SRAM inputs
  above 0.45 ns, and a fourth ECO pass repairs what the third one's
  extraction shows (top-full-13).
- The top's timing: setup and hold pass in both modes at every corner, and
  so do the clocks' port checks; LVS, IR drop, bench, gate-level
  simulation, equivalence, RTL match, mutants and levels pass (top-full-13).
- Flat timing at both corners in both modes, with the reset's shift-mode
  bound: the bypass multiplexer of the compute reset sits in the strip, and
  the reset nets feed the field through one buffer each (top-flat-10).
- Scan shift through every chain of both routed levels, the four-state
  reset of the RTL and of both routed netlists, and the kit's Metal1 grid
  (top-eco-16).

Open (each with its figure in signoff/pending):

- No `make signoff` has yet run end to end as one command from a clean
  checkout: signoff-1 stopped at a file name in the tile's GDS rename, went
  on in the same folder after the fix, and was stopped in the top's ECO
  for want of time; the top's figures come from the same databases built in
  the working folder (section Status). Release 1.0 waits for such a run.
- The top's clock latency spread: 0.694 ns at the slow corner against
  0.5 ns (0.472 ns on top-eco-13), from the constant stores' read registers
  (3.219 ns) to the control registers' read data (3.913 ns); the new reset
  placement changed the tree, and the ECO's padding of early leaves did not
  reach the target. Mean latency and tree slew pass.
- The top's utilization (9.7%) and die area (8,456,628 um2 against
  6,526,438 um2) are misses that revision A expects (specification section
  8.2).
- Cell counts stand above their estimates: the tile synthesizes to 40,768
  cells at the smallest bin count of 12, against about 18,000.
- Three mutants survive: a MAC adder bit that only feeds sign copies above
  any reachable sum, a reset bypass in a tile's synchronizer, and constant
  store 2's reset stage stuck inactive, which the bench's reset sweep shows
  only through an RTL assertion (tb/README.rst, section 6), and in control
  logic `cluster_buffer.rd_active` without reset, which its own logic
  clears in any specified reset.
- The hand-off folder was built by `make handoff` from the tile of
  tile-eco-9 and the top of top-eco-13 in the working build folder, not from
  a clean checkout, and not yet from top-eco-16; nothing built is committed.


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
| `make top-abstract`, `handoff` | the top's views, and GDS, LEF, Liberty, netlist, SPEF, SDC and scan description of both levels in one folder (doc/handoff.rst) |
| `make signoff` | every level to GDS, `signoff run` at both levels, and the project's own checks |
| `make scan-shift`, `four-state`, `four-state-gates`, `four-state-gates-top`, `targets`, `flat-timing`, `kit-grid` | the project's own checks (verify/); `kit-grid-bad`, `targets-bad`, `four-state-bad`, `flat-timing-bad` and `scan-shift-broken` must fail |
| `make cases` | checks that `tests/cases` equals a fresh run of `model/gen_cases.py` |
| `make top-route-picture` | runs/top_route.png from the routed top's final report (`TOP_PICTURE_VARIANT=eco` for the ECO's) |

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
| verify/ | the project's own checks: scan shift, four-state reset, layout targets, flat timing, the Metal1 pin grid |
| runs/ | table of runs and run records |
