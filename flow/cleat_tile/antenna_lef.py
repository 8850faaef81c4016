"""Antenna figures of the tile's pins, written into its abstract LEF.

OpenROAD's write_abstract_lef gives a hardened block's pins no antenna
figures, so the top's antenna check and repair see a tile input as a pin
with no gate behind it and a tile output as a pin with no driver. The strict
antenna check of the top's GDS (verify/antenna) found tile inputs whose
top-level wires break the kit's ratio before the diodes beside the tile's
pins join them (record of signoff-4, section 3).

This script reads the tile's routed database and adds to each signal pin of
the abstract, inside the tile as the database holds it:

* ANTENNAGATEAREA: the gate area of every cell input on the pin's net, from
  the kit's LEF (the cell pins' own ANTENNAGATEAREA), on the pin's layer;
* ANTENNADIFFAREA: the diffusion of every cell output and diode on the net
  (ANTENNADIFFAREA of those cell pins), on the pin's layer;
* ANTENNAPARTIALMETALAREA: the net's wire area inside the tile on each
  routing layer, each segment's length times its width (vias and their
  landings are not counted).

A pin whose net has no cell pin with a gate or diffusion figure, or no
wire, fails the script, as does a pin of the LEF that the database lacks.
With --tcl it also writes the same figures as odb commands for a database
that already holds the tile's master (a routed top read for a check).

usage: antenna_lef.py --odb TILE.odb --lef IN.lef --out OUT.lef [--tcl OUT.tcl]
(run by openroad -python)
"""

import argparse
import re
import sys

import odb


def gate_and_diff(net, bterm_name):
    """Gate and diffusion areas of the cell pins on the net, in um2."""
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            for area, _layer in mterm.getDefaultAntennaModel().getGateArea():
                gate += area
        for area, _layer in mterm.getDiffArea():
            diff += area
    return gate, diff


def wire_areas(net, dbu):
    """Wire area of the net on each routing layer, in um2."""
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    width = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
            width = decoder.getLayer().getWidth()
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            layer = decoder.getLayer()
            if previous is not None and previous[2] == layer.getName():
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                areas[layer.getName()] = areas.get(layer.getName(), 0.0) + \
                    length * layer.getWidth() / (dbu * dbu)
            previous = (point[0], point[1], layer.getName())
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    figures = {}
    failures = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate, diff = gate_and_diff(net, bterm.getName())
        areas = wire_areas(net, dbu)
        layer = None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
        if bterm.getIoType() == "INPUT" and gate <= 0.0:
            failures.append(f"{bterm.getName()}: input without a gate area on its net")
        if bterm.getIoType() == "OUTPUT" and diff <= 0.0:
            failures.append(f"{bterm.getName()}: output without a driver's diffusion on its net")
        if not areas:
            failures.append(f"{bterm.getName()}: net {net.getName()} has no wire")
        figures[bterm.getName()] = (layer, gate, diff, areas)

    lines = open(args.lef).read().split("\n")
    out = []
    pin = None
    written = set()
    for line in lines:
        match = re.match(r"^  PIN (\S+)$", line)
        if match:
            pin = match.group(1)
        out.append(line)
        if pin is not None and re.match(r"^    USE SIGNAL ;$", line):
            if pin not in figures:
                failures.append(f"{pin}: pin of the LEF that the database lacks")
                continue
            layer, gate, diff, areas = figures[pin]
            if gate > 0.0:
                out.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
            if diff > 0.0:
                out.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
            for name, area in sorted(areas.items()):
                out.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {name} ;")
            written.add(pin)
            pin = None
    missing = sorted(set(figures) - written)
    for name in missing:
        failures.append(f"{name}: signal pin of the database not found in the LEF")
    if failures:
        for failure in failures[:20]:
            print(f"antenna lef: FAIL {failure}")
        print(f"antenna lef: FAIL, {len(failures)} pins")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    inputs = [f for f in figures.values() if f[1] > 0.0]
    print(f"antenna lef: {len(written)} signal pins of {args.lef} written to {args.out}, "
          f"{len(inputs)} with a gate area (largest {max(f[1] for f in inputs):.4f} um2)")

    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# generated by flow/cleat_tile/antenna_lef.py from " + args.odb + "\n")
            handle.write("set master [[ord::get_db] findMaster cleat_tile]\n")
            handle.write("set tech [[ord::get_db] getTech]\n")
            for name in sorted(written):
                layer, gate, diff, areas = figures[name]
                handle.write(f"set mterm [$master findMTerm {{{name}}}]\n")
                if gate > 0.0:
                    handle.write("$mterm createDefaultAntennaModel\n")
                    handle.write(f"[$mterm getDefaultAntennaModel] addGateAreaEntry {gate:.4f} [$tech findLayer {layer}]\n")
                if diff > 0.0:
                    handle.write(f"$mterm addDiffAreaEntry {diff:.4f} [$tech findLayer {layer}]\n")
                for lname, area in sorted(areas.items()):
                    handle.write(f"$mterm addPartialMetalAreaEntry {area:.4f} [$tech findLayer {lname}]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
