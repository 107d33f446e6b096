#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S", re.S)
DIRECTIONS = ("input", "output", "inout")


class ScanError(Exception):
    pass


# cell library

def liberty_cells(paths):
    cells = {}
    time_unit = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        groups = []
        with opener(path, "rt") as file:
            for line in file:
                line = line.strip()
                if not line or (line.startswith('"') or line.startswith("values")) and "{" not in line:
                    continue
                group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    groups.append((kind, name))
                    if kind == "cell" and len(groups) == 2:
                        cells[name] = {"pins": {}, "ff": None, "gate": False}
                    elif kind in ("pin", "ff") and len(groups) == 3 and groups[1][0] == "cell":
                        cell = cells[groups[1][1]]
                        if kind == "pin":
                            cell["pins"].setdefault(name, {})
                        else:
                            cell["ff"] = {"state": [part.strip() for part in name.split(",")]}
                else:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if attribute:
                        key, value = attribute.groups()
                        if len(groups) == 1 and key == "time_unit" and time_unit is None:
                            time_unit = value
                        elif len(groups) == 2 and groups[1][0] == "cell" and key == "clock_gating_integrated_cell":
                            cells[groups[1][1]]["gate"] = True
                        elif len(groups) == 3 and groups[1][0] == "cell":
                            cell = cells[groups[1][1]]
                            if groups[2][0] == "pin":
                                cell["pins"][groups[2][1]][key] = value
                            elif groups[2][0] == "ff":
                                cell["ff"][key] = value
                closed = line.count("}")
                if closed:
                    del groups[len(groups) - closed:]
    if time_unit is None:
        raise ScanError("no time_unit in the libraries")
    return cells, time_unit


def evaluate(function, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match.group(0)!r}]", function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    if re.search(r"[^\w\s\[\]'()]", expression):
        raise ScanError(f"function {function} is not understood")
    return bool(eval(expression, {}, {"values": values}))


def cell_roles(cells):
    """Buffers and inverters as (input, output, inverts), scan flops and clock gates by their pins."""
    roles = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        if cell["gate"]:
            clock = [pin for pin in inputs if cell["pins"][pin].get("clock_gate_clock_pin") == "true"]
            gated = [pin for pin in outputs if cell["pins"][pin].get("clock_gate_out_pin") == "true"]
            if len(clock) == 1 and len(gated) == 1:
                roles[name] = ("gate", clock[0], gated[0], False)
        elif cell["ff"] is None and len(inputs) == 1 and len(outputs) == 1 and "function" in cell["pins"][outputs[0]]:
            function = cell["pins"][outputs[0]]["function"]
            table = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
            if table in ([False, True], [True, False]):
                roles[name] = ("buffer", inputs[0], outputs[0], table[0])
        elif cell["ff"] is not None and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            roles[name] = ("flop",) + scan_flop(name, cell, inputs, outputs[0])
        elif not inputs and len(outputs) == 1 and cell["pins"][outputs[0]].get("function") in ("0", "1"):
            roles[name] = ("tie", None, outputs[0])
    return roles


def scan_flop(name, cell, inputs, output):
    """The scan pins of a flop, the enable level that selects SI, and whether the output inverts SI."""
    state, inverse = cell["ff"]["state"]
    others = [pin for pin in inputs if pin not in ("SI", "SE", cell["ff"].get("clocked_on"))]
    for level in (True, False):
        captured = set()
        for values in itertools.product((False, True), repeat=len(others) + 1):
            pins = dict(zip(others + ["SI"], values), SE=level)
            stored = evaluate(cell["ff"]["next_state"], pins)
            shown = evaluate(cell["pins"][output]["function"], {state: stored, inverse: not stored})
            captured.add((pins["SI"], shown))
        if len(captured) == 2 and len({shown for _, shown in captured}) == 2:
            inverts = (True, False) in captured
            return "SI", output, cell["ff"]["clocked_on"].strip("!() "), "SE", level, inverts
    raise ScanError(f"scan flop {name} has no enable level that selects SI")


# netlist

def reference(tokens, position):
    """A net at tokens[position] as its name, or None for a constant or an open pin."""
    token = tokens[position]
    if token == ")":
        return None, position
    if token.startswith("\\"):
        return token[1:], position + 1
    if re.fullmatch(r"\d+'\w+|\d+", token):
        return None, position + 1
    if tokens[position + 1] == "[":
        return f"{token}[{tokens[position + 2]}]", position + 4
    return token, position + 1


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ScanError(f"{path} has no module {top}")
    tokens = [token for token in TOKEN.findall(module.group(1)) if not token.startswith(("//", "/*", "(*"))]
    ports = {}
    instances = {}
    aliases = {}
    position = tokens.index(";") + 1
    while position < len(tokens):
        end = tokens.index(";", position)
        statement = tokens[position:end]
        keyword = statement[0]
        if keyword in DIRECTIONS + ("wire",):
            bounds = None
            names = statement[1:]
            if names[0] == "[":
                bounds = sorted((int(names[1]), int(names[3])))
                names = names[5:]
            if keyword in DIRECTIONS:
                for name in (name.lstrip("\\") for name in names if name != ","):
                    bits = [name] if bounds is None else [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + 1)]
                    ports.update((bit, keyword) for bit in bits)
        elif keyword == "assign":
            left, after = reference(statement, 1)
            right, _ = reference(statement, after + 1)
            if left is None or right is None:
                raise ScanError(f"assign of a constant or a concatenation: {' '.join(statement)}")
            aliases[left] = right
        else:
            cell, name = statement[0], statement[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == "." and statement[index + 3] == "{":
                    pin = statement[index + 1]
                    bits = []
                    index += 4
                    while statement[index] != "}":
                        net, index = reference(statement, index)
                        bits.append(net)
                        if statement[index] == ",":
                            index += 1
                    pins.update((f"{pin}[{len(bits) - 1 - bit}]", net) for bit, net in enumerate(bits))
                elif statement[index] == ".":
                    pin = statement[index + 1]
                    net, index = reference(statement, index + 3)
                    pins[pin] = net
                index += 1
            instances[name] = (cell, pins)
        position = end + 1

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    for cell, pins in instances.values():
        for pin, net in pins.items():
            if net is not None:
                pins[pin] = resolve(net)
    return ports, instances, resolve


# tracing

class Netlist:
    def __init__(self, ports, instances, resolve, roles):
        self.ports = ports
        self.instances = instances
        self.roles = roles
        self.scan_outputs = {resolve(port): port for port, direction in ports.items()
                             if direction == "output" and re.fullmatch(r"scan_out\[\d+\]", port)}
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            role = roles.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                if role and pin == role[2]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers.setdefault(resolve(port), (None, port))

    def next_flop(self, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters, with the inversions."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                reached.append(("port", self.scan_outputs[net], inversions))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                role = self.roles.get(cell)
                if role and role[0] == "flop" and pin == role[1]:
                    reached.append(("flop", name, inversions))
                elif role and role[0] == "buffer" and pin == role[1] and pins.get(role[2]):
                    pending.append((pins[role[2]], inversions + role[3]))
        return reached

    def source(self, net, through_gates):
        """The input port behind a net, through buffers, inverters and optionally clock gates."""
        inversions = 0
        for _ in range(len(self.instances) + 1):
            if net not in self.drivers:
                raise ScanError(f"net {net} has no driver")
            name, pin = self.drivers[net]
            if name is None:
                return pin, inversions
            cell, pins = self.instances[name]
            role = self.roles[cell]
            if role[0] == "buffer" or (role[0] == "gate" and through_gates):
                inversions += role[3]
                net = pins.get(role[1])
                if net is None:
                    raise ScanError(f"{name} has its input open")
            else:
                raise ScanError(f"net {net} is driven by {name} ({cell})")
        raise ScanError(f"net {net} lies on a loop")


def trace_chains(netlist):
    chains = []
    scan_inputs = sorted((port for port, direction in netlist.ports.items()
                          if direction == "input" and re.fullmatch(r"scan_in\[\d+\]", port)),
                         key=lambda port: int(port[8:-1]))
    for scan_in in scan_inputs:
        flops = []
        inversions = 0
        net = scan_in
        while True:
            reached = netlist.next_flop(net)
            if len(reached) != 1:
                where = f"{flops[-1][0]}" if flops else scan_in
                found = ", ".join(name for _, name, _ in reached) or "nothing"
                raise ScanError(f"chain from {scan_in}: {where} reaches {found}")
            kind, name, count = reached[0]
            inversions += count
            if kind == "port":
                scan_out = name
                break
            if any(name == flop for flop, _, _ in flops):
                raise ScanError(f"chain from {scan_in} passes {name} twice")
            cell, pins = netlist.instances[name]
            role = netlist.roles[cell]
            flops.append((name, cell, inversions))
            inversions += role[6]
            net = pins.get(role[2])
            if net is None:
                raise ScanError(f"{name} has its scan output open")
        if not flops:
            raise ScanError(f"{scan_in} reaches {scan_out} through no flop")
        chains.append({"in": scan_in, "out": scan_out, "flops": flops, "inversions": inversions})
    return chains


def unstitched_spare(netlist, name):
    """Whether a flop off the chains is a spare: every input but the clock on a tie cell, the output unloaded."""
    cell, pins = netlist.instances[name]
    role = netlist.roles[cell]
    if netlist.loads.get(pins.get(role[2])):
        return False
    for pin, net in pins.items():
        if pin in (role[2], role[3]):
            continue
        driver = netlist.drivers.get(net, (None, None))[0]
        if driver is None or netlist.roles.get(netlist.instances[driver][0], ("",))[0] != "tie":
            return False
    return True


def clock_of(netlist, chain):
    clocks = set()
    for name, cell, _ in chain["flops"]:
        role = netlist.roles[cell]
        net = netlist.instances[name][1].get(role[3])
        if net is None:
            raise ScanError(f"{name} has its clock open")
        clocks.add(netlist.source(net, through_gates=True)[0])
    if len(clocks) != 1:
        raise ScanError(f"chain from {chain['in']} has flops on {', '.join(sorted(clocks))}")
    return clocks.pop()


def scan_enable(netlist, flops):
    enables = set()
    for name, cell, _ in flops:
        role = netlist.roles[cell]
        net = netlist.instances[name][1].get(role[4])
        if net is None:
            raise ScanError(f"{name} has its scan enable open")
        port, inversions = netlist.source(net, through_gates=False)
        enables.add((port, int(role[5] != bool(inversions % 2))))
    if len(enables) != 1:
        raise ScanError("scan enables differ: " + ", ".join(f"{port} at {level}" for port, level in sorted(enables)))
    return enables.pop()


# shift clock periods of the scan constraints, as written with plain numbers or set variables
def shift_periods(path):
    variables = {}
    periods = {}
    for line in Path(path).read_text().splitlines():
        setting = re.match(r"\s*set\s+(\w+)\s+([\d.]+)\s*$", line)
        if setting:
            variables[setting.group(1)] = float(setting.group(2))
        clock = re.match(r"\s*create_clock\b(.*)", line)
        if clock:
            period = re.search(r"-period\s+(\$\w+|[\d.]+)", clock.group(1))
            port = re.search(r"\[get_ports\s+\{?([^\]}\s]+)\}?\]", clock.group(1))
            if not period or not port:
                raise ScanError(f"unparsed clock in {path}: {line.strip()}")
            value = period.group(1)
            if value.startswith("$"):
                if value[1:] not in variables:
                    raise ScanError(f"{value} is not set in {path}")
                periods[port.group(1)] = variables[value[1:]]
            else:
                periods[port.group(1)] = float(value)
    if not periods:
        raise ScanError(f"{path} creates no clock")
    return periods


def to_megahertz(period, time_unit):
    match = re.fullmatch(r"1(ps|ns)", time_unit.strip())
    if not match:
        raise ScanError(f"time unit {time_unit} is not understood")
    seconds = period * (1e-12 if match.group(1) == "ps" else 1e-9)
    return 1e-6 / seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="scan mode constraints")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells, time_unit = liberty_cells(args.liberty)
        roles = cell_roles(cells)
        ports, instances, resolve = read_netlist(args.netlist, args.top)
        netlist = Netlist(ports, instances, resolve, roles)
        chains = trace_chains(netlist)
        if not chains:
            raise ScanError(f"{args.netlist} has no scan_in ports")

        flops = [flop for chain in chains for flop in chain["flops"]]
        scan_flops = {name for name, (cell, _) in instances.items() if roles.get(cell, ("",))[0] == "flop"}
        outside = scan_flops - {name for name, _, _ in flops}
        spares = sorted(name for name in outside if unstitched_spare(netlist, name))
        if len(spares) != len(outside):
            stray = sorted(outside - set(spares))
            raise ScanError(f"{len(stray)} scan flops lie on no chain and are not tied spares, {stray[0]} first")
        enable_port, enable_level = scan_enable(netlist, flops)

        periods = shift_periods(args.sdc)
        for chain in chains:
            chain["clock"] = clock_of(netlist, chain)
            if chain["clock"] not in periods:
                raise ScanError(f"{args.sdc} has no clock on {chain['clock']}")
        frequencies = {round(to_megahertz(periods[chain["clock"]], time_unit), 6) for chain in chains}
        if len(frequencies) != 1:
            raise ScanError(f"scan clocks shift at {', '.join(map(str, sorted(frequencies)))} MHz")
    except (OSError, ScanError) as error:
        print(f"scan description: {error}", file=sys.stderr)
        return 1

    lines = [f"design {args.top}",
             f"scan_enable {enable_port} active {enable_level}",
             f"shift_frequency {frequencies.pop():g} MHz",
             f"chains {len(chains)} flops {len(flops)}",
             f"unstitched {len(spares)}"]
    for number, chain in enumerate(chains):
        inverts = "yes" if chain["inversions"] % 2 else "no"
        lines.append(f"chain {number} in {chain['in']} out {chain['out']} clock {chain['clock']} "
                     f"length {len(chain['flops'])} inversions {chain['inversions']} inverts {inverts}")
        for position, (name, cell, inversions) in enumerate(chain["flops"]):
            lines.append(f"flop {number} {position} {name} {cell} {inversions}")
    for name in spares:
        lines.append(f"spare {name} {instances[name][0]}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan description: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} flops, "
          f"{len(spares)} unstitched spares, enable {enable_port} at {enable_level}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
