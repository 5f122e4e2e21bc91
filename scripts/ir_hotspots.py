"""Worst-drop tiles of the IR maps and the cells that draw their current.

usage: python3 scripts/ir_hotspots.py IR_FOLDER INSTANCES_TSV [--tile UM] [--count N]

IR_FOLDER holds VDD.voltage.csv and VSS.voltage.csv from scripts/ir_maps.tcl
and INSTANCES_TSV is the per-instance power that sign-off's power check
writes (power/instances.tsv). Drops are at 1.0 times the power.
"""
import argparse
import collections
import csv
import sys


def kind(name, cell):
    if cell.startswith("RM_"):
        return "macro"
    if name.startswith(("clk", "pix_clk", "ring_clk", "tck_", "delaybuf")) or "clk_mux" in name:
        return "clock"
    if name.startswith(("input", "output")):
        return "port buffer"
    leaf = name.split("/")[-1]
    if leaf.startswith(("place", "rebuffer", "wire", "fanout", "hold", "split")):
        return "repair buffer"
    return name.split("/")[0] if "/" in name else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder")
    parser.add_argument("instances")
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--count", type=int, default=6)
    args = parser.parse_args()

    power = {}
    cells = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
            cells[row["instance"]] = row["cell"]
    if not power:
        sys.exit("ir_hotspots: no instance power in " + args.instances)

    for net in ("VDD", "VSS"):
        drops = {}
        with open(f"{args.ir_folder}/{net}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                voltage = float(row["Voltage"])
                drop = 1.2 - voltage if net == "VDD" else voltage
                drops.setdefault(row["Instance"], (float(row["X location"]), float(row["Y location"]), drop))
        if not drops:
            sys.exit(f"ir_hotspots: no points for {net}")

        tile_drop = collections.defaultdict(float)
        tile_power = collections.defaultdict(float)
        tile_kinds = collections.defaultdict(lambda: collections.defaultdict(float))
        for name, (x, y, drop) in drops.items():
            key = (int(x // args.tile) * args.tile, int(y // args.tile) * args.tile)
            tile_drop[key] = max(tile_drop[key], drop)
            if name in power and not cells[name].startswith("RM_"):
                tile_power[key] += power[name]
                tile_kinds[key][kind(name, cells[name])] += power[name]
        mean = sum(tile_power.values()) / len(tile_power)

        print(f"{net}: mean standard-cell power per {args.tile:.0f} um tile {mean * 1e3:.3f} mW")
        for title, order in (("worst drop", tile_drop), ("densest", tile_power)):
            print(f"  {title}:")
            for key, _ in sorted(order.items(), key=lambda item: -item[1])[:args.count]:
                kinds = sorted(tile_kinds[key].items(), key=lambda item: -item[1])[:3]
                print(f"    x {key[0]:.0f} y {key[1]:.0f}: drop {tile_drop[key] * 1e3:.2f} mV, "
                      f"{tile_power[key] * 1e3:.3f} mW ({tile_power[key] / mean:.0f} x mean), "
                      + ", ".join(f"{name} {value * 1e3:.3f}" for name, value in kinds))


main()
