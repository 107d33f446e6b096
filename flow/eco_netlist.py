import collections
import subprocess
import gzip
import hashlib
import random
import re
from pathlib import Path

from scan_description import liberty_cells, read_netlist

SIZE = re.compile(r"^(.*?)x\d+(p\d+)?[a-zA-Z]*_ASAP7_75t_\w+$")


class PatchError(Exception):
    pass


def read_cells(paths):
    cells, _ = liberty_cells(paths)
    bus_directions(paths, cells)
    return cells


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


def register_name(name):
    return name.split("$")[0]


def liberty_subset(paths, masters, output):
    """A Liberty file with the header of the first library and only the named cells."""
    header, bodies = None, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)]
        if header is None and starts:
            header = text[:starts[0]]
        for start in starts:
            name = re.match(r"\s*cell\s*\(\s*\"?(\w+)", text[start:]).group(1)
            if name not in masters or name in bodies:
                continue
            depth, index = 0, text.index("{", start)
            while True:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
                index += 1
            bodies[name] = text[start:index + 1]
    missing = sorted(set(masters) - set(bodies))
    if missing:
        raise PatchError(f"no library holds {', '.join(missing)}")
    Path(output).write_text(header + "\n".join(bodies[name] for name in masters) + "\n}\n")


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

    def connect(self, net, name, pin):
        cell, pins = self.instances[name]
        old = pins.get(pin)
        if old is not None:
            self.disconnect(name, pin)
        pins[pin] = net
        if self.direction(cell, pin) == "output":
            self.drivers[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))

    def disconnect(self, name, pin):
        cell, pins = self.instances[name]
        net = pins.pop(pin)
        if self.direction(cell, pin) == "output":
            del self.drivers[net]
        else:
            self.loads[net].remove((name, pin))
        return net


# functional signatures, from the leaves up
# Every leaf (register, clock gate or macro output, input port) gets the same random bits in
# every netlist, drawn from its name, and every gate is evaluated on them bitwise. Part of the
# bits lean to 1 and part to 0, so that wide AND and OR terms are also exercised. A signature
# also holds a mask of the leaves that the cone reads, so that two cones that differ only on
# patterns that the bits never drew still differ.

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


# Patterns near those where a changed input first differs: each copies one such pattern and
# flips every leaf with a chance of 1 in 16, so that rare decodes are met often enough to tell
# one candidate net from another.
NEAR = []
COPIES = 64


def near(positions):
    global MASK
    NEAR[:] = positions
    MASK = (1 << (WIDTH + COPIES * len(NEAR))) - 1


def leaf(name):
    bits = leaf_bits(name)
    if NEAR:
        state = random.Random(hashlib.blake2b(f"near {name}".encode(), digest_size=8).digest())
        extra = 0
        for index, position in enumerate(NEAR):
            copies = ((1 << COPIES) - 1) if bits >> position & 1 else 0
            flips = state.getrandbits(COPIES) & state.getrandbits(COPIES) & state.getrandbits(COPIES) & state.getrandbits(COPIES)
            extra |= (copies ^ flips) << (index * COPIES)
        bits |= extra << WIDTH
    return bits, leaf_mask(name)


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


def informative(value):
    """A signature that few other functions share: not constant, nor nearly so."""
    ones = bin(value[0]).count("1")
    return 16 <= ones <= WIDTH - 16


class Signatures:
    """Signatures of a design's nets; renamed maps an instance to the register name that it stands for."""

    def __init__(self, design, renamed=None):
        self.design = design
        self.values = {}
        self.functions = {}
        self.leaf_names = {}
        for name in design.instances:
            if design.kind(name) in ("register", "gate", "macro"):
                self.leaf_names[name] = register_name((renamed or {}).get(name, name))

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


# the routed layout: places of the cells and the layers of each net's wiring

def def_sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1) + "\n") if part.strip()]


def def_name(name):
    return name.replace("\\", "")


class Floor:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.places = {}
        for entry in def_sections(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            if place:
                self.places[def_name(words[1])] = (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        self.layers = {}
        for entry in def_sections(text, "NETS"):
            name = def_name(entry.split()[1])
            self.layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
            for lower, upper in re.findall(r"\) (?:VIA|via)(\d)_?(\d)", entry):
                self.layers[name].update({f"M{lower}", f"M{upper}"})


# cones as Verilog for a proof

def leaf_port(text):
    return "l_" + hashlib.blake2b(text.encode(), digest_size=6).hexdigest()


def cone_module(design, signatures, outputs, module):
    """A module whose outputs (name to net) are the nets' cones down to registers, gates, macros and ports."""
    leaves, lines, done = {}, [], {}
    pending = list(outputs.values())
    while pending:
        net = pending.pop()
        if net in done:
            continue
        driver = design.drivers.get(net)
        if driver is None:
            text = f"open {net}"
        elif driver[0] is None:
            text = f"port {driver[1]}"
        elif design.kind(driver[0]) in ("register", "gate", "macro"):
            text = f"leaf {signatures.leaf_names[driver[0]]} {driver[1]}"
        else:
            text = None
        if text is not None:
            done[net] = leaf_port(text)
            leaves[done[net]] = text
            continue
        name, pin = driver
        cell = design.instances[name][0]
        inputs = design.inputs(name)
        missing = [input_net for _, input_net in inputs if input_net not in done]
        if missing:
            pending.append(net)
            pending.extend(missing)
            continue
        done[net] = f"{module}_{len(done)}"
        function = design.cells[cell]["pins"][pin]["function"].strip()
        if function in ("0", "1"):
            expression = f"1'b{function}"
        else:
            local = {input_pin: done[input_net] for input_pin, input_net in inputs}
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: local[match.group(0)], function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  wire {done[net]} = {expression};")
    return leaves, lines, {name: done[net] for name, net in outputs.items()}


def write_proof(path, first, second, all_leaves=None):
    """Two modules, gold and gate, over the union of their leaves; each argument is cone_module's result."""
    leaves = dict(first[0])
    leaves.update(second[0])
    names = sorted(leaves) + sorted(first[2])
    text = []
    for module, (_, lines, outputs) in (("gold", first), ("gate", second)):
        text.append(f"module {module} ({', '.join(names)});")
        text += [f"  input {name};" for name in sorted(leaves)]
        text += [f"  output {name};" for name in sorted(outputs)]
        text += lines
        text += [f"  assign {name} = {net};" for name, net in sorted(outputs.items())]
        text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


def prove(path, first, second, yosys="yosys"):
    """Output names of the proof's modules that yosys cannot prove equal."""
    write_proof(path, first, second)
    script = (f"read_verilog {path}; equiv_make gold gate equiv; hierarchy -top equiv; "
              "equiv_simple -undef; equiv_induct -undef; equiv_status")
    result = subprocess.run([yosys, "-p", script], capture_output=True, text=True)
    log = result.stdout + result.stderr
    Path(path).with_suffix(".log").write_text(log)
    if "Found" not in log and "equivalent" not in log and result.returncode != 0:
        raise PatchError(f"the proof of {path} did not run: {log[-300:]}")
    return set(re.findall(r"Unproven \$equiv \S+ \\?(p\d+)_gold", log))
