#!/usr/bin/env python3
import argparse
import collections
import hashlib
import random
import re
import sys
from pathlib import Path

from scan_description import ScanError, liberty_cells, read_netlist

PREFIX = "eco1_"
SIZE = re.compile(r"^(.*?)x\d+(p\d+)?[a-zA-Z]*_ASAP7_75t_\w+$")


class PatchError(Exception):
    pass


def bus_directions(paths, cells):
    """Directions of bus pins, which the cell reader leaves out, added as pins of their own."""
    for path in paths:
        if path.endswith(".gz"):
            continue
        text = Path(path).read_text()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            for bus, direction in re.findall(r"\bbus\s*\(\s*(\w+)\s*\)\s*\{.*?direction\s*:\s*(\w+)", body, re.S):
                cells[cell]["pins"].setdefault(bus, {})["direction"] = direction


def function_of(cell):
    """A cell type without its drive strength and threshold, so that a resized gate matches."""
    match = SIZE.match(cell)
    return match.group(1) if match else cell


# netlist with pin directions and cell kinds

class Design:
    def __init__(self, path, top, cells):
        self.ports, self.instances, _ = read_netlist(path, top)
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise PatchError(f"{path}: {name} is a {cell}, which no library holds")
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(cell, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def direction(self, cell, pin):
        pins = self.cells[cell]["pins"]
        if pin not in pins:
            pin = re.sub(r"\[\d+\]$", "", pin)
        if pin not in pins:
            raise PatchError(f"{cell} has no pin {pin}")
        return pins[pin].get("direction", "input")

    def kind(self, name):
        cell = self.instances[name][0]
        data = self.cells[cell]
        if data["gate"]:
            return "gate"
        if data["ff"] is not None:
            return "register"
        if cell.startswith("fakeram"):
            return "macro"
        if cell.startswith("TIE"):
            return "tie"
        if re.match(r"(BUF|HB|CKBUF)", function_of(cell)):
            return "buffer"
        return "logic"

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.direction(cell, pin) != "output"]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.direction(cell, pin) == "output"]


def register_name(name):
    return name.split("$")[0]


# functional signatures, from the leaves up
# Every leaf (register, clock gate or macro output, input port) gets the same random bits in
# both netlists, drawn from its name, and every gate is evaluated on them bitwise. Part of the
# bits lean to 1 and part to 0, so that wide AND and OR terms are also exercised. A signature
# also holds a mask of the leaves that the cone reads: two cones that differ only on input
# patterns that the bits never drew still differ there.

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_bits(name):
    state = random.Random(hashlib.blake2b(name.encode(), digest_size=8).digest())
    quarter = WIDTH // 4
    even = state.getrandbits(2 * quarter)
    low = state.getrandbits(quarter) & state.getrandbits(quarter) & state.getrandbits(quarter)
    high = state.getrandbits(quarter) | state.getrandbits(quarter) | state.getrandbits(quarter)
    return even | (low << 2 * quarter) | (high << 3 * quarter)


def leaf_mask(name):
    state = random.Random(hashlib.blake2b(f"mask {name}".encode(), digest_size=8).digest())
    return (1 << state.randrange(WIDTH)) | (1 << state.randrange(WIDTH)) | (1 << state.randrange(WIDTH))


def leaf(name):
    return leaf_bits(name), leaf_mask(name)


def compile_function(function):
    if function.strip() == "1":
        return lambda values: MASK
    if function.strip() == "0":
        return lambda values: 0
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match.group(0)!r}]", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s\[\]'()~&|^]", expression):
        raise PatchError(f"function {function} is not understood")
    code = compile(expression, function, "eval")
    return lambda values: eval(code, {}, {"values": values}) & MASK


class Signatures:
    def __init__(self, design):
        self.design = design
        self.values = {}
        self.functions = {}
        self.leaf_names = {}
        for name in design.instances:
            if design.kind(name) in ("register", "gate", "macro"):
                self.leaf_names[name] = register_name(name)

    def function(self, cell, pin):
        if (cell, pin) not in self.functions:
            function = self.design.cells[cell]["pins"][pin].get("function")
            if function is None:
                raise PatchError(f"{cell}/{pin} has no function")
            self.functions[(cell, pin)] = compile_function(function)
        return self.functions[(cell, pin)]

    def of(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            driver = self.design.drivers.get(current)
            if driver is None:
                self.values[current] = leaf(f"open {current}")
            elif driver[0] is None:
                self.values[current] = leaf(f"port {driver[1]}")
            elif self.design.kind(driver[0]) in ("register", "gate", "macro"):
                self.values[current] = leaf(f"leaf {self.leaf_names[driver[0]]} {driver[1]}")
            else:
                name, pin = driver
                inputs = self.design.inputs(name)
                missing = [input_net for _, input_net in inputs if input_net is not None and input_net not in self.values]
                if missing:
                    pending.extend(missing)
                    continue
                values = {input_pin: self.values[input_net][0] for input_pin, input_net in inputs}
                mask = 0
                for _, input_net in inputs:
                    mask |= self.values[input_net][1]
                self.values[current] = (self.function(self.design.instances[name][0], pin)(values), mask)
            pending.pop()
        return self.values[net]

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports, each with the signature of its net."""
        points = {}
        for name in self.design.instances:
            if self.design.kind(name) in ("register", "gate", "macro"):
                for pin, net in self.design.inputs(name):
                    points[(self.leaf_names[name], pin)] = None if net is None else self.of(net)
        for port, direction in self.design.ports.items():
            if direction == "output":
                points[(None, port)] = self.of(port)
        return points


def informative(value):
    """A signature that few other functions share: not constant, nor nearly so."""
    ones = bin(value[0]).count("1")
    return 16 <= ones <= WIDTH - 16


# the routed database's netlist, edited in place

class Layout(Design):
    def __init__(self, path, top, cells, before):
        super().__init__(path, top, cells)
        self.before = before
        self.commands = []
        self.added = []
        self.new_nets = set()
        self.touched = set()

    def is_flow_buffer(self, name):
        """A buffer or delay cell that the flow put in, which synthesis did not."""
        return name is not None and name not in self.before.instances and self.kind(name) == "buffer"

    # edits, each kept in the model and written as a command

    def make_instance(self, name, cell):
        if name in self.instances:
            raise PatchError(f"instance {name} exists already")
        self.instances[name] = (cell, {})
        self.added.append(name)
        self.commands.append(f"make_instance {{{name}}} {cell}")

    def make_net(self, net):
        if net in self.drivers or net in self.loads:
            raise PatchError(f"net {net} exists already")
        self.new_nets.add(net)
        self.commands.append(f"make_net {{{net}}}")

    def connect(self, net, name, pin):
        cell, pins = self.instances[name]
        pins[pin] = net
        if self.direction(cell, pin) == "output":
            self.drivers[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))
        self.touched.add(net)
        self.commands.append(f"connect_pin {{{net}}} {{{name}/{pin}}}")

    def disconnect(self, name, pin):
        cell, pins = self.instances[name]
        net = pins.pop(pin)
        if self.direction(cell, pin) == "output":
            del self.drivers[net]
        else:
            self.loads[net].remove((name, pin))
        self.touched.add(net)
        self.commands.append(f"disconnect_pin {{{net}}} {{{name}/{pin}}}")

    def delete_instance(self, name):
        for pin in list(self.instances[name][1]):
            net = self.instances[name][1][pin]
            if self.direction(self.instances[name][0], pin) == "output":
                self.drivers.pop(net, None)
            elif (name, pin) in self.loads.get(net, []):
                self.loads[net].remove((name, pin))
            self.touched.add(net)
        del self.instances[name]
        self.commands.append(f"delete_instance {{{name}}}")


def scan_twin(cell):
    match = re.match(r"^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$", cell)
    if not match:
        raise PatchError(f"register cell {cell} has no scan twin")
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"


def safe(name):
    return re.sub(r"[^\w]", "_", name.strip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--before", required=True, help="release 1.0 synthesis netlist")
    parser.add_argument("--after", required=True, help="resynthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the release 1.0 routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--nets", required=True, help="nets whose pins change, one a line")
    args = parser.parse_args()

    try:
        cells, _ = liberty_cells(args.liberty)
        bus_directions(args.liberty, cells)
        before = Design(args.before, args.top, cells)
        after = Design(args.after, args.top, cells)
        layout = Layout(args.layout, args.top, cells, before)
    except (OSError, ScanError, PatchError) as error:
        print(f"eco patch: {error}", file=sys.stderr)
        return 1

    before_keys = Signatures(before)
    after_keys = Signatures(after)
    before_points = before_keys.endpoints()
    after_points = after_keys.endpoints()

    # leaves by name across the three netlists
    layout_leaf = {}
    for name in layout.instances:
        if layout.kind(name) in ("register", "gate", "macro"):
            layout_leaf[register_name(name)] = name
    before_leaf = {register_name(name): name for name in before_keys.leaf_names}
    after_leaf = {register_name(name): name for name in after_keys.leaf_names}

    # every net of the database by its own function, so that the repair and resizing that the
    # layout went through cannot mislead; nets of gates and registers go before those of
    # buffers, delay cells and ports
    def rank(net):
        name = layout.drivers[net][0]
        if name is None:
            return 4
        kind = layout.kind(name)
        if kind == "buffer":
            return 3 if layout.instances[name][0].startswith("HB") else 2
        return {"logic": 0, "register": 1, "gate": 1, "macro": 1}.get(kind, 5)

    layout_keys = Signatures(layout)
    reusable = {}
    for net in sorted(layout.drivers, key=rank):
        key = layout_keys.of(net)
        if informative(key):
            reusable.setdefault(key, net)

    changed = sorted((point for point in after_points
                      if point in before_points and after_points[point] != before_points[point]),
                     key=lambda point: (point[0] or "", point[1]))
    new_leaves = sorted(set(after_leaf) - set(before_leaf))
    old_leaves = sorted(set(before_leaf) - set(after_leaf))

    # gates that drove nothing already in release 1.0 are left alone
    idle_before = {name for name in layout.instances if layout.kind(name) in ("logic", "buffer", "tie")
                   and all(not layout.loads.get(net) for _, net in layout.outputs(name))}

    # new registers first, so that cones can read them
    with_scan = []
    for leaf in new_leaves:
        name = after_leaf[leaf]
        cell = after.instances[name][0]
        if after.kind(name) != "register":
            print(f"eco patch: new {after.kind(name)} {name} is not supported", file=sys.stderr)
            return 1
        layout.make_instance(name, scan_twin(cell))
        with_scan.append(name)
        for pin, net in after.outputs(name):
            if net is not None:
                layout.make_net(PREFIX + safe(net))
                layout.connect(PREFIX + safe(net), name, pin)

    # cones: reuse a release 1.0 net where the key is known, else copy the gate
    built = {}

    def net_for(net):
        key = after_keys.of(net)
        if key in reusable:
            return reusable[key]
        if net in built:
            return built[net]
        driver = after.drivers.get(net)
        if driver is None or driver[0] is None:
            raise PatchError(f"net {net} of the new netlist has no counterpart")
        name, pin = driver
        kind = after.kind(name)
        if kind == "buffer":
            built[net] = net_for(after.inputs(name)[0][1])
            return built[net]
        if kind in ("register", "gate", "macro"):
            leaf = register_name(name)
            if leaf in new_leaves:
                built[net] = PREFIX + safe(net)
                return built[net]
            raise PatchError(f"leaf {name}/{pin} has no net in the database")
        new_name = PREFIX + safe(name)
        layout.make_instance(new_name, after.instances[name][0])
        for output_pin, output_net in after.outputs(name):
            if output_net is None:
                continue
            built[output_net] = PREFIX + safe(output_net)
            layout.make_net(built[output_net])
            layout.connect(built[output_net], new_name, output_pin)
        for input_pin, input_net in after.inputs(name):
            if input_net is not None:
                layout.connect(net_for(input_net), new_name, input_pin)
        return built[net]

    reconnected = []
    try:
        for leaf in new_leaves:
            name = after_leaf[leaf]
            for pin, net in after.inputs(name):
                if net is not None:
                    layout.connect(net_for(net), name, pin)

        # Each changed input takes its new net at the head of the buffers that the flow put in
        # front of it. A buffer whose loads all move to the same net moves with them, so hold
        # and repair buffers stay where their loads still need them.
        heads = {}
        for leaf, pin in changed:
            source = net_for(after.instances[after_leaf[leaf]][1][pin] if leaf else pin)
            name = layout_leaf[leaf] if leaf else None
            heads[(name, pin)] = (source, leaf or "port", pin)
        moved = True
        while moved:
            moved = False
            for (name, pin), (source, leaf, point) in list(heads.items()):
                if (name, pin) not in heads:
                    continue
                net = pin if name is None else layout.instances[name][1][pin]
                driver = layout.drivers.get(net)
                if driver is None or not layout.is_flow_buffer(driver[0]):
                    continue
                loads = layout.loads.get(net, [])
                if all(load in heads and heads[load][0] == source for load in loads):
                    for load in loads:
                        del heads[load]
                    buffer_pin = layout.inputs(driver[0])[0][0]
                    heads[(driver[0], buffer_pin)] = (source, leaf, point)
                    moved = True
        for (name, pin), (source, leaf, point) in sorted(heads.items(), key=lambda item: (item[0][0] or "", item[0][1])):
            if name is None:
                raise PatchError(f"output {pin} has no buffer to reconnect")
            layout.disconnect(name, pin)
            layout.connect(source, name, pin)
            reconnected.append((name, pin, leaf, point))
    except PatchError as error:
        print(f"eco patch: {error}", file=sys.stderr)
        return 1

    # removed registers leave their chain: the next scan input takes their own
    removed = []
    for leaf in old_leaves:
        name = layout_leaf.get(leaf)
        if name is None or layout.kind(name) != "register":
            print(f"eco patch: removed {leaf} is no register of the database", file=sys.stderr)
            return 1
        scan_in = layout.instances[name][1]["SI"]
        for pin, net in layout.outputs(name):
            for load, load_pin in list(layout.loads.get(net, [])):
                if load is not None and (load_pin == "SI" or load.startswith("scan_out_buffer_")):
                    layout.disconnect(load, load_pin)
                    layout.connect(scan_in, load, load_pin)
        layout.delete_instance(name)
        removed.append((name, "register removed by the RTL change"))

    # gates of the database left without loads, swept until none is left
    while True:
        dead = [name for name in layout.instances
                if layout.kind(name) in ("logic", "buffer", "tie") and name not in idle_before
                and name not in layout.added
                and all(net is None or not layout.loads.get(net) for _, net in layout.outputs(name))]
        if not dead:
            break
        for name in sorted(dead):
            layout.delete_instance(name)
            removed.append((name, "left without loads by the change"))

    # nets left without any pin
    for net in sorted(layout.touched):
        if net not in layout.drivers and not layout.loads.get(net) and net not in layout.ports:
            if net not in layout.new_nets:
                layout.commands.append(f"delete_net {{{net}}}")
    touched = sorted(net for net in layout.touched
                     if net in layout.drivers or layout.loads.get(net) or net in layout.ports)

    # the edited database against the new netlist at every register, gate, macro and output;
    # the scan outputs are tied low in the RTL and driven by the chains in the layout
    edited = Signatures(layout)
    layout_leaf.update((register_name(name), name) for name in layout.added)
    wrong = []
    for (leaf, pin), key in after_points.items():
        if leaf is None and pin.startswith("scan_out"):
            continue
        if leaf is None:
            net = pin
        elif leaf in layout_leaf and pin in layout.instances[layout_leaf[leaf]][1]:
            net = layout.instances[layout_leaf[leaf]][1][pin]
        else:
            continue
        if key is not None and edited.of(net) != key:
            wrong.append(f"{leaf or 'port'} {pin}")
    if wrong:
        print(f"eco patch: {len(wrong)} endpoints of the edited database differ from the new netlist, "
              f"{', '.join(wrong[:5])} first", file=sys.stderr)
        return 1

    Path(args.edits).write_text("\n".join(layout.commands) + "\n")
    Path(args.nets).write_text("\n".join(touched) + "\n")

    added_cells = collections.Counter(layout.instances[name][0] for name in layout.added)
    lines = [f"registers changed {len({leaf for leaf, _ in changed if leaf})}",
             f"endpoints changed {len(changed)}",
             f"registers added {len(new_leaves)}",
             f"registers removed {len(old_leaves)}",
             f"cells added {len(layout.added)}",
             f"cells removed {len(removed)}",
             f"nets touched {len(touched)}",
             f"commands {len(layout.commands)}"]
    lines += [f"endpoint {leaf or 'port'} {pin}" for leaf, pin in changed]
    lines += [f"reconnected {name}/{pin} for {leaf} {point}" for name, pin, leaf, point in reconnected]
    lines += [f"added {name} {layout.instances[name][0]}" for name in layout.added]
    lines += [f"removed {name} {reason}" for name, reason in removed]
    lines += [f"scan {name}" for name in with_scan]
    lines += [f"cell type {cell} {count}" for cell, count in sorted(added_cells.items())]
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
