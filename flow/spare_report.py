#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("inv0", "inv1", "buf0", "buf1", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "xnor", "and", "or", "flop",
         "tielo", "tiehi")
TYPES = ("inv", "buf", "nand", "nor", "aoi", "oai", "xnor", "and", "or", "flop", "tielo", "tiehi")
TIES = {"tielo": "lo", "tiehi": "hi"}
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"the layout has no {name} section")
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


def lef_cells(folder):
    """Size and signal pin directions of every LEF macro."""
    cells = {}
    for path in Path(folder).glob("*.lef"):
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                if not re.search(r"USE (POWER|GROUND)", pin_body):
                    pins[pin] = direction.group(1) if direction else "INOUT"
            cells[name] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins
    if not cells:
        sys.exit(f"no LEF macros under {folder}")
    return cells


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cells = {}
    pattern = re.compile(rf"(spare_\w+?)_({'|'.join(KINDS)})")
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        name = plain(words[1])
        if not name.startswith("spare_"):
            continue
        match = pattern.fullmatch(name)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match or not place or place.group(3) not in ORIENTS:
            sys.exit(f"cannot read spare cell: {entry}")
        cells[name] = {"cluster": match.group(1), "kind": match.group(2), "master": words[2],
                       "x": int(place.group(1)) / units, "y": int(place.group(2)) / units, "orient": place.group(3)}

    nets, net_of = {}, {}
    for entry in section(text, "NETS"):
        head = entry.split(" + ")[0].split(None, 2)
        if head[0] != "-" or len(head) < 2:
            sys.exit(f"cannot read net: {entry[:200]}")
        name = plain(head[1])
        terms = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")]
        nets[name] = terms
        for term in terms:
            net_of[term] = name
    return cells, nets, net_of


def state(name, cell, library, nets, net_of):
    cluster, kind = cell["cluster"], cell["kind"]
    if kind in TIES:
        own = {other for other in nets.get(f"{cluster}_{TIES[kind]}", []) if other[0].startswith(cluster + "_")}
        return "free" if own == set(nets.get(f"{cluster}_{TIES[kind]}", [])) else "used"
    if cell["master"] not in library:
        sys.exit(f"{name}: {cell['master']} is in no LEF")
    ties = {f"{cluster}_lo", f"{cluster}_hi"}
    for pin, direction in library[cell["master"]][1].items():
        net = net_of.get((name, pin))
        if kind == "flop" and pin == "CLK":
            continue
        if direction == "INPUT" and net not in ties:
            return "used"
        if direction == "OUTPUT" and net and len(nets[net]) > 1:
            return "used"
    return "free"


def role(cluster):
    if re.fullmatch(r"spare_r\d+c\d+", cluster):
        return "lattice"
    return "channel" if re.fullmatch(r"spare_ch\d+", cluster) else "unit"


def order(cluster):
    lattice = re.fullmatch(r"spare_r(\d+)c(\d+)", cluster)
    channel = re.fullmatch(r"spare_ch(\d+)", cluster)
    if lattice:
        return (0, int(lattice.group(1)), int(lattice.group(2)), "")
    return (1, int(channel.group(1)), 0, "") if channel else (2, 0, 0, cluster)


def main():
    parser = argparse.ArgumentParser(description="report the spare cells of a layout by cluster and type")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--table", required=True, help="clusters with their centres and free cells by type")
    parser.add_argument("--cells", required=True, help="tab-separated, one spare cell a line")
    args = parser.parse_args()

    library = lef_cells(args.lef_dir)
    cells, nets, net_of = read_layout(args.def_file)
    if not cells:
        sys.exit(f"{args.def_file} holds no spare cells")

    clusters = defaultdict(list)
    for name, cell in cells.items():
        cell["state"] = state(name, cell, library, nets, net_of)
        clusters[cell["cluster"]].append(name)

    # one line per cell
    lines = ["\t".join(("cluster", "kind", "master", "instance", "x", "y", "orientation", "state"))]
    for cluster in sorted(clusters, key=order):
        for name in sorted(clusters[cluster], key=lambda name: KINDS.index(cells[name]["kind"])):
            cell = cells[name]
            lines.append("\t".join((cluster, cell["kind"], cell["master"], name, f"{cell['x']:.3f}", f"{cell['y']:.3f}",
                                    cell["orient"], cell["state"])))
    Path(args.cells).write_text("\n".join(lines) + "\n")

    # clusters by type, free of total
    header = f"{'cluster':<16}{'role':<9}{'x':>9}{'y':>9}" + "".join(f"{kind:>7}" for kind in TYPES) + f"{'free':>7}{'cells':>7}"
    rows = [f"# spare cells of {args.def_file} by cluster, free of total by type, centres in um", header]
    totals, free_totals = defaultdict(int), defaultdict(int)
    for cluster in sorted(clusters, key=order):
        names = clusters[cluster]
        centres = []
        for name in names:
            width, height = library[cells[name]["master"]][0]
            if cells[name]["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            centres.append((cells[name]["x"] + width / 2, cells[name]["y"] + height / 2))
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        counts = ""
        for kind in TYPES:
            group = [name for name in names if re.sub(r"\d$", "", cells[name]["kind"]) == kind]
            free = sum(cells[name]["state"] == "free" for name in group)
            totals[kind] += len(group)
            free_totals[kind] += free
            counts += f"{f'{free}/{len(group)}':>7}"
        free = sum(cells[name]["state"] == "free" for name in names)
        rows.append(f"{cluster:<16}{role(cluster):<9}{x:>9.2f}{y:>9.2f}{counts}{free:>7}{len(names):>7}")
    rows.append(f"{f'{len(clusters)} clusters':<34}" + "".join(f"{f'{free_totals[kind]}/{totals[kind]}':>7}" for kind in TYPES)
                + f"{sum(free_totals.values()):>7}{len(cells):>7}")
    Path(args.table).write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
