#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TARGET_PCT = 46.0
TOLERANCE_PCT = 1.0
FILL = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(folder):
    sizes = {}
    for path in Path(folder).glob("*.lef"):
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise ValueError(f"no cell sizes in {folder}")
    return sizes


def core_area(text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    if not units or not rows:
        raise ValueError(f"{path} has no units or no rows")
    scale = int(units.group(1))
    height = round(min(int(b) - int(a) for a, b in zip(sorted({int(row[2]) for row in rows}),
                                                         sorted({int(row[2]) for row in rows})[1:])))
    left = min(int(row[1]) for row in rows)
    right = max(int(row[1]) + int(row[3]) * int(row[4]) for row in rows)
    bottom = min(int(row[2]) for row in rows)
    top = max(int(row[2]) for row in rows) + height
    return (right - left) * (top - bottom) / scale ** 2


def layout_area(text, path, sizes):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return cell_area(masters, sizes, path)


def netlist_area(path, sizes):
    text = Path(path).read_text()
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, re.M)
    return cell_area([name for name in masters if name not in ("module", "input", "output", "wire")], sizes, path)


def cell_area(masters, sizes, path):
    unknown = sorted({name for name in masters if name not in sizes})
    if unknown:
        raise ValueError(f"{path}: no LEF size for {', '.join(unknown[:5])}")
    if not masters:
        raise ValueError(f"{path} holds no cell")
    return sum(sizes[name] for name in masters if not FILL.match(name))


def main():
    parser = argparse.ArgumentParser(description="starting utilization at the floorplan and that of a later layout")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, which sized the core")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--layout", required=True, help="DEF of the placed or final layout")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef_dir)
        start = 100 * netlist_area(args.netlist, sizes) / core_area(Path(args.floorplan).read_text(), args.floorplan)
        text = Path(args.layout).read_text()
        final = 100 * layout_area(text, args.layout, sizes) / core_area(text, args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL utilization: could not run ({error})")
        return 1

    verdict = "PASS" if abs(start - TARGET_PCT) <= TOLERANCE_PCT else "FAIL"
    print(f"{verdict} utilization {start:.2f}% at the floorplan (target {TARGET_PCT:g}% within "
          f"{TOLERANCE_PCT:g} point), {final:.2f}% in {args.layout} (cells, taps and macros over the core)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
