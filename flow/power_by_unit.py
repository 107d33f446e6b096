#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_cells import HOLD_CELL, Layout, plain  # noqa: E402

CLOCK_TREE = re.compile(r"clkbuf_|clkload|\w+_clock_buffer$|axil_clk_delay_")
PORT_BUFFER = re.compile(r"(input|output)\d+$|scan_(in|out)_?\d*_?buffer")
OUTPUTS = ("Y", "Q", "QN", "GCLK", "SUM", "CON", "SN", "CO")
KINDS = ("flops", "clock gates", "logic and repair")


def unit_of_name(name):
    head = name.split("/")[0]
    if head.startswith("u_gate") or "u_gate_stage" in head:
        return "stage gates"
    return head if head.startswith("u_") else None


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of a layout by unit, from an instance power list")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--power", required=True, help="tab-separated list: instance, cell, internal, switching, leakage, total in W")
    args = parser.parse_args()

    layout = Layout(args.layout)
    power = {}
    with open(args.power) as text:
        header = text.readline().split("\t")
        if header[:2] != ["instance", "cell"] or not header[-1].startswith("total"):
            print(f"power by unit: unexpected header in {args.power}")
            return 1
        for line in text:
            fields = line.rstrip("\n").split("\t")
            power[plain(fields[0])] = (fields[1], float(fields[-1]))

    # named cells first, then each unnamed cell takes the unit that most of its loads have
    unit, kind = {}, {}
    for inst, master in layout.components.items():
        if master.startswith("fakeram"):
            unit[inst] = unit_of_name(inst)
        if "ASAP7" not in master or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if HOLD_CELL.match(inst):
            unit[inst] = "hold cells"
        elif CLOCK_TREE.match(inst):
            unit[inst] = "clock tree buffers"
        elif PORT_BUFFER.match(inst):
            unit[inst] = "port buffers"
        elif master.startswith(("SDF", "DFF")) or master.startswith("ICG"):
            unit[inst] = unit_of_name(inst) or "top"
        kind[inst] = "flops" if master.startswith(("SDF", "DFF")) else "clock gates" if master.startswith("ICG") else "logic and repair"
    loads, drivers = defaultdict(list), defaultdict(list)
    for net, terms in layout.nets.items():
        sources = [inst for inst, pin in terms if inst != "PIN" and pin in OUTPUTS]
        sinks = [inst for inst, pin in terms if inst != "PIN" and pin not in OUTPUTS]
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)

    # logic that feeds only ports or other units' buffers takes the unit of what drives it
    shared = ("hold cells", "port buffers", "clock tree buffers")
    for neighbours in (loads, drivers):
        for _ in range(200):
            changed = False
            for inst in kind:
                if inst in unit:
                    continue
                votes = Counter(unit[other] for other in neighbours[inst] if unit.get(other) not in (None, *shared))
                if votes:
                    unit[inst] = votes.most_common(1)[0][0]
                    changed = True
            if not changed:
                break

    table = defaultdict(Counter)
    counts = Counter()
    missing = 0
    for inst in kind:
        if inst not in power:
            missing += 1
            continue
        name = unit.get(inst, "unassigned")
        table[name][kind[inst]] += power[inst][1]
        counts[name] += 1
    if missing:
        print(f"power by unit: {missing} cells of the layout have no power in {args.power}")
        return 1

    total = sum(sum(row.values()) for row in table.values())
    print(f"standard-cell power by unit of {args.layout}, from {args.power}, in mW")
    print(f"{'unit':24} {'cells':>7} " + " ".join(f"{name:>16}" for name in KINDS) + f" {'total':>9} {'share':>6}")
    for name, row in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        print(f"{name:24} {counts[name]:7d} " + " ".join(f"{1000 * row[kind_name]:16.3f}" for kind_name in KINDS)
              + f" {1000 * sum(row.values()):9.3f} {100 * sum(row.values()) / total:5.1f}%")
    print(f"{'total':24} {sum(counts.values()):7d} " + " ".join(f"{'':16}" for _ in KINDS) + f" {1000 * total:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
