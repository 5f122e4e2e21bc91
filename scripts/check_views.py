# usage: python3 scripts/check_views.py --lef LEF --netlist V --power-netlist V [--ports FOLDER] VIEW...

import argparse
import pathlib
import re
import sys

TOP = "mozarkite_xic"
SUPPLY_LAYER = "TopMetal1"
TOLERANCE_NS = 0.02
KINDS = {("input", "max"): "setup", ("input", "min"): "hold",
         ("output", "max"): "clock-to-output", ("output", "min"): "early clock-to-output"}


def lef_pins(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\b", text, re.M | re.S)
    if not macro:
        return None
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s", macro[1], re.M | re.S):
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        layers = set(re.findall(r"^\s*LAYER (\S+)", body, re.M))
        pins[name] = (use[1] if use else "SIGNAL", layers)
    return pins


def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None
    ports = set()
    for msb, lsb, names in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module[1], re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def differ(found, expected, what):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    faults = []
    if missing:
        faults.append(f"{len(missing)} {what} missing from the abstract ({', '.join(missing[:5])})")
    if extra:
        faults.append(f"{len(extra)} abstract pins not among the {what} ({', '.join(extra[:5])})")
    return faults


def port_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("input", "output") or fields[2] not in ("model", "handoff"):
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        name, direction, condition, *values = fields
        slacks[name, condition] = (direction, *(None if value == "none" else float(value) for value in values))
    return slacks


# The model and the block are timed with the same SDC, so the difference of a
# port's slack is the difference of its setup, hold or clock-to-output. The
# model has one clock-to-output table, the late one, for early paths too, so
# the early clock-to-output may read late (optimistic for the chip's hold) and
# is held only against reading early. The resets are bounded by set_max_delay
# -ignore_clock_latency, which the model's recovery arcs cannot express, so
# they are shown and not judged.
def compare_ports(folder, lib, sdc):
    mode, corner = re.fullmatch(rf"{TOP}_(func|shift)_(\w+)\.lib", lib.name).groups()
    case = f"{mode} {corner}"
    block = port_slacks(folder / f"{mode}_{corner}_block.txt")
    model = port_slacks(folder / f"{mode}_{corner}_model.txt")
    exempt = set(re.findall(r"^set_max_delay .*-ignore_clock_latency -from \[get_ports (\S+)\]", sdc.read_text(), re.M))
    faults = []
    if not block:
        faults.append(f"{case}: the block's port timing is empty")
    if set(block) != set(model):
        faults.append(f"{case}: the block and the model time different ports "
                      f"({', '.join(sorted(name for name, _ in set(block) ^ set(model))[:5])})")
    worst = {}
    for key in sorted(set(block) & set(model)):
        name, condition = key
        direction = block[key][0]
        sides = (("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall"))
        for (side, edge), block_slack, model_slack in zip(sides, block[key][1:], model[key][1:]):
            kind = KINDS[direction, side]
            if block_slack is None and model_slack is None:
                continue
            if name in exempt:
                if condition == "model":
                    figure = ("timed in the block alone" if model_slack is None else "timed in the model alone"
                              if block_slack is None else f"model {model_slack - block_slack:+.3f} ns against the block")
                    print(f"VIEWS {case}: {name} {kind} ({edge}) not judged (reset bound), {figure}")
                continue
            if block_slack is None or model_slack is None:
                faults.append(f"{case}: {name} {kind} ({edge}) is timed in the {'block' if model_slack is None else 'model'} alone")
                continue
            difference = model_slack - block_slack
            bound = -difference if kind == "early clock-to-output" else abs(difference)
            if condition == "model" and bound > TOLERANCE_NS:
                faults.append(f"{case}: {name} {kind} ({edge}) differs by {difference:+.3f} ns "
                              f"(slack {model_slack:.3f} ns in the model, {block_slack:.3f} ns in the block)")
            if abs(difference) >= abs(worst.get((condition, kind), (0.0, ""))[0]):
                worst[condition, kind] = (difference, name)
    for condition, label in (("model", "as written"), ("handoff", "with drivers and derates")):
        figures = [f"{kind} {worst[condition, kind][0]:+.3f} ({worst[condition, kind][1]})"
                   for kind in KINDS.values() if (condition, kind) in worst]
        print(f"VIEWS {case} model minus block, {label}: {', '.join(figures) or 'no timed port'}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--power-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--ports", type=pathlib.Path)
    parser.add_argument("views", type=pathlib.Path, nargs="*")
    options = parser.parse_args()

    faults = []
    views = [options.lef, options.netlist, options.power_netlist, *options.views]
    for view in views:
        if not view.is_file():
            faults.append(f"{view} is missing")
        elif view.stat().st_size == 0:
            faults.append(f"{view} is empty")

    if not faults:
        pins = lef_pins(options.lef)
        ports = netlist_ports(options.netlist)
        power_ports = netlist_ports(options.power_netlist)
        if pins is None:
            faults.append(f"{options.lef} has no macro {TOP}")
        if ports is None or power_ports is None:
            faults.append(f"a netlist has no module {TOP}")
        if not faults:
            signals = {name for name, (use, layers) in pins.items() if use not in ("POWER", "GROUND")}
            supplies = {name: layers for name, (use, layers) in pins.items() if use in ("POWER", "GROUND")}
            faults += differ(signals, ports, "signal ports")
            faults += differ(set(pins), power_ports, "ports of the power-aware netlist")
            if not supplies:
                faults.append("the abstract has no supply pin")
            for name, layers in sorted(supplies.items()):
                if layers != {SUPPLY_LAYER}:
                    faults.append(f"supply pin {name} is on {', '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")

    checked = 0
    if options.ports and not faults:
        libs = [view for view in options.views if view.suffix == ".lib"]
        if not libs:
            faults.append("no timing model to compare with the block")
        for lib in libs:
            sdc = lib.parent.parent / "sdc" / (lib.stem.removeprefix(f"{TOP}_") + ".sdc")
            try:
                faults += compare_ports(options.ports, lib, sdc)
            except (OSError, ValueError, AttributeError) as error:
                faults.append(f"ports of {lib.name} not compared: {error}")
            checked += 1

    if faults:
        for fault in faults:
            print(f"VIEWS FAIL: {fault}")
        return 1
    print(f"VIEWS PASS: {len(views)} views present, {len(pins)} abstract pins equal to the ports "
          f"({len(supplies)} supplies on {SUPPLY_LAYER})"
          + (f", {checked} models within {TOLERANCE_NS * 1000:.0f} ps of the block at every port" if checked else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
