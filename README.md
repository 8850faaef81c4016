# CLEAT-TF track finder and fitter

CLEAT-TF finds and fits tracks for one detector half of a collider trigger
processor, on IHP SG13G2 at 140 MHz. Clusters enter on a 64-bit valid/ready
stream on the west edge, a feeder hands each one to the tile of its azimuth
sector, and four identical hardened tiles (`cleat_tile`) fill a Hough
accumulator, flag up to four roads, capture their hits and fit them with four
multiply-accumulate units against constants held in eight SRAMs at the top
(`cleat_tf`). Fitted tracks and one trailer per event leave on the east edge.
Constants, settings and status are reached over AHB-Lite on a 50 MHz fabric
clock. The specification is doc/specification.rst and the ports and registers
are in doc/interface.rst.

![Placed top level, run top-place-12: four tiles along the south, three rows of constant SRAMs above them with logic in the channels, the keep-out in the northeast corner](runs/top_place.png)

## Status

The RTL is frozen (see below). Both levels are routed to GDS and have had
a full sign-off run. The tile **signs off**: `signoff run
signoff/cleat_tile.toml` gave SIGNOFF PASS with 29 checks on the ECO
database (run `tile-full-3`, commit `e9035f7`, with the bench of this
commit; first in `tile-eco-1`). The top is routed with overflow: its global
route does not fit, its detailed route ends with 210,483 violations
(`top-route-2`), and its full sign-off run gave SIGNOFF OPEN with 23 checks passed and 7
open (`top-full-3`, commit `a979a19`), every failing item listed in
signoff/pending; the detailed route was made from commit `9a3c65a` with
three passes, which commit `23ab90e` makes the default. The block as a whole is **not
signed off**. The figures come from the runs named in the table
(runs/index.rst), each on the commit that the table gives for it. The
bench, mutant and coverage figures were measured again by a run of
`.ci/run` in a clean clone with an empty home folder on commit `5392b71`,
which passed in 13 minutes; the CI runs on commits `c2da0d9`, `9a3c65a` and
`ad85767` (17 minutes, the same mutant and coverage figures) passed as well.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, mixed sectors | 112 cycles an event or less | 98 | bench `workload` |
| Sustained rate, sorted by sector | 112 cycles an event or less | 105 | bench `sorted` |
| Road flag to first constant column | 6 cycles or less | 5 | bench, assertion in every tile |
| Constant load wait during fitting | bounded by the free cycle after a road | 15 fabric wait states | bench `ahb` |
| Tile setup, slow corner, placed | WNS -0.357 ns or better | +0.071 ns | `tile-place-2` |
| Top setup, slow corner, placed | WNS -0.357 ns or better | +0.536 ns (was -0.406) | `top-place-12` (also `top-place-8`, -0.025 ns) |
| Tile setup, slow corner, routed | met | +0.084 ns | `tile-eco-1`, sign-off |
| Tile hold, fast corner, routed | met | +0.047 ns | `tile-eco-1`, sign-off |
| Tile DRC, LVS, antennas, IR drop, electrical | clean, 1.5% | clean, 0.08%, every pin in its limits | `tile-eco-1`, sign-off |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `tile-full-3` (first `tile-eco-1`) |
| Top setup after the clock tree, slow | met | -1.247 ns (missed) | `top-cts-16` |
| Top hold after the clock tree, fast | met | +0.051 ns | `top-cts-16` |
| Top clock slew | 0.75 ns (flow SDC) | 0.704 ns slow, 0.661 ns fast | `top-cts-16`, `make targets-top` |
| Top global route | no overflow | 29,365 at best (missed, four floorplan attempts and three router settings) | `top-grt-7` (runs `top-grt-1` to `top-grt-9`) |
| Top detailed route | no violation | 210,483 after three passes (missed) | `top-route-2` |
| Top setup, slow corner, routed | met | -5.818 ns (missed) | `top-full-3`, sign-off |
| Top hold, routed | met | -0.626 ns slow, -0.356 ns fast (missed) | `top-full-3`, sign-off |
| Top IR drop | 1.5% | 0.367% (VSS), 0.282% (VDD) | `top-full-3`, sign-off |
| Top DRC, LVS, antennas | clean | 28,269 DRC markers, 987 shorts, 366 antenna nets (missed) | `top-full-3`, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN (missed) | `top-full-3` |
| Tile utilization | 58% | 57.1% placed | `tile-place-2` |
| Top utilization | 52% | 41.2% at floorplan (missed, below) | `top-place-12` |
| Outline | 2:1 | 3641.28 x 1867.32 um (1.95) | `top-place-12` |
| Plain channels between tiles | 30 um at most | 29.76 um, with soft placement blockages | `top-place-12` |
| Scan chains | one domain, about 1,000 flops at most | tile 5 x 983 or 984, top 7 x 868 or 869 and 1 x 171 | `tile-place-2`, `top-place-12` |
| Scan shift, every chain | passes | tile routed and top routed (`top-route-2`): every chain passes, all 28 top-level chains | `make scan-shift` |
| Four-state reset | no control output unknown | pass at both levels (RTL) and on the routed tile | `make four-state`, `four-state-gates` |
| Flat timing, both corners and modes | met | setup -5.740 ns slow, hold -0.652 ns slow and -0.349 ns fast (missed) | `top-flat-1`, `make flat-timing` |
| Tile cells | about 18,000 (estimate) | 35,839 at 12 bins | first synthesis |
| Top cells | about 12,000 (estimate) | 19,328 | `top-place-12` synthesis |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.7%, 98.4% | sign-off `coverage` |

Closed: the specification, interface and review table, the reference model
and its cases, the RTL of every unit at full size, the bench at 98 cycles an
event, mutants and coverage in CI, both placements within their timing
target, the tile through GDS with SIGNOFF PASS and its views written one
corner a session, the top through a detailed route, GDS, extraction, hand-off
views and a full sign-off run (all of it with misses, below), the project's
own checks (scan shift, four-state reset, layout targets, flat timing) and
`make signoff`. `make signoff` has not been run end to end as one command:
this session ran its stages one at a time, and the top's detailed route
through the flow's own steps from the saved global route.

Open:

- The top does not route clean. Global routing overflows by 29,365 gcell
  tracks at best, with 10 congestion iterations and no capacity held back
  (`top-grt-7`, runs/top_route_2.rst, picture runs/top_congestion.png).
  Four different floorplan attempts missed before (capacity adjustments,
  80 um gaps between the SRAMs, a 100 um band above the tiles, Metal5 over
  the tiles: runs/top_route_1.rst), and 30 iterations or the CUGR router did
  worse. The overflow stands in the middle of the field above tiles 1 and 2:
  north-south over the SRAM rows, where only TopMetal1 crosses an SRAM, and
  as detours into the tiles, which have no east-west layer for the top. The
  limit is the floorplan's area: after the tree the top's cells cover
  726,801 um2, 72% of the roughly 1.01 mm2 where they can stand, and the
  feeder FIFO of tile 1 is strung along the row channels. A routable top
  needs less top logic in the field or more free area near tiles 1 and 2
  (moving the feeder FIFOs, or a different slot table), a change to the
  architecture that needs its own review.
- The flow lets the top's route end with overflow, so that a GDS and a
  sign-off run exist and show every miss. The detailed route stops after
  three passes with 210,483 violations, 170,047 of them shorts
  (`top-route-2`, runs/top_route_3.rst, picture runs/top_route.png). From
  it the sign-off run (`top-full-3`) misses DRC (28,269 markers, mostly metal
  spacing above tiles 1 and 2), LVS (987 shorts, one of them VDD to VSS),
  antennas (366 nets, checked and not repaired, since the diode repair could
  not legalize in the SRAM channels), electrical limits and clock slew (no
  repair after global routing), and timing: setup -5.818 ns at the slow
  corner at tile 1's feeder FIFO, hold -0.626 ns slow and -0.356 ns fast on
  feeder FIFO scan paths, recovery -2.198 ns in shift mode. It passes IR
  drop (0.367%), grid, bench, gate-level simulation, equivalence, RTL match,
  crossings, constraints, coverage, mutants, power and levels.
- Five gated-clock tree roots of the top (the feeder's and the merge's)
  drive 16 sinks against the kit's fanout limit of 8 (sign-off
  `electrical`, `top-full-3`): the tree builder's clustering of the gated
  clocks, not the route. It is listed in signoff/pending with the other
  electrical misses and not yet mended.
- Flat timing of both levels with their SPEF (`top-flat-1`) finds the same
  misses as the top's own timing and no new one inside the tiles: setup
  -5.740 ns at the slow corner, hold -0.652 ns slow and -0.349 ns fast, and
  in shift mode the reset from the top's pin through the bypassed
  synchronizers 2.270 ns over its one-period bound.
- After the tree the top misses setup by 1.247 ns at the slow corner, at
  status counter carry chains that legalization of the hold buffers moved
  (`top-cts-16`). The tree's latency is 5.8 ns at the slow corner with a
  spread of 1.5 ns.
- The top's utilization is 41.2% against 52%. The channels under the SRAM
  rows grew from 30 to 45 um so that the clock tree could be legalized, and
  the stack of channels and rows then sets the die (specification section
  8.2.1).
- The layout target check fails the tile channels because they carry soft
  placement blockages. The tile misses the pin-span target by 0.02 um at two
  `cst_data` pins (verify/targets/README.rst).
- The capture registers of the cluster buffer's outputs stand 270 to 350 um
  from the macro, with buffers between (tile-eco-1); the specification asks
  for them at the macro pins.
- The tile holds about 4,900 flops and 36,000 cells against an estimate of
  18,000 cells.
- Six mutants survive the top's run (`top-full-3`, and the same in CI): 4 of
  30 over all modules and 2 of 20 in control logic. They are an adder carry
  term in one MAC (a stand-alone simulation of the MAC shows it, the full
  bench does not), a reset bypass in one tile's synchronizer, which changes
  nothing that the ports show within the specified reset lengths, the reset
  taken away from `tile_hit_input.beat_valid`, from the handshake's
  acknowledge synchronizer (`sync_2ff` second stage) and from
  `cluster_buffer.rd_active`, and an inverted enable on the fit sequencer's
  `roads_returned` counter. None has a better test yet. The mutants bar
  passes with them. Of the three registers without reset, each is cleared
  by its own logic on the first clock edge of a reset (the compute reset
  lasts at least 14 cycles behind four synchronizer stages, the fabric reset
  at least 16), so by reading of the mutated netlist and by runs of the
  mutated bench (`reset_both` with 12 seeds, `reset_fabric` with six) no
  reset that the specification allows shows them at the pins. The inverted
  count enable only delays tile 3's trailer by up to 7 cycles unless tile 3's
  last road waits for room in its output FIFO, which no run makes happen; a
  hold of `trk_ready` as tile 3 starts an event is the test still to write.
  The same reading found that an event ends only on a 3-bit count of
  returned roads, with no other check that the last result is in.

## RTL freeze

The RTL is frozen at commit `e0049b1`. A later RTL change needs a reason from
a report, a review or a failing test. Since the freeze the RTL has not
changed. The bench changed once, for a failing test: the netlist simulations
of `top-full-1` tripped a tile assertion on the state before the first
reset, so the assertions now come on four cycles into the first compute
reset (runs/top_route_3.rst). The outline figures at freeze:

| Level | Die | Core | Utilization | Outline that the target gives at 2:1 |
|---|---|---|---|---|
| Tile | 861.60 x 1243.62 um, 1,071,503 um2 | 1,039,606 um2 | 57.1% placed (target 58%) | 856.34 x 1232.69 um, 1,055,607 um2 |
| Top | 3641.28 x 1867.32 um, 6,799,435 um2 | 6,679,663 um2 | 41.2% at floorplan (target 52%) | 3612.88 x 1806.44 um, 6,526,438 um2 |

The tile's outline at its target is its own core at 58%; the top's is the die
that 52% of its cells would need at 2:1 with the tiles and SRAMs in place.
Both come from the layout target check (`make targets`, verify/targets).

## Use

The sign-off command `signoff` (installed on the machine) is the project's
sign-off and is required, together with OpenROAD-flow-scripts, Yosys with
`read_slang`, OpenROAD, Verilator and the IHP SG13G2 kit.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, vector check, bench at both levels, mutants and coverage, tile through placement with its floorplan and placed-database checks, early sign-off at both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make tile` | the tile from RTL through placement (`build/cleat_tile`) |
| `make tile-abstract` | LEF and slow and fast Liberty of the placed tile |
| `make top` | the top through placement with the tile's views (`build/cleat_tf`) |
| `make cases` | checks that `tests/cases` equals a fresh run of `model/gen_cases.py` |
| `make tile-final` | the tile through clock tree, routing and GDS |
| `make tile-eco` | the tile's ECO on its routed database, with GDS |
| `make top-cts`, `top-route`, `top-final` | the top's clock tree, routing, GDS |
| `make top-abstract` | LEF and slow and fast Liberty of the routed top, one corner a session |
| `make top-congestion-map`, `top-route-picture` | runs/top_congestion.png and runs/top_route.png |
| `make signoff` | every level to GDS, `signoff run` at both levels, and the project's own checks |
| `make scan-shift`, `four-state`, `targets`, `flat-timing` | the project's own checks (verify/) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan description of both levels in one folder (doc/handoff.rst) |
| `make top-picture` | the picture above, from the placed top |

Flows run with `NUM_CORES=4` unless it is given. `build/` may be a link to a
cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, twelve runs |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated vectors |
| constraints/ | SDC per level and mode, and the flows' own SDC |
| flow/ | ORFS configuration and Tcl hooks per level, shared scan hooks, checks |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, design review |
| verify/ | the project's own checks: scan shift, four-state reset, layout targets, flat timing |
| runs/ | table of runs and run records |
