# ==============================================================================
# scan_description.py: scan chains of a database for the tester
# ==============================================================================

# Run as: openroad -python -exit -no_init flow/scan_description.py ODB OUT
#         [--tile FILE] [--chains N]
#
# Each chain is traced from scan_in[i] through the scan flops (SCD to Q),
# the buffers, delay cells, inverters and the and2 gates with scan_en that
# the stitch inserts, to scan_out[i]. A hardened block on the way (a tile)
# counts as one segment, from its scan_in[k] pin to its scan_out[k] pin,
# whose length comes from the block's own description (--tile). Any chain that
# cannot be traced fails the run, and no description is written.

import argparse
import os
import re
import sys

import odb

PASS_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
AND_GATE = re.compile(r"sg13g2_and2_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")
FLOP_WITHOUT_SCAN = re.compile(r"sg13g2_dfrbpq?_\d+$")
PORT_INDEX = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\S+) clock (\S+) length (\d+)$")


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tile descriptions
# ------------------------------------------------------------------------------

def read_description(path):
    if not os.path.isfile(path):
        raise TraceError(f"tile description {path} does not exist")
    design, chains = None, {}
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line.startswith("design "):
                design = line.split()[1]
            match = CHAIN_LINE.match(line)
            if match:
                chains[match.group(2)] = (match.group(4), int(match.group(5)))
    if design is None or not chains:
        raise TraceError(f"tile description {path} names no design or no chain")
    return design, chains


# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driver(net):
    """The output pin or input port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm, None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return None, bterm
    return None, None


def source_port(net, through, what):
    """The input port behind a net, through the cells that `through` accepts,
    with the number of inverters passed."""
    inversions = 0
    for _ in range(200):
        if net is None:
            raise TraceError(f"{what} is not connected")
        iterm, bterm = driver(net)
        if bterm is not None:
            return bterm.getName(), inversions
        if iterm is None:
            raise TraceError(f"{what} reaches undriven net {net.getName()}")
        inst = iterm.getInst()
        pin = through(inst)
        if pin is None:
            raise TraceError(f"{what} reaches {inst.getName()} ({inst.getMaster().getName()})")
        if INVERTER.match(inst.getMaster().getName()):
            inversions += 1
        net = inst.findITerm(pin).getNet()
    raise TraceError(f"{what} passes more than 200 cells")


def through_buffers(inst):
    return "A" if PASS_CELL.match(inst.getMaster().getName()) else None


def through_clock_tree(inst):
    name = inst.getMaster().getName()
    if PASS_CELL.match(name):
        return "A"
    if CLOCK_GATE.match(name):
        return "CLK"
    return None


class Design:
    def __init__(self, block, tiles):
        self.block = block
        self.tiles = tiles
        self.enable_cache = {}
        self.clock_cache = {}

    def is_enable(self, net):
        """Whether a net carries scan_en without inversion."""
        if net is None:
            return False
        key = net.getId()
        if key not in self.enable_cache:
            try:
                port, inversions = source_port(net, through_buffers, "enable")
                self.enable_cache[key] = port == "scan_en" and inversions % 2 == 0
            except TraceError:
                self.enable_cache[key] = False
        return self.enable_cache[key]

    def clock(self, iterm, what):
        net = iterm.getNet()
        if net is None:
            raise TraceError(f"clock pin of {what} is not connected")
        key = net.getId()
        if key not in self.clock_cache:
            port, inversions = source_port(net, through_clock_tree, f"clock of {what}")
            if inversions % 2:
                raise TraceError(f"clock of {what} is inverted from {port}")
            self.clock_cache[key] = port
        return self.clock_cache[key]

    def gate_data_pin(self, inst, pin):
        """For an and2 reached on `pin`, whether its other input is scan_en."""
        other = "B" if pin == "A" else "A"
        return self.is_enable(inst.findITerm(other).getNet())

    def next_stops(self, net):
        """Scan pins reached from a net: (kind, object, pin, inverted)."""
        stops, seen, nets = [], set(), [(net, False)]
        while nets:
            net, inverted = nets.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and PORT_INDEX.match(bterm.getName()):
                    stops.append(("port", bterm, bterm.getName(), inverted))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster()
                if master.isBlock():
                    if PORT_INDEX.match(pin) and pin.startswith("scan_in"):
                        stops.append(("tile", inst, pin, inverted))
                    continue
                name = master.getName()
                if pin == "SCD":
                    stops.append(("flop", inst, pin, inverted))
                elif PASS_CELL.match(name) and pin == "A":
                    out = output_iterm(inst)
                    nets.append((out.getNet() if out else None, inverted ^ bool(INVERTER.match(name))))
                elif AND_GATE.match(name) and self.gate_data_pin(inst, pin):
                    out = output_iterm(inst)
                    nets.append((out.getNet() if out else None, inverted))
        return stops


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def trace_chain(design, scan_in, scan_out):
    """Segments of one chain: ("flop", name, 1, clock, inverted) or
    ("tile", instance, length, clock, inverted, pin_in, pin_out)."""
    block = design.block
    segments, visited = [], set()
    stops = design.next_stops(block.findBTerm(scan_in).getNet())
    while True:
        where = plain_name(segments[-1][1]) if segments else scan_in
        if len(stops) != 1:
            names = ", ".join(f"{s[1].getName()}/{s[2]}" if s[0] != "port" else s[2] for s in stops[:4])
            raise TraceError(f"{scan_in}: after {where} the chain reaches {len(stops)} scan pins"
                             + (f" ({names})" if names else ""))
        kind, thing, pin, inverted = stops[0]
        if kind == "port":
            if pin != scan_out:
                raise TraceError(f"{scan_in}: the chain ends on {pin}, not on {scan_out}")
            return segments, inverted
        name = thing.getName()
        if (name, pin) in visited:
            raise TraceError(f"{scan_in}: the chain loops at {name}")
        visited.add((name, pin))
        if kind == "flop":
            if not design.is_enable(thing.findITerm("SCE").getNet()):
                raise TraceError(f"{scan_in}: SCE of {name} is not driven from scan_en")
            clock = design.clock(thing.findITerm("CLK"), name)
            segments.append(("flop", name, 1, clock, inverted))
            out = thing.findITerm("Q")
            stops = design.next_stops(out.getNet() if out else None)
            continue
        # a hardened tile on the way
        master = thing.getMaster().getName()
        pin_out = pin.replace("scan_in", "scan_out")
        enable = thing.findITerm("scan_en")
        if enable is None or not design.is_enable(enable.getNet()):
            raise TraceError(f"{scan_in}: {name}/scan_en is not driven from scan_en")
        if design.tiles is None:
            raise TraceError(f"{scan_in}: passes {name}/{pin}, and no tile description was given (--tile)")
        tile_design, tile_chains = design.tiles
        if tile_design != master:
            raise TraceError(f"{scan_in}: {name} is a {master}, the tile description is of {tile_design}")
        if pin not in tile_chains:
            raise TraceError(f"{scan_in}: the {master} description has no chain on {pin}")
        tile_clock, length = tile_chains[pin]
        clock_pin = thing.findITerm(tile_clock)
        if clock_pin is None:
            raise TraceError(f"{scan_in}: {name} has no clock pin {tile_clock}")
        clock = design.clock(clock_pin, name)
        segments.append(("tile", name, length, clock, inverted, pin, pin_out))
        out = thing.findITerm(pin_out)
        if out is None:
            raise TraceError(f"{scan_in}: {name} has no pin {pin_out}")
        stops = design.next_stops(out.getNet())


def ports(block, kind):
    found = {}
    for bterm in block.getBTerms():
        match = PORT_INDEX.match(bterm.getName())
        if match and match.group(1) == kind:
            found[int(match.group(2))] = bterm.getName()
    return found


# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------

def chain_length(segments):
    return sum(s[2] for s in segments)


def plain_name(name):
    return name.replace("\\", "")


def describe(block, odb_path, tile_path, chains, scan_flops, plain_flops):
    lines = [
        f"design {block.getName()}",
        f"database {os.path.abspath(odb_path)}",
        f"tile description {os.path.abspath(tile_path) if tile_path else 'not given'}",
        "shift mode scan_mode 1, scan_en 1, both clocks at 40 ns",
        "order from scan_in to scan_out, position 1 next to scan_in",
        "instance names as in the netlist, without escapes",
        f"scan flops {scan_flops}, flops without scan {plain_flops}",
        f"chains {len(chains)}",
        "",
        "summary",
    ]
    for index, (scan_in, scan_out, segments, _) in chains:
        length = chain_length(segments)
        own = sum(1 for s in segments if s[0] == "flop")
        tiles = [s for s in segments if s[0] == "tile"]
        text = f"  {index:3d} {scan_in:13s} {scan_out:14s} {segments[0][3] if segments else '-':9s}"
        text += f" {length:6d}"
        if tiles:
            text += "  tile chain " + ", ".join(f"{s[1]}/{s[5]}" for s in tiles)
            text += f" and {own} top flops" if own else ""
        lines.append(text)
    for index, (scan_in, scan_out, segments, inverted_out) in chains:
        length = chain_length(segments)
        lines += ["", f"chain {index} {scan_in} {scan_out} clock {segments[0][3]} length {length}"]
        position = 1
        for segment in segments:
            mark = " inverted" if segment[4] else ""
            if segment[0] == "flop":
                lines.append(f"  {position:5d} {plain_name(segment[1])}{mark}")
                position += 1
                continue
            _, name, count, _, _, pin_in, pin_out = segment
            lines.append(f"  {position:5d}-{position + count - 1} tile chain {name}/{pin_in} to "
                         f"{name}/{pin_out}, see the tile's description, {count} flops{mark}")
            position += count
        if inverted_out:
            lines.append(f"  {scan_out} inverted")
        lines.append(f"end chain {index}")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan description of a routed database.")
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--tile", help="description of the hardened tile that the chains pass")
    parser.add_argument("--chains", type=int, help="chain count that the database must hold")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    if not os.path.isfile(args.odb):
        raise TraceError(f"database {args.odb} does not exist")
    tiles = read_description(args.tile) if args.tile else None

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise TraceError(f"{args.odb} holds no design")

    inputs, outputs = ports(block, "scan_in"), ports(block, "scan_out")
    if not inputs:
        raise TraceError("the design has no scan_in port")
    if sorted(inputs) != list(range(len(inputs))) or sorted(outputs) != sorted(inputs):
        raise TraceError(f"scan ports do not pair up: {len(inputs)} scan_in, {len(outputs)} scan_out")
    if args.chains is not None and len(inputs) != args.chains:
        raise TraceError(f"{len(inputs)} chains in the database, {args.chains} expected")

    design = Design(block, tiles)
    chains, problems, on_chain = [], [], {}
    for index in sorted(inputs):
        try:
            segments, inverted_out = trace_chain(design, inputs[index], outputs[index])
        except TraceError as error:
            problems.append(str(error))
            continue
        if not segments:
            problems.append(f"{inputs[index]}: no flop between {inputs[index]} and {outputs[index]}")
            continue
        clocks = sorted({s[3] for s in segments})
        if len(clocks) != 1:
            problems.append(f"{inputs[index]}: the chain holds clocks {', '.join(clocks)}")
            continue
        for segment in segments:
            key = segment[1] if segment[0] == "flop" else f"{segment[1]}/{segment[5]}"
            if key in on_chain:
                problems.append(f"{key} is on {on_chain[key]} and {inputs[index]}")
            on_chain[key] = inputs[index]
        chains.append((index, (inputs[index], outputs[index], segments, inverted_out)))

    scan_flops = [inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None
                  and not inst.getMaster().isBlock()]
    off = [name for name in scan_flops if name not in on_chain]
    if off and not problems:
        problems.append(f"{len(off)} scan flops are on no chain, first {' '.join(off[:4])}")
    plain = sum(1 for inst in block.getInsts() if FLOP_WITHOUT_SCAN.match(inst.getMaster().getName()))

    if problems:
        for problem in problems:
            print(f"SCAN DESCRIPTION FAIL {problem}")
        print(f"SCAN DESCRIPTION FAIL {block.getName()}: {len(problems)} chain problems, "
              f"{len(chains)} of {len(inputs)} chains traced, nothing written")
        return 1

    text = describe(block, args.odb, args.tile, chains, len(scan_flops), plain)
    with open(args.out + ".tmp", "w") as file:
        file.write(text)
    os.replace(args.out + ".tmp", args.out)
    for index, (scan_in, scan_out, segments, _) in chains:
        length = chain_length(segments)
        print(f"chain {index:3d} {scan_in:13s} {scan_out:14s} {segments[0][3]:9s} {length:6d}")
    print(f"SCAN DESCRIPTION PASS {block.getName()}: {len(chains)} chains, written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except TraceError as error:
        print(f"SCAN DESCRIPTION FAIL {error}")
        status = 1
    except Exception as error:
        print(f"SCAN DESCRIPTION FAIL {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
