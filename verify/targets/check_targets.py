#!/usr/bin/env python3
# ==============================================================================
# check_targets.py: layout targets outside the sign-off command
# ==============================================================================

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
SRAM_LIBS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
RESULTS = os.path.join(ROOT, "build", "{design}", "results", "ihp-sg13g2", "{design}", "base")
MEASURE = os.path.join(ROOT, "flow", "cleat_tile", "measure.tcl")

LEVELS = {
    "tile": {"design": "cleat_tile", "top_layer": "Metal5",
             "sram": "RM_IHPSG13_1P_256x32_c2_bm_bist"},
    "top":  {"design": "cleat_tf", "top_layer": "TopMetal1",
             "sram": "RM_IHPSG13_1P_256x64_c2_bm_bist"},
}

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C", "cleat_tile_slow.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C", "cleat_tile_fast.lib"),
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

TILE_HALO         = 10.0
KEEP_OUT_X        = 0.15      # share of the width, east end
KEEP_OUT_Y        = 0.25      # share of the height, north end
TILE_UTILIZATION  = 58.0
TOP_UTILIZATION   = 52.0
TOLERANCE         = 2.0       # points, both levels
ASPECT            = 2.0
ASPECT_TOLERANCE  = 0.05
CHANNEL_MAX       = 30.0
SITE              = 0.48
ROW               = 3.78
PIN_SPAN          = 120.0     # scan pins centred on their tile
CONTROL_OFFSET    = 70.0      # shared south pins from the tile 1 and 2 centres
LATENCY_MEAN      = 3.5       # ns, top's registers, slow corner
LATENCY_SPREAD    = 0.5       # ns
LATENCY_CLOCK     = "clk"
LATENCY_CORNER    = "slow"

NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
DATA_PINS = ("hit_", "trk_", "cst_")


class Report:
    def __init__(self):
        self.misses = []

    def line(self, passed, item, text):
        print(f"{'PASS' if passed else 'FAIL':5} {item:20} {text}")
        if not passed:
            self.misses.append(item)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cell_area(block):
    total, count = 0.0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or NOT_COUNTED.match(master.getName()):
            continue
        total += um(block, master.getWidth()) * um(block, master.getHeight())
        count += 1
    return total, count


def pin_boxes(block, bterm):
    return [(box_um(block, box), box.getTechLayer().getName()) for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def edge_of(box, die):
    edges = []
    if box[1] <= die[1] + 1e-3:
        edges.append("south")
    if box[3] >= die[3] - 1e-3:
        edges.append("north")
    if box[0] <= die[0] + 1e-3:
        edges.append("west")
    if box[2] >= die[2] - 1e-3:
        edges.append("east")
    return edges


def signal_terms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(steps * grid, 3)


def top_settings():
    """Sizes of the top's floorplan as geometry.tcl takes them from config.mk."""
    values = {}
    for line in open(os.path.join(ROOT, "flow", "cleat_tf", "config.mk")):
        match = re.match(r"^export\s+(TOP_\w+)\s*=\s*([\d.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    lef = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{LEVELS['top']['sram']}.lef")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M)
    geometry = {
        "margin_x":    snap(values["TOP_CORE_MARGIN"], SITE, up=True),
        "margin_y":    snap(values["TOP_CORE_MARGIN"], ROW, up=True),
        "strip":       snap(values["TOP_SOUTH_STRIP"], ROW, up=True),
        "channel":     snap(values["TOP_TILE_CHANNEL"], SITE),
        "halo":        values["TOP_SRAM_HALO"],
        "row_channel": values["TOP_ROW_CHANNEL"],
        "slot_gap":    values["TOP_SLOT_GAP"],
        "band":        values["TOP_BAND"],
        "sram_w":      float(size.group(1)),
        "sram_h":      float(size.group(2)),
    }
    # The die beyond the four tiles: margins and channels across; margins,
    # strip, band, three SRAM rows with halos and two row channels up.
    geometry["extra_width"] = 2 * geometry["margin_x"] + 3 * geometry["channel"]
    geometry["extra_height"] = (2 * geometry["margin_y"] + geometry["strip"] + geometry["band"]
                                + 3 * (geometry["sram_h"] + 2 * geometry["halo"]) + 2 * geometry["row_channel"])
    return geometry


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


# ------------------------------------------------------------------------------
# Tile floorplan
# ------------------------------------------------------------------------------

def check_tile(report, block, stage, bound_cells):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    halo = TILE_HALO
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == LEVELS["tile"]["sram"]]
    if len(srams) != 1:
        report.line(False, "cluster buffer", f"{len(srams)} instances of {LEVELS['tile']['sram']}, 1 wanted")
        return
    sram = box_um(block, srams[0].getBBox())
    keep_out_box = grow(sram, halo)

    # utilization, bound at placement
    keep_out = area(clip(keep_out_box, core))
    core_area = area(core)
    free = core_area - keep_out
    here, here_count = cell_area(block)
    cells, count, bound_stage = bound_cells if bound_cells else (here, here_count, stage)
    if cells is None:
        report.line(False, "utilization", f"cannot read {bound_stage}, the stage that the target binds")
        return
    utilization = 100.0 * cells / free
    report.line(abs(utilization - TILE_UTILIZATION) <= TOLERANCE, "utilization",
                f"{utilization:.1f}% at {bound_stage} = {cells:,.0f} um2 of {count:,} cells / {free:,.0f} um2 "
                f"({core_area:,.0f} core - {keep_out:,.0f} cluster buffer with {halo:g} um halo), "
                f"{TILE_UTILIZATION:g} +- {TOLERANCE:g} at placement"
                + (f"; {100.0 * here / free:.1f}% at {stage} ({here:,.0f} um2 of {here_count:,} cells), "
                   f"which the target does not bind" if bound_stage != stage else ""))

    # outline, and the top die that it gives
    geometry = top_settings()
    extra_w, extra_h = geometry["extra_width"], geometry["extra_height"]
    offset = (2 * extra_h - extra_w) / 4
    width, height = die[2] - die[0], die[3] - die[1]
    top_width, top_height = 4 * width + extra_w, height + extra_h
    aspect = top_width / top_height
    report.line(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "outline aspect",
                f"tile {width:.2f} x {height:.2f} um = {width * height:,.0f} um2, "
                f"w - (h/2 + {offset:.2f}) = {width - height / 2 - offset:+.2f} um, "
                f"top die 4w + {extra_w:.2f} x h + {extra_h:.2f} = {top_width:.2f} x {top_height:.2f} um, "
                f"aspect {aspect:.3f} ({ASPECT:g} +- {ASPECT_TOLERANCE:g})")

    # outline that the target gives for the measured cells, same margins
    margin_x, margin_y = core[0] - die[0], core[1] - die[1]

    # (h/2 + offset - 2 margin_x) (h - 2 margin_y) = core area, solved for h
    def outline(target):
        needed = cells / (target / 100.0) + keep_out
        inner = offset - 2 * margin_x
        b = inner - margin_y
        c = -2 * margin_y * inner - needed
        h = -b + math.sqrt(b * b - 2 * c)
        return h / 2 + offset, h

    w, h = outline(TILE_UTILIZATION)
    small, large = outline(TILE_UTILIZATION + TOLERANCE), outline(TILE_UTILIZATION - TOLERANCE)
    fits = small[0] * small[1] <= width * height <= large[0] * large[1]
    report.line(fits, "outline at target",
                f"{TILE_UTILIZATION:g}% of the cells at {bound_stage} gives {w:.2f} x {h:.2f} um = {w * h:,.0f} um2 (top die "
                f"{4 * w + extra_w:.2f} x {h + extra_h:.2f} um at 2:1), "
                f"{small[0] * small[1]:,.0f} to {large[0] * large[1]:,.0f} um2 for +- {TOLERANCE:g} points, "
                f"die {width * height:,.0f} um2")

    # cluster buffer keep-out
    inside = [inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.isPlaced()
              and overlaps(box_um(block, inst.getBBox()), keep_out_box)]
    report.line(not inside, "macro keep-out",
                f"{len(inside)} cells over the cluster buffer and its {halo:g} um halo"
                + (f": {' '.join(inside[:6])}" if inside else ""))

    # pin sides
    wrong, layers = [], set()
    terms = signal_terms(block)
    for bterm in terms:
        name = bterm.getName()
        boxes = pin_boxes(block, bterm)
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        wanted = "north" if name.startswith(DATA_PINS) else "south"
        for box, layer in boxes:
            layers.add(layer)
            if edge_of(box, die) != [wanted]:
                wrong.append(f"{name} on {'/'.join(edge_of(box, die)) or 'no edge'}")
            elif wanted == "north" and box[0] < keep_out_box[2]:
                wrong.append(f"{name} west of the halo at x {box[0]:.2f}")
    report.line(not wrong, "pin sides",
                f"{len(terms) - len(wrong)} of {len(terms)} pins on their edge: {', '.join(DATA_PINS)} north east of "
                f"the halo (x >= {keep_out_box[2]:.2f}), clk, rst_n, cfg_, sts_, scan_ south"
                + (f"; off: {'; '.join(wrong[:12])}" if wrong else ""))
    report.line(layers <= {"Metal2", "Metal4"}, "pin layers",
                f"signal pins on {', '.join(sorted(layers))} (Metal2 and Metal4)")


# ------------------------------------------------------------------------------
# Top floorplan
# ------------------------------------------------------------------------------

def top_geometry(tile_size, sram_size, settings):
    tile_w, tile_h = tile_size
    sram_w, sram_h = sram_size
    halo = settings["halo"]
    field = 3 * (sram_w + 2 * halo) + 3 * settings["slot_gap"]
    return {
        "margin_x":     settings["margin_x"],
        "margin_y":     settings["margin_y"],
        "width_tiles":  settings["extra_width"] + 4 * tile_w,
        "width_field":  (settings["margin_x"] + field) / (1 - KEEP_OUT_X),
        "height_stack": settings["extra_height"] + tile_h,
        "blocked":      4 * tile_w * tile_h + 8 * (sram_w + 2 * halo) * (sram_h + 2 * halo),
    }


def free_area(width, height, geometry):
    core = (width - 2 * geometry["margin_x"]) * (height - 2 * geometry["margin_y"])
    keep = max(KEEP_OUT_X * width - geometry["margin_x"], 0) * max(KEEP_OUT_Y * height - geometry["margin_y"], 0)
    return core - geometry["blocked"] - keep


def area_height(cells, target, geometry):
    """Height of the 2:1 die whose free area holds the cells at the target."""
    low, high = 1.0, 20000.0
    for _ in range(100):
        middle = (low + high) / 2
        free = free_area(2 * middle, middle, geometry)
        if free <= 0 or cells / free > target / 100.0:
            low = middle
        else:
            high = middle
    return high


def check_top(report, block, stage, bound_cells):
    import odb

    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "cleat_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == LEVELS["top"]["sram"]]
    if len(tiles) != 4 or len(srams) != 8:
        report.line(False, "macros", f"{len(tiles)} tiles and {len(srams)} SRAMs, 4 and 8 wanted")
        return
    tile_master = tiles[0].getMaster()
    tile_size = (um(block, tile_master.getWidth()), um(block, tile_master.getHeight()))
    sram_size = (um(block, srams[0].getMaster().getWidth()), um(block, srams[0].getMaster().getHeight()))
    settings = top_settings()
    geometry = top_geometry(tile_size, sram_size, settings)
    halo = settings["halo"]
    width, height = die[2] - die[0], die[3] - die[1]
    keep_out = (die[0] + (1 - KEEP_OUT_X) * width, die[1] + (1 - KEEP_OUT_Y) * height, die[2], die[3])
    tile_boxes = [box_um(block, inst.getBBox()) for inst in tiles]
    sram_boxes = [box_um(block, inst.getBBox()) for inst in srams]

    # utilization of the free area, bound at the floorplan
    core_area = area(core)
    tile_area = sum(area(box) for box in tile_boxes)
    sram_area = sum(area(grow(box, halo)) for box in sram_boxes)
    keep_area = area(clip(keep_out, core))
    free = core_area - tile_area - sram_area - keep_area
    here, here_count = cell_area(block)
    cells, count, bound_stage = bound_cells if bound_cells else (here, here_count, stage)
    if cells is None:
        report.line(False, "utilization", f"cannot read {bound_stage}, the stage that the target binds")
        return
    utilization = 100.0 * cells / free
    by_area = area_height(cells, TOP_UTILIZATION, geometry)

    # The floorplan narrows the die by sites until the tile row, the SRAM
    # field or the area stops it. U must lie within the tolerance below the
    # target in every case: a die that the macros set explains a low figure
    # but does not meet the goal, which revision A lists as a miss.
    widths = {"the tile row": geometry["width_tiles"], "the SRAM field": geometry["width_field"]}
    setter = max(widths, key=widths.get)
    if width > widths[setter] + SITE + 1e-3:
        setter = "the area"
    passed = TOP_UTILIZATION - TOLERANCE <= utilization <= TOP_UTILIZATION
    rule = f"at most {TOP_UTILIZATION:g} and within {TOLERANCE:g} points of it, the die width set by {setter}"
    report.line(passed, "utilization",
                f"{utilization:.1f}% at {bound_stage} = {cells:,.0f} um2 of {count:,} cells / {free:,.0f} um2 "
                f"({core_area:,.0f} core - {tile_area:,.0f} tiles - {sram_area:,.0f} SRAMs with {halo:g} um halos "
                f"- {keep_area:,.0f} keep-out), {rule}"
                + (f"; {100.0 * here / free:.1f}% at {stage} ({here:,.0f} um2 of {here_count:,} cells), "
                   f"which the target does not bind" if bound_stage != stage else ""))

    # outline
    aspect = width / height
    report.line(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "outline aspect",
                f"die {width:.2f} x {height:.2f} um = {width * height:,.0f} um2, aspect {aspect:.3f} "
                f"({ASPECT:g} +- {ASPECT_TOLERANCE:g})")
    report.line(free >= free_area(2 * by_area, by_area, geometry) - 1.0, "outline at target",
                f"{TOP_UTILIZATION:g}% of the cells at {bound_stage} gives {2 * by_area:.2f} x {by_area:.2f} um = "
                f"{2 * by_area * by_area:,.0f} um2 "
                f"at 2:1; tile row {geometry['width_tiles']:.2f} um wide, SRAM field {geometry['width_field']:.2f} "
                f"um, stack {geometry['height_stack']:.2f} um high; die {width * height:,.0f} um2")

    # plain channels between the tiles: under a hard blockage, with no cell
    channels = [(tile_boxes[i][2], max(tile_boxes[i][1], tile_boxes[i + 1][1]),
                 tile_boxes[i + 1][0], min(tile_boxes[i][3], tile_boxes[i + 1][3])) for i in range(3)]
    widths = [channel[2] - channel[0] for channel in channels]
    hard = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    misses = []
    for i, channel in enumerate(channels):
        if not any(area(clip(box, channel)) >= area(channel) - 1e-3 for box in hard):
            misses.append(f"u_tile{i}-u_tile{i + 1} not under a hard blockage")
        cells = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and overlaps(box_um(block, inst.getBBox()), channel)]
        if cells:
            misses.append(f"u_tile{i}-u_tile{i + 1} holds {len(cells)} cells ({' '.join(cells[:3])})")
    report.line(all(0 < w <= CHANNEL_MAX for w in widths) and not misses, "tile channels",
                ", ".join(f"{w:.2f}" for w in widths) + f" um (at most {CHANNEL_MAX:g}), "
                + ("; ".join(misses) if misses else "each under a hard placement blockage and empty"))

    check_keep_out(report, block, keep_out)

    # pin sides and spans
    centres = [(box[0] + box[2]) / 2 for box in tile_boxes]
    tiles_top = max(box[3] for box in tile_boxes)
    row_a = min(box[1] for box in sram_boxes)
    row_a_top = row_a + sram_size[1] + halo
    shared = (centres[1] + CONTROL_OFFSET, centres[2] - CONTROL_OFFSET)
    tile_chains = package()["TILE_CHAINS"]
    wrong = []
    terms = signal_terms(block)
    for bterm in terms:
        name = bterm.getName()
        boxes = pin_boxes(block, bterm)
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0][0]
        index = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else None
        if name.startswith("clu_"):
            wanted, low, high, axis = "west", tiles_top, row_a_top, 1
        elif name.startswith("trk_"):
            wanted, low, high, axis = "east", tiles_top, keep_out[1], 1
        elif name.startswith(("scan_in", "scan_out")) and index is not None and index < 4 * tile_chains:
            centre = centres[index // tile_chains]
            wanted, low, high, axis = "south", centre - PIN_SPAN / 2, centre + PIN_SPAN / 2, 0
        else:
            wanted, low, high, axis = "south", shared[0], shared[1], 0
        position = (box[axis] + box[axis + 2]) / 2
        if edge_of(box, die) != [wanted]:
            wrong.append(f"{name} on {'/'.join(edge_of(box, die)) or 'no edge'}, wants {wanted}")
        elif not low - 1e-3 <= position <= high + 1e-3:
            wrong.append(f"{name} at {position:.2f}, span {low:.2f} to {high:.2f}")
    report.line(not wrong, "pin sides",
                f"{len(terms) - len(wrong)} of {len(terms)} pins on their edge and span: clu_ west, trk_ east below the "
                f"keep-out, scan_ by tile and the rest south between {shared[0]:.2f} and {shared[1]:.2f}"
                + (f"; off: {'; '.join(wrong[:12])}" if wrong else ""))

    # The tile's data pins lie on the north edge of its view in R0 and must
    # stay there in each instance's orientation (R0 or MY), facing the field.
    tile_height = tile_master.getHeight()
    data_terms = [mterm for mterm in tile_master.getMTerms() if mterm.getName().startswith(DATA_PINS)]
    off = []
    for mterm in data_terms:
        tops = [shape.yMax() for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
        if not tops or max(tops) != tile_height:
            off.append(f"{mterm.getName()} in the view")
    for inst in tiles:
        transform = inst.getTransform()
        north = inst.getBBox().yMax()
        for mterm in data_terms:
            tops = []
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    tops.append(max(corner.y() for corner in corners))
            if not tops or max(tops) != north:
                off.append(f"{inst.getName()}/{mterm.getName()} ({inst.getOrient()})")
    orients = " ".join(f"{inst.getName()} {inst.getOrient()}" for inst in tiles)
    report.line(bool(data_terms) and not off, "tile data pins",
                f"{len(data_terms)} hit_, trk_, cst_ pins of the tile view on its north edge, and on the north "
                f"edge of each instance ({orients}): {len(off)} off" + (f"; {' '.join(off[:6])}" if off else ""))


def wire_shapes(wire):
    """(box, layer names) of each segment and via of a routed wire."""
    import odb

    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                layers = (shape.getTechLayer().getName(),)
            shapes.append((shape.getBox(), layers))
    return shapes


def swire_layers(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getBlockVia()
        return (via.getBottomLayer().getName(), via.getTopLayer().getName())
    return (shape.getTechLayer().getName(),)


def check_keep_out(report, block, keep_out):
    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), keep_out)]
    fills = [fill for fill in block.getFills() if overlaps(box_um(block, fill.getRect()), keep_out)]
    supplies, signals = set(), set()
    for net in block.getNets():
        for swire in net.getSWires():
            if any(overlaps(box_um(block, shape), keep_out) for shape in swire.getWires()):
                supplies.add(net.getName())
        wire = net.getWire()
        if wire is not None and any(overlaps(box_um(block, box), keep_out) for box, _ in wire_shapes(wire)):
            signals.add(net.getName())
    pins = sorted({bterm.getName() for bterm in block.getBTerms()
                   for box, _ in pin_boxes(block, bterm) if overlaps(box, keep_out)})
    found = cells + sorted(signals) + sorted(supplies) + pins
    report.line(not found and not fills, "keep-out",
                f"({keep_out[0]:.2f}, {keep_out[1]:.2f}) to ({keep_out[2]:.2f}, {keep_out[3]:.2f}) um, "
                f"{KEEP_OUT_X:.0%} of width by {KEEP_OUT_Y:.0%} of height: {len(cells)} cells and fill "
                f"cells, {len(fills)} fill shapes, {len(signals)} routed nets, {len(supplies)} supply nets, "
                f"{len(pins)} pins" + (f"; {' '.join(found[:6])}" if found else ""))


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

def check_layers(report, block, level):
    tech = block.getDataBase().getTech()
    top = LEVELS[level]["top_layer"]
    top_level = tech.findLayer(top).getRoutingLevel()
    above = {}

    def note(layer, what):
        found = tech.findLayer(layer)
        if found is not None and found.getRoutingLevel() > top_level:
            above.setdefault(layer, set()).add(what)

    used = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for _, layers in wire_shapes(wire):
                for layer in layers:
                    used.add(layer)
                    note(layer, "routing")
        for swire in net.getSWires():
            for shape in swire.getWires():
                for layer in swire_layers(shape):
                    used.add(layer)
                    note(layer, "supply")
    for fill in block.getFills():
        note(fill.getTechLayer().getName(), "fill")
    for bterm in block.getBTerms():
        for _, layer in pin_boxes(block, bterm):
            used.add(layer)
            note(layer, "pin")
    obstructions = sorted({obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                           if obstruction.getBBox().getTechLayer() is not None})
    routing = sorted((layer for layer in used if tech.findLayer(layer).getType() == "ROUTING"),
                     key=lambda name: tech.findLayer(name).getRoutingLevel())
    text = f"wires, vias, fill and pins up to {routing[-1] if routing else 'no layer'}, top allowed {top}"
    if level == "top":
        text += f"; obstructions on {', '.join(obstructions) or 'no layer'} (keep-out blockage, allowed)"
    if above:
        text += "; above: " + "; ".join(f"{layer} {', '.join(sorted(kinds))}" for layer, kinds in sorted(above.items()))
    report.line(not above, "top layer", text)

    supply = sorted({layer for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                     for _, layer in pin_boxes(block, bterm)})
    report.line(supply == [top], "supply pin layer", f"supply pins on {', '.join(supply) or 'no layer'} ({top})")


# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

def sdc_limit(design):
    """Tightest set_max_transition of the level's SDCs that covers clock pins."""
    limits = []
    for mode in ("flow", "func", "shift"):
        path = os.path.join(ROOT, "constraints", f"{design}_{mode}.sdc")
        if not os.path.exists(path):
            continue
        for line in open(path):
            line = line.split("#")[0]
            match = re.match(r"\s*set_max_transition\s+(.*)$", line)
            if not match:
                continue
            words = match.group(1)
            value = float(re.search(r"(?<![-\w])(\d+(?:\.\d+)?)", words).group(1))
            if "-data_path" in words and "-clock_path" not in words:
                continue
            where = "clock paths" if "-clock_path" in words else "the design"
            limits.append((value, f"set_max_transition {value:g} on {where} in {os.path.basename(path)}"))
    return min(limits) if limits else None


def corner_files(level, design, odb_path, corner, tile_results):
    cells, sram_corner, tile_view = CORNERS[corner]
    libs = [os.path.join(PLATFORM, "lib", cells),
            os.path.join(SRAM_LIBS, f"{LEVELS[level]['sram']}_{sram_corner}.lib")]
    if level == "top":
        libs.append(os.path.join(tile_results, tile_view))
    stage = os.path.splitext(os.path.basename(odb_path))[0]
    spef = os.path.join(os.path.dirname(odb_path), f"{stage}_{corner}.spef")
    return libs, os.path.join(ROOT, "constraints", f"{design}_func.sdc"), spef


def clock_network(design, block, sources):
    """Pins from the clock ports through buffers, inverters and clock gates."""
    pins = []
    queue = [block.findBTerm(name).getNet() for name in sources if block.findBTerm(name) is not None]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster()
            name = master.getName()
            if CLOCK_GATE.match(name):
                kind, passes = "clock gates", iterm.getMTerm().getName() == "CLK"
            elif master.isBlock() or design.isSequential(master):
                kind, passes = "clock pins", False
            elif design.isBuffer(master) or design.isInverter(master):
                kind, passes = "buffers", True
            else:
                kind, passes = "other cells", False
            pins.append((iterm, kind))
            if passes:
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pins.append((output, kind))
                        queue.append(output.getNet())
    return pins


def open_session(level, odb_path, corner, tile_results):
    """One corner, mission mode, propagated clocks; runs inside OpenROAD."""
    from openroad import Design, Tech

    design_name = LEVELS[level]["design"]
    libs, sdc, spef = corner_files(level, design_name, odb_path, corner, tile_results)
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    for lib in libs:
        design.evalTclString(f"read_liberty {lib}")
    design.evalTclString(f"read_sdc {sdc}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    if os.path.exists(spef):
        design.evalTclString(f"read_spef {spef}")
        parasitics = os.path.basename(spef)
    else:
        design.evalTclString(f"source {os.path.join(PLATFORM, 'setRC.tcl')}")
        design.evalTclString("estimate_parasitics -placement")
        parasitics = "placement estimate"
    # the caller keeps the Tech alive, which the Design needs
    return tech, design, {"libs": [os.path.basename(lib) for lib in libs], "sdc": os.path.basename(sdc),
                          "parasitics": parasitics}


def clock_sources(design, clocks="[all_clocks]"):
    return design.evalTclString(
        f"set names {{}}; foreach clock {clocks} {{ foreach source [get_property $clock sources] "
        "{ lappend names [get_full_name $source] } }; join [lsort -unique $names]").split()


def measure_slew(level, odb_path, corner, tile_results):
    from openroad import Timing

    tech, design, files = open_session(level, odb_path, corner, tile_results)
    timing = Timing(design)
    block = design.getBlock()
    sources = clock_sources(design)
    classes = {}
    tree_cells = 0
    for iterm, kind in clock_network(design, block, sources):
        slew = timing.getPinSlew(iterm, Timing.Max) * 1e9
        worst = classes.setdefault(kind, [0, 0.0, ""])
        worst[0] += 1
        if slew > worst[1]:
            worst[1:] = [slew, iterm.getName()]
        if kind == "buffers" and iterm.isOutputSignal():
            tree_cells += 1
    print("SLEW " + json.dumps({"corner": corner, "classes": classes, "tree_cells": tree_cells, "sources": sources,
                                **files}))


def run_session(level, odb_path, corner, tile_results, timeout, option, tag):
    """(result, None) from a session of this script, or (None, why not)."""
    design_name = LEVELS[level]["design"]
    libs, sdc, _ = corner_files(level, design_name, odb_path, corner, tile_results)
    missing = [path for path in libs + [sdc] if not os.path.exists(path)]
    openroad = shutil.which("openroad")
    if openroad is None or missing:
        return None, f"cannot run: {'openroad not found' if openroad is None else ' '.join(missing)}"
    command = [openroad, "-python", "-exit", "-no_init", "-no_splash", os.path.abspath(__file__),
               level, "--odb", odb_path, "--tile-results", tile_results, option, corner]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"time-out after {timeout} s"
    lines = [line for line in done.stdout.splitlines() if line.startswith(tag + " ")]
    if done.returncode != 0 or not lines:
        tail = (done.stdout + done.stderr).strip().splitlines()[-3:]
        return None, f"no result (exit {done.returncode}): {' | '.join(tail)}"
    return json.loads(lines[-1][len(tag) + 1:]), None


def check_clock_slew(report, level, odb_path, stage, timeout, tile_results):
    design_name = LEVELS[level]["design"]
    limit = sdc_limit(design_name)
    for corner in CORNERS:
        item = f"clock slew {corner}"
        result, failure = run_session(level, odb_path, corner, tile_results, timeout, "--slew-corner", "SLEW")
        if failure:
            report.line(False, item, failure)
            continue
        classes = result["classes"]
        if not classes:
            report.line(False, item, "no pin found in the clock network")
            continue
        worst = max(classes.values(), key=lambda entry: entry[1])
        pins = sum(entry[0] for entry in classes.values())
        detail = ", ".join(f"{kind} {entry[1]:.3f} ({entry[0]})" for kind, entry in sorted(classes.items()))
        source = f"{result['sdc']}, {result['parasitics']}"
        bound = f"limit {limit[0]:g} ns from {limit[1]}" if limit else "no set_max_transition in the level's SDCs"
        if result["tree_cells"] == 0:
            report.line(False, item, f"{stage} holds no clock tree (no buffer in the clock network); worst "
                        f"{worst[1]:.3f} ns at {worst[2]} over {pins} pins: {detail}; {bound}; {source}")
        elif limit is None:
            report.line(True, item, f"worst {worst[1]:.3f} ns at {worst[2]} over {pins} pins: {detail}; no "
                        f"set_max_transition in the level's SDCs, so no limit applies; {source}")
        else:
            report.line(worst[1] <= limit[0], item,
                        f"worst {worst[1]:.3f} ns at {worst[2]} over {pins} pins: {detail}; {bound}; {source}")


# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

def measure_latency(level, odb_path, corner, tile_results):
    tech, design, files = open_session(level, odb_path, corner, tile_results)
    block = design.getBlock()
    sources = clock_sources(design, f"[get_clocks {LATENCY_CLOCK}]")
    tree_cells = sum(1 for iterm, kind in clock_network(design, block, sources)
                     if kind == "buffers" and iterm.isOutputSignal())

    # the registers and their arrivals as ::clock_arrival::measure finds
    # them, macros left out
    design.evalTclString(f"source {MEASURE}")
    scenes = design.evalTclString(
        f"lassign [::clock_arrival::measure {LATENCY_CLOCK}] name pins means; set ::latency_pins $pins; "
        "dict keys $means").split()
    registers = []
    if len(scenes) == 1:
        listing = design.evalTclString(
            "join [lmap {pin corners} $::latency_pins "
            f"{{ string cat [get_full_name $pin] {{ }} [dict get $corners {scenes[0]}] }}] \\n")
        registers = [(name, float(value) * 1e9) for name, value in
                     (line.rsplit(" ", 1) for line in listing.splitlines() if line.strip())]
    print("LATENCY " + json.dumps({"corner": corner, "scenes": scenes, "registers": registers,
                                   "tree_cells": tree_cells, **files}))


def check_clock_latency(report, level, odb_path, stage, timeout, tile_results):
    items = ("clock latency mean", "clock latency spread")
    result, failure = run_session(level, odb_path, LATENCY_CORNER, tile_results, timeout,
                                  "--latency-corner", "LATENCY")
    if failure:
        for item in items:
            report.line(False, item, failure)
        return
    registers = result["registers"]
    source = f"{LATENCY_CORNER} corner, {result['sdc']}, {result['parasitics']}"
    if len(result["scenes"]) != 1 or not registers:
        for item in items:
            report.line(False, item, f"no register of {LATENCY_CLOCK} found by ::clock_arrival::measure "
                        f"(scenes: {' '.join(result['scenes']) or 'none'}); {source}")
        return
    times = [time for _, time in registers]
    mean = sum(times) / len(times)
    low, high = min(registers, key=lambda entry: entry[1]), max(registers, key=lambda entry: entry[1])
    spread = high[1] - low[1]
    tree = result["tree_cells"] > 0
    no_tree = "" if tree else f"{stage} holds no clock tree (no buffer in the clock network of {LATENCY_CLOCK}); "
    report.line(tree and mean <= LATENCY_MEAN, items[0],
                f"{no_tree}{mean:.3f} ns over {len(registers):,} registers of {LATENCY_CLOCK}, target "
                f"{LATENCY_MEAN:g} ns or less; {source}")
    report.line(tree and spread <= LATENCY_SPREAD, items[1],
                f"{no_tree}{spread:.3f} ns from {low[1]:.3f} ns at {low[0]} to {high[1]:.3f} ns at {high[0]}, "
                f"target {LATENCY_SPREAD:g} ns or less; {source}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layout targets of one level that the sign-off does not measure.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="database, by default the level's STAGE.odb")
    parser.add_argument("--stage", default="6_final", help="flow stage of the default database")
    parser.add_argument("--bound-odb", help="database of the stage that binds the utilization, by default "
                        "3_place (tile) or 2_floorplan (top) beside the database")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each timing session")
    parser.add_argument("--tile-results", default=RESULTS.format(design="cleat_tile"),
                        help="directory of the tile's Liberty views for the top's timing sessions")
    parser.add_argument("--slew-corner", choices=sorted(CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--latency-corner", choices=sorted(CORNERS), help=argparse.SUPPRESS)
    args = parser.parse_args()

    level = args.level
    design = LEVELS[level]["design"]
    odb_path = os.path.abspath(args.odb or os.path.join(RESULTS.format(design=design), f"{args.stage}.odb"))
    tile_results = os.path.abspath(args.tile_results)
    if args.slew_corner:
        measure_slew(level, odb_path, args.slew_corner, tile_results)
        return 0
    if args.latency_corner:
        measure_latency(level, odb_path, args.latency_corner, tile_results)
        return 0

    import odb

    if not os.path.exists(odb_path):
        print(f"FAIL  database             {odb_path} not found")
        print(f"TARGETS FAIL {level}")
        return 1
    stage = os.path.splitext(os.path.basename(odb_path))[0]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL  database             {odb_path} holds no block")
        print(f"TARGETS FAIL {level}")
        return 1
    print(f"{level} {block.getName()} from {odb_path}")

    report = Report()
    try:
        run_checks(report, args, level, block, odb_path, stage)
    except Exception as error:
        report.line(False, "run", f"stopped on {type(error).__name__}: {error}")
    if report.misses:
        print(f"TARGETS FAIL {level}: {len(report.misses)} misses ({', '.join(report.misses)})")
        return 1
    print(f"TARGETS PASS {level}")
    return 0


def run_checks(report, args, level, block, odb_path, stage):
    import odb

    # The specification binds the tile's utilization at placement and the
    # top's at the floorplan, so the cells are counted in that stage's
    # database of the same run.
    bound_stage = "3_place" if level == "tile" else "2_floorplan"
    bound_cells = None
    if stage != bound_stage or args.bound_odb:
        path = os.path.abspath(args.bound_odb or os.path.join(os.path.dirname(odb_path), f"{bound_stage}.odb"))
        bound_cells = (None, 0, path)
        if os.path.exists(path):
            bound_db = odb.dbDatabase.create()
            odb.read_db(bound_db, path)
            bound_cells = cell_area(bound_db.getChip().getBlock()) + (bound_stage,)
    if level == "tile":
        check_tile(report, block, stage, bound_cells)
    else:
        check_top(report, block, stage, bound_cells)
    check_layers(report, block, level)
    tile_results = os.path.abspath(args.tile_results)
    check_clock_slew(report, level, odb_path, stage, args.timeout, tile_results)
    if level == "top":
        check_clock_latency(report, level, odb_path, stage, args.timeout, tile_results)


if __name__ == "__main__":
    sys.exit(main())
