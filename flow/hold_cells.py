#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BUFFERS = re.compile(r"(CK)?(BUF|INV)|HB")
HOLD_CELL = re.compile(r"hold\d+$")
CLASSES = ("scan link inside a gate group", "scan link between gate groups", "scan link from a scan_in port",
           "scan link and functional path", "functional path", "macro input", "copy between stage groups")
SCAN, SHARED, FUNCTIONAL, MACRO, STAGE_COPY = CLASSES[:3], CLASSES[3], CLASSES[4], CLASSES[5], CLASSES[6]


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
            self.components[plain(name)] = master

        self.nets = {}
        self.net_of = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
        for entry in re.split(r";\s*\n", section):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = plain(entry.split()[1])
            connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            terms = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name

    def master(self, inst):
        return self.components.get(inst, "")

    def is_buffer(self, inst):
        return inst != "PIN" and BUFFERS.match(self.master(inst)) is not None

    def loads(self, net):
        """Pins that a net reaches through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if inst == "PIN":
                    found.append((inst, pin))
                elif self.is_buffer(inst):
                    if pin == "A":
                        nets.append(self.net_of.get((inst, "Y")))
                elif pin not in ("Y", "QN", "Q", "GCLK"):
                    found.append((inst, pin))
        return found

    def source(self, net):
        """The pin that drives a net, back through buffers and inverters."""
        for _ in range(1000):
            drivers = [(inst, pin) for inst, pin in self.nets.get(net, [])
                       if (inst == "PIN" and pin.startswith("scan_in")) or pin in ("Y", "QN", "Q", "GCLK")
                       or (inst != "PIN" and self.master(inst).startswith("fakeram") and pin.startswith("rd_out"))]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst != "PIN" and self.is_buffer(inst):
                net = self.net_of.get((inst, "A"))
                continue
            return drivers[0]
        return None


def gate_groups(layout, clocks):
    """The clock gate above each scan flop, or the clock port for a flop under no gate."""
    group = {}
    for clock in clocks:
        nets = [(layout.net_of.get(("PIN", clock)), f"{clock} ungated")]
        seen = set()
        while nets:
            net, owner = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in layout.nets.get(net, []):
                master = layout.master(inst)
                if master.startswith("SDF") and pin == "CLK":
                    group[inst] = owner
                elif layout.is_buffer(inst) and pin == "A":
                    nets.append((layout.net_of.get((inst, "Y")), owner))
                elif master.startswith("ICG") and pin == "CLK":
                    nets.append((layout.net_of.get((inst, "GCLK")), inst))
    return group


LAUNCHES = ("same gate", "other gate", "input port", "logic")


def launch_kind(layout, group, cell, loads):
    """Whether a hold cell's path starts at a flop under the gate of the flops it feeds, under another gate, at a port or in logic."""
    net = layout.net_of.get((cell, "A"))
    for _ in range(1000):
        terms = layout.nets.get(net, [])
        if any(inst == "PIN" for inst, pin in terms):
            return LAUNCHES[2], None
        drivers = [inst for inst, pin in terms if pin in ("Y", "Q", "QN")]
        if len(drivers) != 1:
            return LAUNCHES[3], None
        if layout.master(drivers[0]).startswith("SDF"):
            same = any(group.get(load) == group.get(drivers[0]) for load in loads)
            return (LAUNCHES[0] if same else LAUNCHES[1]), drivers[0]
        if not layout.is_buffer(drivers[0]):
            return LAUNCHES[3], None
        net = layout.net_of.get((drivers[0], "A"))
    return LAUNCHES[3], None


def lef_areas(folder):
    areas = {}
    for path in Path(folder).glob("*.lef"):
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", path.read_text(), re.S | re.M):
            areas.setdefault(name, float(width) * float(height))
    return areas


def link_class(layout, group, flop):
    """Class of the scan link into a flop's scan input, from its scan predecessor."""
    source = layout.source(layout.net_of.get((flop, "SI")))
    if source is None:
        return None
    inst, pin = source
    if inst == "PIN":
        return SCAN[2]
    if inst not in group or flop not in group:
        return None
    return SCAN[0] if group[inst] == group[flop] else SCAN[1]


def main():
    parser = argparse.ArgumentParser(description="sort the hold cells of a layout by the path that they delay")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "axil_clk"])
    parser.add_argument("--stage-groups", nargs="*", default=[],
                        help="the stage clock groups in pipeline order, each its gates' paths joined by '+'")
    args = parser.parse_args()

    layout = Layout(args.layout)
    areas = lef_areas(args.lef_dir)
    group = gate_groups(layout, args.clocks)
    # stage group of each clock gate instance, by the gate's path in the RTL
    stage_of = {}
    for index, members in enumerate(args.stage_groups):
        for gate in members.split("+"):
            found = [inst for inst in set(group.values()) if inst.rsplit("/", 1)[0] == gate]
            if len(found) != 1:
                print(f"hold cells: stage gate {gate} matches {len(found)} clock gates")
                return 1
            stage_of[found[0]] = index
    flops = [inst for inst, master in layout.components.items() if master.startswith("SDF")]
    if not flops or len(group) != len(flops):
        print(f"hold cells: {len(group)} of {len(flops)} scan flops traced to a clock gate or clock port")
        return 1

    links = Counter(link_class(layout, group, flop) for flop in flops)
    cells = [inst for inst in layout.components if HOLD_CELL.match(inst)]
    count, area, masters = Counter(), defaultdict(float), defaultdict(Counter)
    delayed_links = defaultdict(set)
    units = defaultdict(Counter)
    for inst in cells:
        kinds = set()
        unit_loads = set()
        for load, pin in layout.loads(layout.net_of.get((inst, "Y"))):
            if load != "PIN" and layout.master(load).startswith("SDF") and pin == "SI":
                kind = link_class(layout, group, load)
                delayed_links[kind].add(load)
            elif load != "PIN" and layout.master(load).startswith("fakeram"):
                kind = MACRO
            else:
                kind = FUNCTIONAL
                if load != "PIN" and layout.master(load).startswith("SDF"):
                    unit_loads.add(load)
            kinds.add(kind)
        scan = kinds & set(SCAN)
        # a cell ahead of both a scan input and a functional load delays both paths
        if scan and FUNCTIONAL in kinds:
            kind = SHARED
        elif scan:
            kind = min(scan, key=CLASSES.index)
        elif MACRO in kinds:
            kind = MACRO
        else:
            kind = FUNCTIONAL if kinds else "no load"
        if kind == FUNCTIONAL:
            unit = Counter(load.split("/")[0] for load in unit_loads).most_common(1)
            launch, driver = launch_kind(layout, group, inst, unit_loads)
            units[unit[0][0] if unit else "port or gate"][launch] += 1
            # a functional cell whose path runs from one stage group's flop to another's
            launch_stage = stage_of.get(group.get(driver)) if driver else None
            load_stages = {stage_of.get(group.get(load)) for load in unit_loads}
            if launch_stage is not None and load_stages and None not in load_stages and launch_stage not in load_stages:
                kind = STAGE_COPY
        master = layout.master(inst)
        count[kind] += 1
        area[kind] += areas.get(master, 0.0)
        masters[kind][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1

    print(f"hold cells of {args.layout}")
    print(f"{'class':32} {'cells':>7} {'area um2':>9}  {'links':>6} {'delayed':>8}  cell types")
    for kind in [*CLASSES, *(kind for kind in count if kind not in CLASSES)]:
        types = ", ".join(f"{name} {number}" for name, number in masters[kind].most_common())
        link_count = f"{links[kind]:6d} {len(delayed_links[kind]):8d}" if kind in SCAN else f"{'':6} {'':8}"
        print(f"{kind:32} {count[kind]:7d} {area[kind]:9.2f}  {link_count}  {types}")
    print(f"{'total':32} {sum(count.values()):7d} {sum(area.values()):9.2f}  {sum(links[kind] for kind in SCAN):6d}")
    standard = sum(areas.get(master, 0.0) for inst, master in layout.components.items()
                   if "ASAP7" in master and not re.match(r"(FILLER|DECAP|TAPCELL)", master))
    placed = sum(1 for master in layout.components.values() if "ASAP7" in master
                 and not re.match(r"(FILLER|DECAP|TAPCELL)", master))

    print("functional path hold cells by the unit of the flops that they feed, and what launches the path")
    print(f"{'unit':20} {'cells':>7} " + " ".join(f"{launch:>14}" for launch in LAUNCHES))
    for unit, kinds in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:20} {sum(kinds.values()):7d} " + " ".join(f"{kinds[launch]:14d}" for launch in LAUNCHES))
    print(f"standard cells {placed}, area {standard:.2f} um2; hold cells {100 * len(cells) / placed:.1f}% of the cells, "
          f"{100 * sum(area.values()) / standard:.1f}% of the area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
