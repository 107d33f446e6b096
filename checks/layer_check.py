import argparse
import re
import sys

import klayout.db as db

ABSENT = ("M8", "M9", "V7", "V8")


def layer_numbers(layer_map_file):
    text = open(layer_map_file).read()
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9]+) : (\d+)/\d+'", text):
        numbers.setdefault(name, int(layer))
    missing = [name for name in ABSENT if name not in numbers]
    if missing:
        sys.exit(f"FAIL layer map {layer_map_file} has no number for {' '.join(missing)}")
    return {name: numbers[name] for name in ABSENT}


def count_shapes(top, index):
    shapes = 0
    cursor = top.begin_shapes_rec(index)
    while not cursor.at_end():
        shapes += 1
        cursor.next()
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    numbers = layer_numbers(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"FAIL {args.gds} has {len(top)} top cells")
    top = top[0]

    # every datatype of each layer number counts, pins and labels too
    failed = 0
    for name, number in numbers.items():
        shapes = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                shapes += count_shapes(top, index)
        if shapes:
            failed += 1
            print(f"FAIL {name} (layer {number}): {shapes} shapes")
        else:
            print(f"PASS {name} (layer {number}): no shapes")

    if not layout.layer_indexes() or top.bbox().empty():
        sys.exit(f"FAIL {args.gds} is empty")
    sys.exit(1 if failed else 0)


main()
