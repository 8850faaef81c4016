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

![Placed top level, run top-place-1: four tiles along the south, the constant SRAM field with the keep-out in its northeast corner](runs/top_place.png)

## Status

The RTL, the reference model and the testbench are complete at full size.
Both levels are placed on their designed floorplans, and the tile is also
routed to GDS with a full sign-off run. The design is **not signed off**:
the top is not routed, and the tile's run left the items in
`signoff/pending` open. The figures come from the runs named in the table
(runs/index.rst), on the tree of the commit that last changed each input.
The bench, mutant and coverage figures were measured again by a run of
`.ci/run` on commit `296ab29`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, mixed sectors | 112 cycles an event or less | 98 | bench `workload` |
| Sustained rate, sorted by sector | 112 cycles an event or less | 105 | bench `sorted` |
| Road flag to first constant column | 6 cycles or less | 5 | bench, assertion in every tile |
| Constant load wait during fitting | bounded by the free cycle after a road | 15 fabric wait states | bench `ahb` |
| Tile setup, slow corner, placed | WNS -0.357 ns or better | +0.071 ns | `tile-place-2` |
| Top setup, slow corner, placed | WNS -0.357 ns or better | -0.406 ns (missed) | `top-place-5` |
| Tile setup, slow corner, routed | met | -0.033 ns (1 endpoint) | `tile-route-1`, sign-off |
| Tile hold, fast corner, routed | met | +0.029 ns | `tile-route-1`, sign-off |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% | clean, 0.08% | `tile-route-1`, sign-off |
| Tile utilization | 58% | 57.1% placed | `tile-place-2` |
| Top utilization | 52% | 51.4% at floorplan | `top-place-1` |
| Outline | 2:1 | 3556.32 x 1821.96 um (1.95) | `top-place-1` |
| Scan chains | one domain, about 1,000 flops at most | tile 5 x 984, top 7 x 820 and 1 x 171 | `tile-place-2`, `top-place-1` |
| Tile cells | about 18,000 (estimate) | 35,839 at 12 bins | first synthesis |
| Top cells | about 12,000 (estimate) | 18,184 | `top-place-1` synthesis |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.7%, 98.4% | sign-off `coverage` |
| Top timing at both corners, IR drop, DRC, LVS | met | not run | needs the top routed |

Closed: the specification, interface and review table, the reference model
and its cases, the RTL of every unit at full size, the bench at 98 cycles an
event, mutants and coverage, both placements with their floorplan, scan and
placed-database checks, and the early sign-off of both levels.

Open:

- The top's placed setup slack is -0.406 ns against -0.357 ns. The path
  collects the room of the four feeder FIFOs, which stand beside their tiles
  across the die, into `clu_ready` (runs/top_place_2_5.rst). The next fix is
  to register each FIFO's room beside it, with the depth that this costs.
- The top placed against the routed tile's views (which carry the tile's
  2 ns clock insertion) ran setup repair for over 40 minutes without ending.
  The top's tree must be balanced to that insertion first.
- The top's clock tree, routing and GDS, and its full `signoff run`.
- The tile's misses in `signoff/pending`: one setup endpoint at -0.033 ns,
  and three cluster buffer outputs over the 64 fF limit because their capture
  registers stand up to 350 um from the macro.
- The tile holds about 4,900 flops and 36,000 cells against an estimate of
  18,000 cells, so the die is about 6.5 mm² against the plan's 4.4 mm², and
  the top's utilization is set by the tile row, not by its own cells.
- Two mutants survive with no test found: an adder carry term in one MAC
  (a stand-alone simulation of the MAC shows it, the full bench does not),
  and a reset bypass in one tile's synchronizer, which changes nothing that
  the ports show within the specified reset lengths. The mutants bar passes
  with them.
- The placed-database checks cover the tile. The top has its own floorplan
  check, and its placement is not part of CI.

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
| runs/ | table of runs and run records |
