#!/usr/bin/env python3
"""Verdict of the strict antenna deck (scripts/antenna_strict.sh) from its
KLayout report database.

  antenna_report.py REPORT.lyrdb --out SUMMARY.txt --points POINTS.txt

Each Ant.b_LAYER item is a gate whose cumulative metal ratio (Metal1 up to
LAYER, each layer counted only while no diffusion joins the gate's piece of
the net) reaches the kit's limit of 200. A gate is listed once, at the
lowest layer where it reaches the limit, with its largest ratio. A ratio up
to 220 may stand and is listed as tolerated; a larger one fails, as does any
item of another rule (Ant.a, Ant.c, Ant.d, Ant.g, Ant.h, Ant.i). A report
that can't be read, or an item without its ratio, fails.

POINTS.txt gets one line per listed gate, 'x y verdict layer ratio' in um in
the top cell's coordinates, for scripts/antenna_gates.tcl to name the cell.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
TOLERATED = 220.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def parse(path):
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no <items> section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            else:
                raise ValueError(f"unparsed value {text!r} in {category}")
        found.append((category, cell, polygon, values))
    return root, found


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--top", default="mozarkite_xic")
    args = parser.parse_args()
    lines = []
    failed = False
    try:
        root, items = parse(args.report)
    except (ET.ParseError, ValueError, OSError) as error:
        print(f"antenna: report {args.report} not read: {error}")
        return 1
    gates = {}
    others = {}
    for category, cell, polygon, values in items:
        match = re.match(r"Ant\.b_(\w+)$", category)
        if not match:
            others.setdefault(category, []).append((cell, polygon))
            continue
        layer = match.group(1)
        key = RATIO.get(layer)
        if key is None or key not in values or polygon is None:
            print(f"antenna: item {category} in {cell} without its ratio")
            return 1
        ratio = values[key]
        gate = (cell, polygon)
        if gate not in gates:
            gates[gate] = [layer, ratio]
        else:
            first, worst = gates[gate]
            if LAYERS.index(layer) < LAYERS.index(first):
                gates[gate][0] = layer
            gates[gate][1] = max(worst, ratio)
    tolerated = [g for g, (l, r) in gates.items() if r <= TOLERATED]
    over = [g for g, (l, r) in gates.items() if r > TOLERATED]
    lines.append(f"strict antenna deck, report {args.report}")
    lines.append(f"gates at or over the ratio {LIMIT:.0f}: {len(gates)}; over {TOLERATED:.0f}: {len(over)}; "
                 f"tolerated (up to {TOLERATED:.0f}): {len(tolerated)}")
    with open(args.points, "w") as points:
        for gate, (layer, ratio) in sorted(gates.items(), key=lambda g: -g[1][1]):
            cell, polygon = gate
            verdict = "FAIL" if ratio > TOLERATED else "tolerated"
            x, y = centre(polygon)
            where = f"{x:.3f} {y:.3f}"
            lines.append(f"  {verdict} {ratio:.1f} on {layer} at ({where}) in cell {cell}")
            if cell == args.top:
                points.write(f"{where} {verdict} {layer} {ratio:.1f}\n")
    for category, found in sorted(others.items()):
        lines.append(f"  FAIL {category}: {len(found)} items")
        failed = True
    if over:
        failed = True
    lines.append("antenna: FAIL" if failed else "antenna: PASS")
    text = "\n".join(lines)
    with open(args.out, "w") as out:
        out.write(text + "\n")
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
