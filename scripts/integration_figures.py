"""Print the figures that doc/integration.rst and the power grid of doc/floorplan.rst quote,
from the build folder of a make signoff run.

usage: python3 scripts/integration_figures.py BUILD_FOLDER [--check DOC]...

With --check each DOC must hold every printed sentence and table exactly as printed,
and each other number in its checked sections must be one of its DESIGN_VALUES.
"""

import argparse
import collections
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
WORDS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")

# checked sections of each document, None for all of them
DOCS = {"integration.rst": None, "floorplan.rst": ("Power grid",)}

# Numbers of a checked section that no build prints: limits, constraints, grid
# sizes, the hand estimate and figures that name another run. A number listed
# here passes wherever it stands in its section, so run figures never go here.
DESIGN_VALUES = {
    ("integration.rst", "Chip integration"): "1.08 125 1.32 -40 -55 1.20 25 1.1",
    ("integration.rst", "Timing models"): "20 50",
    ("integration.rst", "Pins and budgets"): "0 3.9 3.5 4.35 20",
    ("integration.rst", "Clocks"): "8.69 50 40 0.26 0.05 3.0 0.6",
    ("integration.rst", "Resets"): "4",
    ("integration.rst", "Test access"): "0 1 25 1149.1 4 0001 32 1000 13 1111",
    ("integration.rst", "Power"): "1/4 1/2 3/4 1/3 2/3 1.25 2 1.6 5 50",
    ("integration.rst", "Estimates"): "-55 -40",
    ("floorplan.rst", "Power grid"): (
        "0.44 2.4 30.24 15.12 7.9 12.0 35 17.5 34 3.4 1.8 4.0 20 5.5 0.38 12 69 70 2.3 2 0.8 38 "
        "1/4 1/2 3/4 1/3 2/3 1.25 1.6 19 1.2 32 0.021 0.061 0.103 1.30 0.52 0.135 0.31 0.030 4 8 10.5 "
        "0.28 0.18 85 191 900 191/12 900/191 9.5 11 0.11 1.1 21 0.015 6 0.33 1.5 0.1 9.6 0.80 1.0 1 1.4"),
}

VARIABLE = r"``[^`]*``|-?\d(?:[\d,./]*\d)?"
NUMBER = re.compile(r"(?<![A-Za-z_\d.])-?\d(?:[\d,./]*\d)?")
RULE = re.compile(r"^ *=+( +=+)+ *$")
DIRECTIVE = re.compile(r"^ *(\.\. [\w-]+::|:[\w-]+:.*$)")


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


def count(number):
    return WORDS[number] if number < len(WORDS) else f"{number:,}"


def buses(names):
    bits = collections.defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        bits[match[1] if match else name].append(int(match[2]) if match else None)
    parts = []
    for base, indices in bits.items():
        if None in indices:
            parts.append(base)
        indices = sorted((index for index in indices if index is not None), reverse=True)
        while indices:
            end = 1
            while end < len(indices) and indices[end] == indices[0] - end:
                end += 1
            first, last = indices[0], indices[end - 1]
            parts.append(f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]")
            indices = indices[end:]
    return ", ".join(f"``{part}``" for part in parts)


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


def gather(build):
    figures = []

    def say(doc, section, sentence):
        figures.append((doc, section, sentence))

    def tabulate(doc, section, header, rows, free=()):
        figures.append((doc, section, (header, rows, free)))

    handoff = build / "handoff"
    signoff = build / "signoff" / "mozarkite_xic"
    lef = build / "views" / "lef" / "mozarkite_xic.lef"
    logs = build / "orfs" / "logs" / "ihp-sg13g2" / "mozarkite_xic" / "base"
    eco = build / "orfs" / "results" / "ihp-sg13g2" / "mozarkite_xic" / "eco"
    pins = lef_pins(lef)
    width, height = map(float, find(r"^\s*SIZE (\S+) BY (\S+) ;", lef).groups())

    # outline and pins
    say("integration.rst", "Outline and pins", f"The die is {um(width)} x {um(height)} um")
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
    tabulate("integration.rst", "Outline and pins", ["Edge", "Ports", "Span (um)", "Layers"], rows, free={1})

    # hand-off views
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
        say("integration.rst", "Hand-off views", "drivers without a load per session: " + ", ".join(
            f"{mode} {corner} {number}" for (mode, corner), number in counts.items()))
    if not others:
        say("integration.rst", "Hand-off views", f"{len(dummies)} dummy clock loads")
    elif all(name in pins for name in others):
        say("integration.rst", "Hand-off views",
            f"{len(dummies)} dummy clock loads and the {len(others)} unread inputs {buses(others)}")
    else:
        say("integration.rst", "Hand-off views",
            f"{len(dummies)} dummy clock loads and {len(others)} other drivers ({buses(others)})")

    buffers = find(r"^clock names: (\d+) instances renamed", logs / "4_1_cts.log")[1]
    nets = find(r"^clock names: (\d+) nets renamed", eco / "eco_names.log")[1]
    renamed = f"{buffers} each" if buffers == nets else f"{buffers} buffers and {nets} nets"
    say("integration.rst", "Hand-off views", f"are renamed without '/' ({renamed})")

    verdict = find(r"^VIEWS (PASS|FAIL).*$", handoff / "check.log")[0]
    views = re.fullmatch(r"VIEWS PASS: (\d+) views present, (\d+) abstract pins equal to the ports "
                         r"\((\d+) supplies on TopMetal1\), (\d+) models within (\d+) ps of the block at every port",
                         verdict)
    if views:
        say("integration.rst", "Hand-off views",
            f"the checks found {views[1]} views and {views[2]} abstract pins equal to the ports "
            f"({views[3]} of them supplies on TopMetal1), and {views[4]} models within {views[5]} ps "
            f"of the block at every port")
    else:
        say("integration.rst", "Hand-off views", verdict)

    # timing models
    check = handoff / "check.log"
    worst = {}
    residual = 0.0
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
                    if label == "as written" and kind != "early clock-to-output":
                        residual = max(residual, abs(items[kind][0]))
    say("integration.rst", "Timing models", f"That residual was {residual * 1000:.0f} ps at most")
    rows = []
    for name, corner in CORNERS.items():
        for mode in MODES:
            margins = [worst["with drivers and derates", mode, corner, kind][0] for kind in KINDS]
            rows.append([f"{name}, ``{mode}``", *(f"{value:.3f}" for value in margins),
                         f"{worst['as written', mode, corner, 'early clock-to-output'][0]:.3f}"])
    tabulate("integration.rst", "Timing models", ["Corner and mode", "Setup", "Hold", "Clock-to-output",
                                                  "Early clock-to-output", "Early, constraints as written"], rows)
    places = []
    for mode in MODES:
        ports = {name: worst["with drivers and derates", mode, corner, "setup"][1] for name, corner in CORNERS.items()}
        common = collections.Counter(ports.values()).most_common(1)[0][0]
        others = [f"``{port}`` at the {name} corner" for name, port in ports.items() if port != common]
        note = f" ({', '.join(others)})" if others else ""
        places.append(f"at ``{common}``{note} in ``{mode}``")
    say("integration.rst", "Timing models", f"The largest setup margins are {places[0]} and {places[1]}")

    # clocks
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
    tabulate("integration.rst", "Clocks", ["Corner", "``pix_clk`` mean (ns)", "``pix_clk`` range (ns)",
                                           "``ring_clk`` mean", "``tck`` mean, ``func`` and ``shift``"], rows)

    # test access
    sim = build / "checks" / "scan_shift" / "sim.log"
    lengths = [int(length) for length in find_all(r"^CHAIN \d+ length (\d+) ", sim)]
    if min(lengths) == max(lengths):
        chains = f"each of the {count(len(lengths))} chains holds {lengths[0]:,} flip-flops"
    else:
        chains = f"the {count(len(lengths))} chains hold {min(lengths):,} to {max(lengths):,} flip-flops"
    say("integration.rst", "Test access", f"{chains}, {sum(lengths):,} in all")
    say("integration.rst", "Test access", f"a full load takes {max(lengths):,} shift clocks")
    verdict = find(r"^SCAN-SHIFT (PASS|FAIL).*$", sim)
    if verdict[1] != "PASS":
        say("integration.rst", "Test access", verdict[0])
    sim = build / "checks" / "bist_netlist" / "kit" / "sim.log"
    bist = find(r"^BIST (PASS|FAIL): done after (\S+) us.*?fail ([0-9a-fA-F]+)", sim)
    bits = "every fail bit low" if int(bist[3], 16) == 0 else f"fail bits {bist[3]}"
    say("integration.rst", "Test access", f"a run ends after {bist[2]} us with {bits}")
    if bist[1] != "PASS":
        say("integration.rst", "Test access", bist[0])

    # supply pads and their currents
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
    say("integration.rst", "Power", f"at the virus power of {power_mw:.1f} mW ({rail_ma:.1f} mA a rail at {volts:.2f} V)")
    say("floorplan.rst", "Power grid", f"{power_mw:.1f} mW, {rail_ma:.1f} mA a rail")

    dbu = int(find(r"^UNITS DISTANCE MICRONS (\d+) ;", eco / "6_final.def")[1])
    stripes = {}
    vertical = r"(?:NEW|ROUTED) TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (?:\2|\*) \d+ \)"
    for stripe_width, x in re.findall(vertical, read(eco / "6_final.def")):
        stripes.setdefault(int(x), set()).add(int(stripe_width) / dbu)

    rows = []
    pads = {}
    north_share = {}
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
        if len(ordered) != len(boxes):
            fail(f"{len(boxes)} {net} pads in {lef}, {len(ordered)} sources in {config}")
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
        north_share[net] = f"{north / total:.0%}"
    if len(pads["VDD"]) != len(pads["VSS"]):
        fail(f"{len(pads['VDD'])} VDD pads and {len(pads['VSS'])} VSS pads in {lef}")
    say("integration.rst", "Power", f"TopMetal1 landing pads, {count(len(pads['VDD']))} for each rail")

    every_pad = pads["VDD"] + pads["VSS"]
    widths = {round(box[2] - box[0], 3) for box in every_pad}
    lengths = {round(box[3] - box[1], 3) for box in every_pad}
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
    if len(widths) != 1 or len(lengths) != 1 or len(gaps) != 1 or len(stripe_widths) != 1:
        fail(f"pads of differing size or spacing in {lef}: widths {sorted(widths)}, lengths {sorted(lengths)}, "
             f"gaps {sorted(gaps)}, stripes under them {sorted(stripe_widths)}")
    (pad_width,), (pad_length,), (gap,), (stripe_width,) = widths, lengths, gaps, stripe_widths
    size = (f"as wide as its {stripe_width:g} um TopMetal1 stripe" if pad_width == stripe_width
            else f"{pad_width:g} um wide on its {stripe_width:g} um TopMetal1 stripe")
    say("integration.rst", "Power", f"Each pad is {size} and {pad_length:g} um long from the die edge, "
                                    f"and the two pads of a pair are {gap:g} um apart")
    tabulate("integration.rst", "Power", ["Rail", "Edge", "x (um)", "y (um)", "Current, mA", "At 1.25 x, mA"], rows)
    say("integration.rst", "Power", f"The north pads carry {north_share['VDD']} of VDD and {north_share['VSS']} of VSS")

    # IR drop, sign-off's and the own maps'
    drops = {}
    for net in ("VDD", "VSS"):
        log = signoff / "ir" / f"{net}.log"
        drops[net] = (float(find(r"^Worstcase IR drop\s*: (\S+) V", log)[1]) * 1000,
                      float(find(r"^Average IR drop\s*: (\S+) V", log)[1]) * 1000,
                      find(r"^Percentage drop\s*: (\S+) %", log)[1])
    say("floorplan.rst", "Power grid",
        f"{drops['VDD'][0]:.2f} mV ({drops['VDD'][2]}%) on VDD and {drops['VSS'][0]:.2f} mV ({drops['VSS'][2]}%) "
        f"on VSS, {drops['VDD'][0] - drops['VDD'][1]:.2f} and {drops['VSS'][0] - drops['VSS'][1]:.2f} mV above "
        f"the mean drop")

    summary = build / "checks" / "ir_maps" / "summary.txt"
    maps = {}
    for net in ("VDD", "VSS"):
        line = find(rf"^IR {net} at 1\.0x (\S+) mV \((\S+)%\), at 1\.25x (\S+) mV \((\S+)%\)", summary)
        maps[net] = (line[4], line[3])
    say("integration.rst", "Power",
        f"was {maps['VDD'][0]}% (VDD) and {maps['VSS'][0]}% (VSS) at 1.25 times the virus power")
    say("floorplan.rst", "Power grid",
        f"{maps['VDD'][0]}% ({maps['VDD'][1]} mV) on VDD and {maps['VSS'][0]}% ({maps['VSS'][1]} mV) on VSS")
    left = CHIP_IR_BUDGET_PCT - max(float(value) for value, _ in maps.values())
    say("integration.rst", "Power", f"a {CHIP_IR_BUDGET_PCT:g}% chip budget leaves {left:.2f}% for")

    # grid of the floorplan stage
    pdn_log = logs / "2_4_floorplan_pdn.log"
    trimmed = find(r"^via trim: (\d+) rail stacks removed", pdn_log)[1]
    orphans = find(r"^via trim: (\d+) Metal5 pads without a cut removed", pdn_log)[1]
    specials = read(eco / "6_final.def")
    specials = specials[specials.find("\nSPECIALNETS"):specials.find("\nEND SPECIALNETS")]
    stacks = {}
    for net, body in re.findall(r"^\s*- (VDD|VSS) (.*?)(?=^\s*- |\Z)", specials, re.M | re.S):
        stacks[net] = len(re.findall(r" via1_2_\w+", body))
    if not all(stacks.get(net) for net in ("VDD", "VSS")):
        fail(f"no Metal1 to TopMetal1 stacks of VDD and VSS in {eco / '6_final.def'}")
    say("floorplan.rst", "Power grid",
        f"took out {trimmed} stacks and {orphans} pads, and the rails kept {stacks['VDD']:,} stacks on VDD "
        f"and {stacks['VSS']:,} on VSS")
    return figures


def show(build, figures):
    print(f"Figures of the hand-off documents from {build}")
    for doc in DOCS:
        last = None
        for item_doc, section, item in figures:
            if item_doc != doc:
                continue
            if section != last:
                heading(f"doc/{doc}, {section}")
                last = section
            if isinstance(item, str):
                print(item)
            else:
                table(*item[:2])
                print()


def sections_of(text):
    lines = text.splitlines()
    sections = {}
    title = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        below = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if line and re.fullmatch(r"([=\-~^])\1*", below) and len(below) >= len(line):
            title = line
            sections[title] = []
            index += 2
            continue
        if title is not None:
            sections[title].append(lines[index])
        index += 1
    return sections


def simple_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        if not RULE.match(lines[index]):
            index += 1
            continue
        rules = [index]
        scan = index + 1
        while scan < len(lines) and len(rules) < 3 and lines[scan].strip():
            if RULE.match(lines[scan]):
                rules.append(scan)
            scan += 1
        if len(rules) < 3:
            index = scan
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]

        def cells(line):
            return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]

        header = [""] * len(starts)
        for line in lines[rules[0] + 1:rules[1]]:
            header = [f"{old} {new}".strip() for old, new in zip(header, cells(line))]
        rows = []
        for line in lines[rules[1] + 1:rules[2]]:
            row = cells(line)
            if rows and not row[0]:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
            else:
                rows.append(row)
        tables.append((rules[0], rules[2], header, rows))
        index = rules[2] + 1
    return tables


def loose(phrase):
    parts = re.split(f"({VARIABLE})", phrase)
    pattern = "".join(f"({VARIABLE})" if number % 2 else re.escape(part) for number, part in enumerate(parts))
    return rf"(?<![\w.,]){pattern}(?![\w])"


def check(path, figures):
    name = path.name
    if name not in DOCS:
        fail(f"{path} is none of the checked documents ({', '.join(DOCS)})")
    problems = []
    sections = sections_of(read(path))
    wanted = DOCS[name] or tuple(sections)
    ours = [(section, item) for doc, section, item in figures if doc == name]
    for section in sorted({section for section, _ in ours} - set(wanted)):
        problems.append(f"{path}: no section '{section}' among the checked ones")
    for title in wanted:
        if title not in sections:
            problems.append(f"{path}: no section '{title}'")
            continue
        label = f"{path}, {title}"
        lines = sections[title]
        free_text = []
        taken = set()
        found = simple_tables(lines)

        # tables, cell by cell
        for header, rows, free in [item for section, item in ours if section == title and not isinstance(item, str)]:
            match = [entry for entry in found if entry[2] == header]
            if not match:
                problems.append(f"{label}: no table headed '{' | '.join(header)}'")
                continue
            start, end, _, doc_rows = match[0]
            taken.update(range(start, end + 1))
            if len(doc_rows) != len(rows):
                problems.append(f"{label}: table '{header[0]}' has {len(doc_rows)} rows, the build {len(rows)}")
            for number, (doc_row, row) in enumerate(zip(doc_rows, rows), 1):
                names = []
                for column, cell in enumerate(row):
                    if re.search(r"\d", cell):
                        break
                    if column not in free:
                        names.append(cell)
                for column, (doc_cell, cell) in enumerate(zip(doc_row, row)):
                    if column in free:
                        free_text.append(doc_cell)
                    elif doc_cell != cell:
                        problems.append(f"{label}: table '{header[0]}', row {number} ({' '.join(names)}), "
                                        f"{header[column]}: '{doc_cell}' in the doc, '{cell}' from the build")
            for doc_row in doc_rows[len(rows):]:
                free_text.extend(doc_row)

        # sentences, each once
        prose = [DIRECTIVE.sub("", line) for number, line in enumerate(lines) if number not in taken]
        text = " ".join(" ".join(prose).split())
        for phrase in [item for section, item in ours if section == title and isinstance(item, str)]:
            exact = re.search(rf"(?<![\w.,]){re.escape(phrase)}(?![\w])", text)
            if exact:
                text = f"{text[:exact.start()]} {text[exact.end():]}"
                continue
            match = re.search(loose(phrase), text)
            if not match:
                problems.append(f"{label}: missing '{phrase}'")
                continue
            for doc_value, value in zip(match.groups(), re.findall(VARIABLE, phrase)):
                if doc_value != value:
                    problems.append(f"{label}: '{doc_value}' in the doc, '{value}' from the build, in '{phrase}'")
            text = f"{text[:match.start()]} {text[match.end():]}"

        # every other number must be a design value
        allowed = DESIGN_VALUES.get((name, title), "").split()
        rest = " ".join([text, *free_text])
        rest = re.sub(r"``[^`]*``|\b0x[0-9A-Fa-f]+\b|\b(?=[0-9a-f]*[a-f])(?=[0-9a-f]*\d)[0-9a-f]{7,40}\b", " ", rest)
        seen = set()
        for match in NUMBER.finditer(rest):
            seen.add(match[0])
            if match[0] not in allowed:
                context = rest[max(0, match.start() - 40):match.end() + 40]
                problems.append(f"{label}: '{match[0]}' is neither printed from the build nor a design value "
                                f"('...{context}...')")
        for value in allowed:
            if value not in seen:
                problems.append(f"{label}: design value '{value}' is listed but not in the section")
    return problems


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[3].removeprefix("usage: "))
    parser.add_argument("build", type=Path)
    parser.add_argument("--check", type=Path, action="append", default=[], metavar="DOC")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    figures = gather(build)
    show(build, figures)
    if not arguments.check:
        return

    problems = []
    for path in arguments.check:
        problems += check(path, figures)
    print()
    for problem in problems:
        print(f"DIFFERS {problem}")
    documents = ", ".join(str(path) for path in arguments.check)
    if problems:
        sys.exit(f"DOCS FAIL: {len(problems)} differences between {documents} and {build}")
    print(f"DOCS PASS: every figure of {documents} equals {build}")


if __name__ == "__main__":
    main()
