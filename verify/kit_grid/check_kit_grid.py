"""Drawing grid of Metal1 pin shapes outside the kit's SRAM layouts.

The kit's SRAM cells draw Metal1 pin boxes 1 nm off the 5 nm drawing grid
(for example in RM_IHPSG13_1P_BLDRV). Sign-off holds the kit's SRAMs, and a
tile whose own run passed, as black boxes; when the top's DRC found no
passing run of the tile (top-drc-8) it checked inside the tiles, and the
deck's rule metal1_pin_Offgrid failed in the tiles' SRAMs alone. This
check runs the same grid test (Region.grid_check at 5 nm, as the deck's
ongrid) on the Metal1 pin layer of the whole GDS, the tiles' insides
included, with every cell of the kit's SRAMs left out, fails on any
marker, and reports how many markers lie inside those cells. It judges no
other rule.

usage: check_kit_grid.py GDS [--top CELL]
"""

import argparse
import sys

import klayout.db as db

METAL1_PIN = (8, 2)
GRID_NM = 5
KIT_SRAM_CELLS = "RM_IHPSG13_1P_*"


def markers(layout, top, layer, exclude):
    """Off-grid vertices of the layer under top, with or without the kit's cells."""
    shapes = top.begin_shapes_rec(layer)
    if exclude:
        shapes.unselect_cells(KIT_SRAM_CELLS)
    else:
        shapes.unselect_all_cells()
        shapes.select_cells(KIT_SRAM_CELLS)
    region = db.Region(shapes)
    grid = int(round(GRID_NM * 1e-3 / layout.dbu))
    return region.grid_check(grid, grid)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"kit grid: FAIL, no top cell {args.top} in {args.gds}")
        return 1
    layer = layout.find_layer(*METAL1_PIN)
    if layer is None:
        print(f"kit grid: FAIL, {args.gds} has no Metal1 pin layer {METAL1_PIN}")
        return 1

    outside = markers(layout, top, layer, exclude=True)
    inside = markers(layout, top, layer, exclude=False)
    kit_cells = [c.name for c in layout.each_cell() if c.name.startswith("RM_IHPSG13_1P_")]
    print(f"kit grid: {top.name}, Metal1 pin layer, grid {GRID_NM} nm")
    print(f"kit grid: {inside.size()} off-grid markers inside {len(kit_cells)} cells of the kit's SRAMs (not judged)")
    print(f"kit grid: {outside.size()} off-grid markers elsewhere")
    for pair in list(outside.each())[:10]:
        box = pair.bbox()
        print(f"  at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
    if outside.size() > 0:
        print("kit grid: FAIL")
        return 1
    print("kit grid: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
