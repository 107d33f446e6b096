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
    """Die box and the pin boxes of each supply net on one layer, in microns."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    pins = {net: [] for net in NETS}
    for entry in re.split(r";\s*\n", section.group(1)):
        net = re.search(r"\+ NET (\S+)", entry)
        if "+ SPECIAL" not in entry or not net or net.group(1) not in pins:
            continue
        for port in re.split(r"\+ PORT\b", entry)[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                fail(f"{path} has a port of {net.group(1)} that is not placed facing north")
            x, y = int(place.group(1)), int(place.group(2))
            for x1, y1, x2, y2 in re.findall(rf"\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pins[net.group(1)].append(((x + int(x1)) / scale, (y + int(y1)) / scale,
                                           (x + int(x2)) / scale, (y + int(y2)) / scale))
    box = tuple(int(value) / scale for value in die.groups())
    return box, pins


def feed_points(box, pins, settings):
    """A point at the middle of every pin box of every pad, and the pads that have none."""
    row_pitch = float(settings["BUMP_ROW_PITCH"])
    column_pitch = float(settings["BUMP_COLUMN_PITCH"])
    half = float(settings["BUMP_PAD"]) / 2
    column_offset, row_offset = (float(value) for value in settings["BUMP_OFFSET"].split())
    left, bottom, right, top = box
    points = {net: [] for net in NETS}
    pads = {net: 0 for net in NETS}
    bare = []
    row = int((bottom - half - row_offset) // row_pitch)
    while row_offset + row * row_pitch - half < top:
        y = row_offset + row * row_pitch
        column = int((left - half - column_offset) // column_pitch)
        while column_offset + column * column_pitch - half < right:
            x = column_offset + column * column_pitch
            net = NETS[(row + column) % 2]
            if x + half > left and x - half < right and y + half > bottom and y - half < top:
                pads[net] += 1
                bars = [pin for pin in pins[net] if x - half <= pin[0] and pin[2] <= x + half
                        and y - half <= pin[1] and pin[3] <= y + half]
                if not bars:
                    bare.append(f"{net} pad at ({x:g}, {y:g})")
                for pin in bars:
                    points[net].append((round((pin[0] + pin[2]) / 2, 3), round((pin[1] + pin[3]) / 2, 3)))
            column += 1
        row += 1
    return points, pads, bare


def main():
    parser = argparse.ArgumentParser(description="feed points of the bump lattice for the sign-off drop analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with its power grid")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings that give the lattice")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--output", default="signoff/mannar_hrw.sources.toml")
    args = parser.parse_args()

    settings = make_settings(args.config)
    box, pins = read_def(args.def_file, args.layer)
    points, pads, bare = feed_points(box, pins, settings)
    if bare:
        fail(f"no {args.layer} pin is drawn on the " + ", ".join(bare))

    column_offset, row_offset = settings["BUMP_OFFSET"].split()
    lines = [
        f"# Written by flow/bump_lattice.py from the power grid of the floorplan; rerun 'make sources' after the grid",
        f"# or the die changes. Bumps of {settings['BUMP_PAD']} um on {args.layer}, in rows {settings['BUMP_ROW_PITCH']} um apart,",
        f"# VDD and VSS alternating every {settings['BUMP_COLUMN_PITCH']} um along a row and shifted by one place from row",
        f"# to row. A VDD bump lies at ({column_offset}, {row_offset}) um from the block's origin.",
        f"# Die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um: {pads['VDD']} VDD and {pads['VSS']} VSS pads over it.",
        f"# Sign-off feeds a point over a square as wide as the wire under it, so one point on one bar",
        f"# would leave the rest of the pad unfed. Each pad has a point on every one of its bars instead.",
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
