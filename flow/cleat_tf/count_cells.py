# ==============================================================================
# count_cells.py: logic cells of the top after synthesis
# ==============================================================================

import re
import sys

MACROS = ("RM_IHPSG13_", "cleat_tile")


def main(path):
    counts = {}
    areas = {}
    for line in open(path):
        match = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if match and match.group(3).startswith(("sg13g2_",) + MACROS):
            count, area, cell = match.groups()
            counts[cell] = int(count)
            areas[cell] = 0.0 if area == "-" else float(area)

    buffers = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_buf_"))
    macros = sum(n for cell, n in counts.items() if cell.startswith(MACROS))
    flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
    gates = sum(n for cell, n in counts.items() if "lgcp" in cell)
    total = sum(counts.values())
    logic = total - buffers - macros
    area = sum(a for cell, a in areas.items()
               if not cell.startswith(MACROS) and not cell.startswith("sg13g2_buf_"))

    rows = [
        ("cells", total),
        ("macros", macros),
        ("buffers", buffers),
        ("logic cells without buffers", logic),
        ("flops", flops),
        ("clock gates", gates),
        ("logic area without buffers (um2)", round(area)),
    ]
    for name, value in rows:
        print(f"{name:34s} {value:>10}")
    if logic > 36000:
        sys.exit(f"{logic} logic cells exceed the allowed 36,000")
    if logic > 24000:
        print(f"note: {logic} logic cells exceed the planned 24,000")


if __name__ == "__main__":
    main(sys.argv[1])
