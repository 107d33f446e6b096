#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from base_digest import Technology  # noqa: E402


def entries(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    parts = [part for part in re.split(r"(?<=;)\n(?=\s*- )", match.group(2)) if part.strip()]
    return match, parts


def net_name(entry):
    return entry.split()[1]


def rectangles(entry, technology, rules):
    """Wires of a regular net as (layer, box) and its vias as (layer, via, x, y)."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    widths = rules.get(rule.group(1), {}) if rule else {}
    tokens = entry.replace(";", " ").replace("(", " ( ").replace(")", " ) ").split()
    boxes, vias = [], []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if not (token == "NEW" or (token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"))):
            index += 1
            continue
        index += 1 if token == "NEW" else 2
        layer = tokens[index]
        index += 1
        width = widths.get(layer, technology.widths[layer] // 2)
        if tokens[index] == "TAPER":
            width, index = technology.widths[layer] // 2, index + 1
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = int(values[0]) if values[0] != "*" else last[0]
                y = int(values[1]) if values[1] != "*" else last[1]
                point = (x, y, int(values[2]) if len(values) > 2 else width // 2)
                if last is not None:
                    (x1, y1, e1), (x2, y2, e2) = sorted((last, point))
                    half = width // 2
                    if x1 == x2:
                        boxes.append((layer, (x1 - half, y1 - e1, x1 + half, y2 + e2)))
                    else:
                        boxes.append((layer, (x1 - e1, y1 - half, x2 + e2, y1 + half)))
                last = point
                index = end + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                boxes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif token == "MASK":
                index += 2
            else:
                vias.append((layer, token, last[0], last[1]))
                index += 1
    return boxes, vias


def special_wiring(boxes, vias):
    """The shapes as special wiring: each box a path along its long side, ends flush, or a
    rectangle where its width is odd and a path would have no centre line on the grid."""
    parts, rects = [], []
    for layer, (x1, y1, x2, y2) in boxes:
        width, height = x2 - x1, y2 - y1
        if width >= height and height % 2 == 0:
            parts.append(f"{layer} {height} ( {x1} {y1 + height // 2} ) ( {x2} * )")
        elif width < height and width % 2 == 0:
            parts.append(f"{layer} {width} ( {x1 + width // 2} {y1} ) ( * {y2} )")
        else:
            rects.append(f"\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    parts += [f"{layer} 0 ( {x} {y} ) {via}" for layer, via, x, y in vias]
    return "".join(rects) + ("\n      + ROUTED " + "\n      NEW ".join(parts) if parts else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the edited layout")
    parser.add_argument("--base", required=True, help="the base layout, whose wiring of the touched nets is checked")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--top-layer", default="M4")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    technology = Technology(args.lef_dir, units)
    rules = {}
    for name, body in re.findall(r"^\s*- (\S+)\n(.*?)^\s*;", text.split("NONDEFAULTRULES", 1)[1].split("END NONDEFAULTRULES")[0]
                                 if "NONDEFAULTRULES" in text else "", re.S | re.M):
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    touched = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}
    top = int(args.top_layer[1:])

    # touched nets must not have reached above the top layer in the base layout
    base = Path(args.base).read_text()
    _, base_nets = entries(base, "NETS")
    high = []
    for entry in base_nets:
        name = net_name(entry).replace("\\", "")
        if name in touched:
            layers = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", entry)}
            layers |= {int(upper) for upper in re.findall(r"\) (?:VIA|via)\d_?(\d)", entry)}
            if layers and max(layers) > top:
                high.append(f"{name} (M{max(layers)})")
    if high:
        print(f"eco hold: {len(high)} touched nets have wiring above {args.top_layer}: {', '.join(high[:5])}", file=sys.stderr)
        return 1

    nets_match, nets = entries(text, "NETS")
    special_match, specials = entries(text, "SPECIALNETS")
    kept, held = [], []
    for entry in nets:
        if net_name(entry).replace("\\", "") in touched:
            kept.append(entry)
            continue
        connections = re.split(r"\s\+\s", entry.rstrip(" ;\n"), maxsplit=1)
        use = re.search(r"\+ USE (\w+)", entry)
        boxes, vias = rectangles(entry, technology, rules)
        held.append(connections[0].rstrip() + (f" + USE {use.group(1)}" if use else "")
                    + special_wiring(boxes, vias) + " ;")
    found = {net_name(entry).replace("\\", "") for entry in kept}
    if found != touched:
        print(f"eco hold: touched nets missing from the layout: {', '.join(sorted(touched - found)[:5])}", file=sys.stderr)
        return 1

    special_text = f"SPECIALNETS {len(specials) + len(held)} ;\n" + "\n".join(specials + held) + "\nEND SPECIALNETS\n"
    nets_text = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    start, end = sorted([(special_match.start(), special_match.end(), special_text), (nets_match.start(), nets_match.end(), nets_text)])
    output = text[:start[0]] + start[2] + text[start[1]:end[0]] + end[2] + text[end[1]:]
    Path(args.output).write_text(output)
    print(f"eco hold: {len(held)} nets held as special wiring, {len(kept)} nets left to route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
