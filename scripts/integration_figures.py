"""Print the figures that doc/integration.rst quotes, from the build folder of a make signoff run.

usage: python3 scripts/integration_figures.py BUILD_FOLDER
"""

import fnmatch
import functools
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
KINDS = ("setup", "hold", "clock-to-output", "early clock-to-output")
CHIP_IR_BUDGET_PCT = 2.0


def fail(message):
    sys.exit(f"integration_figures: {message}")


@functools.cache
def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def find(pattern, path):
    match = re.search(pattern, read(path), re.M)
    if not match:
        fail(f"no line matching '{pattern}' in {path}")
    return match


def find_all(pattern, path):
    matches = re.findall(pattern, read(path), re.M)
    if not matches:
        fail(f"no line matching '{pattern}' in {path}")
    return matches


def heading(title):
    print(f"\n{title}\n{'-' * len(title)}\n")


def table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for row in [header, None, *rows]:
        print(rule if row is None else "  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    print(rule)


def um(value):
    return f"{value:,.2f}"


def lef_pins(path):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s", read(path), re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, *map(float, fields[1:5])))
        use = re.search(r"USE (\w+)", body)
        pins[name] = (use[1] if use else "SIGNAL", shapes)
    return pins


# pad currents, each the sum of the branches that cross the pad's outline
def pad_currents(path, boxes):
    def pad(layer, x, y):
        if layer == "TopMetal1":
            for index, (x0, y0, x1, y1) in enumerate(boxes):
                if x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3:
                    return index
        return None

    amps = [0.0] * len(boxes)
    if not path.is_file():
        fail(f"missing {path}")
    with open(path) as branches:
        next(branches, None)
        for number, line in enumerate(branches, 2):
            if "TopMetal1" not in line:
                continue
            fields = line.strip().split(",")
            try:
                first, x0, y0, second, x1, y1, current = fields
                ends = (pad(first, float(x0), float(y0)), pad(second, float(x1), float(y1)))
                current = abs(float(current))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            if ends[0] != ends[1]:
                for index in ends:
                    if index is not None:
                        amps[index] += current
    return amps


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    build = Path(sys.argv[1]).resolve()
    handoff = build / "handoff"
    signoff = build / "signoff" / "mozarkite_xic"
    lef = build / "views" / "lef" / "mozarkite_xic.lef"
    eco = build / "orfs" / "results" / "ihp-sg13g2" / "mozarkite_xic" / "eco"
    pins = lef_pins(lef)
    width, height = map(float, find(r"^\s*SIZE (\S+) BY (\S+) ;", lef).groups())

    print(f"Figures of doc/integration.rst from {build}")

    heading("Chip integration")
    cts_log = build / "orfs" / "logs" / "ihp-sg13g2" / "mozarkite_xic" / "base" / "4_1_cts.log"
    buffers = find(r"^clock names: (\d+) instances renamed", cts_log)[1]
    nets = find(r"^clock names: (\d+) nets renamed", eco / "eco_names.log")[1]
    print(f"clock buffers renamed without '/' after the tree is built: {buffers}")
    print(f"clock nets renamed without '/' at the start of make eco: {nets}")

    heading("Outline and pins")
    print(f"die: {um(width)} x {um(height)} um\n")
    rows = []
    pins_tcl = build / "orfs" / "floorplan" / "pins.tcl"
    for patterns, edge, low, high in find_all(r"^place_group \{([^}]*)\} (\w+) (\S+) (\S+) \{[^}]*\}", pins_tcl):
        low, high = float(low), float(high)
        names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
        if not names:
            fail(f"no pin of {lef} matches {patterns} of {pins_tcl}")
        # pins.tcl is rewritten by every make run, so the placed pins must still lie in its spans
        axis = 1 if edge in ("north", "south") else 2
        for name in names:
            for shape in pins[name][1]:
                if not low - 0.5 <= (shape[axis] + shape[axis + 2]) / 2 <= high + 0.5:
                    fail(f"pin {name} of {lef} lies outside the span {low} to {high} of {pins_tcl}")
        layers = sorted({shape[0] for name in names for shape in pins[name][1]})
        rows.append([edge, patterns, f"{'x' if axis == 1 else 'y'} {um(low)} to {um(high)}", ", ".join(layers)])
    table(["Edge", "Ports", "Span (um)", "Layers"], rows)

    heading("Hand-off views")
    counts = {}
    for corner in CORNERS.values():
        for mode in MODES:
            log = handoff / f"{mode}_{corner}.log"
            pattern = rf"^PARASITICS {mode} {corner} PASS: every driven net annotated, (\d+) drivers"
            counts[mode, corner] = find(pattern, log)[1]
    log = handoff / f"func_{CORNERS['slow']}.log"
    unloaded = find_all(rf"^PARASITICS func {CORNERS['slow']} no load, nothing to extract: (\S+)$", log)
    dummies = [name for name in unloaded if name.startswith("clkload")]
    others = [name for name in unloaded if not name.startswith("clkload")]
    if set(counts.values()) != {str(len(unloaded))}:
        print("drivers without a load per session: " + ", ".join(f"{mode} {corner} {count}"
                                                             for (mode, corner), count in counts.items()))
    print(f"drivers without a load: {len(unloaded)}, of which {len(dummies)} dummy clock loads and "
          f"{len(others)} others ({' '.join(others)})")
    print(find(r"^VIEWS (PASS|FAIL).*$", handoff / "check.log")[0])

    heading("Timing models")
    check = handoff / "check.log"
    worst = {}
    residual = (0.0, "")
    for label in ("as written", "with drivers and derates"):
        for corner in CORNERS.values():
            for mode in MODES:
                line = find(rf"^VIEWS {mode} {corner} model minus block, {label}: (.*)$", check)
                items = {kind: (float(value), port) for kind, value, port in
                         re.findall(r"(?:^|, )([a-z -]+) ([+-]\d+\.\d+) \(([^)]*)\)", line[1])}
                for kind in KINDS:
                    if kind not in items:
                        fail(f"no {kind} in '{line[0]}' of {check}")
                    worst[label, mode, corner, kind] = items[kind]
                    value, port = items[kind]
                    if label == "as written" and kind != "early clock-to-output" and abs(value) >= abs(residual[0]):
                        residual = (value, f"{kind}, {mode} {corner}, {port}")
    print(f"port residual under the constraints as written: {abs(residual[0]) * 1000:.0f} ps ({residual[1]})\n")
    rows = []
    for name, corner in CORNERS.items():
        for mode in MODES:
            margins = [worst["with drivers and derates", mode, corner, kind][0] for kind in KINDS]
            rows.append([f"{name}, ``{mode}``", *(f"{value:.3f}" for value in margins),
                         f"{worst['as written', mode, corner, 'early clock-to-output'][0]:.3f}"])
    table(["Corner and mode", "Setup", "Hold", "Clock-to-output", "Early clock-to-output",
           "Early, constraints as written"], rows)
    print()
    for mode in MODES:
        print(f"largest setup margin in {mode}: " + ", ".join(
            f"{name} {worst['with drivers and derates', mode, corner, 'setup'][1]}" for name, corner in CORNERS.items()))

    heading("Clocks")
    rows = []
    for name, corner in CORNERS.items():
        arrival = {}
        for mode, clocks in (("func", ("pix_clk", "ring_clk", "tck")), ("shift", ("tck",))):
            for clock in clocks:
                log = handoff / f"{mode}_{corner}.log"
                arrival[mode, clock] = float(find(rf"^ARRIVAL {mode} {corner} {clock} (\S+) ns$", log)[1])
        lib = build / "views" / "lib" / f"mozarkite_xic_func_{corner}.lib"
        text = read(lib)
        start = text.find('pin("pix_clk")')
        pin = text[start:text.find("\n    pin(", start + 1)] if start >= 0 else ""
        tree = {}
        for side in ("min", "max"):
            match = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"(\S+)\"\)", pin)
            if not match:
                fail(f"no {side}_clock_tree_path rise arc of pix_clk in {lib}")
            tree[side] = float(match[1])
        rows.append([name, f"{arrival['func', 'pix_clk']:.3f}", f"{tree['min']:.3f} to {tree['max']:.3f}",
                     f"{arrival['func', 'ring_clk']:.3f}", f"{arrival['func', 'tck']:.3f}, {arrival['shift', 'tck']:.3f}"])
    table(["Corner", "``pix_clk`` mean (ns)", "``pix_clk`` range (ns)", "``ring_clk`` mean",
           "``tck`` mean, ``func`` and ``shift``"], rows)

    heading("Test access")
    sim = build / "checks" / "scan_shift" / "sim.log"
    lengths = [int(length) for length in find_all(r"^CHAIN \d+ length (\d+) ", sim)]
    spread = f"{min(lengths):,}" if min(lengths) == max(lengths) else f"{min(lengths):,} to {max(lengths):,}"
    print(f"scan chains: {len(lengths)}, each of {spread} flip-flops, {sum(lengths):,} in all")
    print(find(r"^SCAN-SHIFT (PASS|FAIL).*$", sim)[0])
    sim = build / "checks" / "bist_netlist" / "kit" / "sim.log"
    bist = find(r"^BIST (PASS|FAIL): done after (\S+) us.*?fail ([0-9a-fA-F]+)", sim)
    print(f"BIST run on the netlist: {bist[2]} us, fail bits {bist[3]}"
          f"{' (every bit low)' if int(bist[3], 16) == 0 else ''}, {bist[1]}")

    heading("Power")
    config = ROOT / "signoff" / "mozarkite_xic.toml"
    try:
        sources = tomllib.loads(read(config))["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"no [power] sources in {config}: {error}")
    try:
        power_mw = json.loads(read(signoff / "report.json"))["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        fail(f"no figure power_mw in {signoff / 'report.json'}")
    volts = float(find(r"^Supply voltage\s*: (\S+) V", signoff / "ir" / "VDD.log")[1])
    rail_ma = power_mw / volts
    print(f"sign-off power: {power_mw:.1f} mW, {rail_ma:.1f} mA a rail at {volts:.2f} V")

    dbu = int(find(r"^UNITS DISTANCE MICRONS (\d+) ;", eco / "6_final.def")[1])
    stripes = {}
    vertical = r"(?:NEW|ROUTED) TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (?:\2|\*) \d+ \)"
    for stripe_width, x in re.findall(vertical, read(eco / "6_final.def")):
        stripes.setdefault(int(x), set()).add(int(stripe_width) / dbu)

    rows = []
    pads = {}
    for net in ("VDD", "VSS"):
        if net not in sources or net not in pins:
            fail(f"no {net} in the sources of {config} or the pins of {lef}")
        boxes = [shape[1:] for shape in pins[net][1] if shape[0] == "TopMetal1"]
        ordered = []
        for layer, x, y in sources[net]:
            box = [box for box in boxes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if layer != "TopMetal1" or len(box) != 1:
                fail(f"source {net} ({x}, {y}) of {config} lies on no TopMetal1 pad of {lef}")
            ordered.append((x, y, box[0]))
        amps = pad_currents(signoff / "ir" / f"{net}.current.csv", [box for _, _, box in ordered])
        total = sum(amps) * 1000
        if abs(total - rail_ma) > 0.01 * rail_ma:
            fail(f"the {net} pads carry {total:.2f} mA in {signoff / 'ir' / f'{net}.current.csv'}, "
                 f"not the rail's {rail_ma:.2f} mA")
        north = 0.0
        for (x, y, box), current in zip(ordered, amps):
            edge = "north" if box[3] > height / 2 else "south"
            if edge == "north":
                north += current * 1000
            rows.append([net, edge, um(x), um(y), f"{current * 1000:.1f}", f"{current * 1250:.1f}"])
        pads[net] = [box for _, _, box in ordered]
        print(f"{net}: {len(boxes)} pads, {total:.2f} mA in all, {total * 1.25:.2f} mA at 1.25 x, "
              f"{north / total:.0%} on the north edge")
    print()
    table(["Rail", "Edge", "x (um)", "y (um)", "Current, mA", "At 1.25 x, mA"], rows)
    print()

    every_pad = pads["VDD"] + pads["VSS"]
    widths = sorted({round(box[2] - box[0], 3) for box in every_pad})
    lengths = sorted({round(box[3] - box[1], 3) for box in every_pad})
    stripe_widths = set()
    for box in every_pad:
        centre = round((box[0] + box[2]) / 2 * dbu)
        if centre not in stripes:
            fail(f"no TopMetal1 stripe at x {centre / dbu} under a pad in {eco / '6_final.def'}")
        stripe_widths |= stripes[centre]
    gaps = set()
    for vdd in pads["VDD"]:
        gap = min((max(vss[0] - vdd[2], vdd[0] - vss[2]) for vss in pads["VSS"] if vss[1] == vdd[1]), default=None)
        if gap is None:
            fail(f"the VDD pad at x {vdd[0]} of {lef} has no VSS pad on its edge")
        gaps.add(round(gap, 3))
    print(f"pad width {', '.join(um(value) for value in widths)} um, length from the die edge "
          f"{', '.join(um(value) for value in lengths)} um")
    print(f"TopMetal1 stripe under the pads: {', '.join(um(value) for value in sorted(stripe_widths))} um wide")
    print(f"gap between the VDD and VSS pads of a pair: {', '.join(um(value) for value in sorted(gaps))} um")

    summary = build / "checks" / "ir_maps" / "summary.txt"
    drops = {}
    for net in ("VDD", "VSS"):
        line = find(rf"^IR {net} at 1\.0x (\S+) mV \((\S+)%\), at 1\.25x (\S+) mV \((\S+)%\)", summary)
        drops[net] = float(line[4])
        print(f"own IR map, {net}: {line[2]}% at the sign-off power, {line[4]}% ({line[3]} mV) at 1.25 times")
    print(f"left of a {CHIP_IR_BUDGET_PCT:g}% chip budget: {CHIP_IR_BUDGET_PCT - max(drops.values()):.2f}%")


if __name__ == "__main__":
    main()
