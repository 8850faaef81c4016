#!/usr/bin/env python3
# ==============================================================================
# padding_cells.py: candidate clock padding cells from the kit's Liberty
# ==============================================================================
"""Delay, output transition, input capacitance and power of each candidate
cell for the ECO's clock padding stages, read from the kit's Liberty.

Usage: padding_cells.py KIT_LIB_DIR [--slew NS] [--loads PF,PF] [--freq MHZ]
"""

import argparse
import bisect
import os
import re
import sys

CELLS = ["sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_4", "sg13g2_buf_2",
         "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
CORNERS = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
           "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
           "typ": "sg13g2_stdcell_typ_1p20V_25C.lib"}


def cell_text(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"padding_cells: {cell} not in the Liberty")
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start:at]
    sys.exit(f"padding_cells: {cell} has no end")


def table(text, name):
    match = re.search(name + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                      r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"padding_cells: no table {name}")
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")]
            for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        sys.exit(f"padding_cells: table {name} is not {len(slews)}x{len(loads)}")
    return slews, loads, rows


def lookup(grid, slew, load):
    slews, loads, rows = grid

    def bracket(axis, value):
        at = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return at - 1, at, (value - axis[at - 1]) / (axis[at] - axis[at - 1])

    i0, i1, s = bracket(slews, slew)
    j0, j1, t = bracket(loads, load)
    low = rows[i0][j0] * (1 - t) + rows[i0][j1] * t
    high = rows[i1][j0] * (1 - t) + rows[i1][j1] * t
    return low * (1 - s) + high * s


def input_cap(text):
    match = re.search(r"pin\s*\(A\)\s*\{[^}]*?capacitance\s*:\s*([0-9.]+)", text, re.S)
    if not match:
        sys.exit("padding_cells: no input capacitance")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib_dir")
    parser.add_argument("--slew", type=float, default=0.06)
    parser.add_argument("--loads", default="0.02,0.05")
    parser.add_argument("--freq", type=float, default=140.0)
    args = parser.parse_args()
    loads = [float(v) for v in args.loads.split(",")]

    texts = {}
    for corner, name in CORNERS.items():
        with open(os.path.join(args.lib_dir, name)) as handle:
            texts[corner] = handle.read()
    voltage = 1.2

    header = ["cell", "Cin fF"]
    for load in loads:
        header += [f"slow d@{load * 1000:g}", f"slow tr@{load * 1000:g}", f"fast d@{load * 1000:g}"]
    header += ["E fJ", "uW/stage"]
    print("\t".join(header))
    for cell in CELLS:
        body = {corner: cell_text(text, cell) for corner, text in texts.items()}
        row = [cell, f"{input_cap(body['typ']) * 1000:.2f}"]
        for load in loads:
            for corner, kinds in (("slow", ("cell", "transition")), ("fast", ("cell",))):
                for kind in kinds:
                    names = ("cell_rise", "cell_fall") if kind == "cell" else ("rise_transition", "fall_transition")
                    value = sum(lookup(table(body[corner], n), args.slew, load) for n in names) / 2
                    row.append(f"{value:.3f}")

        # internal energy of one rise and one fall at the smaller load, and
        # the stage's own input charged once a cycle, at the typical corner
        energy = sum(lookup(table(body["typ"], n), args.slew, loads[0]) for n in ("rise_power", "fall_power"))
        cycle = energy + input_cap(body["typ"]) * voltage ** 2
        row += [f"{energy * 1000:.1f}", f"{cycle * 1e-12 * args.freq * 1e6 * 1e6:.1f}"]
        print("\t".join(row))


if __name__ == "__main__":
    main()
