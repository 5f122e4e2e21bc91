"""Fit the SDF of scripts/glitch_power.tcl to Icarus Verilog.

Interconnects to instances that the netlist leaves out (antenna diodes) or to
ports are dropped, and so are zero interconnects, which change nothing and
cost the simulator a slow search each, and those from tie cells, whose nets
never switch and which Icarus cannot insert where a shared tie reaches
several bits of one macro port. An empty delay, which Icarus cannot
choose from, becomes zero, and the header's operating conditions, which have
only a typical value, are left out. Icarus stops reading at a bit-select in
an IOPATH or a timing check, so the macro's 64 read paths become one path of
the output bus with the slowest bit's delays, and timing checks, which Icarus
does not model, are left out.
"""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: glitch_sdf.py NETLIST SDF_IN SDF_OUT")
netlist, source, target = sys.argv[1:]

instances = set()
with open(netlist) as stream:
    for line in stream:
        match = re.match(r"\s*\w+\s+(\S+)\s*\(", line)
        if match:
            instances.add(match.group(1))
if not instances:
    sys.exit(f"glitch_sdf.py: no instance in {netlist}")

ZERO = "(0.000:0.000:0.000)"
interconnect = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) ")
bus_path = re.compile(r"(\s*)\(IOPATH (\S+) (\w+)\[\d+\] \(([\d.]+):([\d.]+):([\d.]+)\) \(([\d.]+):([\d.]+):([\d.]+)\)\)")
dropped = 0
emptied = 0
merged = 0
checks = 0
depth = 0
bus = None


def flush_bus(out):
    global bus
    if bus:
        indent, source, port, rise, fall = bus
        rise_text = ":".join(f"{value:.3f}" for value in rise)
        fall_text = ":".join(f"{value:.3f}" for value in fall)
        out.write(f"{indent}(IOPATH {source} {port} ({rise_text}) ({fall_text}))\n")
        bus = None


with open(source) as stream, open(target, "w") as out:
    for line in stream:
        if depth == 0 and line.lstrip().startswith("(TIMINGCHECK"):
            checks += 1
            depth = 1 - line.count(")")
            continue
        if depth > 0:
            depth += line.count("(") - line.count(")")
            continue
        if re.match(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE) ", line):
            continue
        match = interconnect.match(line)
        if match:
            driver, load = match.group(1, 2)
            if driver.endswith((".L_HI", ".L_LO")) or "." not in load or load.split(".")[0] not in instances or line.rstrip().endswith(ZERO + " " + ZERO + ")"):
                dropped += 1
                continue
        match = bus_path.match(line)
        if match:
            indent, source_pin, port = match.group(1, 2, 3)
            rise = [float(value) for value in match.group(4, 5, 6)]
            fall = [float(value) for value in match.group(7, 8, 9)]
            if bus and tuple(bus[1:3]) != (source_pin, port):
                flush_bus(out)
            if bus:
                bus[3] = [max(pair) for pair in zip(bus[3], rise)]
                bus[4] = [max(pair) for pair in zip(bus[4], fall)]
            else:
                bus = [indent, source_pin, port, rise, fall]
            merged += 1
            continue
        flush_bus(out)
        if "()" in line:
            line = line.replace("()", "(0.000:0.000:0.000)")
            emptied += 1
        out.write(line)
    flush_bus(out)
print(f"glitch_sdf.py: {len(instances)} instances, {dropped} interconnects dropped, {emptied} empty delays set to zero, "
      f"{merged} bus-bit paths merged, {checks} timing check blocks left out")
