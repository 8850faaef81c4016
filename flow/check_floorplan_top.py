# ==============================================================================
# check_floorplan_top.py: floorplan rules of the CLEAT-TF top
# ==============================================================================
#
# Run in OpenROAD's Python: openroad -python -exit -no_init
#   flow/check_floorplan_top.py ODB [--stage floorplan|place]

import argparse
import itertools
import os
import re
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW = os.path.join(ROOT, "flow", "cleat_tf")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TILE = "cleat_tile"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTS = ("R0", "MX", "MY")
CHAIN_SPAN = 120.0      # tile chain pins centred on their tile
SHARED_OFFSET = 70.0    # shared south pins from the centres of tiles 1 and 2
TOLERANCE = 0.01
failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def settings():
    values = {}
    for line in open(os.path.join(FLOW, "config.mk")):
        match = re.match(r"^export\s+(TOP_\w+)\s*=\s*(.+?)\s*$", line)
        if match:
            values[match.group(1)] = [float(word) for word in match.group(2).split()]
    text = open(os.path.join(FLOW, "geometry.tcl")).read()
    table = re.search(r"set ::sram_slots \{(.*?)\}", text, re.S).group(1).split()
    slots = [(table[i], int(table[i + 1]), int(table[i + 2]), int(table[i + 3]))
             for i in range(0, len(table), 4)]
    values["tile_orients"] = re.search(r"set ::tile_orients \{(.*?)\}", text).group(1).split()
    return values, slots


def package():
    """Integer localparams of the RTL package, each evaluated over the ones before it."""
    values = {}
    text = open(os.path.join(ROOT, "rtl", "cleat_pkg.sv")).read()
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = int(eval(re.sub(r"//.*", "", expression), {"__builtins__": {}}, dict(values)))
        except Exception:
            pass
    return values


def box_um(box, unit):
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if dx == 0.0 or dy == 0.0 else (dx * dx + dy * dy) ** 0.5


# ------------------------------------------------------------------------------
# Die, tiles and SRAM field
# ------------------------------------------------------------------------------

def check_macros(block, unit, values, slots):
    die = box_um(block.getDieArea(), unit)
    core = box_um(block.getCoreArea(), unit)
    width, height = die[2], die[3]
    aspect = width / height
    check(1.95 <= aspect <= 2.05, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (2 +- 0.05)")

    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in tiles]
    check(names == ["u_tile0", "u_tile1", "u_tile2", "u_tile3"], f"tiles west to east: {names}")
    boxes = [box_um(inst.getBBox(), unit) for inst in tiles]
    orients = [inst.getOrient() for inst in tiles]
    wanted = values["tile_orients"]
    check(orients == wanted and all(orient in ORIENTS for orient in orients),
          f"tile orientations {orients} ({wanted} from geometry.tcl, each R0, MX or MY)")
    check(len({round(box[1], 3) for box in boxes}) == 1, "tiles in one row")
    channel = values["TOP_TILE_CHANNEL"][0]
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    check(all(0 < c <= channel + TOLERANCE for c in channels),
          "tile channels " + ", ".join(f"{c:.2f}" for c in channels) + f" um (at most {channel:.0f})")
    strip = boxes[0][1] - core[1] if boxes else 0.0
    check(strip >= values["TOP_SOUTH_STRIP"][0] - TOLERANCE,
          f"south strip {strip:.2f} um (at least {values['TOP_SOUTH_STRIP'][0]:.2f})")

    halo = values["TOP_SRAM_HALO"][0]
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        match = re.match(r"^u_cstore(\d)\..*g_sram\\?\[(\d)\\?\]", inst.getName())
        check(match is not None, f"SRAM {inst.getName()} belongs to a constant store")
        if match:
            srams[(int(match.group(1)), int(match.group(2)))] = inst
    check(len(srams) == 8, f"{len(srams)} constant SRAMs (8)")
    orients = sorted({inst.getOrient() for inst in srams.values()})
    check(set(orients) <= set(ORIENTS), f"SRAMs in {', '.join(orients)} (R0, MX or MY)")

    rows = {}
    for row, column, store, half in slots:
        inst = srams.get((store, half))
        if inst is None:
            check(False, f"slot {row}{column}: u_cstore{store} SRAM {half} is missing")
            continue
        box = box_um(inst.getBBox(), unit)
        rows.setdefault(row, []).append((column, box))
    ys = {row: sorted({round(box[1], 3) for _, box in entries}) for row, entries in rows.items()}
    check(all(len(y) == 1 for y in ys.values()), "each SRAM row at one height")
    if all(len(y) == 1 for y in ys.values()) and set(ys) == {"A", "B", "C"}:
        check(ys["A"][0] < ys["B"][0] < ys["C"][0], "rows A, B, C from the tiles to the north edge")
        sram_h = block.getDb().findMaster(SRAM).getHeight() / unit
        under = values["TOP_ROW_CHANNEL"][0]
        for lower, upper in (("A", "B"), ("B", "C")):
            channel = ys[upper][0] - halo - (ys[lower][0] + sram_h + halo)
            check(channel >= under - TOLERANCE,
                  f"channel under row {upper} {channel:.2f} um (at least {under:.0f})")
        band = ys["A"][0] - halo - max(box[3] for box in boxes)
        check(band >= values["TOP_BAND"][0] - TOLERANCE,
              f"band above the tiles {band:.2f} um (at least {values['TOP_BAND'][0]:.2f})")
    for row, entries in rows.items():
        columns = [column for column, _ in sorted(entries, key=lambda entry: entry[1][0])]
        check(columns == sorted(columns), f"row {row} slots west to east: {columns}")

    macro_boxes = [(inst.getName(), box_um(inst.getBBox(), unit)) for inst in srams.values()]
    closest = min((gap(a, b) for i, (_, a) in enumerate(macro_boxes) for _, b in macro_boxes[i + 1:]),
                  default=0.0)
    check(closest >= 2 * halo - TOLERANCE, f"SRAMs at least {2 * halo:.0f} um apart ({closest:.2f})")
    closest = min((gap(a, b) for _, a in macro_boxes for b in boxes), default=0.0)
    check(closest >= halo - TOLERANCE, f"SRAMs at least {halo:.0f} um from the tiles ({closest:.2f})")

    fraction_x, fraction_y = values["TOP_KEEPOUT"]
    keepout = ((1 - fraction_x) * width, (1 - fraction_y) * height, width, height)
    check(all(not overlap(box, keepout) for _, box in macro_boxes) and
          all(not overlap(box, keepout) for box in boxes), "no macro in the keep-out")
    return die, core, boxes, macro_boxes, keepout, halo


# ------------------------------------------------------------------------------
# Channels between the tiles
# ------------------------------------------------------------------------------

def check_channels(block, unit, boxes):
    hard = [box_um(blockage.getBBox(), unit) for blockage in block.getBlockages() if not blockage.isSoft()]
    for i in range(len(boxes) - 1):
        channel = (boxes[i][2], max(boxes[i][1], boxes[i + 1][1]),
                   boxes[i + 1][0], min(boxes[i][3], boxes[i + 1][3]))
        name = f"channel u_tile{i}-u_tile{i + 1}"
        covered = any(b[0] <= channel[0] + TOLERANCE and b[1] <= channel[1] + TOLERANCE and
                      b[2] >= channel[2] - TOLERANCE and b[3] >= channel[3] - TOLERANCE for b in hard)
        check(covered, f"{name} ({channel[0]:.2f}, {channel[1]:.2f}) to ({channel[2]:.2f}, {channel[3]:.2f}) "
              f"under a hard placement blockage")
        inside = [inst.getName() for inst in block.getInsts()
                  if inst.isPlaced() and overlap(box_um(inst.getBBox(), unit), channel)]
        check(not inside, f"{name} holds no cell ({len(inside)} found"
              + (f": {' '.join(inside[:4])})" if inside else ")"))


# ------------------------------------------------------------------------------
# Keep-out and power
# ------------------------------------------------------------------------------

def check_keepout(block, unit, keepout):
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlap(box_um(inst.getBBox(), unit), keepout)]
    check(not inside, f"no cell in the keep-out ({len(inside)} found)")
    rows = [row.getName() for row in block.getRows() if overlap(box_um(row.getBBox(), unit), keepout)]
    check(not rows, f"no row in the keep-out ({len(rows)} found)")
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box_um(box, unit) == tuple(round(v, 3) for v in keepout) or \
           all(abs(a - b) < TOLERANCE for a, b in zip(box_um(box, unit), keepout)):
            covered.add(box.getTechLayer().getName())
    check(set(METALS) <= covered, "keep-out blocked on " + ", ".join(m for m in METALS if m in covered))
    blocked = any(all(abs(a - b) < TOLERANCE for a, b in zip(box_um(blockage.getBBox(), unit), keepout))
                  for blockage in block.getBlockages())
    check(blocked, "keep-out blocked for placement")
    metal = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlap(box_um(wire, unit), keepout):
                    metal += 1
    check(metal == 0, f"no grid metal in the keep-out ({metal} shapes)")


def pin_boxes(inst, names, layer, unit):
    """Boxes of a macro's pins on one layer, in the die's coordinates."""
    transform = inst.getTransform()
    found = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getName() not in names:
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is None or shape.getTechLayer().getName() != layer:
                    continue
                corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() / unit for corner in corners)
                ys = sorted(corner.y() / unit for corner in corners)
                found.append((xs[0], ys[0], xs[1], ys[1]))
    return found


def check_power(block, unit, boxes, srams, values):
    shapes = {"VDD": [], "VSS": []}
    for net in block.getNets():
        if net.getName() in shapes:
            for swire in net.getSWires():
                for wire in swire.getWires():
                    shapes[net.getName()].append(wire)
    # Straps cross the die and end on its edge, or on the keep-out; shorter
    # TopMetal1 pieces over the gaps between macros are not straps.
    pitch = values["TOP_STRAP_PITCH"][0]
    die = box_um(block.getDieArea(), unit)
    for name, wires in shapes.items():
        straps = [box_um(w, unit) for w in wires if not w.isVia() and w.getTechLayer().getName() == "TopMetal1"]
        centres = sorted({round((b[0] + b[2]) / 2, 3) for b in straps if b[3] - b[1] > b[2] - b[0]
                          and (b[1] <= die[1] + TOLERANCE or b[3] >= die[3] - TOLERANCE)})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        check(len(centres) > 1 and all(abs(step - pitch) <= TOLERANCE for step in steps),
              f"{name}: {len(centres)} TopMetal1 straps at steps of {', '.join(f'{v:g}' for v in steps) or '-'} um "
              f"({pitch:g})")
        term = block.findBTerm(name)
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()} if term else set()
        check(layers == {"TopMetal1"}, f"{name}: block pins on {sorted(layers)}")
        missing = [f"u_tile{t}" for t, box in enumerate(boxes)
                   if not any(w.isVia() and overlap(box_um(w, unit), box) for w in wires)]
        check(not missing, f"{name}: tiles joined to the straps" + (f", missing {missing}" if missing else ""))

    # Four Metal5 stripes a SRAM: VDD over VDD! and over VDDARRAY!, VSS twice over VSS!.
    wanted = {"VDD": [("VDD!",), ("VDDARRAY!",)], "VSS": [("VSS!",), ("VSS!",)]}
    wrong = []
    for sram in srams:
        box = box_um(sram.getBBox(), unit)
        for name, pins in wanted.items():
            stripes = sorted({box_um(w, unit) for w in shapes[name]
                              if not w.isVia() and w.getTechLayer().getName() == "Metal5"
                              and overlap(box_um(w, unit), box)}, key=lambda b: b[1])
            bars = [pin_boxes(sram, names, "Metal4", unit) for names in pins]
            if len(stripes) != len(pins):
                wrong.append(f"{sram.getName()} {name} {len(stripes)}")
            elif not any(all(any(overlap(stripe, bar) for bar in group) for stripe, group in zip(order, bars))
                         for order in itertools.permutations(stripes)):
                wrong.append(f"{sram.getName()} {name} off {'/'.join(names[0] for names in pins)}")
    more = f" and {len(wrong) - 6} more" if len(wrong) > 6 else ""
    check(srams and not wrong, f"four Metal5 stripes over each of {len(srams)} SRAMs, VDD over VDD! and "
          f"VDDARRAY!, VSS twice over VSS!" + (f"; off: {'; '.join(wrong[:6])}{more}" if wrong else ""))


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

def check_utilization(block, unit, core, boxes, macro_boxes, keepout, halo, values, stage):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_fill"):
            continue
        area += master.getWidth() * master.getHeight() / unit / unit
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    tiles = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    srams = sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + 2 * halo) for _, b in macro_boxes)
    inner = (keepout[0], keepout[1], core[2], core[3])
    keep = max(inner[2] - inner[0], 0) * max(inner[3] - inner[1], 0)
    free = core_area - tiles - srams - keep
    utilization = area / free
    target = values["TOP_UTILIZATION"][0]
    print(f"INFO core {core_area:.0f} um2, tiles {tiles:.0f}, SRAMs with halos {srams:.0f}, "
          f"keep-out {keep:.0f}, free {free:.0f}, cells {area:.0f}")
    # The die is set by the macros when it cannot narrow: the tile row reaches
    # the east core edge, the SRAM field reaches the keep-out, or one site less
    # would take the aspect ratio below 1.95 at the height that the stack sets.
    # A die set by the macros explains a low figure but does not excuse it:
    # the 52% goal is a listed miss of revision A (specification, 8.2).
    width = block.getDieArea().xMax() / unit
    height = block.getDieArea().yMax() / unit
    field_east = max(b[2] for _, b in macro_boxes) + halo
    if boxes[-1][2] >= core[2] - 1.0:
        reason = "the tile row"
    elif field_east + values["TOP_SLOT_GAP"][0] >= keepout[0] - 1.0:
        reason = "the SRAM field and the keep-out"
    elif (width - 0.48) / height < values["TOP_ASPECT"][0] - 0.05:
        reason = "the aspect ratio and the SRAM stack"
    else:
        reason = "the area"
    if stage == "floorplan":
        check(abs(utilization - target) <= 0.02,
              f"utilization {100 * utilization:.1f}% of the free area ({100 * target:.0f} +- 2), "
              f"the die width {width:.2f} um set by {reason}")
    else:
        print(f"INFO utilization after placement {100 * utilization:.1f}% of the free area")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def pin_span(name, boxes, row_a_top, keepout, chains):
    """Edge and span of a port in the pin table of flow/cleat_tf/pins.tcl."""
    tops = max(box[3] for box in boxes)
    centres = [(box[0] + box[2]) / 2 for box in boxes]
    index = re.search(r"\[(\d+)\]$", name)
    if name.startswith("clu_"):
        return "west", tops, row_a_top
    if name.startswith("trk_"):
        return "east", tops, keepout[1]
    if name.startswith(("scan_in[", "scan_out[")) and int(index.group(1)) < len(boxes) * chains:
        centre = centres[int(index.group(1)) // chains]
        return "south", centre - CHAIN_SPAN / 2, centre + CHAIN_SPAN / 2
    if re.match(r"(clk|rst_n|ahb_\w+|scan_en|scan_mode|scan_in|scan_out)(\[\d+\])?$", name):
        return "south", centres[1] + SHARED_OFFSET, centres[2] - SHARED_OFFSET
    return None


def check_pins(block, unit, die, boxes, row_a_top, keepout, counts):
    chains = counts["NTILES"] * counts["TILE_CHAINS"] + counts["TOP_CHAINS"]
    for port in ("scan_in", "scan_out"):
        bits = sorted(int(re.search(r"\[(\d+)\]", term.getName()).group(1)) for term in block.getBTerms()
                      if term.getName().startswith(port + "["))
        check(bits == list(range(chains)), f"{port}[{chains - 1}:0] ({len(bits)} bits)")
    wrong, unplaced, count = [], [], 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = term.getName()
        pins = [pin for pin in term.getBPins() if pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED")]
        if not pins:
            unplaced.append(name)
            continue
        box = box_um(pins[0].getBBox(), unit)
        if box[0] <= TOLERANCE:
            edge, position = "west", (box[1] + box[3]) / 2
        elif box[2] >= die[2] - TOLERANCE:
            edge, position = "east", (box[1] + box[3]) / 2
        elif box[1] <= TOLERANCE:
            edge, position = "south", (box[0] + box[2]) / 2
        else:
            edge, position = "north", (box[0] + box[2]) / 2
        span = pin_span(name, boxes, row_a_top, keepout, counts["TILE_CHAINS"])
        if span is None:
            wrong.append(f"{name} not in the pin table")
        elif edge != span[0]:
            wrong.append(f"{name} {edge}, wants {span[0]}")
        elif not span[1] - TOLERANCE <= position <= span[2] + TOLERANCE:
            wrong.append(f"{name} at {position:.2f}, span {span[1]:.2f} to {span[2]:.2f}")
    check(not unplaced, f"{count - len(unplaced)} of {count} pins placed"
          + (f"; unplaced: {' '.join(unplaced[:8])}" if unplaced else ""))
    check(not wrong, f"{count - len(wrong) - len(unplaced)} of {count} pins on their edges and spans"
          + (f"; off: {', '.join(wrong[:8])}" + (f" and {len(wrong) - 8} more" if len(wrong) > 8 else "")
             if wrong else ""))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def sinks(net, seen=None):
    """Input pins that a net reaches through buffers and the chain gates."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst) or (inst.getMaster().getName().startswith("sg13g2_and2")
                               and iterm.getMTerm().getName() == "A"):
            out = output_iterm(inst)
            if out is not None and out.getNet() is not None:
                found.extend(sinks(out.getNet()))
        else:
            found.append(iterm)
    return found


def ports_reached(net):
    found = [term.getName() for term in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and (is_buffer(inst) or inst.getMaster().getName().startswith("sg13g2_and2")):
            out = output_iterm(inst)
            if out is not None and out.getNet() is not None:
                found.extend(ports_reached(out.getNet()))
    return found


def clock_root(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        gate = driver.getInst()
        iterm = gate.findITerm("CLK") or gate.findITerm("A")
    return None


def check_chains(block, counts):
    tile_chains = counts["NTILES"] * counts["TILE_CHAINS"]
    fabric = tile_chains + counts["TOP_CHAINS"] - 1
    for chain in range(tile_chains + counts["TOP_CHAINS"]):
        term = block.findBTerm(f"scan_in[{chain}]")
        loads = sinks(term.getNet()) if term and term.getNet() else []
        if chain < tile_chains:
            tile, pin = divmod(chain, counts["TILE_CHAINS"])
            reached = {(i.getInst().getName(), i.getMTerm().getName()) for i in loads}
            out = block.findInst(f"u_tile{tile}").findITerm(f"scan_out[{pin}]")
            ends = ports_reached(out.getNet()) if out and out.getNet() else []
            check(reached == {(f"u_tile{tile}", f"scan_in[{pin}]")} and f"scan_out[{chain}]" in ends,
                  f"chain {chain} passes through u_tile{tile}")
            continue
        flops, clocks, last = 0, set(), None
        current = [i for i in loads if i.getMTerm().getName() == "SCD"]
        while len(current) == 1 and flops < 5000:
            inst = current[0].getInst()
            flops += 1
            clocks.add(clock_root(inst))
            last = inst
            q = inst.findITerm("Q")
            current = [i for i in sinks(q.getNet()) if i.getMTerm().getName() == "SCD"] if q.getNet() else []
        ends = ports_reached(last.findITerm("Q").getNet()) if last is not None else []
        stitched = flops > 0 and f"scan_out[{chain}]" in ends
        check(stitched, f"chain {chain}: {flops} flops from scan_in[{chain}] to scan_out[{chain}]")
        if stitched:
            check(flops <= 1000, f"chain {chain}: {flops} flops (at most about 1,000)")
            wanted = "ahb_hclk" if chain == fabric else "clk"
            check(clocks == {wanted}, f"chain {chain}: clocked by {sorted(c or '?' for c in clocks)} ({wanted})")
            check("stage1" not in last.getName(), f"chain {chain} ends on {last.getName()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    values, slots = settings()
    counts = package()

    die, core, boxes, macro_boxes, keepout, halo = check_macros(block, unit, values, slots)
    check_keepout(block, unit, keepout)
    check_channels(block, unit, boxes)
    check_power(block, unit, boxes, [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM],
                values)
    check_utilization(block, unit, core, boxes, macro_boxes, keepout, halo, values, args.stage)
    if args.stage == "place":
        row_a_top = min(box[3] for _, box in macro_boxes) + halo
        check_pins(block, unit, die, boxes, row_a_top, keepout, counts)
        check_chains(block, counts)

    print(f"{len(failures)} failed")
    return 1 if failures else 0


try:
    status = main()
except Exception as error:
    print(f"FAIL check stopped on {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
