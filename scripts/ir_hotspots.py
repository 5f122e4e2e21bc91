"""Worst-drop tiles of the IR maps and the cells that draw their current.

usage: python3 scripts/ir_hotspots.py IR_FOLDER INSTANCES_TSV [--tile UM] [--count N]
                                     [--around X,Y ...]

IR_FOLDER holds VDD.voltage.csv and VSS.voltage.csv from scripts/ir_maps.tcl
and INSTANCES_TSV is the per-instance power that sign-off's power check
writes (power/instances.tsv). Drops are at 1.0 times the power. --around prints the worst drop of each
tile in the 3 x 3 tiles centred on the tile that holds the point X,Y (um),
north row first, with the difference between the centre tile and the worst
of its eight neighbours.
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
    parser.add_argument("--around", action="append", default=[])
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
        for point in args.around:
            x, y = (float(value) for value in point.split(","))
            cx, cy = int(x // args.tile) * args.tile, int(y // args.tile) * args.tile
            if (cx, cy) not in tile_drop:
                sys.exit(f"ir_hotspots: no points of {net} in the tile of {point}")
            print(f"  around x {cx:.0f} y {cy:.0f} (mV):")
            neighbours = []
            for dy in (1, 0, -1):
                row = []
                for dx in (-1, 0, 1):
                    key = (cx + dx * args.tile, cy + dy * args.tile)
                    if key in tile_drop:
                        row.append(f"{tile_drop[key] * 1e3:6.2f}")
                        if (dx, dy) != (0, 0):
                            neighbours.append(tile_drop[key])
                    else:
                        row.append("     -")
                print("    " + " ".join(row))
            if not neighbours:
                sys.exit(f"ir_hotspots: the tile of {point} has no neighbour with points")
            print(f"    centre minus worst neighbour: {(tile_drop[(cx, cy)] - max(neighbours)) * 1e3:+.2f} mV")


main()
