import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# cells that fill, tap or decouple, which the picture leaves out of the standard cells
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return macros


def def_statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    for line in open(path):
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def boxes(words):
    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    return [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]


def placed_box(location, orientation, size, scale):
    width, height = (round(value * scale) for value in size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(location[0], location[1], location[0] + width, location[1] + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    macros = lef_macros(args.lef)
    header = open(args.def_file).read(4096)
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = boxes(re.search(r"DIEAREA(.*?);", header).group(1).split())[0]

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(("die", "rows", "cells", "macros", "VDD", "VSS", "labels", "spares"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # standard-cell rows
    sites = {name: macro["size"] for name, macro in macros.items() if macro["class"] is None and macro["size"]}
    rows = db.Region()
    for line in open(args.def_file):
        if line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            height = round(sites[words[2]][1] * scale) if words[2] in sites else 270
            rows.insert(db.Box(x, y, x + count * step, y + height))
    top.shapes(layers["rows"]).insert(rows.merged())

    # placed cells and the macro row
    macro_count = 0
    cell_count = 0
    clusters = {}
    for words in def_statements(args.def_file, "COMPONENTS"):
        name, master = words[1], words[2]
        placement = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if placement is None or master not in macros or PHYSICAL.match(master):
            continue
        location = (int(words[placement + 2]), int(words[placement + 3]))
        box = placed_box(location, words[placement + 5], macros[master]["size"], scale)
        if macros[master]["class"] == "BLOCK":
            top.shapes(layers["macros"]).insert(box)
            label = name.replace("\\", "").split("/")[0].removeprefix("u_mem_").upper()
            text = db.Text(label, db.Trans(box.center().x, box.center().y), 0, 0)
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(layers["labels"]).insert(text)
            macro_count += 1
        else:
            top.shapes(layers["cells"]).insert(box)
            cell_count += 1
            spare = re.match(r"(spare_[a-z0-9]+)_", name)
            if spare:
                clusters[spare.group(1)] = clusters.get(spare.group(1), db.Box()) + box

    # spare clusters, each drawn as a frame around its cells
    for box in clusters.values():
        top.shapes(layers["spares"]).insert(box.enlarged(600, 600))

    # bump pads: the bars of each supply pin port, closed up with the M7 blockages that fill the
    # rest of the pad square
    blockages = db.Region()
    for words in def_statements(args.def_file, "BLOCKAGES"):
        if words[1:3] == ["LAYER", "M7"]:
            blockages.insert(db.Box(*boxes(words)[0]))
    pads = {"VDD": [], "VSS": []}
    for words in def_statements(args.def_file, "PINS"):
        net = words[words.index("NET") + 1] if "NET" in words else None
        if net not in pads:
            continue
        text = " ".join(words)
        for port in text.split("+ PORT")[1:]:
            shapes = re.findall(r"LAYER M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            origin = re.search(r"(FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
            if not shapes or not origin:
                continue
            dx, dy = int(origin.group(2)), int(origin.group(3))
            bars = db.Region([db.Box(int(x1) + dx, int(y1) + dy, int(x2) + dx, int(y2) + dy)
                              for x1, y1, x2, y2 in shapes])
            square = bars.bbox()
            for blockage in blockages.interacting(db.Region(square.enlarged(1000, 1000))).each():
                square += blockage.bbox()
            pads[net].append(square)
    for net, squares in pads.items():
        for square in squares:
            top.shapes(layers[net]).insert(square)

    if not macro_count or not cell_count or not pads["VDD"] or not pads["VSS"]:
        sys.exit(f"floorplan picture: {macro_count} macros, {cell_count} cells, {len(pads['VDD'])} VDD and "
                 f"{len(pads['VSS'])} VSS pads in {args.def_file}")

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "2"), ("text-color", "#202020")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = (("rows", 0xe8eef4, 0xb8c4d0, 0, 1), ("cells", 0x9fb3c8, 0x9fb3c8, 0, 0),
              ("macros", 0xf2d9a6, 0x8a5a00, 0, 1), ("VDD", 0xd02020, 0xd02020, 1, 3),
              ("VSS", 0x2040d0, 0x2040d0, 1, 3), ("die", 0x000000, 0x404040, 1, 2), ("labels", 0, 0x202020, 0, 1),
              ("spares", 0x10a040, 0x087030, 0, 3))
    for name, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    margin = 2.0
    target = db.DBox(*(value / scale for value in die)).enlarged(margin, margin)
    height = round(args.width * target.height() / target.width())
    # half resolution doubles lines and text, which keeps them legible at the README's scale
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0.5, target, False)
    print(f"floorplan picture: {macro_count} macros, {cell_count} cells, {len(clusters)} spare clusters, "
          f"{len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS pads, {args.output}")


if __name__ == "__main__":
    main()
