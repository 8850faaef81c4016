#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed layout against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

TILE_SIDES = [
    ("north", ["hit_*", "trk_*", "cst_*"]),
    ("south", ["clk", "rst_n", "cfg_*", "sts_*", "scan_*"]),
]

LEVELS = {
    "tile": {
        "config": "flow/cleat_tile/config.mk",
        "utilization": 58.0,
        "top_layer": "Metal5",
        "chains": "TILE_CHAINS",
    },
    "top": {
        "config": "flow/cleat_tf/config.mk",
        "utilization": None,
        "top_layer": "TopMetal1",
        "chains": "TOP_CHAINS",
    },
}

MACRO_ORIENTS = ("R0", "MX", "MY")
CHAIN_LIMIT = 1000
SYNCHRONIZER_FIRST = ["*reset_sync*stage1*", "*sync_2ff*stage1*"]
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*|and2)_\d+$")
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna\w*)_?\d*$|filler|tap", re.IGNORECASE)


class Report:
    def __init__(self):
        self.misses = 0

    def line(self, passed, item, text):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.misses += 1
        print(f"{verdict:5} {item:18} {text}")

    def skip(self, item, text):
        print(f"{'SKIP':5} {item:18} {text}")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(path, overrides):
    """Literal assignments of a config.mk; made-up values are left out."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*(#.*)?$", line)
        if match and "$" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    for item in overrides:
        name, _, value = item.partition("=")
        settings[name] = value
    return settings


def interface_sides(path):
    """Side column of the top-level port table in the interface datasheet."""
    sides = {}
    in_table = False
    for line in open(path):
        if line.startswith("1. Top-level ports"):
            in_table = True
        elif in_table and re.match(r"\d+\. ", line):
            break
        elif in_table:
            match = re.match(r"``(\w+)``\s+(in|out)\s+\d+\s+(?:\S+\s+)?(north|south|east|west)\s", line)
            if match:
                sides.setdefault(match.group(3), []).append(match.group(1))
    return list(sides.items())


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

def load_block(args, settings):
    import odb

    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
        lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
        lefs += args.lef
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def overlap(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    return (x1 - x0) * (y1 - y0) if x1 > x0 and y1 > y0 else 0.0


def bounds(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(report, block, target, halo, tolerance):
    core = bounds(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keep_out = 0.0
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            x0, y0, x1, y1 = bounds(block, inst.getBBox())
            keep_out += overlap((x0 - halo, y0 - halo, x1 + halo, y1 + halo), core)
        elif not PHYSICAL_CELLS.search(master.getName()):
            cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    free = core_area - keep_out
    utilization = 100.0 * cells / free
    report.line(abs(utilization - target) <= tolerance, "utilization",
                f"{utilization:.1f}% = {cells:,.0f} um2 of cells / ({core_area:,.0f} um2 core"
                f" - {keep_out:,.0f} um2 macros and {halo:g} um halos), target {target:g} +- {tolerance:g}")


def pin_side(block, bterm):
    die = bounds(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x0, y0, x1, y1 = bounds(block, box)
            if y1 >= die[3] - 1e-3:
                sides.add("north")
            if y0 <= die[1] + 1e-3:
                sides.add("south")
            if x0 <= die[0] + 1e-3:
                sides.add("west")
            if x1 >= die[2] - 1e-3:
                sides.add("east")
    return sides


def check_pin_sides(report, block, sides):
    misplaced = []
    unplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for side, patterns in sides
                       if any(fnmatch.fnmatchcase(name.split("[")[0], p) for p in patterns)), None)
        found = pin_side(block, bterm)
        count += 1
        if not bterm.getBPins():
            unplaced.append(name)
        elif wanted is None or found != {wanted}:
            misplaced.append(f"{name} on {'/'.join(sorted(found)) or 'no edge'}, wants {wanted}")
    report.line(not unplaced, "pins placed", f"{count - len(unplaced)} of {count} signal ports have a pin"
                + (f", missing: {' '.join(unplaced[:8])}" if unplaced else ""))
    report.line(not misplaced, "pin sides", f"{count - len(misplaced) - len(unplaced)} of {count} on their edge"
                + (f", off: {'; '.join(misplaced[:8])}" if misplaced else ""))


def check_macros(report, block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in MACRO_ORIENTS]
    report.line(bool(macros) and not wrong, "macro orient",
                f"{len(macros) - len(wrong)} of {len(macros)} macros in {' or '.join(MACRO_ORIENTS)}"
                + (f", off: {'; '.join(wrong)}" if wrong else ""))
    core = bounds(block, block.getCoreArea())
    outside = [inst.getName() for inst in macros
               if overlap(bounds(block, inst.getBBox()), core) < box_area(block, inst.getBBox()) - 1e-6]
    report.line(not outside, "macro in core", f"{len(macros) - len(outside)} of {len(macros)} inside the core"
                + (f", outside: {' '.join(outside)}" if outside else ""))


def check_layers(report, block, settings, top_layer):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(top_layer).getRoutingLevel()

    setting = settings.get("MAX_ROUTING_LAYER")
    if setting is None:
        report.line(False, "layer setting", "MAX_ROUTING_LAYER is not set literally in the flow's settings")
    else:
        level = tech.findLayer(setting).getRoutingLevel()
        report.line(level <= top, "layer setting", f"MAX_ROUTING_LAYER = {setting}, top allowed {top_layer}")

    stored = block.getMaxRoutingLayer()
    if stored > 0:
        report.line(stored <= top, "layer database", f"routing layers up to level {stored}, {top_layer} is level {top}")
    else:
        report.skip("layer database", "the database holds no routing layer setting")

    high = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(f"pin {bterm.getName()} {box.getTechLayer().getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for shape in wire_layers(wire):
                if shape.getRoutingLevel() > top:
                    high.add(f"net {net.getName()} {shape.getName()}")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(f"supply {net.getName()} {layer.getName()}")
    report.line(not high, "layer shapes", f"no pin, wire or strap above {top_layer}"
                if not high else f"above {top_layer}: {'; '.join(sorted(high)[:8])}")


def wire_layers(wire):
    import odb

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer)
    return layers


def check_keep_out(report, block, box):
    x0, y0, x1, y1 = box
    inside = [inst.getName() for inst in block.getInsts()
              if inst.getPlacementStatus() != "NONE" and overlap(bounds(block, inst.getBBox()), box) > 0]
    metal = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlap(bounds(block, shape), box) > 0:
                    metal.add(net.getName())
    report.line(not inside and not metal, "keep-out",
                f"({x0:g} {y0:g}) to ({x1:g} {y1:g}): {len(inside)} cells, straps of {len(metal)} nets"
                + (f", cells: {' '.join(inside[:6])}" if inside else ""))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]


def next_in_chain(net, seen):
    """Flops, scan outputs and macro scan inputs reached through pass cells."""
    flops, outputs, macros, nets = [], [], [], [net]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                outputs.append(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                flops.append(inst)
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                macros.append(f"{inst.getName()}/{pin}")
            elif PASS_CELLS.match(inst.getMaster().getName()) and pin == "A":
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        nets.append(out.getNet())
    return flops, outputs, macros


def trace_chains(block, inputs):
    """Chains from each scan_in; one that enters a macro passes through it."""
    chains = []
    for name in inputs:
        chain, ending, problem, through = [], None, None, None
        flops, outputs, macros = next_in_chain(block.findBTerm(name).getNet(), set())
        if macros and not flops and not outputs:
            through = macros[0] if len(macros) == 1 else None
            problem = None if through else f"branches to {len(macros)} macro pins"
            chains.append((name, ending, problem, chain, through))
            continue
        while True:
            if len(flops) + len(outputs) + len(macros) != 1:
                problem = f"branches to {len(flops)} flops, {len(outputs)} ports and {len(macros)} macro pins"
                break
            if outputs:
                ending = outputs[0]
                break
            if macros:
                problem = f"enters {macros[0]} after {len(chain)} flops"
                break
            flop = flops[0]
            if flop in chain:
                problem = "loops"
                break
            chain.append(flop)
            q = flop.findITerm("Q")
            flops, outputs, macros = next_in_chain(q.getNet() if q else None, set())
        chains.append((name, ending, problem, chain, through))
    return chains


def clock_source(inst):
    """Port that clocks a flop, through buffers, inverters and clock gates."""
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
        iterm = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
    return None


def check_chains(report, block, count, limit, balance):
    flops = scan_flops(block)
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        report.line(False, "scan chains", f"{len(flops)} scan flops, none stitched")
        return
    inputs = sorted((b.getName() for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName())),
                    key=lambda n: int(re.search(r"\d+", n).group()))
    traced = trace_chains(block, inputs)
    chains = [entry for entry in traced if entry[4] is None]
    through = [entry for entry in traced if entry[4] is not None]
    report.line(len(chains) == count, "chain count",
                f"{len(chains)} chains of this level from scan_in, {count} wanted"
                + (f"; {len(through)} pass through macros" if through else ""))
    for name, _, _, _, pin in through:
        inst = block.findInst(pin.split("/")[0])
        out = inst.findITerm(pin.split("/")[1].replace("scan_in", "scan_out"))
        _, outputs, _ = next_in_chain(out.getNet() if out else None, set())
        wanted = name.replace("scan_in", "scan_out")
        report.line(outputs == [wanted], f"chain {name}",
                    f"through {pin} to {' '.join(outputs) or 'no port'}, {wanted} wanted")

    # Chains are balanced within their clock domain.
    clocks = {name: clock_source(chain[0]) if chain else None for name, _, _, chain, _ in chains}
    means = {}
    for name, _, _, chain, _ in chains:
        means.setdefault(clocks[name], []).append(len(chain))
    means = {clock: sum(lengths) / len(lengths) for clock, lengths in means.items()}
    covered = set()
    for name, ending, problem, chain, _ in chains:
        first = chain[0].getName() if chain else "-"
        last = chain[-1].getName() if chain else "-"
        covered.update(inst.getName() for inst in chain)
        misses = []
        if problem:
            misses.append(problem)
        if ending != name.replace("scan_in", "scan_out"):
            misses.append(f"ends on {ending}")
        if len(chain) > limit:
            misses.append(f"over {limit} flops")
        mean = means[clocks[name]]
        if abs(len(chain) - mean) > balance * mean:
            misses.append(f"off the {clocks[name]} mean of {mean:.0f} by over {balance:.0%}")
        if len({clock_source(inst) for inst in chain}) > 1:
            misses.append("more than one clock")
        if any(fnmatch.fnmatchcase(last, p) for p in SYNCHRONIZER_FIRST):
            misses.append("ends on a synchronizer's first stage")
        report.line(not misses, f"chain {name}", f"{len(chain)} flops on {clocks[name]} to {ending}, "
                    f"{first} ... {last}" + (f", {'; '.join(misses)}" if misses else ""))

    missing = [inst.getName() for inst in flops if inst.getName() not in covered]
    report.line(not missing, "chain coverage", f"{len(covered)} of {len(flops)} scan flops on a chain"
                + (f", off: {' '.join(missing[:6])}" if missing else ""))

    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_dfrbp", inst.getMaster().getName())]
    report.line(not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} flops without scan"
                + (f": {' '.join(plain[:6])}" if plain else ""))


def package_value(name):
    """Integer localparam of the RTL package, evaluated over the ones before it."""
    values = {}
    path = os.path.join(ROOT, "rtl", "cleat_pkg.sv")
    for key, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", open(path).read()):
        try:
            values[key] = int(eval(re.sub(r"//.*", "", expression), {"__builtins__": {}}, dict(values)))
        except Exception:
            pass
    return values.get(name)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against its floorplan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs and --lef")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF for --def")
    parser.add_argument("--config", help="the flow's config.mk")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="override a setting")
    parser.add_argument("--utilization", type=float, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points around the utilization target")
    parser.add_argument("--chains", type=int, help="chain count")
    parser.add_argument("--chain-limit", type=int, default=CHAIN_LIMIT, help="most flops in a chain")
    parser.add_argument("--no-chains", action="store_true", help="before stitching")
    parser.add_argument("--keep-out", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="top only")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL  openroad not found")
            return 1
        os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

    level = LEVELS[args.level]
    config = args.config or os.path.join(ROOT, level["config"])
    settings = read_settings(config, args.set)
    block = load_block(args, settings)
    report = Report()
    print(f"{args.level} {block.getName()} from {args.odb or args.def_file}, settings {config}")

    target = args.utilization if args.utilization is not None else level["utilization"]
    if target is not None:
        check_utilization(report, block, target, float(settings.get("SRAM_HALO", settings.get("MACRO_HALO", 0))),
                          args.tolerance)
    else:
        report.skip("utilization", "no target for this level")

    sides = TILE_SIDES if args.level == "tile" else interface_sides(os.path.join(ROOT, "doc", "interface.rst"))
    check_pin_sides(report, block, sides)
    check_macros(report, block)
    check_layers(report, block, settings, level["top_layer"])

    if args.keep_out:
        check_keep_out(report, block, args.keep_out)
    elif args.level == "top":
        report.line(False, "keep-out", "the top needs --keep-out")

    if args.no_chains:
        report.skip("scan chains", "not stitched at this stage")
    else:
        count = args.chains or package_value(level["chains"])
        if count is None:
            report.line(False, "chain count", f"{level['chains']} not found in rtl/cleat_pkg.sv")
        else:
            check_chains(report, block, count, args.chain_limit, 0.1)

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
