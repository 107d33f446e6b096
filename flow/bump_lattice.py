#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def fail(message):
    print(f"bump_lattice: {message}", file=sys.stderr)
    sys.exit(1)


def make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(BUMP_\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("BUMP_ROW_PITCH", "BUMP_COLUMN_PITCH", "BUMP_PAD", "BUMP_OFFSET"):
        if key not in settings:
            fail(f"{path} sets no {key}")
    return settings


def read_def(path, layer):
    """Die box and the straps of each supply net on one layer, in microns."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path} lacks UNITS, DIEAREA or SPECIALNETS")
    scale = int(units.group(1))
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        wire = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(wire, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            if x1 != x2:
                fail(f"{net} has a {layer} wire that is not upright at y {y1 / scale}")
            straps[net].append(((x1 - half) / scale, min(y1, y2) / scale, (x1 + half) / scale, max(y1, y2) / scale))
    box = tuple(int(value) / scale for value in die.groups())
    if not all(straps.values()):
        fail(f"{path} has no {layer} straps on {' or '.join(net for net in NETS if not straps[net])}")
    return box, straps


def feed_points(box, straps, settings):
    row_pitch = float(settings["BUMP_ROW_PITCH"])
    column_pitch = float(settings["BUMP_COLUMN_PITCH"])
    half = float(settings["BUMP_PAD"]) / 2
    column_offset, row_offset = (float(value) for value in settings["BUMP_OFFSET"].split())
    left, bottom, right, top = box
    points = {net: [] for net in NETS}
    pads = {net: 0 for net in NETS}
    row = int((bottom - half - row_offset) // row_pitch)
    while row_offset + row * row_pitch - half < top:
        y = row_offset + row * row_pitch
        column = int((left - half - column_offset) // column_pitch)
        while column_offset + column * column_pitch - half < right:
            x = column_offset + column * column_pitch
            net = NETS[(row + column) % 2]
            under = [strap for strap in straps[net]
                     if strap[0] < x + half and strap[2] > x - half and strap[1] < y + half and strap[3] > y - half]
            if x + half > left and x - half < right and y + half > bottom and y - half < top:
                pads[net] += 1
            for strap in under:
                points[net].append((round((strap[0] + strap[2]) / 2, 3), round(min(max(y, strap[1]), strap[3]), 3)))
            column += 1
        row += 1
    return points, pads


def main():
    parser = argparse.ArgumentParser(description="feed points of the bump lattice for the sign-off drop analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with its power grid")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings that give the lattice")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--output", default="signoff/mannar_hrw.sources.toml")
    args = parser.parse_args()

    settings = make_settings(args.config)
    box, straps = read_def(args.def_file, args.layer)
    points, pads = feed_points(box, straps, settings)
    for net in NETS:
        if not points[net]:
            fail(f"no {args.layer} strap of {net} lies under a {net} pad")

    column_offset, row_offset = settings["BUMP_OFFSET"].split()
    lines = [
        f"# Written by flow/bump_lattice.py from the power grid of the floorplan; rerun 'make sources' after the grid",
        f"# or the die changes. Bumps of {settings['BUMP_PAD']} um on {args.layer}, in rows {settings['BUMP_ROW_PITCH']} um apart,",
        f"# VDD and VSS alternating every {settings['BUMP_COLUMN_PITCH']} um along a row and shifted by one place from row",
        f"# to row. A VDD bump lies at ({column_offset}, {row_offset}) um from the block's origin.",
        f"# Die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um: {pads['VDD']} VDD and {pads['VSS']} VSS pads over it.",
        "",
        "[power.sources]",
    ]
    for net in NETS:
        entries = ",\n".join(f'  ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net]))
        lines.append(f"{net} = [\n{entries},\n]")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"bump_lattice: {args.output}: " + ", ".join(f"{len(points[net])} {net} feed points" for net in NETS))


if __name__ == "__main__":
    main()
