"""Places of the strict antenna check's gates in the top's database.

usage: openroad -python -exit -no_init verify/antenna/trace_gates.py --odb TOP.odb --log CHECK.out

Reads the lines that check_antenna.py printed for each gate over its limit
("FAIL Ant.b gate polygon: (...): ratio R from LAYER up") and names what the
top's database holds at the centre of the polygon: a standard cell, with the
nets of its inputs and the diodes of each net within 10 um of the cell; or a
tile or an SRAM, with the macro's input pin nearest the polygon, its net and
that net's diodes within 10 um of the pin. It is an aid to reading the
check, not a check: it judges nothing and exits 0 once every line is traced,
and 1 if a line cannot be read or the database lacks the place.
"""

import argparse
import re
import sys

import odb

LINE = re.compile(r"^FAIL (Ant\.[bd]) gate (?:polygon|box): ?\((.*)\): ratio ([\d.]+) from (\w+) up")
POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")
REACH_UM = 10.0


def diodes_near(net, x, y, dbu):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName() != "sg13g2_antennanp":
            continue
        box = inst.getBBox()
        cx = (box.xMin() + box.xMax()) / 2 / dbu
        cy = (box.yMin() + box.yMax()) / 2 / dbu
        distance = abs(cx - x) + abs(cy - y)
        if distance <= REACH_UM:
            found.append(f"{inst.getName()} at {distance:.1f} um")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    lines = [line.strip() for line in open(args.log) if line.startswith("FAIL Ant.")]
    status = 0
    for line in lines:
        match = LINE.match(line)
        if not match:
            print(f"trace: line not read: {line}")
            status = 1
            continue
        kind, polygon, ratio, layer = match.groups()
        points = [(float(a), float(b)) for a, b in POINT.findall(polygon)]
        if not points:
            print(f"trace: no point in {line}")
            status = 1
            continue
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        px, py = int(x * dbu), int(y * dbu)
        under = [inst for inst in block.getInsts()
                 if inst.getBBox().xMin() <= px <= inst.getBBox().xMax()
                 and inst.getBBox().yMin() <= py <= inst.getBBox().yMax()
                 and inst.getMaster().getType() != "CORE_SPACER"]
        head = f"{kind} ratio {ratio} from {layer} at ({x:.1f}, {y:.1f})"
        if not under:
            print(f"{head}: no instance there")
            status = 1
            continue
        for inst in under:
            master = inst.getMaster()
            if master.isBlock():
                best = None
                for iterm in inst.getITerms():
                    if not iterm.isInputSignal() or iterm.getNet() is None:
                        continue
                    box = iterm.getBBox()
                    cx = (box.xMin() + box.xMax()) / 2 / dbu
                    cy = (box.yMin() + box.yMax()) / 2 / dbu
                    distance = abs(cx - x) + abs(cy - y)
                    if best is None or distance < best[0]:
                        best = (distance, iterm, cx, cy)
                if best is None:
                    print(f"{head}: inside {inst.getName()} ({master.getName()}), no input pin")
                    continue
                distance, iterm, cx, cy = best
                net = iterm.getNet()
                diodes = diodes_near(net, cx, cy, dbu)
                print(f"{head}: inside {inst.getName()} ({master.getName()}); nearest input "
                      f"{iterm.getMTerm().getName()} {distance:.1f} um away, net {net.getName()}, "
                      f"diodes by the pin: {', '.join(diodes) or 'none'}")
            else:
                box = inst.getBBox()
                cx = (box.xMin() + box.xMax()) / 2 / dbu
                cy = (box.yMin() + box.yMax()) / 2 / dbu
                inputs = []
                for iterm in inst.getITerms():
                    if not iterm.isInputSignal() or iterm.getNet() is None:
                        continue
                    net = iterm.getNet()
                    diodes = diodes_near(net, cx, cy, dbu)
                    inputs.append(f"{iterm.getMTerm().getName()} on {net.getName()} "
                                  f"(diodes: {', '.join(diodes) or 'none'})")
                print(f"{head}: {inst.getName()} ({master.getName()}); " + "; ".join(inputs))
    print(f"trace: {len(lines)} gate lines read")
    return status


if __name__ == "__main__":
    sys.exit(main())
