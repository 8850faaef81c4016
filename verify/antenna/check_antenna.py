"""Strict antenna check of a GDS: the kit's antenna rules without driver credit.

The kit's antenna deck gives a gate's net credit for any diffusion that the
net reaches, and it builds the net layer by layer, so a net that only a
higher metal joins to its driver passes at every lower layer where it does
not yet reach it. Sign-off reads a hardened tile as a black box and does not
see the nets that cross its edge. This check reads the report of a copy of
the kit's deck, made at run time by strict_deck.sh, in which the diode flag
of rules Ant.e and Ant.f is always 0 and a net's ratio counts as 0 on a
layer only where the net already reaches more than 0.16 um2 of diffusion
through that layer and the layers below it. A gate whose cumulative ratio
of metal (Ant.b) or via (Ant.d) area to its own area reaches the limit
before its net reaches a diode or driver is reported with its worst layer
and ratio.

It fails on a missing or unreadable report, on a report without every one
of the deck's categories (a run that did not finish), on any marker of the
other rules (Ant.a, Ant.c, Ant.e to Ant.i), and on any gate at or over the
limit (the deck's Ant_b of 200 for metal and Ant_d for vias).

usage: check_antenna.py REPORT.lyrdb [--limit 200] [--via-limit 20]
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

# the 31 categories that the kit's antenna deck writes
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
              + [f"Ant.{r}_{v}" for v in VIAS for r in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])
# the cumulative ratio that each rule judges, named as the deck names it
RATIO = {f"Ant.b_{m}": ("m1_ratio" if i == 0 else "sum_m1_" + ["m2", "m3", "m4", "m5", "tm1", "tm2"][i - 1])
         for i, m in enumerate(METALS)}
RATIO.update({f"Ant.d_{v}": ("sum_v1" if i == 0 else "sum_v1_" + ["v2", "v3", "v4", "tv1", "tv2"][i - 1])
              for i, v in enumerate(VIAS)})
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=200.0, help="metal ratio limit (Ant_b)")
    parser.add_argument("--via-limit", type=float, default=20.0, help="via ratio limit (Ant_d)")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna strict: FAIL, report {args.report} not read: {error}")
        return 1
    categories = [c.findtext("name") for c in root.iter("category")]
    missing = [c for c in CATEGORIES if c not in categories]
    if missing:
        print(f"antenna strict: FAIL, report lacks {len(missing)} of the deck's "
              f"{len(CATEGORIES)} categories ({', '.join(missing[:4])} ...): the run did not finish")
        return 1

    gates = {}
    other = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        category = item.findtext("category", "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
        if category not in CATEGORIES or polygon is None:
            print(f"antenna strict: FAIL, unparsed item in category {category!r}")
            return 1
        kind, layer = (category.split("_", 1) + [""])[:2]
        if kind not in ("Ant.b", "Ant.d"):
            other.setdefault(category, []).append(polygon)
            continue
        ratios = {}
        for value in values:
            match = VALUE.match(value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        key = (kind, polygon)
        ratio = ratios.get(RATIO[category])
        if ratio is None:
            print(f"antenna strict: FAIL, item of {category} without its ratio {RATIO[category]}")
            return 1
        entry = gates.setdefault(key, {"layers": [], "ratio": 0.0})
        entry["layers"].append(layer)
        entry["ratio"] = max(entry["ratio"], ratio)

    print(f"antenna strict: {args.report}, {len(CATEGORIES)} categories, metal limit {args.limit:g}, via limit {args.via_limit:g}")
    status = 0
    for category, polygons in sorted(other.items()):
        print(f"FAIL {category}: {len(polygons)} markers, first at {polygons[0]}")
        status = 1
    for (kind, polygon), entry in sorted(gates.items(), key=lambda kv: -kv[1]["ratio"]):
        limit = args.limit if kind == "Ant.b" else args.via_limit
        verdict = "FAIL" if entry["ratio"] >= limit else "PASS"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} {kind} gate {polygon}: ratio {entry['ratio']:.1f} from {min(entry['layers'], key=(METALS + VIAS).index)} up, limit {limit:g}")
    print(f"antenna strict: {'FAIL' if status else 'PASS'}, {len(gates)} gates reported without diode, "
          f"{sum(len(p) for p in other.values())} markers of other rules")
    return status


if __name__ == "__main__":
    sys.exit(main())
