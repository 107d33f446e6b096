import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from floorplan_picture import boxes, def_statements, lef_macros, placed_box


def wire_segments(words):
    """Segments of a net's routing as (layer, x1, y1, x2, y2), vias left out."""
    segments = []
    text = " ".join(words)
    for part in re.split(r"\+ ROUTED|NEW", text)[1:]:
        layer = part.split()[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
        last = None
        for x, y in points:
            point = (int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y))
            if last is not None:
                segments.append((layer, *last, *point))
            last = point
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="the ECO's cell list, with an instance column")
    parser.add_argument("--nets", required=True, help="the nets that the ECO routed, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    macros = lef_macros(args.lef)
    rows = [line.rstrip("\n").split("\t") for line in open(args.cells) if line.strip()]
    used = {row[rows[0].index("instance")] for row in rows[1:]}
    touched = {line.strip() for line in open(args.nets) if line.strip()}
    header = open(args.def_file).read(4096)
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = boxes(re.search(r"DIEAREA(.*?);", header).group(1).split())[0]

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(("die", "cells", "macros", "spares", "used", "wires"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # cells, macros, spare clusters and the spares that the ECO uses
    clusters = {}
    found = 0
    for words in def_statements(args.def_file, "COMPONENTS"):
        name, master = words[1].replace("\\", ""), words[2]
        placement = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if placement is None or master not in macros or re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            continue
        box = placed_box((int(words[placement + 2]), int(words[placement + 3])), words[placement + 5],
                         macros[master]["size"], scale)
        if macros[master]["class"] == "BLOCK":
            top.shapes(layers["macros"]).insert(box)
            continue
        top.shapes(layers["cells"]).insert(box)
        spare = re.match(r"(spare_[a-z0-9]+)_", name)
        if spare:
            clusters[spare.group(1)] = clusters.get(spare.group(1), db.Box()) + box
        if name in used:
            top.shapes(layers["used"]).insert(box.enlarged(400, 400))
            found += 1
    for box in clusters.values():
        top.shapes(layers["spares"]).insert(box.enlarged(600, 600))

    # wiring of the touched nets
    segments = 0
    for words in def_statements(args.def_file, "NETS"):
        if words[1].replace("\\", "") not in touched:
            continue
        for layer, x1, y1, x2, y2 in wire_segments(words):
            path = db.Path([db.Point(x1, y1), db.Point(x2, y2)], 300)
            top.shapes(layers["wires"]).insert(path)
            segments += 1

    if found != len(used) or not segments:
        sys.exit(f"eco picture: {found} of {len(used)} used spares and {segments} wire segments in {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = (("cells", 0xd8e0e8, 0xd8e0e8, 0, 0), ("macros", 0xf2d9a6, 0x8a5a00, 0, 1),
              ("spares", 0x10a040, 0x087030, 1, 2), ("wires", 0xc000c0, 0xc000c0, 0, 2),
              ("used", 0xe02020, 0xa00000, 0, 2), ("die", 0x000000, 0x404040, 1, 2))
    for name, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    target = db.DBox(*(value / scale for value in die)).enlarged(2.0, 2.0)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0.5, target, False)
    print(f"eco picture: {found} used spares, {len(clusters)} clusters, {segments} wire segments of "
          f"{len(touched)} nets, {args.output}")


if __name__ == "__main__":
    main()
