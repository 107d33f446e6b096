#!/usr/bin/env python3
"""Set the flow's slack (flow/correlation.tcl) beside the sign-off's on the same routed layout, for
the port paths at both corners and the macro data inputs at FF, and fail where the flow reads a
class more than its limit more optimistically than the sign-off, where an end point of a class
has no line in either, or where a line cannot be read."""
import argparse
import re
import sys
from collections import defaultdict

CLASSES = (
    ("input ports, hold at FF", "min"),
    ("input ports, setup at SS", "max"),
    ("output ports, hold at FF", "min"),
    ("output ports, setup at SS", "max"),
    ("macro data inputs, hold at FF", "min"),
)


class Unread(Exception):
    pass


def read_signoff(path, side):
    """{end: (slack ps, start)} of one side, the ports and the macro pins of a sign-off sta.tsv."""
    slacks, ports, macro_pins, references = {}, {}, set(), {}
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
                slacks[fields[5]] = (value, fields[6])
            elif kind == "port":
                ports[fields[1]] = fields[2]
            elif kind == "macro_pin":
                macro_pins.add(fields[1])
            elif kind == "reference":
                references[fields[1]] = fields[2]
            elif kind == "end":
                ended = True
    if not ended:
        raise Unread(f"{path}: no end line, the sign-off's table is incomplete")
    if not slacks or not ports:
        raise Unread(f"{path}: no {side} slack or no port lines")
    return slacks, ports, macro_pins, references


def read_flow(path):
    slacks = {"min": {}, "max": {}}
    references = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                references[fields[1]][fields[2]] = fields[3]
            elif fields[0] == "slack" and len(fields) == 6 and fields[1] in slacks:
                try:
                    slacks[fields[1]][fields[3]] = (float(fields[5]), fields[4])
                except ValueError:
                    raise Unread(f"{path}:{number}: slack '{fields[5]}' is no number")
            else:
                raise Unread(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not slacks["min"] or not slacks["max"]:
        raise Unread(f"{path}: no slack lines")
    return slacks, references


def members(name, side, signoff, ports, macro_pins):
    """End points of a class, by the sign-off's worst path of each."""
    found = []
    for end, (value, start) in signoff.items():
        start_port = start in ports and ports[start] == "input"
        end_port = end in ports
        if name.startswith("input ports") and start_port and not end_port:
            found.append(end)
        elif name.startswith("output ports") and end_port:
            found.append(end)
        elif name.startswith("macro data inputs") and end in macro_pins and not re.search(r"/clk$", end):
            found.append(end)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="table of flow/correlation.tcl")
    parser.add_argument("--signoff-fast", required=True, help="the sign-off's sta.tsv of the mode at FF")
    parser.add_argument("--signoff-slow", required=True, help="the sign-off's sta.tsv of the mode at SS")
    parser.add_argument("--limit", action="append", default=[], metavar="CLASS=PS",
                        help="how much more optimistic than the sign-off the flow may read a class (default 1 ps)")
    parser.add_argument("--worst", type=int, default=3, help="end points listed for each class")
    args = parser.parse_args()

    limits = defaultdict(lambda: 1.0)
    for item in args.limit:
        name, _, value = item.rpartition("=")
        if name not in dict(CLASSES):
            print(f"FAIL  no class '{name}'")
            return 1
        limits[name] = float(value)

    try:
        flow, flow_references = read_flow(args.flow)
        tables = {"min": read_signoff(args.signoff_fast, "min"), "max": read_signoff(args.signoff_slow, "max")}
    except (OSError, Unread) as error:
        print(f"FAIL  {error}")
        return 1

    failed = 0
    print("reference registers of the port budgets, flow and sign-off")
    for side, corner in (("hold", "min"), ("setup", "max")):
        for clock, name in sorted(tables[corner][3].items()):
            print(f"  {clock} {side}: flow {flow_references.get(clock, {}).get(side, 'none')}, sign-off {name}")
    print()
    print(f"{'class':31} {'ends':>5} {'mean':>7} {'least':>7} {'most':>7} {'limit':>6} "
          f"{'worst flow':>11} {'worst sign-off':>15}   (flow less sign-off, ps)")
    details = []
    for name, side in CLASSES:
        signoff, ports, macro_pins, _ = tables[side]
        ends = members(name, side, signoff, ports, macro_pins)
        if not ends:
            print(f"FAIL  {name}: no end points in the sign-off's table")
            failed += 1
            continue
        missing = [end for end in ends if end not in flow[side]]
        if missing:
            print(f"FAIL  {name}: {len(missing)} end points have no flow slack, first {missing[0]}")
            failed += 1
            continue
        gaps = sorted(((flow[side][end][0] - signoff[end][0], end) for end in ends), reverse=True)
        values = [gap for gap, _ in gaps]
        worst_flow = min(flow[side][end][0] for end in ends)
        worst_signoff = min(signoff[end][0] for end in ends)
        verdict = "pass" if values[0] <= limits[name] else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict:4}  {name:31} {len(ends):5d} {sum(values) / len(values):+7.2f} {values[-1]:+7.2f} "
              f"{values[0]:+7.2f} {limits[name]:6.2f} {worst_flow:11.2f} {worst_signoff:15.2f}")
        for gap, end in gaps[:args.worst]:
            details.append(f"  {name}: {end} flow {flow[side][end][0]:.2f}, sign-off {signoff[end][0]:.2f} "
                           f"(from {signoff[end][1]}), {gap:+.2f}")
    print()
    print("end points that the flow reads most optimistically")
    print("\n".join(details))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
