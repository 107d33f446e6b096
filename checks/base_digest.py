#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

METALS = ("M5", "M6", "M7")
CUTS = ("V4", "V5", "V6")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Coordinates are kept in half database units, so that half a wire width stays an integer.
SCALE = 2


def turn(x, y, orient):
    """A point of a shape turned by a DEF orientation about its origin."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def turn_box(box, orient, dx=0, dy=0):
    x1, y1 = turn(box[0], box[1], orient)
    x2, y2 = turn(box[2], box[3], orient)
    return min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy


class Technology:
    """Layer kinds, default widths and fixed vias of the technology LEF."""

    def __init__(self, folder, units):
        paths = [path for path in Path(folder).glob("*.lef") if re.search(r"^LAYER \S+\s*$", path.read_text(), re.M)]
        if not paths:
            raise ValueError(f"no technology LEF under {folder}")
        self.cuts, self.widths, self.vias = set(), {}, {}
        for path in paths:
            text = path.read_text()
            for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
                kind = re.search(r"TYPE (\w+)", body)
                if kind and kind.group(1) == "CUT":
                    self.cuts.add(name)
                width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
                if kind and kind.group(1) == "ROUTING" and width:
                    self.widths[name] = round(float(width.group(1)) * units * SCALE)
            for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text, re.S | re.M):
                shapes, layer = [], None
                for line in body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes.append((layer, tuple(round(float(value) * units * SCALE) for value in words[1:5])))
                    elif words[:1] == ["POLYGON"]:
                        raise ValueError(f"via {name} of the technology LEF has a polygon")
                self.vias[name] = shapes


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None
    return [part.strip() for part in re.split(r";\s*\n", match.group(1) + "\n") if part.strip()]


def tokens_of(entry):
    return entry.replace(";", " ").replace("(", " ( ").replace(")", " ) ").split()


def def_vias(text):
    """Shapes of the DEF's own vias, drawn or from a via rule."""
    vias = {}
    for entry in sections(text, "VIAS") or []:
        words = entry.split()
        name = words[1]
        if "+ VIARULE" not in entry:
            shapes = []
            for layer, *box in re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                x1, y1, x2, y2 = (int(value) * SCALE for value in box)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            if not shapes or "POLYGON" in entry:
                raise ValueError(f"cannot read via {name}")
            vias[name] = shapes
            continue
        fields = dict(re.findall(r"\+ (\w+) ([^+]*)", entry))
        if "PATTERN" in fields or not all(key in fields for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
            raise ValueError(f"cannot read via {name}")
        cut_x, cut_y = (int(value) * SCALE for value in fields["CUTSIZE"].split())
        bottom, cut, top = fields["LAYERS"].split()
        space_x, space_y = (int(value) * SCALE for value in fields["CUTSPACING"].split())
        bottom_x, bottom_y, top_x, top_y = (int(value) * SCALE for value in fields["ENCLOSURE"].split())
        rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
        origin_x, origin_y = (int(value) * SCALE for value in fields.get("ORIGIN", "0 0").split())
        offsets = [int(value) * SCALE for value in fields.get("OFFSET", "0 0 0 0").split()]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for row in range(rows):
            for column in range(columns):
                x = origin_x - width // 2 + column * (cut_x + space_x)
                y = origin_y - height // 2 + row * (cut_y + space_y)
                shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
        for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                              (top, top_x, top_y, offsets[2], offsets[3])):
            x, y = origin_x + shift_x, origin_y + shift_y
            shapes.append((layer, (x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                                   x + width // 2 + enclose_x, y + height // 2 + enclose_y)))
        vias[name] = shapes
    return vias


class Shapes:
    """Items of the digest on the chosen layers, each a normalized line of text."""

    def __init__(self, technology, vias):
        self.technology, self.vias = technology, vias
        self.items, self.counts = [], Counter()

    def cut_of(self, via):
        found = [layer for layer, _ in self.vias[via] if layer in self.technology.cuts]
        if len(set(found)) != 1:
            raise ValueError(f"via {via} has cuts on {sorted(set(found)) or 'no layer'}")
        return found[0]

    def metals_of(self, via):
        return sorted({layer for layer, _ in self.vias[via] if layer not in self.technology.cuts})

    def rect(self, layer, box, source):
        if layer in METALS:
            x1, y1, x2, y2 = box
            self.items.append(f"{layer} {min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)}")
            self.counts[f"{layer} {source}"] += 1

    def polygon(self, layer, points, source):
        if layer in METALS:
            start = points.index(min(points))
            ring = points[start:] + points[:start]
            if ring[1:] and ring[1] > ring[-1]:
                ring = ring[:1] + ring[1:][::-1]
            self.items.append(f"{layer} polygon " + " ".join(f"{x} {y}" for x, y in ring))
            self.counts[f"{layer} {source}"] += 1

    def via(self, name, x, y, orient="N"):
        if name not in self.vias:
            raise ValueError(f"via {name} is in neither the DEF nor the technology LEF")
        cut = self.cut_of(name)
        if cut in CUTS:
            shapes = sorted(f"{layer} {' '.join(map(str, turn_box(box, orient, x, y)))}" for layer, box in self.vias[name])
            self.items.append(f"{cut} via {x} {y} " + ", ".join(shapes))
            self.counts[f"{cut} vias"] += 1

    def segment(self, layer, width, start, end, source):
        """A path segment with its end extensions, as a rectangle."""
        (x1, y1, e1), (x2, y2, e2) = sorted((start, end))
        half = width // 2
        if x1 == x2:
            self.rect(layer, (x1 - half, y1 - e1, x1 + half, y2 + e2), source)
        elif y1 == y2:
            self.rect(layer, (x1 - e1, y1 - half, x2 + e2, y1 + half), source)
        else:
            raise ValueError(f"diagonal wire on {layer} from ({x1}, {y1}) to ({x2}, {y2})")

    def path(self, tokens, index, layer, width, extension, source):
        """Points, vias and rectangles of one routing element, from tokens[index]; returns the next index."""
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = int(values[0]) * SCALE if values[0] != "*" else last[0]
                y = int(values[1]) * SCALE if values[1] != "*" else last[1]
                point = (x, y, int(values[2]) * SCALE if len(values) > 2 else extension)
                if last is not None and width:
                    self.segment(layer, width, last, point, source)
                last = point
                index = end + 1
            elif token == "MASK":
                index += 2
            elif token == "RECT" and last is not None and tokens[index + 1] == "(":
                dx1, dy1, dx2, dy2 = (int(value) * SCALE for value in tokens[index + 2:index + 6])
                self.rect(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), source)
                index += 7
            elif token == "VIRTUAL":
                last = (int(tokens[index + 2]) * SCALE, int(tokens[index + 3]) * SCALE, extension)
                index += 5
            elif token in self.vias and last is not None:
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient, index = tokens[index], index + 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < len(tokens) and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]) * SCALE, int(tokens[index + 6]) * SCALE
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        self.via(token, last[0] + column * step_x, last[1] + row * step_y, orient)
                metals = self.metals_of(token)
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
            else:
                return index, layer
        return index, layer


def regular_nets(text, shapes, technology):
    rules = {}
    for entry in sections(text, "NONDEFAULTRULES") or []:
        name = entry.split()[1]
        rules[name] = {layer: int(width) * SCALE for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    entries = sections(text, "NETS")
    if entries is None:
        raise ValueError("the layout has no NETS")
    for entry in entries:
        if " ROUTED " not in entry and " FIXED " not in entry and " COVER " not in entry and " NOSHIELD " not in entry:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        widths = rules.get(rule.group(1), {}) if rule else {}
        if rule and rule.group(1) not in rules:
            raise ValueError(f"nondefault rule {rule.group(1)} is not in the layout")
        tokens = tokens_of(entry)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            start = (token == "NEW") or (token == "+" and index + 1 < len(tokens)
                                         and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"))
            if not start:
                index += 1
                continue
            index += 1 if token == "NEW" else 2
            layer = tokens[index]
            index += 1
            width = widths.get(layer, technology.widths.get(layer))
            if tokens[index] == "TAPER":
                width, index = technology.widths.get(layer), index + 1
            elif tokens[index] == "TAPERRULE":
                width, index = rules[tokens[index + 1]].get(layer, technology.widths.get(layer)), index + 2
            if tokens[index] == "STYLE":
                raise ValueError(f"wire style in net {tokens[1]}")
            if width is None:
                raise ValueError(f"no width for {layer} in net {tokens[1]}")
            index, _ = shapes.path(tokens, index, layer, width, width // 2, "wires")
            if index < len(tokens) and tokens[index] not in ("NEW", "+"):
                raise ValueError(f"cannot read '{tokens[index]}' in net {tokens[1]}")


def special_nets(text, shapes):
    entries = sections(text, "SPECIALNETS")
    if entries is None:
        raise ValueError("the layout has no SPECIALNETS")
    for entry in entries:
        tokens = tokens_of(entry)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW":
                index += 1
            elif token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 2
            elif token == "+" and tokens[index + 1] == "SHIELD":
                index += 3
            else:
                index += 1
                continue
            if tokens[index] == "+" and tokens[index + 1] == "RECT":
                layer = tokens[index + 2]
                x1, y1, x2, y2 = (int(tokens[index + offset]) * SCALE for offset in (4, 5, 8, 9))
                shapes.rect(layer, (x1, y1, x2, y2), "wires")
                index += 11
                continue
            if tokens[index] == "+" and tokens[index + 1] in ("POLYGON", "VIA"):
                raise ValueError(f"special {tokens[index + 1].lower()} in net {tokens[1]}")
            layer, width = tokens[index], int(tokens[index + 1]) * SCALE
            index += 2
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                if tokens[index + 1] == "STYLE":
                    raise ValueError(f"wire style in special net {tokens[1]}")
                index += 3
            index, _ = shapes.path(tokens, index, layer, width, 0, "wires")
            if index < len(tokens) and tokens[index] not in ("NEW", "+"):
                raise ValueError(f"cannot read '{tokens[index]}' in special net {tokens[1]}")


def pin_shapes(text, shapes):
    for entry in sections(text, "PINS") or []:
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)) * SCALE, int(place.group(2)) * SCALE, place.group(3)
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+? ?(?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? "
                                          r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.rect(layer, turn_box(tuple(int(value) * SCALE for value in box), orient, x, y), "pins")
            if re.search(r"\+ (POLYGON|VIA) ", port):
                raise ValueError(f"pin polygon or via in: {port.split()[1]}")


def fill_shapes(text, shapes):
    for entry in sections(text, "FILLS") or []:
        tokens = tokens_of(entry)
        if tokens[1] == "LAYER":
            layer = tokens[2]
            numbers = [int(token) * SCALE for token in tokens if re.fullmatch(r"-?\d+", token)]
            if "POLYGON" in tokens:
                shapes.polygon(layer, list(zip(numbers[0::2], numbers[1::2])), "fill")
            else:
                for index in range(0, len(numbers) - 3, 4):
                    shapes.rect(layer, tuple(numbers[index:index + 4]), "fill")
        elif tokens[1] == "VIA":
            numbers = [int(token) * SCALE for token in tokens if re.fullmatch(r"-?\d+", token)]
            for x, y in zip(numbers[0::2], numbers[1::2]):
                shapes.via(tokens[2], x, y)
        else:
            raise ValueError(f"cannot read fill: {entry[:120]}")


def cell_items(text):
    entries = sections(text, "COMPONENTS")
    if not entries:
        raise ValueError("the layout has no COMPONENTS")
    items = []
    for entry in entries:
        master = entry.split()[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        items.append(f"{master} {place.group(2)} {place.group(3)} {place.group(4)}" if place else f"{master} unplaced")
    return items


def view_items(text, lef_folder, gds_folder):
    """The LEF files that define a master of the layout, with the technology LEF, and every GDS library."""
    masters = {entry.split()[2] for entry in sections(text, "COMPONENTS")}
    items = []
    for path in sorted(Path(lef_folder).glob("*.lef")):
        content = path.read_bytes()
        defined = set(re.findall(rb"^MACRO (\S+)", content, re.M))
        if defined & {name.encode() for name in masters} or re.search(rb"^LAYER \S+\s*$", content, re.M):
            items.append(f"{path.name} {hashlib.sha256(content).hexdigest()}")
    libraries = sorted(path for pattern in ("*.gds", "*.gds.gz") for path in Path(gds_folder).glob(pattern))
    if not libraries:
        raise ValueError(f"no GDS library under {gds_folder}")
    items += [f"{path.name} {hashlib.sha256(path.read_bytes()).hexdigest()}" for path in libraries]
    return items


def digest(items):
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()


PARTS = ("cells", "shapes", "views")
COUNTED = {"cells": "cells", "view files": "views"}


def read_digest(path):
    digests, counts = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in PARTS and len(words) == 2:
            digests[words[0]] = words[1]
        elif words[0] == "count" and len(words) >= 3 and words[-1].isdigit():
            counts[" ".join(words[1:-1])] = int(words[-1])
        else:
            raise ValueError(f"cannot read '{line}' in {path}")
    if not all(key in digests for key in PARTS):
        raise ValueError(f"{path} lacks the {' or '.join(key for key in PARTS if key not in digests)} digest")
    return digests, counts


def main():
    parser = argparse.ArgumentParser(description="digest of a layout's base layers: cells and the top metal")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True, help="holds the technology LEF, for via and wire sizes, and the cells' LEFs")
    parser.add_argument("--gds-dir", required=True, help="holds the cells' GDS libraries that the merge reads")
    parser.add_argument("--output", help="digest file to write")
    parser.add_argument("--compare", help="digest file that the layout must match")
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        technology = Technology(args.lef_dir, units)
        shapes = Shapes(technology, {**technology.vias, **def_vias(text)})
        cells = cell_items(text)
        special_nets(text, shapes)
        regular_nets(text, shapes, technology)
        pin_shapes(text, shapes)
        fill_shapes(text, shapes)
        views = view_items(text, args.lef_dir, args.gds_dir)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"FAIL  base digest of {args.def_file}: {error or type(error).__name__}")
        sys.exit(1)

    counts = {"cells": len(cells), **{key: shapes.counts[key] for key in sorted(shapes.counts)}, "view files": len(views)}
    parts = {"cells": digest(cells), "shapes": digest(shapes.items), "views": digest(views)}
    lines = [f"# base digest of {Path(args.def_file).name}, written by checks/base_digest.py",
             "# cells: master, place and orientation of every component, fill, taps and macros included",
             f"# shapes: wires, pins and fill on {', '.join(METALS)} and the vias of {', '.join(CUTS)},"
             " by their geometry alone",
             "# views: the LEF files of the masters in use and the technology, and the GDS libraries",
             f"cells {parts['cells']}",
             f"shapes {parts['shapes']}",
             f"views {parts['views']}"]
    lines += [f"count {key} {value}" for key, value in counts.items()]
    print("\n".join(lines[4:]))
    if args.output:
        Path(args.output).write_text("\n".join(lines) + "\n")

    if args.compare:
        try:
            reference, reference_counts = read_digest(args.compare)
        except (OSError, ValueError) as error:
            print(f"FAIL  reference digest: {error}")
            sys.exit(1)
        failed = False
        for part, ours in parts.items():
            if ours != reference[part]:
                changed = [f"{key} {reference_counts.get(key, 0)} against {counts.get(key, 0)}"
                           for key in sorted(set(counts) | set(reference_counts))
                           if counts.get(key, 0) != reference_counts.get(key, 0) and COUNTED.get(key, "shapes") == part]
                print(f"FAIL  {part} differ from {args.compare}{': ' + ', '.join(changed) if changed else ''}")
                failed = True
            else:
                print(f"pass  {part} equal to {args.compare}")
        sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
