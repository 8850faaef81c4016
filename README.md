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

![Routed top of revision A after its ECO, run top-eco-13 (flow final report image): four tiles along the south (tile 3 mirrored) with the plain channels between them, three rows of constant SRAMs above them with the band's logic between, the keep-out in the northeast corner](runs/top_route.png)

## Status

The block is **not signed off**. The tile signs off: its sign-off run
`tile-full-9` gives SIGNOFF PASS with 29 checks passed, setup +0.124 ns and
hold +0.048 ns at their worst corners, DRC, LVS and antennas clean. The top
was built again on the tile's final views (top-place-29 to top-route-15)
and repaired by its ECO in three sessions (top-eco-13). Its sign-off run of
every layout and timing group but DRC (`top-full-11`) passes slack (setup
+0.489 ns, hold +0.028 ns), clocks, macros, LVS, routing, antennas, IR
drop, power, parasitics, structure and crossings; it fails on 8 SRAM data
inputs over the macros' slew limit (electrical). The top's DRC on the
kit's main rules (`top-drc-11`) finds 618 Metal4 spacing markers (M4.b)
beside the supply grid's via stacks. Flat timing across the hierarchy
(`top-flat-8`) passes the mission mode at both corners and misses the
reset's bound in shift mode at the slow corner by 0.312 ns. The tree meets
its targets (mean 3.378 ns, spread 0.472 ns, tree slew 0.449 ns at the
slow corner). Release 1.0 has not been made, and `make signoff` has not
been run end to end from a clean checkout: the stages were run one at a
time, as the run table says, and the tile's route alone takes about 3.5 h
at its pinned 4 threads (1 h 53 min at 7, tile-route-6).

The figures below were measured on the commits that the run table
(runs/index.rst) gives for each run. The RTL of every run here is that of
commit `c338bab` (revision A, unchanged since); later commits changed the
bench, the flows, the checks and the documents. The tile of `tile-full-9`
was built with the flow of commit `88b588c`. The top of `top-eco-13` was
placed and routed with the flow of commit `3f8afdb`; its ECO's first
session ran with the hooks of commit `9c35f60` less the reset bound at the
tiles' pins, its second with those of commit `18196fa`, and its third with
those of commit `45d862d` (runs/top_route_15.rst, sections 7 and 8). CI (`.ci/run`, the test
command `make ci`) was run in a clean clone with an empty home folder on
commit `04621e7`, where it passed in about 16 minutes; the commits after it
change this paragraph and the run record only.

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
| Tile setup and hold, routed | met at both corners | setup +0.124 ns, hold +0.048 ns (setup -0.624 ns in tile-full-4) | `tile-full-8`, `tile-full-9` |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% | clean, IR 0.05% | `tile-full-8`, `tile-full-9` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | `tile-full-8`, `tile-full-9` (rebuilt) |
| Top outline | 2:1 | 4104.96 x 2060.10 um (1.993) | `top-place-21` |
| Top die area (goal) | 6,526,438 um2 or less | 8,456,628 um2 (missed, specification section 8.2) | `top-place-21` |
| Top utilization | 52% | 9.7% at the floorplan (missed, specification section 8.2) | `top-place-21` |
| Plain channels between tiles | 30 um at most, no cell | 29.76 um under hard blockages, empty | `top-place-21` |
| Wire budget | every cut at 70% or less | 50% at worst, with the control registers in the band and Metal5 over row A counted | specification section 8.2.8 |
| Top global route | no overflow | 0 on the tile's final views, with the clock trunks straightened after the alignment (29,365 on the first design) | `top-grt-31` |
| Top detailed route | no violation | 0 in 12 min 42 s, and after the ECO's three sessions (688 in top-route-7) | `top-route-15`, `top-eco-13` (runs/top_route_15.rst) |
| Top clock tree, slow corner | mean latency 3.5 ns, spread 0.5 ns, tree slew 0.75 ns | mean 3.378 ns, spread 0.472 ns, tree slew 0.449 ns (4.242, 0.655 and 0.791 ns on top-eco-9) | `top-eco-13`, `make targets-top` |
| Top setup and hold | met at both corners | met in both modes at every corner; setup +0.489 ns, hold +0.028 ns (setup -1.280 ns, hold -0.394 ns in top-full-6) | `top-full-11` |
| Top DRC, LVS, antennas | clean | LVS and antennas clean, router 0; DRC 618 M4.b markers beside the supply grid's via stacks (missed) | `top-full-11`, `top-drc-11` |
| Top IR drop | 1.5% | passes | `top-full-11` |
| Top sign-off | SIGNOFF PASS | not signed off: 8 SRAM inputs over their slew limit, 618 DRC markers, and the die area (listed) | `top-full-11`, `top-drc-11` |
| Scan chains | about 1,000 flops each, one domain | tile 7 x 936 or 937, top 954, 955 and 171 | `tile-place-4`, `top-place-19` |
| Scan shift, every chain | passes | every chain of both routed levels passes | `make scan-shift` |
| Four-state reset | no control output unknown | pass on the RTL and on both routed netlists | `make four-state`, `four-state-gates` |
| Flat timing, both corners and modes | met | mission mode met at both corners (setup +0.110 ns, hold +0.038 ns); shift mode, slow corner: reset 0.312 ns over (missed; 1.819 ns in top-flat-4) | `top-flat-8` |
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
  and then antennas in a session of its own, and it signs off (tile-full-8,
  and tile-full-9 rebuilt from the sources; runs/tile_route_4.rst,
  runs/top_route_12_13.rst).
- The top's floorplan from the wire budget, and its route on the tile's
  final views: no overflow, no detailed-route violation, no antenna net
  (top-route-15, top-eco-13).
- The top's timing: setup and hold pass in both modes at every corner, and
  so do the clocks' port checks (top-full-11).
- The top's LVS and macros checks (top-full-11), which failed while the top
  held the tile's clock-tree abstract (top-full-8).
- The top's tree targets on the routed top: the ECO takes the alignment's
  stages out again, pads early leaf clusters and the tiles' pins, and the
  clock trunks run straight across the tile row (mean 3.379 ns, spread
  0.472 ns, tree slew 0.449 ns, top-eco-13).
- Flat timing of the mission mode at both corners (top-flat-8).
- Scan shift through every chain of both routed levels, and the four-state
  reset of the RTL and of both routed netlists (top-eco-13 for the top).

Open (each with its figure in signoff/pending):

- The top's electrical limits: 8 SRAM data inputs over the macros'
  0.595 ns of slew at the slow corner, worst 0.816 ns (top-full-11). The
  held links across the tile row, the scratch register's gate and the scan
  ports now pass.
- The top's DRC on the kit's main rules (top-drc-11): 618 M4.b markers,
  each between a 2.2 um Metal4 rectangle at a via stack of the supply grid
  and a Metal4 wire of another net 0.08 to 0.175 um beside it; the
  database's vias there give 1.84 um landings, which the router's check
  passes, and the source of the GDS's wider one was not found. The off-grid Metal1 pin
  markers of top-drc-8 lay inside the tiles' kit SRAMs, which sign-off
  checked while it found no passing run of the tile; `make kit-grid` finds
  none elsewhere.
- Flat timing in shift mode at the slow corner: the reset from rst_n to
  tile 3's input FIFO is 0.312 ns over its bound (top-flat-8), since the
  top's part reaches tile 3's pin at 2.95 ns against 2.0 ns over two long
  strip wires on which the ECO's repair placed no repeater.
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
- The top's logic groups of sign-off (size, equiv, rtl, gatesim, frozen,
  faults, record) and its bench groups were not run on top-eco-13; the
  sign-off runs here are the subsets named in the run table.
- Release 1.0 and a clean `make signoff` run were not made. The hand-off
  folder was built by `make handoff` from the tile of tile-eco-9 and the
  top of top-eco-13, in the working build folder, not from a clean
  checkout; nothing built is committed.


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
| `make top-cts`, `top-route`, `top-final`, `top-eco` | the top's clock tree, routing, GDS and ECO (three sessions) |
| `make top-eco-names` | renames the ECO database's nets that bear an instance's name, and writes its report and GDS again |
| `make top-abstract`, `handoff` | the top's views, and GDS, LEF, Liberty, netlist, SPEF, SDC and scan description of both levels in one folder (doc/handoff.rst) |
| `make signoff` | every level to GDS, `signoff run` at both levels, and the project's own checks |
| `make scan-shift`, `four-state`, `four-state-gates`, `four-state-gates-top`, `targets`, `flat-timing`, `kit-grid` | the project's own checks (verify/); `kit-grid-bad`, `targets-bad`, `four-state-bad`, `flat-timing-bad` and `scan-shift-broken` must fail |
| `make cases` | checks that `tests/cases` equals a fresh run of `model/gen_cases.py` |
| `make top-route-picture` | runs/top_route.png from the routed top's final report (`TOP_PICTURE_VARIANT=eco` for the ECO's) |

The tile's flow runs at 12 threads and the top's at 8 (`TILE_NUM_CORES`,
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
