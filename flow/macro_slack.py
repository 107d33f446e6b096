#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of one sign-off run, with the paths that end at a
macro pin or start at one apart from the rest, since the macro views are typical only."""

import argparse
import sys


class Unread(Exception):
    pass


CLASSES = ("register and port paths", "paths into macro pins", "paths from macro outputs")


def read_table(path, side):
    """[(slack ps, end, start)] of one side, the macro pins and the table's own worst slack."""
    slacks, macro_pins, worst = [], set(), None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7:
                    raise Unread(f"{path}:{number}: slack line with {len(fields)} fields")
                if fields[1] != side:
                    continue
                try:
                    value = float(fields[4]) * 1000.0
                except ValueError:
                    raise Unread(f"{path}:{number}: slack '{fields[4]}' is no number")
                slacks.append((value, fields[5], fields[6]))
            elif kind == "macro_pin":
                macro_pins.add(fields[1])
            elif kind == "worst" and len(fields) == 3 and fields[1] == side:
                worst = float(fields[2]) * 1000.0
            elif kind == "end":
                ended = True
    if not ended:
        raise Unread(f"{path}: no end line, the sign-off's table is incomplete")
    if not slacks or not macro_pins or worst is None:
        raise Unread(f"{path}: no {side} slack, no macro pin or no worst {side} line")
    return slacks, macro_pins, worst


def classify(end, start, macro_pins):
    if end in macro_pins:
        return CLASSES[1]
    if start in macro_pins:
        return CLASSES[2]
    return CLASSES[0]


def worst_by_class(path, side):
    slacks, macro_pins, worst = read_table(path, side)
    result = {}
    for value, end, start in slacks:
        name = classify(end, start, macro_pins)
        if name not in result or value < result[name][0]:
            result[name] = (value, end)
    overall = min(value for value, _ in result.values())
    if abs(overall - worst) > 0.001:
        raise Unread(f"{path}: worst {side} slack {worst:.3f} ps, but {overall:.3f} ps over the end points")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="sign-off sta.tsv of the SS corner")
    parser.add_argument("--fast", required=True, help="sign-off sta.tsv of the FF corner")
    args = parser.parse_args()
    try:
        setup = worst_by_class(args.slow, "max")
        hold = worst_by_class(args.fast, "min")
    except (Unread, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"{'class':<36} {'setup at SS':>12} {'hold at FF':>12}  worst end (setup; hold)")
    for name in CLASSES:
        if name not in setup or name not in hold:
            print(f"FAIL  no {name} in the tables")
            return 1
        label = name if name == CLASSES[0] else f"{name} (estimate)"
        print(f"{label:<36} {setup[name][0]:+12.2f} {hold[name][0]:+12.2f}  {setup[name][1]}; {hold[name][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
