#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
NORTH = ("s_axil_", "core_clk", "axil_clk", "core_rst_n", "axil_rst_n", "scan_")
TOP_METAL = 7
BUFFERS = r"(CK)?(BUF|INV)|HB"
SPARE_FLOP = r"spare_\w+_flop"
SPARE_MIX = {"inv0": "INVx2", "inv1": "INVx2", "buf0": "BUFx4", "buf1": "BUFx4", "nand0": "NAND2xp5",
             "nand1": "NAND2xp5", "nor0": "NOR2xp33", "nor1": "NOR2xp33", "aoi": "AOI22xp5", "oai": "OAI22xp5",
             "xnor": "XNOR2xp5", "and": "AND2x2", "or": "OR2x2", "flop": "SDFHx1", "tielo": "TIELOx1",
             "tiehi": "TIEHIx1"}
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_TIES = {"tielo": ("L", "lo"), "tiehi": ("H", "hi")}
# a cluster's cells fit in a box of this size, which is also the tolerance on its centre
SPARE_BOX = 4.0
SPARE_REACH = 20.0
SPARE_COUNT = 500
SPARE_SHARE = (1.0, 2.0)
SUPPLIES = ("VDD", "VSS")
# the technology LEF's M7 spacing for shapes wider than 0.032 um
M7_SPACING = 0.072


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
        self.text = text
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
            connections = re.split(r"\s\+\s", entry)[0]
            self.nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        self.net_of = {}
        for name, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = name

        self.blockages = re.findall(r"- PLACEMENT RECT", text)
        self.keepouts = []
        for entry in statements(text, "BLOCKAGES"):
            if entry.split()[1] != "PLACEMENT":
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not rect:
                raise ValueError(f"placement blockage without a rectangle: {entry}")
            self.keepouts.append(tuple(int(value) / self.units for value in rect.groups()))
        self.layers = set(re.findall(r"^TRACKS [XY] \S+ DO \S+ STEP \S+ LAYER (\S+) ;", text, re.M))
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        self.layers |= set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1) if special else ""))
        self.layers |= {pin["layer"] for pin in self.pins.values() if pin["layer"]}


def lef_vias(folder):
    """Shapes of the LEF's fixed vias, by name, as (layer, box) in microns."""
    vias = {}
    for path in Path(folder).glob("*.lef"):
        for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", path.read_text(), re.S | re.M):
            shapes, layer = [], None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
            vias[name] = shapes
    return vias


def def_vias(text, units):
    """Shapes of the DEF's own vias, by name, as (layer, box) in microns."""
    vias = {}
    for entry in statements(text, "VIAS"):
        name = entry.split()[1]
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rects:
            vias[name] = [(layer, tuple(int(value) / units for value in box)) for layer, *box in rects]
            continue
        rule = re.fullmatch(r"- \S+ \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) \S+ (\S+) "
                            r"\+ CUTSPACING (\d+) (\d+) \+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) \+ ROWCOL (\d+) (\d+)",
                            " ".join(entry.split()))
        if not rule:
            raise ValueError(f"via {name} is neither drawn nor a plain via rule")
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
        cut_x, cut_y, space_x, space_y, rows, columns = map(int, (cut_x, cut_y, space_x, space_y, rows, columns))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        vias[name] = [(layer, (-(width / 2 + int(x)) / units, -(height / 2 + int(y)) / units,
                               (width / 2 + int(x)) / units, (height / 2 + int(y)) / units))
                      for layer, x, y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y))]
    return vias


def routing_shapes(tokens, half_width, vias, units):
    """Metal of one routing element of a DEF net, as (layer, box) in microns."""
    layer, shapes, points, index = tokens[0], [], [], 1
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            previous = points[-1] if points else (None, None)
            x, y = (int(value) if value != "*" else known for value, known in zip(tokens[index + 1:index + 3], previous))
            if points:
                (x1, y1), extend = points[-1], half_width(layer)
                shapes.append((layer, ((min(x, x1) - extend) / units, (min(y, y1) - extend) / units,
                                       (max(x, x1) + extend) / units, (max(y, y1) + extend) / units)))
            points.append((x, y))
            index = end + 1
        elif token == "RECT" and points:
            x, y = points[-1]
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, ((x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units)))
            index += 7
        elif token in vias and points and index == len(tokens) - 1:
            x, y = (value / units for value in points[-1])
            shapes += [(on, (x + box[0], y + box[1], x + box[2], y + box[3])) for on, box in vias[token]]
            index += 1
        else:
            raise ValueError(f"cannot read '{token}' in: {' '.join(tokens)}")
    return shapes


def supply_and_signal_metal(layout, lef_folder):
    """The supply pins, and the supply and signal metal on M7, each as (net, layer, box) in microns."""
    units, text = layout.units, layout.text
    vias = {**lef_vias(lef_folder), **def_vias(text, units)}
    pins, supply, signal = [], [], []

    for entry in statements(text, "PINS"):
        if "+ SPECIAL" not in entry:
            continue
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                raise ValueError(f"a port of {net} is not placed facing north")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = map(int, box)
                pins.append((net, layer, ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("the layout has no SPECIALNETS")
    net = None
    for line in section.group(1).splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        match = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) (\S+) (\d+)(?: \+ SHAPE \S+)? "
                          r"\( (-?\d+) (-?\d+) \) (?:\( (\S+) (\S+) \)|(\S+))\s*;?\s*$", line)
        if not match:
            if re.search(r"\+ (?:ROUTED|FIXED|COVER|RECT|POLYGON)\b|\bNEW\b", line):
                raise ValueError(f"cannot read the supply wiring: {line.strip()}")
            continue
        layer, width, x1, y1, x2, y2, via = match.groups()
        x1, y1 = int(x1), int(y1)
        if via:
            if via not in vias:
                raise ValueError(f"unknown via {via} in the supply wiring")
            supply += [(net, on, (x1 / units + box[0], y1 / units + box[1], x1 / units + box[2], y1 / units + box[3]))
                       for on, box in vias[via]]
            continue
        x2, y2 = (x1 if x2 == "*" else int(x2)), (y1 if y2 == "*" else int(y2))
        half = int(width) / 2
        across = (half, 0) if x1 == x2 else (0, half)
        supply.append((net, layer, ((min(x1, x2) - across[0]) / units, (min(y1, y2) - across[1]) / units,
                                    (max(x1, x2) + across[0]) / units, (max(y1, y2) + across[1]) / units)))

    widths = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
    tech = next(Path(lef_folder).glob("*tech*.lef")).read_text()
    for layer, width in re.findall(r"^LAYER (\S+)\s+TYPE ROUTING ;.*?^\s*WIDTH ([\d.]+) ;", tech, re.S | re.M):
        widths[layer] = max(widths.get(layer, 0), round(float(width) * units))

    def half_width(layer):
        return widths[layer] / 2

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    net = None
    for line in section.group(1).splitlines() if section else []:
        words = line.split()
        if words[:1] == ["-"]:
            net = plain(words[1])
        match = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW) (.*)", line)
        if match:
            tokens = match.group(1).replace(";", " ").replace("(", " ( ").replace(")", " ) ").split()
            signal += [(net, layer, box) for layer, box in routing_shapes(tokens, half_width, vias, units) if layer == "M7"]
    return pins, [shape for shape in supply if shape[1] == "M7"], signal


def check_pads(layout, config, lef_folder, check):
    """Every pad of the bump lattice on the die is an M7 pin of its own net, with no other metal on it."""
    needed = ("BUMP_ROW_PITCH", "BUMP_COLUMN_PITCH", "BUMP_PAD", "BUMP_OFFSET")
    if not all(key in config for key in needed):
        check.expect(False, f"the flow settings give the bump lattice ({', '.join(needed)})")
        return
    try:
        pins, supply, signal = supply_and_signal_metal(layout, lef_folder)
    except ValueError as error:
        check.expect(False, f"supply and signal metal read from the layout: {error}")
        return

    row_pitch, column_pitch = float(config["BUMP_ROW_PITCH"]), float(config["BUMP_COLUMN_PITCH"])
    half = float(config["BUMP_PAD"]) / 2
    column_offset, row_offset = (float(value) for value in config["BUMP_OFFSET"].split())
    left, bottom, right, top = layout.die
    pads = []
    row = math.floor((bottom - half - row_offset) / row_pitch)
    while row_offset + row * row_pitch - half < top:
        y = row_offset + row * row_pitch
        column = math.floor((left - half - column_offset) / column_pitch)
        while column_offset + column * column_pitch - half < right:
            x = column_offset + column * column_pitch
            box = (max(x - half, left), max(y - half, bottom), min(x + half, right), min(y + half, top))
            if box[0] < box[2] and box[1] < box[3]:
                pads.append((SUPPLIES[(row + column) % 2], (x, y), box))
            column += 1
        row += 1

    def overlap(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    def inside(inner, outer):
        return all(outer[i] - tolerance <= inner[i] for i in (0, 1)) and all(inner[i] <= outer[i] + tolerance for i in (2, 3))

    # The pins of a pad must lie on its own metal and cover at least half of its width, so that
    # one strap crossing it does not count as a pad.
    tolerance = 1 / layout.units
    missing, crossed = [], []
    for net, center, box in pads:
        place = f"{net} pad at ({center[0]:g}, {center[1]:g})"
        own = [shape for on, layer, shape in pins if on == net and layer == "M7" and overlap(shape, box)]
        metal = [shape for on, layer, shape in supply if on == net and overlap(shape, box)]
        width = sum(shape[2] - shape[0] for shape in own if inside(shape, box))
        if width < (box[2] - box[0]) / 2:
            missing.append(f"{place} has pins over {width:.3f} um of its width")
        elif not all(inside(shape, box) and any(inside(shape, wire) for wire in metal) for shape in own):
            missing.append(f"{place} has a pin off its square or off its metal")
        grown = (box[0] - M7_SPACING, box[1] - M7_SPACING, box[2] + M7_SPACING, box[3] + M7_SPACING)
        for on, layer, shape in pins + supply + signal:
            if layer == "M7" and on != net and overlap(shape, grown):
                crossed.append(f"{place}: {on} at ({shape[0]:g}, {shape[1]:g})")
    check.expect(pads and not missing, f"{len(pads)} pads of the bump lattice on the die, each drawn on M7 as pins of"
                 f" its own net{f': {len(missing)} not, ' + ', '.join(missing[:6]) if missing else ''}")
    check.expect(pads and not crossed, f"no M7 of another net within {M7_SPACING} um of a pad, of {len(signal)} signal"
                 f" shapes on M7{f': {len(crossed)} shapes, ' + ', '.join(crossed[:6]) if crossed else ''}")


def lef_sizes(folder):
    sizes = {}
    for path in Path(folder).glob("*.lef"):
        for name, body in re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), "CLASS BLOCK" in body)
    return sizes


def lef_pins(folder):
    """Signal pin directions of every LEF macro, by master and pin."""
    pins = {}
    for path in Path(folder).glob("*.lef"):
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", path.read_text(), re.S | re.M):
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                if not re.search(r"USE (POWER|GROUND)", pin_body):
                    pins[name][pin] = direction.group(1) if direction else "INOUT"
    return pins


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
    spares = {name for name in flops if re.fullmatch(SPARE_FLOP, name)}
    check.expect(bool(flops - spares), f"{len(flops - spares)} scan flops in the layout besides {len(spares)} spare flops")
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
    unstitched = sorted(spares - set(stitched))
    wanted = flops - set(unstitched)
    check.expect(len(stitched) == len(set(stitched)) and set(stitched) == wanted,
                 f"{len(set(stitched))} of {len(wanted)} scan flops on a chain, none twice")
    if unstitched:
        print(f"note  {len(unstitched)} spare flops unstitched: {' '.join(unstitched)}")
    first = 0
    for clock, count in zip(clocks, counts):
        group = chains[first:first + count]
        owned = {flop for flop, found in domains.items() if found == {clock} and flop not in unstitched}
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


def box_of(part, sizes):
    x, y, orient = part["place"]
    width, height = sizes[part["master"]][:2]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def ungated_sinks(layout, pins, port):
    """Pins reached from a port through buffers and inverters alone."""
    sinks, nets, seen = set(), [layout.net_of.get(("PIN", port))], set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets.get(net, []):
            master = layout.components.get(inst, {}).get("master", "")
            if re.match(BUFFERS, master) and pins.get(master, {}).get(pin) == "INPUT":
                nets += [layout.net_of.get((inst, out)) for out, way in pins[master].items() if way == "OUTPUT"]
            elif inst != "PIN" and pins.get(master, {}).get(pin) != "OUTPUT":
                sinks.add((inst, pin))
    return sinks


class FreeRows:
    """Standard-cell rows less the macros, their halos and the placement blockages."""

    def __init__(self, layout, sizes):
        self.site, self.height = sizes[layout.rows[0][0]][:2]
        blocked = list(layout.keepouts)
        for part in layout.components.values():
            if part["place"] and sizes.get(part["master"], (0, 0, False))[2]:
                left, bottom, right, top = part["halo"] or (0, 0, 0, 0)
                x1, y1, x2, y2 = box_of(part, sizes)
                blocked.append((x1 - left, y1 - bottom, x2 + right, y2 + top))
        self.spans = defaultdict(list)
        for _, x, y, width in layout.rows:
            bottom = y / layout.units
            spans = [(x / layout.units, (x + width) / layout.units)]
            for x1, y1, x2, y2 in blocked:
                if y1 < bottom + self.height and bottom < y2:
                    spans = [piece for a, b in spans for piece in ((a, min(b, x1)), (max(a, x2), b)) if piece[0] < piece[1]]
            self.spans[round(bottom, 4)] += spans
        self.bottoms = sorted(self.spans)

    def fits(self, x, y, half):
        """Whether a square of side 2 * half centred on (x, y) lies on free rows alone."""
        low, high, tolerance = y - half, y + half, 1e-4
        covered = low
        for bottom in self.bottoms[max(0, bisect.bisect_left(self.bottoms, low - self.height)):]:
            if bottom >= high:
                break
            if bottom + self.height <= low:
                continue
            if bottom > covered + tolerance:
                return False
            if not any(a <= x - half + tolerance and x + half <= b + tolerance for a, b in self.spans[bottom]):
                return False
            covered = max(covered, bottom + self.height)
        return covered >= high - tolerance


def expected_lattice(free, core, config):
    """Lattice points by cluster name, each moved to the nearest place where a cluster fits, or None."""
    pitch, move = float(config["SPARE_PITCH"]), float(config["SPARE_MOVE"])
    origin_x, origin_y = (float(value) for value in config["SPARE_ORIGIN"].split())
    left, bottom, right, top = core
    step_x, step_y = free.site, free.height
    offsets = sorted((math.hypot(i * step_x, j * step_y), i * step_x, j * step_y)
                     for i in range(-int(move / step_x), int(move / step_x) + 1)
                     for j in range(-int(move / step_y), int(move / step_y) + 1)
                     if math.hypot(i * step_x, j * step_y) <= move)
    points = {}
    row = 0
    while bottom + origin_y + row * pitch < top:
        y = bottom + origin_y + row * pitch
        column = 0
        while left + origin_x + column * pitch < right:
            x = left + origin_x + column * pitch
            points[f"spare_r{row}c{column}"] = next(((x + dx, y + dy) for _, dx, dy in offsets
                                                     if free.fits(x + dx, y + dy, SPARE_BOX / 2)), None)
            column += 1
        row += 1
    return points


def read_used(path):
    """Spare instances that a metal revision uses, from the instance column of its cell list."""
    if not path:
        return set()
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not lines or "instance" not in lines[0]:
        raise ValueError(f"{path} has no instance column")
    column = lines[0].index("instance")
    return {row[column] for row in lines[1:]}


def check_spares(layout, config, sizes, pins, core, check, used=frozenset()):
    """Spare clusters on their lattice, by the units and in occupied macro channels, complete, tied and unloaded."""
    needed = ("SPARE_PITCH", "SPARE_ORIGIN", "SPARE_MOVE", "SPARE_UNITS")
    if not all(key in config for key in needed):
        check.expect(False, f"the flow settings give the spare lattice and units ({', '.join(needed)})")
        return

    # clusters by name
    pattern = re.compile(rf"(spare_\w+?)_({'|'.join(SPARE_MIX)})")
    units = {entry.split(":")[0]: entry.split(":")[1].split(",") for entry in config["SPARE_UNITS"].split()}
    clusters, strays = defaultdict(dict), []
    for name, part in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = pattern.fullmatch(name)
        cluster = match.group(1) if match else None
        if not match or not re.fullmatch(r"spare_(r\d+c\d+|ch\d+)", cluster) and cluster[6:] not in units:
            strays.append(name)
        elif not part["place"]:
            strays.append(f"{name} unplaced")
        else:
            clusters[cluster][match.group(2)] = name
    check.expect(not strays, f"{sum(map(len, clusters.values()))} spare cells in {len(clusters)} clusters, each named"
                 f" cluster_kind{': not ' + ', '.join(sorted(strays)[:6]) if strays else ''}")

    def center(names):
        boxes = [box_of(layout.components[name], sizes) for name in names]
        return (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes), sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))

    centers = {cluster: center(cells.values()) for cluster, cells in clusters.items()}

    # lattice
    free = FreeRows(layout, sizes)
    points = expected_lattice(free, core, config)
    expected = {name: point for name, point in points.items() if point}
    missing = sorted(name for name in expected if name not in clusters)
    check.expect(expected and not missing, f"{len(expected) - len(missing)} of {len(expected)} lattice clusters present,"
                 f" {len(points) - len(expected)} points without room{': missing ' + ', '.join(missing) if missing else ''}")
    off = [f"{name} {math.dist(centers[name], point):.2f} um" for name, point in sorted(expected.items())
           if name in clusters and math.dist(centers[name], point) > SPARE_BOX]
    check.expect(not off, f"every lattice cluster within {SPARE_BOX:g} um of its point{': ' + ', '.join(off) if off else ''}")
    extra = sorted(name for name in clusters if re.fullmatch(r"spare_r\d+c\d+", name) and name not in expected)
    if extra:
        print(f"note  lattice clusters at points that have no room for a {SPARE_BOX:g} um box: {' '.join(extra)}")

    # unit clusters, beside the centre of each unit's cells
    far = []
    for unit, prefixes in units.items():
        cells = [name for name, part in layout.components.items()
                 if part["place"] and name.split("/")[0] in prefixes]
        name = f"spare_{unit}"
        if name not in clusters or not cells:
            far.append(f"{name} {'missing' if cells else 'has no unit cells'}")
            continue
        distance = math.dist(centers[name], center(cells))
        if distance > float(config["SPARE_MOVE"]) + SPARE_BOX:
            far.append(f"{name} {distance:.2f} um")
    check.expect(not far, f"{len(units)} unit clusters, each within {float(config['SPARE_MOVE']) + SPARE_BOX:g} um of its"
                 f" unit's centre{': ' + ', '.join(far) if far else ''}")

    # a macro channel that holds placed cells gets one cluster
    macros = sorted((box_of(part, sizes) for part in layout.components.values()
                     if part["place"] and sizes.get(part["master"], (0, 0, False))[2]), key=lambda box: box[0])
    channels = []
    for west, east in zip(macros, macros[1:]):
        if east[0] > west[2] and west[1] < east[3] and east[1] < west[3]:
            channels.append((west[2], max(west[1], east[1]), east[0], min(west[3], east[3])))
    wrong = []
    for cluster in sorted(name for name in clusters if name.startswith("spare_ch")):
        if not any(box[0] < centers[cluster][0] < box[2] and box[1] < centers[cluster][1] < box[3] for box in channels):
            wrong.append(f"{cluster} outside every channel")
    others = [center([name]) for name, part in layout.components.items() if part["place"] and not name.startswith("spare_")
              and part["master"] in sizes and not sizes[part["master"]][2]]
    for box in channels:
        held = [x for x, y in others if box[0] < x < box[2] and box[1] < y < box[3]]
        inside = [cluster for cluster in clusters if cluster.startswith("spare_ch")
                  and box[0] < centers[cluster][0] < box[2] and box[1] < centers[cluster][1] < box[3]]
        if bool(held) != (len(inside) == 1):
            wrong.append(f"channel at x {box[0]:.2f} to {box[2]:.2f} um holds {len(held)} cells and {len(inside)} clusters")
    check.expect(not wrong, f"one cluster in each of the macro channels that hold cells{': ' + ', '.join(wrong) if wrong else ''}")

    # mix, ties, loads and clock
    clock = ungated_sinks(layout, pins, "core_clk")
    incomplete, floating, undriven, loaded, unclocked = [], [], [], [], []
    for cluster, cells in sorted(clusters.items()):
        incomplete += [f"{cluster} without {kind}" for kind in SPARE_MIX if kind not in cells]
        incomplete += [f"{name} a {layout.components[name]['master']}" for kind, name in cells.items()
                       if layout.components[name]["master"] != SPARE_MIX[kind] + SPARE_FLAVOUR]
        ties = {f"{cluster}_lo", f"{cluster}_hi"}
        for kind, (pin, suffix) in SPARE_TIES.items():
            if kind in cells and layout.net_of.get((cells[kind], pin)) != f"{cluster}_{suffix}":
                undriven.append(f"{cluster}_{suffix}")
        for kind, name in cells.items():
            master = layout.components[name]["master"]
            for pin, way in pins.get(master, {}).items():
                net = layout.net_of.get((name, pin))
                if kind == "flop" and pin == "CLK":
                    if (name, pin) not in clock:
                        unclocked.append(name)
                elif name in used:
                    continue
                elif way == "INPUT" and net not in ties:
                    floating.append(f"{name} {pin} {'on ' + net if net else 'floating'}")
                elif way == "OUTPUT" and kind not in SPARE_TIES and net and len(layout.nets[net]) > 1:
                    loaded.append(f"{name} {pin}")
    check.expect(clusters and not incomplete, f"every cluster holds the {len(SPARE_MIX)} cells of the mix"
                 f"{': ' + ', '.join(incomplete[:6]) if incomplete else ''}")
    check.expect(clusters and not undriven, f"the tie nets of every cluster driven by its own tie cells"
                 f"{': not ' + ', '.join(undriven[:6]) if undriven else ''}")
    check.expect(clusters and not floating, f"every spare input on a tie net of its own cluster"
                 f"{': ' + ', '.join(floating[:6]) if floating else ''}")
    check.expect(clusters and not loaded, f"no spare output loaded{': ' + ', '.join(loaded[:6]) if loaded else ''}")
    foreign = [f"{inst} {pin} on {cluster}_{suffix}" for cluster in sorted(clusters) for suffix in ("lo", "hi")
               for inst, pin in layout.nets.get(f"{cluster}_{suffix}", [])
               if inst not in clusters[cluster].values() and inst not in used]
    listed = {name for cells in clusters.values() for name in cells.values()}
    if used:
        check.expect(used <= listed, f"{len(used)} spare cells used by a metal revision, each a spare of the layout"
                     f"{': not ' + ', '.join(sorted(used - listed)[:6]) if used - listed else ''}")
    check.expect(clusters and not foreign, f"no pin outside its cluster on a spare tie net"
                 f"{': ' + ', '.join(foreign[:6]) if foreign else ''}")
    check.expect(clusters and not unclocked, f"every spare flop a sink of core_clk through buffers and inverters alone"
                 f"{': not ' + ', '.join(unclocked[:6]) if unclocked else ''}")

    # every placed standard cell near a cluster
    worst, count, cells = (0.0, None, None), 0, 0
    anchors = list(centers.items())
    for name, part in layout.components.items():
        if not part["place"] or part["master"] not in sizes or sizes[part["master"]][2]:
            continue
        x1, y1, x2, y2 = box_of(part, sizes)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distance, nearest = min(((math.hypot(x - ax, y - ay), cluster) for cluster, (ax, ay) in anchors), default=(math.inf, None))
        cells += 1
        count += distance > SPARE_REACH
        if distance > worst[0]:
            worst = (distance, name, nearest, (x, y))
    if anchors and worst[1]:
        check.expect(count == 0, f"every placed standard cell within {SPARE_REACH:g} um of a cluster centre, {count} of"
                     f" {cells} farther, worst {worst[1]} at ({worst[3][0]:.2f}, {worst[3][1]:.2f}) um, {worst[0]:.2f} um"
                     f" from {worst[2]}")
    else:
        check.expect(False, f"every placed standard cell within {SPARE_REACH:g} um of a cluster centre, of {cells} cells"
                     f" and {len(anchors)} clusters")
    spare_cells = sum(map(len, clusters.values()))
    logic = sum(1 for part in layout.components.values() if part["place"] and part["master"] in sizes
                and not sizes[part["master"]][2] and not re.match(r"(FILLER|DECAP|TAPCELL)", part["master"]))
    share = 100 * spare_cells / max(logic, 1)
    check.expect(spare_cells >= SPARE_COUNT and SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f"{spare_cells} spare cells, {share:.2f}% of {logic} placed cells besides fill and taps, at least "
                 f"{SPARE_COUNT} and {SPARE_SHARE[0]:g}% to {SPARE_SHARE[1]:g}%")


def main():
    parser = argparse.ArgumentParser(description="hold a placed layout to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", help="flow settings, later files taking the place of earlier ones")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, which sized the core")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--used", help="cell list of a metal revision, whose spares are connected")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    config = {}
    for path in args.config or ["flow/config.mk"]:
        config.update(settings(path))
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

    # macro row: two macros stacked or paired, or four as two stacked pairs facing one channel
    wrappers = config.get("MACRO_ROW", "").split()
    macros_found = {name: part for name, part in layout.components.items() if sizes.get(part["master"], (0, 0, False))[2]}
    grouped = sum(1 for name in macros_found if any(name.startswith(wrapper + "/") for wrapper in wrappers))
    check.expect(grouped == len(macros_found) and len(macros_found) >= 2 * len(wrappers),
                 f"{len(macros_found)} macros, {grouped} of them in the planned row of {len(wrappers)} wrappers")
    west = []
    for wrapper in wrappers:
        group = sorted(name for name in macros_found if name.startswith(wrapper + "/"))
        if len(group) not in (2, 4):
            check.expect(False, f"{wrapper} holds {len(group)} macros")
            continue
        places = [macros_found[name]["place"] for name in group]
        boxes = [(x, y, x + sizes[macros_found[name]["master"]][0], y + sizes[macros_found[name]["master"]][1])
                 for name, (x, y, _) in zip(group, places)]
        orients = [ORIENTS[place[2]] for place in places]
        columns = sorted({round(box[0], 2) for box in boxes})
        stacked = len(columns) == 1
        if len(group) == 4:
            planned = ["MY" if round(box[0], 2) == columns[0] else "R0" for box in boxes]
            check.expect(len(columns) == 2 and planned.count("MY") == 2,
                         f"{wrapper} stands as two stacked pairs")
        else:
            planned = ["R0", "R0"] if stacked else ["MY", "R0"]
        check.expect(orients == planned, f"{wrapper}: {', '.join(f'{n} {o}' for n, o in zip(group, orients))}, planned {', '.join(planned)}")
        check.expect(core_top - max(box[3] for box in boxes) < 0.05,
                     f"{wrapper} stands against the north core edge ({core_top - max(box[3] for box in boxes):.3f} um below it)")
        if not stacked:
            west_right = max(box[2] for box in boxes if round(box[0], 2) == columns[0])
            channel = columns[-1] - west_right
            widest = 12.0 if len(group) == 4 else 8.0
            check.expect(4.0 <= channel <= widest, f"{wrapper} pins face a channel of {channel:.2f} um")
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

    # bump pads
    check_pads(layout, config, args.lef_dir, check)

    check_chains(layout, config, check)

    # spare cells
    try:
        used = read_used(args.used)
    except (OSError, ValueError) as error:
        check.expect(False, f"the metal revision's cell list: {error}")
        used = set()
    check_spares(layout, config, sizes, lef_pins(args.lef_dir), (core_left, core_bottom, core_right, core_top), check,
                 frozenset(used))

    print(f"{check.failures} failed" if check.failures else "floorplan check passed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
