#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
NORTH = ("s_axil_", "core_clk", "axil_clk", "core_rst_n", "axil_rst_n", "scan_")
TOP_METAL = 7
BUFFERS = r"(CK)?(BUF|INV)|HB"


def plain(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())

        self.rows = [(site, int(x), int(y), int(count) * int(step)) for site, x, y, count, step in
                     re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]

        self.components = {}
        for entry in statements(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
            self.components[plain(words[1])] = {
                "master": words[2],
                "place": (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4)) if place else None,
                "halo": tuple(int(value) / self.units for value in halo.groups()) if halo else None,
            }

        self.pins = {}
        for entry in statements(text, "PINS"):
            name = entry.split()[1]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            self.pins[name] = {
                "place": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "layer": layer.group(1) if layer else None,
                "special": "+ SPECIAL" in entry,
            }

        self.nets = {}
        for entry in statements(text, "NETS"):
            name = plain(entry.split()[1])
            self.nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        self.net_of = {}
        for name, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = name

        self.blockages = re.findall(r"- PLACEMENT RECT", text)
        self.layers = set(re.findall(r"^TRACKS [XY] \S+ DO \S+ STEP \S+ LAYER (\S+) ;", text, re.M))
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        self.layers |= set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1) if special else ""))
        self.layers |= {pin["layer"] for pin in self.pins.values() if pin["layer"]}


def lef_sizes(folder):
    sizes = {}
    for path in Path(folder).glob("*.lef"):
        for name, body in re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), "CLASS BLOCK" in body)
    return sizes


def netlist_area(path, sizes):
    cells = macros = 0.0
    unknown = set()
    for master in re.findall(r"^\s+([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(), re.M):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, block = sizes[master]
        if block:
            macros += width * height
        else:
            cells += width * height
    return cells, macros, unknown


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        self.failures += not condition


def side(layout, place):
    left, bottom, right, top = layout.die
    x, y = place
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def through_buffers(layout, net, wanted):
    """Pins of the wanted kind reached from a net through buffers and inverters alone."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets.get(net, []):
            master = layout.components.get(inst, {}).get("master", "")
            if inst == "PIN" or wanted(master, pin):
                found.append((inst, pin))
            elif re.match(BUFFERS, master) and pin == "A":
                if (inst, "Y") in layout.net_of:
                    nets.append(layout.net_of[(inst, "Y")])
    return found


def clock_domains(layout, clocks):
    domain = {}
    for clock in clocks:
        nets = [layout.net_of.get(("PIN", clock))]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in layout.nets.get(net, []):
                master = layout.components.get(inst, {}).get("master", "")
                if master.startswith("SDF") and pin == "CLK":
                    domain.setdefault(inst, set()).add(clock)
                elif re.match(BUFFERS, master) and pin == "A":
                    nets.append(layout.net_of.get((inst, "Y")))
                elif master.startswith("ICG") and pin == "CLK":
                    nets.append(layout.net_of.get((inst, "GCLK")))
    return domain


def check_chains(layout, config, check):
    flops = {name for name, part in layout.components.items() if part["master"].startswith("SDF")}
    check.expect(bool(flops), f"{len(flops)} scan flops in the layout")
    scan_in = sorted((name for name in layout.pins if name.startswith("scan_in[")), key=lambda name: int(name[8:-1]))
    chains = []
    for port in scan_in:
        chain, net, index = [], layout.net_of.get(("PIN", port)), port[8:-1]
        while True:
            hops = [hop for hop in through_buffers(layout, net, lambda master, pin: master.startswith("SDF") and pin == "SI")
                    if hop != ("PIN", port)]
            flop_hops = [inst for inst, pin in hops if inst != "PIN"]
            if len(flop_hops) != 1 or flop_hops[0] in chain:
                ends = [pin for inst, pin in hops if inst == "PIN" and pin.startswith("scan_out")]
                chains.append((chain, ends))
                break
            chain.append(flop_hops[0])
            net = layout.net_of.get((flop_hops[0], "QN"))
        if not chain:
            break
    if not any(chain for chain, _ in chains):
        print("note  the scan chains are not stitched in this layout")
        return

    clocks = config.get("SCAN_CLOCKS", "core_clk axil_clk").split()
    counts = [int(count) for count in config.get("SCAN_CHAINS", "15 1").split()]
    domains = clock_domains(layout, clocks)
    check.expect(len(chains) == sum(counts), f"{len(chains)} chains stitched, {sum(counts)} planned")
    stitched = [flop for chain, _ in chains for flop in chain]
    check.expect(len(stitched) == len(set(stitched)) == len(flops),
                 f"{len(set(stitched))} of {len(flops)} scan flops on a chain, none twice")
    first = 0
    for clock, count in zip(clocks, counts):
        group = chains[first:first + count]
        owned = {flop for flop, found in domains.items() if found == {clock}}
        on_chains = {flop for chain, _ in group for flop in chain}
        check.expect(on_chains == owned,
                     f"chains {first} to {first + count - 1} hold exactly the {len(owned)} flops of {clock}")
        lengths = [len(chain) for chain, _ in group]
        if lengths:
            check.expect(max(lengths) - min(lengths) <= 1, f"{clock} chains of {min(lengths)} to {max(lengths)} flops")
        first += count
    for index, (chain, ends) in enumerate(chains):
        check.expect(ends == [f"scan_out[{index}]"], f"chain {index} ends at {', '.join(ends) or 'no port'}")
        if len(chain) >= 5:
            heights = sorted(layout.components[flop]["place"][1] for flop in chain)
            north = heights[int(0.8 * (len(heights) - 1))]
            ends_y = [layout.components[flop]["place"][1] for flop in (chain[0], chain[-1])]
            check.expect(min(ends_y) >= north, f"chain {index} starts and ends among its northernmost flops")


def main():
    parser = argparse.ArgumentParser(description="hold a placed layout to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, which sized the core")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    config = settings(args.config)
    sizes = lef_sizes(args.lef_dir)
    check = Check()
    left, bottom, right, top = layout.die
    row_height = sizes[layout.rows[0][0]][1] * layout.units
    core_left = min(row[1] for row in layout.rows) / layout.units
    core_bottom = min(row[2] for row in layout.rows) / layout.units
    core_right = max(row[1] + row[3] for row in layout.rows) / layout.units
    core_top = (max(row[2] for row in layout.rows) + row_height) / layout.units

    # outline and utilization
    ratio = float(config.get("FLOORPLAN_DIE_RATIO", "1.5"))
    width, height = right - left, top - bottom
    check.expect(abs(width / height - ratio) < 0.001 and width > height,
                 f"die {width:.3f} x {height:.3f} um, west to east over south to north {width / height:.4f}")
    cells, macros, unknown = netlist_area(args.netlist, sizes)
    check.expect(not unknown, f"every cell of the netlist has a LEF size{': ' + ', '.join(sorted(unknown)) if unknown else ''}")
    target = float(config.get("FLOORPLAN_UTILIZATION", "46"))
    utilization = 100 * (cells + macros) / ((core_right - core_left) * (core_top - core_bottom))
    check.expect(abs(utilization - target) <= 1.0,
                 f"floorplan utilization {utilization:.2f}% of the synthesized cells and macros, target {target:g}%")
    placed = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in layout.components.values()
                 if part["master"] in sizes and part["place"])
    print(f"note  placed utilization {100 * placed / ((core_right - core_left) * (core_top - core_bottom)):.2f}%"
          " (cells, taps and macros in the layout)")

    # macro row
    wrappers = config.get("MACRO_ROW", "").split()
    macros_found = {name: part for name, part in layout.components.items() if sizes.get(part["master"], (0, 0, False))[2]}
    check.expect(len(macros_found) == 2 * len(wrappers), f"{len(macros_found)} macros, {2 * len(wrappers)} in the planned row")
    west = []
    for wrapper in wrappers:
        group = sorted(name for name in macros_found if name.startswith(wrapper + "/"))
        if len(group) != 2:
            check.expect(False, f"{wrapper} holds {len(group)} macros")
            continue
        places = [macros_found[name]["place"] for name in group]
        boxes = [(x, y, x + sizes[macros_found[name]["master"]][0], y + sizes[macros_found[name]["master"]][1])
                 for name, (x, y, _) in zip(group, places)]
        orients = [ORIENTS[place[2]] for place in places]
        stacked = abs(boxes[0][0] - boxes[1][0]) < 0.01
        planned = ["R0", "R0"] if stacked else ["MY", "R0"]
        check.expect(orients == planned, f"{wrapper}: {', '.join(f'{n} {o}' for n, o in zip(group, orients))}, planned {', '.join(planned)}")
        check.expect(core_top - max(box[3] for box in boxes) < 0.05,
                     f"{wrapper} stands against the north core edge ({core_top - max(box[3] for box in boxes):.3f} um below it)")
        if not stacked:
            channel = boxes[1][0] - boxes[0][2]
            check.expect(4.0 <= channel <= 8.0, f"{wrapper} pins face a channel of {channel:.2f} um")
        check.expect(all(macros_found[name]["halo"] for name in group), f"{wrapper} macros have halos")
        west.append(min(box[0] for box in boxes))
    check.expect(west == sorted(west), f"macro row west to east: {' '.join(wrappers)}")
    check.expect(len(layout.blockages) >= len(wrappers), f"{len(layout.blockages)} placement blockages in the macro row")

    # pins
    wrong = []
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        found = side(layout, pin["place"])
        planned = "west" if name.startswith("s_axis_") else "east" if name.startswith("m_axis_") else \
            "north" if name.startswith(NORTH) else None
        if found != planned:
            wrong.append(f"{name} on the {found} edge")
        if pin["layer"] in ("M6", "M7"):
            wrong.append(f"{name} on {pin['layer']}")
    check.expect(not wrong, f"pins on their planned edges and layers{': ' + ', '.join(wrong[:8]) if wrong else ''}")
    for prefix in ("s_axis", "m_axis"):
        data = [layout.pins.get(f"{prefix}_tdata[{bit}]", {}).get("place") for bit in range(512)]
        check.expect(all(data) and all(a[1] > b[1] for a, b in zip(data, data[1:])),
                     f"{prefix}_tdata bits run north to south in byte order")
        band = [layout.pins.get(name, {}).get("place") for name in
                (f"{prefix}_tuser[31]", f"{prefix}_tvalid", f"{prefix}_tready", f"{prefix}_tlast", f"{prefix}_tkeep[0]")]
        check.expect(all(band) and all(a[1] > b[1] for a, b in zip(band, band[1:])) and band[0][1] > data[0][1],
                     f"{prefix} tuser, tvalid, tready and tlast at the north end of its edge")
    clocks = [layout.pins.get(name, {}).get("place") for name in ("core_clk", "axil_clk")]
    middle = (left + right) / 2
    check.expect(all(clocks) and all(abs(place[0] - middle) < 0.1 * width for place in clocks),
                 "clock pins at the middle of the north edge")

    # routing layers
    maximum = config.get("MAX_ROUTING_LAYER", "")
    check.expect(re.fullmatch(r"M[1-7]", maximum) is not None, f"highest routing layer in the settings: {maximum or 'none'}")
    above = sorted(layer for layer in layout.layers if not re.fullmatch(rf"M[1-{TOP_METAL}]", layer))
    check.expect(not above, f"layers in the layout: {' '.join(sorted(layout.layers))}")

    check_chains(layout, config, check)

    print(f"{check.failures} failed" if check.failures else "floorplan check passed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
