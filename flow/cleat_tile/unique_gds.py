"""unique_gds.py: the tile's GDS for the top, with the tile's own cells renamed.

The stream-out of each level names the via cells that it builds from the
power grid's generated vias after the via's footprint alone (for example
VIA_via3_4_2200_440_1_5_410_410), not after its enclosures. The tile's grid
and the top's grid build vias of the same name with different Metal4
enclosures (the tile's lands on its 2.2 um Metal4 stripes), and the top's
GDS merge joins cells of one name into one, so that every top via of that
name took the tile's 2.2 um Metal4 landing as well, 0.18 um nearer the
signal wires beside it than the database holds (M4.b in the top's DRC).

This script copies the tile's GDS and renames every cell that is neither the
tile's top cell nor a cell of the kit's libraries given with --kit, with the
prefix 'cleat_tile_'. Geometry is unchanged. It fails when a cell that it
would rename is missing or a new name is taken, and when the copy's shapes
differ from the source's in number on any layer.

    python3 unique_gds.py --top cleat_tile --kit KIT.gds [--kit ...] IN.gds OUT.gds
"""

import argparse
import sys

import klayout.db as db


def names_of(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def shape_counts(layout, top):
    """Flat shape count per layer under the top cell."""
    cell = layout.cell(top)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        it = cell.begin_shapes_rec(index)
        while not it.at_end():
            count += 1
            it.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", action="append", default=[], required=True)
    parser.add_argument("--prefix", default="cleat_tile_")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if not args.target.endswith(".gds"):
        sys.exit(f"unique_gds: {args.target}: the target's name must end in .gds, "
                 "from which KLayout takes the format")

    kit = set()
    for path in args.kit:
        kit |= names_of(path)

    layout = db.Layout()
    layout.read(args.source)
    if layout.cell(args.top) is None:
        sys.exit(f"unique_gds: no cell {args.top} in {args.source}")
    before = shape_counts(layout, args.top)

    taken = {cell.name for cell in layout.each_cell()}
    renamed = []
    for cell in list(layout.each_cell()):
        name = cell.name
        if name == args.top or name in kit:
            continue
        new = args.prefix + name
        if new in taken or new in kit:
            sys.exit(f"unique_gds: {new} is taken")
        cell.name = new
        taken.add(new)
        renamed.append(name)

    after = shape_counts(layout, args.top)
    if before != after:
        sys.exit("unique_gds: shape counts differ after renaming")
    layout.write(args.target)

    check = db.Layout()
    check.read(args.target)
    names = {cell.name for cell in check.each_cell()}
    missing = [n for n in renamed if args.prefix + n not in names or n in names]
    if missing:
        sys.exit(f"unique_gds: {len(missing)} renamed cells not as written, first {missing[0]}")
    if shape_counts(check, args.top) != before:
        sys.exit("unique_gds: shape counts differ in the written copy")
    print(f"unique_gds: {len(renamed)} cells renamed with prefix {args.prefix}, "
          f"{sum(before.values())} shapes on {len(before)} layers unchanged")


if __name__ == "__main__":
    main()
