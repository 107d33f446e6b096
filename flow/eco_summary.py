#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

from eco_netlist import def_name, def_sections


def wiring(entry, units):
    """Layers and length in um of a net's regular wiring."""
    layers, length = collections.Counter(), 0.0
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d* ]+\)| \S+)*)", entry):
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", points)
        previous = None
        for x, y in coordinates:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                segment = (abs(x - previous[0]) + abs(y - previous[1])) / units
                layers[layer] += segment
                length += segment
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        if len(coordinates) == 1:
            layers[layer] += 0
    for lower, upper in re.findall(r"\bVIA(\d)(\d)", entry, re.I):
        layers[f"V{lower}"] += 0
    return layers, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
    parser.add_argument("--cells", required=True, help="table of the spare cells that the ECO uses")
    parser.add_argument("--nets", required=True, help="nets that the ECO touched")
    parser.add_argument("--spares", required=True, help="spare table of the ECO layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    touched = set(Path(args.nets).read_text().split())
    nets = {}
    for entry in def_sections(text, "NETS"):
        name = def_name(entry.split()[1])
        if name in touched:
            nets[name] = (entry, len(re.findall(r"\( [^()]*? [^()]*? \)", entry.split("+")[0])))
    missing = touched - set(nets)
    if missing:
        print(f"eco summary: {len(missing)} touched nets are not in {args.def_file}", file=sys.stderr)
        return 1

    lines = ["Spare cells used", ""]
    with open(args.cells) as file:
        used = list(csv.DictReader(file, delimiter="\t"))
    lines.append(f"{'instance':<24}{'master':<24}{'x':>9}{'y':>9}  role")
    for row in used:
        lines.append(f"{row['instance']:<24}{row['master']:<24}{float(row['x']):>9.3f}{float(row['y']):>9.3f}  {row['role']}")

    lines += ["", "Routed nets", "", f"{'net':<40}{'pins':>5}{'um':>9}  layers (um)"]
    total = 0.0
    for name in sorted(nets):
        entry, pins = nets[name]
        layers, length = wiring(entry, units)
        total += length
        shown = " ".join(f"{layer} {layers[layer]:.1f}" if layer.startswith("M") else layer
                         for layer in sorted(layers, key=lambda layer: (layer[0], int(layer[1:]))))
        lines.append(f"{name:<40}{pins:>5}{length:>9.1f}  {shown}")
    lines.append(f"{len(nets)} nets, {total:.1f} um of wire")

    with open(args.spares) as file:
        spares = list(csv.DictReader(file, delimiter="\t"))
    kinds = collections.Counter((row["master"], row["state"]) for row in spares)
    clusters = collections.Counter((row["cluster"], row["state"]) for row in spares)
    lines += ["", "Spares by type", "", f"{'master':<24}{'used':>6}{'free':>6}"]
    for master in sorted({row["master"] for row in spares}):
        lines.append(f"{master:<24}{kinds[(master, 'used')]:>6}{kinds[(master, 'free')]:>6}")
    lines += ["", "Spares by cluster", "", f"{'cluster':<16}{'used':>6}{'free':>6}"]
    for cluster in sorted({row["cluster"] for row in spares}):
        lines.append(f"{cluster:<16}{clusters[(cluster, 'used')]:>6}{clusters[(cluster, 'free')]:>6}")
    lines.append(f"{sum(row['state'] == 'used' for row in spares)} used and "
                 f"{sum(row['state'] == 'free' for row in spares)} free of {len(spares)} spare cells")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
