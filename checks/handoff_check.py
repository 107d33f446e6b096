import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile

# figures are read at one input transition and at the constraints' output load
TRANSITION = 20.0
LOAD = 4.0
ROUTING_LAYERS = {f"M{number}" for number in range(1, 8)} | {f"V{number}" for number in range(1, 7)}
SHOWN_OUTPUTS = ("m_axis_tvalid", "m_axis_tdata[0]", "m_axis_tdata[511]", "s_axis_tready", "s_axil_rdata[0]")
SHOWN_INPUTS = ("s_axis_tvalid", "s_axis_tdata[0]", "m_axis_tready", "s_axil_wdata[0]", "core_rst_n")

# input budgets (ps) that every grade's functional constraints must hand off, one port of each interface
INPUT_BUDGETS = {"s_axis_tvalid": 455.0, "m_axis_tready": 365.0, "s_axil_awvalid": 900.0}
DELAY_OPTIONS = {"-clock", "-reference_pin"}

# ASAP7 cells on scan and clock paths; a scan flop shifts SI to QN inverted while SE is 1
SCAN_FLOP = re.compile(r"SDF[HL]x")
TIE_CELL = re.compile(r"TIE(LO|HI)x")
BUFFER = re.compile(r"(BUF|HB)\d*x")
INVERTER = re.compile(r"(CK)?INV(DC)?x")
CLOCK_GATE = re.compile(r"ICGx")

PIN_LIST = """
read_liberty $::env(LIBERTY)
foreach pin [get_lib_pins */$::env(TOP)/*] { puts "pin [get_name $pin] [get_property $pin direction]" }
"""


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"FAIL handoff: netlist {path} has no module {top}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, module.group(1), re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        sys.exit(f"FAIL handoff: netlist {path} declares no ports of {top}")
    return ports


def lef_pins(path, top):
    pins = {}
    layers = set()
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layers.add(words[1])
            if pin:
                pins[pin]["layers"].add(words[1])
    if not pins:
        sys.exit(f"FAIL handoff: lef {path} has no pins of macro {top}")
    return pins, layers


def liberty_pins(path, top):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(PIN_LIST)
        script.flush()
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                env={**os.environ, "LIBERTY": path, "TOP": top},
                                capture_output=True, text=True, timeout=300)
    listed = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("pin ")]
    if result.returncode != 0 or "Error" in result.stdout + result.stderr or not listed:
        message = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no pins"]
        return None, message[0]
    names = {name for name, _ in listed}
    buses = {name for name in names if any(other.startswith(name + "[") for other in names)}
    return {name: direction for name, direction in listed if name not in buses}, None


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(stream):
    """A group body as a list of (name, arguments, value or child list)."""
    body = []
    for token in stream:
        if token == "}":
            return body
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            for token in stream:
                if token == ";":
                    break
            body.append((name, None, value.strip('"')))
            continue
        arguments = []
        for token in stream:
            if token == ")":
                break
            if token != ",":
                arguments.append(token.strip('"'))
        token = next(stream)
        if token == "{":
            body.append((name, arguments, parse_group(stream)))
        else:
            body.append((name, arguments, None))
            if token == "}":
                return body
    return body


def read_liberty(path):
    stream = iter(tokens(open(path).read()))
    if next(stream, None) != "library" or next(stream, None) != "(":
        sys.exit(f"FAIL handoff: liberty {path} does not start with a library group")
    for token in stream:
        if token == ")":
            break
    if next(stream, None) != "{":
        sys.exit(f"FAIL handoff: liberty {path} does not start with a library group")
    return parse_group(stream)


def attribute(group, name):
    for key, arguments, value in group:
        if key == name and arguments is None:
            return value
    return None


def children(group, name):
    return [(arguments, value) for key, arguments, value in group if key == name and isinstance(value, list)]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    share = (point - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


def lookup(templates, table):
    arguments, group = table
    variables, axes = templates.get(arguments[0], ([], []))
    for key, index_arguments, _ in group:
        if key.startswith("index_"):
            axes = list(axes)
            axes[int(key[6:]) - 1] = numbers(",".join(index_arguments))
    rows = [numbers(row) for key, row_arguments, _ in group if key == "values" for row in row_arguments]
    points = [LOAD if "capacitance" in variable else TRANSITION for variable in variables]
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], points[0])
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def timing_figures(path, top):
    library = read_liberty(path)
    templates = {}
    for arguments, group in children(library, "lu_table_template"):
        variables = [attribute(group, f"variable_{number}") for number in (1, 2, 3)]
        variables = [variable for variable in variables if variable]
        axes = [numbers(",".join(index)) for key, index, _ in group if key.startswith("index_")]
        templates[arguments[0]] = (variables, axes)
    cells = [group for arguments, group in children(library, "cell") if arguments[0] == top]
    if len(cells) != 1:
        sys.exit(f"FAIL handoff: liberty {path} has no cell {top}")
    pins = []
    for arguments, group in children(cells[0], "pin"):
        pins.append((arguments[0], group))
    for _, bus in children(cells[0], "bus"):
        pins.extend((arguments[0], group) for arguments, group in children(bus, "pin"))

    # The model writer keeps early delays in the arcs that carry an sdf_cond, so clock-to-output
    # is read from the others only.
    output_delay = {}
    setup = {}
    hold = {}
    for name, group in pins:
        for _, timing in children(group, "timing"):
            kind = attribute(timing, "timing_type")
            tables = {key: (arguments, value) for key, arguments, value in timing if isinstance(value, list)}
            if kind == "rising_edge" and attribute(timing, "sdf_cond") is None:
                delay = max(lookup(templates, tables[key]) for key in ("cell_rise", "cell_fall") if key in tables)
                output_delay[name] = max(delay, output_delay.get(name, delay))
            elif kind in ("setup_rising", "hold_rising"):
                check = max(lookup(templates, tables[key]) for key in ("rise_constraint", "fall_constraint")
                            if key in tables)
                figures = setup if kind == "setup_rising" else hold
                figures[name] = max(check, figures.get(name, check))
    voltage = attribute(library, "nom_voltage")
    temperature = attribute(library, "nom_temperature")
    return output_delay, setup, hold, f"{voltage} V, {temperature} C"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def netlist_cells(path, top):
    """Instances of the top module as name: (cell, {pin: net}), scalar pins only."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        return None
    cells = {}
    for statement in module.group(1).split(";")[1:]:
        match = re.fullmatch(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", match.group(3))
                if net.strip()}
        cells[net_name(match.group(2))] = (match.group(1), pins)
    return cells


class ScanPaths:
    def __init__(self, cells):
        self.cells = cells
        self.loads = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def forward(self, net, sink_pin, through_gates=False, stop_ports=()):
        """Scan flop pins named sink_pin and ports in stop_ports that a net reaches, with inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop_ports:
                found.append((None, net, inversions))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == sink_pin:
                    found.append((name, cell, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + bool(INVERTER.match(cell))))
                elif through_gates and CLOCK_GATE.match(cell) and pin == "CLK" and "GCLK" in pins:
                    pending.append((pins["GCLK"], inversions))
        return found


def netlist_chains(cells, ports):
    paths = ScanPaths(cells)
    scan_outputs = {port for port, direction in ports.items() if direction == "output" and port.startswith("scan_out[")}
    chains = []
    for index in range(len([port for port in ports if port.startswith("scan_in[")])):
        scan_in = f"scan_in[{index}]"
        chain = {"in": scan_in, "out": None, "flops": [], "inversions": 0, "fault": None}
        net = scan_in
        inversions = 0
        seen = set()
        while True:
            reached = paths.forward(net, "SI", stop_ports=scan_outputs)
            if len(reached) != 1:
                where = f"flop {len(chain['flops']) - 1}" if chain["flops"] else "the port"
                chain["fault"] = f"from {where} it reaches {len(reached)} scan inputs or outputs"
                break
            name, cell, count = reached[0]
            inversions += count
            if name is None:
                chain["out"] = cell
                break
            if name in seen:
                chain["fault"] = f"it passes {name} twice"
                break
            seen.add(name)
            chain["flops"].append((name, cell, inversions))
            inversions += 1
            net = cells[name][1].get("QN")
        chain["inversions"] = inversions
        chains.append(chain)
    return chains, paths


def read_scan_description(path):
    header = {}
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "design" and len(words) == 2:
                header["design"] = words[1]
            elif key == "scan_enable" and len(words) == 4 and words[2] == "active":
                header["enable"] = (words[1], int(words[3]))
            elif key == "shift_frequency" and len(words) == 3 and words[2] == "MHz":
                header["frequency"] = float(words[1])
            elif key == "chains" and len(words) == 4 and words[2] == "flops":
                header["chains"], header["flops"] = int(words[1]), int(words[3])
            elif key == "chain" and len(words) == 14 and words[2:13:2] == ["in", "out", "clock", "length", "inversions", "inverts"]:
                if int(words[1]) != len(chains) or words[13] not in ("yes", "no"):
                    raise ValueError
                chains.append({"in": words[3], "out": words[5], "clock": words[7], "length": int(words[9]),
                               "inversions": int(words[11]), "inverts": words[13], "flops": []})
            elif key == "unstitched" and len(words) == 2:
                header["unstitched"] = int(words[1])
            elif key == "spare" and len(words) == 3:
                header.setdefault("spares", []).append((words[1], words[2]))
            elif key == "flop" and len(words) == 6 and chains:
                if int(words[1]) != len(chains) - 1 or int(words[2]) != len(chains[-1]["flops"]):
                    raise ValueError
                chains[-1]["flops"].append((words[3], words[4], int(words[5])))
            else:
                raise ValueError
        except ValueError:
            return None, f"line {number} is not understood: {line.strip()}"
    missing = {"design", "enable", "frequency", "chains", "unstitched"} - set(header)
    if missing:
        return None, f"no {', '.join(sorted(missing))} line"
    return (header, chains), None


def time_scale(text):
    """Picoseconds in one time unit of written constraints, None for a unit not known."""
    # The timer writes no set_units here, so its times are in the library unit, ps on ASAP7.
    units = re.search(r"^set_units\b.*-time\s+(\S+)", text, re.M)
    return {"ps": 1.0, "1ps": 1.0, "ns": 1000.0, "1ns": 1000.0}.get(units.group(1) if units else "ps")


def scan_clock_periods(path):
    """Scan clock ports and their periods in ps from the hand-off scan constraints."""
    text = open(path).read()
    scale = time_scale(text)
    periods = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            period = re.search(r"-period\s+([\d.]+)", line)
            port = re.search(r"\[get_ports\s+\{?([^}\]\s]+)\}?\]", line)
            if period and port and scale:
                periods[port.group(1)] = float(period.group(1)) * scale
    return periods


def tcl_words(line):
    words = []
    word = ""
    depth = 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def grade_failures(path, expected):
    """Clock periods and input budgets of one grade's hand-off functional constraints."""
    try:
        text = open(path).read()
    except OSError as error:
        return [f"constraints {path} not read: {error}"]
    scale = time_scale(text)
    if scale is None:
        return [f"constraints {path}: time unit not known"]
    failures = []
    periods = {}
    budgets = {port: [] for port in INPUT_BUDGETS}
    for line_number, line in enumerate(text.splitlines(), 1):
        words = tcl_words(line)
        if not words or words[0] not in ("create_clock", "set_input_delay"):
            continue
        options = {}
        flags = set()
        values = []
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("-") and number(word) is None:
                if word in DELAY_OPTIONS or (words[0] == "create_clock" and word in ("-name", "-period", "-waveform")):
                    options[word] = words[index + 1] if index + 1 < len(words) else None
                    index += 1
                else:
                    flags.add(word)
            else:
                values.append(word)
            index += 1
        if words[0] == "create_clock":
            period = number(options.get("-period") or "")
            if options.get("-name") is None or period is None:
                failures.append(f"constraints {path} line {line_number} is not understood: {line.strip()}")
                continue
            periods[options["-name"]] = period * scale
            continue
        objects = re.fullmatch(r"\[get_ports\s+(?:\{([^{}]*)\}|([^\s{}]+))\]", values[-1]) if len(values) == 2 else None
        delay = number(values[0]) if len(values) == 2 else None
        if delay is None or objects is None:
            failures.append(f"constraints {path} line {line_number} is not understood: {line.strip()}")
            continue
        if "-max" in flags or "-min" not in flags:
            for port in (objects.group(1) or objects.group(2)).split():
                if port in budgets:
                    budgets[port].append(delay * scale)

    print(f"constraints {path}: " + ", ".join(f"{name} {period:g} ps" for name, period in sorted(periods.items())) +
          "; input -max " + ", ".join(f"{port} {' '.join(f'{value:g}' for value in sorted(set(delays))) or 'none'}"
                                      for port, delays in budgets.items()))
    for name, period in expected.items():
        if name not in periods:
            failures.append(f"constraints {path}: no clock {name}")
        elif abs(periods[name] - period) > 0.001:
            failures.append(f"constraints {path}: clock {name} has a period of {periods[name]:g} ps, not {period:g}")
    for port, budget in INPUT_BUDGETS.items():
        if not any(abs(value - budget) < 0.001 for value in budgets[port]):
            failures.append(f"constraints {path}: no set_input_delay -max of {budget:g} ps on {port}")
    return failures


def clock_periods(pairs):
    periods = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        if not name or number(value) is None:
            sys.exit(f"FAIL handoff: expected period {pair} is not CLOCK=PS")
        periods[name] = float(value)
    return periods


def scan_failures(description_path, netlist_path, sdc_path, top, ports):
    failures = []
    description, error = read_scan_description(description_path)
    if description is None:
        return [f"scan description {description_path}: {error}"]
    header, described = description
    cells = netlist_cells(netlist_path, top)
    if not cells:
        return [f"netlist {netlist_path} has no instances of {top}"]
    chains, paths = netlist_chains(cells, ports)
    periods = scan_clock_periods(sdc_path)
    if not periods:
        return [f"scan constraints {sdc_path} create no clock"]

    # clock domain of every scan flop, from the clock ports forward
    domains = {}
    for port in periods:
        for name, _, _ in paths.forward(port, "CLK", through_gates=True):
            domains.setdefault(name, set()).add(port)

    flops = sum(len(chain["flops"]) for chain in chains)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan netlist: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{flops} flops")
    print(f"scan description: design {header['design']}, enable {header['enable'][0]} at {header['enable'][1]}, "
          f"shift {header['frequency']:g} MHz, {header['chains']} chains of {header['flops']} flops, "
          f"{header['unstitched']} unstitched spare flops")

    if header["design"] != top:
        failures.append(f"scan description is of design {header['design']}, not {top}")
    if (header["chains"], header["flops"]) != (len(chains), flops):
        failures.append(f"scan description has {header['chains']} chains of {header['flops']} flops, "
                        f"the netlist {len(chains)} of {flops}")
    if len(described) != header["chains"]:
        failures.append(f"scan description lists {len(described)} chains under a header of {header['chains']}")
    # flops off the chains are the described spares, each with its inputs on tie cells and its output unloaded
    chained = {name for chain in chains for name, _, _ in chain["flops"]}
    listed = dict(header.get("spares", []))
    if len(listed) != header["unstitched"]:
        failures.append(f"scan description lists {len(listed)} spare flops under a count of {header['unstitched']}")
    off_chain = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)} - chained
    if off_chain != set(listed):
        unlisted = sorted(off_chain - set(listed))
        absent = sorted(set(listed) - off_chain)
        failures.append(f"{len(unlisted)} scan flops of the netlist lie on no chain and are not described as spares"
                        f"{', ' + unlisted[0] + ' first' if unlisted else ''}; {len(absent)} described spares are "
                        f"not unstitched flops of the netlist{', ' + absent[0] + ' first' if absent else ''}")
    for name in sorted(off_chain & set(listed)):
        cell, pins = cells[name]
        tied = {"D", "SI", "SE"} <= set(pins) and all(any(TIE_CELL.match(cells[other][0]) for other, _ in paths.loads.get(net, []))
                   for pin, net in pins.items() if pin not in ("CLK", "QN"))
        loaded = [load for load in paths.loads.get(pins.get("QN"), []) if load[0] != name]
        if cell != listed[name] or not tied or loaded:
            failures.append(f"spare flop {name} ({cell}) is not an unloaded {listed[name]} with its inputs on tie cells")
    scan_flops = chained

    # scan enable reaches every SE pin, and its active value makes SE 1
    enable_port, active = header["enable"]
    reached = paths.forward(enable_port, "SE") if ports.get(enable_port) == "input" else []
    levels = {name: (active + inversions) % 2 for name, _, inversions in reached}
    if set(levels) != scan_flops or set(levels.values()) != {1}:
        wrong = sorted(name for name in scan_flops if levels.get(name) != 1)
        failures.append(f"scan enable {enable_port} at {active} sets SE to 1 on {len(scan_flops) - len(wrong)} of "
                        f"{len(scan_flops)} scan flops, {wrong[0] if wrong else ''} first")

    for number, chain in enumerate(chains):
        if number >= len(described):
            failures.append(f"scan chain {number} of the netlist is not described")
            continue
        entry = described[number]
        clocks = set().union(*(domains.get(name, {"none"}) for name, _, _ in chain["flops"]))
        clock = clocks.pop() if len(clocks) == 1 else "/".join(sorted(clocks))
        inverts = "yes" if chain["inversions"] % 2 else "no"
        print(f"scan chain {number:2d}: {chain['in']} to {chain['out']}, {clock}, {len(chain['flops'])} flops, "
              f"{chain['inversions']} inversions")
        if chain["fault"]:
            failures.append(f"scan chain {number} from {chain['in']} is broken in the netlist: {chain['fault']}")
            continue
        actual = [("in", chain["in"]), ("out", chain["out"]), ("clock", clock), ("length", len(chain["flops"])),
                  ("inversions", chain["inversions"]), ("inverts", inverts)]
        difference = next((f"{key} {entry[key]} where the netlist has {value}" for key, value in actual
                           if entry[key] != value), None)
        if difference is None and len(entry["flops"]) != entry["length"]:
            difference = f"{len(entry['flops'])} flops listed for length {entry['length']}"
        if difference is None:
            for position, (listed, flop) in enumerate(zip(entry["flops"], chain["flops"])):
                if listed != flop:
                    difference = (f"position {position} is {' '.join(map(str, listed))} "
                                  f"where the netlist has {' '.join(map(str, flop))}")
                    break
        if difference:
            failures.append(f"scan chain {number} description differs: {difference}")
    for number in range(len(chains), len(described)):
        failures.append(f"scan chain {number} is described but the netlist has no {described[number]['in']}")

    # every shift clock of the constraints at the described frequency
    for port in sorted({chain["clock"] for chain in described}):
        if port not in periods:
            failures.append(f"scan constraints have no clock on {port}")
        elif abs(1e6 / periods[port] - header["frequency"]) > 1e-6 * header["frequency"]:
            failures.append(f"scan clock {port} shifts at {1e6 / periods[port]:g} MHz, "
                            f"the description says {header['frequency']:g}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow-liberty", required=True)
    parser.add_argument("--fast-liberty", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--scan-sdc", required=True, help="scan mode constraints that are handed off")
    parser.add_argument("--grade-sdc", nargs="+", action="append", required=True, metavar="FILE CLOCK=PS",
                        help="a grade's hand-off functional constraints and the period of each of its clocks")
    args = parser.parse_args()
    grades = []
    for entry in args.grade_sdc:
        if len(entry) < 2:
            sys.exit(f"FAIL handoff: --grade-sdc {entry[0]} gives no clock period")
        grades.append((entry[0], clock_periods(entry[1:])))

    failures = []
    ports = netlist_ports(args.netlist, args.top)
    print(f"netlist: {len(ports)} ports")

    # abstract against the netlist
    pins, layers = lef_pins(args.lef, args.top)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(set(pins) - set(signals))
    by_layer = {}
    for pin in pins.values():
        for layer in pin["layers"]:
            by_layer[layer] = by_layer.get(layer, 0) + 1
    print(f"lef: {len(signals)} signal pins, supplies {' '.join(supplies) or 'none'}, layers {' '.join(sorted(layers))}")
    print("lef pins by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    for name in sorted(set(ports) - set(signals)):
        failures.append(f"lef has no pin {name}")
    for name in sorted(set(signals) - set(ports)):
        failures.append(f"lef pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signals)):
        if signals[name]["direction"] != ports[name]:
            failures.append(f"lef pin {name} is {signals[name]['direction']}, the netlist has {ports[name]}")
    for layer in sorted(layers - ROUTING_LAYERS):
        failures.append(f"lef uses layer {layer}, outside M1 to M7")
    if not supplies:
        failures.append("lef has no supply pins")

    # each timing view against the netlist
    figures = {}
    for corner, path in (("SS", args.slow_liberty), ("FF", args.fast_liberty)):
        listed, error = liberty_pins(path, args.top)
        if listed is None:
            failures.append(f"liberty {corner} {path} does not read: {error}")
            continue
        print(f"liberty {corner}: {len(listed)} pins")
        for name in sorted(set(ports) - set(listed)):
            failures.append(f"liberty {corner} has no pin {name}")
        for name in sorted(set(listed) - set(ports)):
            failures.append(f"liberty {corner} pin {name} is no port of the netlist")
        for name in sorted(set(ports) & set(listed)):
            if listed[name] != ports[name]:
                failures.append(f"liberty {corner} pin {name} is {listed[name]}, the netlist has {ports[name]}")
        figures[corner] = timing_figures(path, args.top)
        outputs = [name for name, direction in ports.items() if direction == "output"]
        missing = [name for name in outputs if name not in figures[corner][0]]
        if missing:
            failures.append(f"liberty {corner} has no clock-to-output arc at {len(missing)} outputs, {missing[0]} first")

    # the fast view must carry fast clock-to-output
    if len(figures) == 2:
        print(f"figures at {TRANSITION:g} ps input transition and {LOAD:g} fF load, in ps; "
              f"SS at {figures['SS'][3]}, FF at {figures['FF'][3]}")
        print(f"  {'output':20} {'clock-to-output SS':>18} {'FF':>8}")
        for name in SHOWN_OUTPUTS:
            print(f"  {name:20} {figures['SS'][0].get(name, float('nan')):18.1f} {figures['FF'][0].get(name, float('nan')):8.1f}")
        print(f"  {'input':20} {'setup SS':>18} {'FF':>8} {'hold SS':>8} {'FF':>8}")
        for name in SHOWN_INPUTS:
            row = [figures[corner][kind].get(name, float("nan")) for kind in (1, 2) for corner in ("SS", "FF")]
            print(f"  {name:20} {row[0]:18.1f} {row[1]:8.1f} {row[2]:8.1f} {row[3]:8.1f}")
        worst = {corner: max(figures[corner][0].items(), key=lambda item: item[1]) for corner in ("SS", "FF")}
        for corner in ("SS", "FF"):
            print(f"worst clock-to-output {corner}: {worst[corner][1]:.1f} ps at {worst[corner][0]}")
        if worst["FF"][1] >= worst["SS"][1]:
            failures.append(f"FF worst clock-to-output {worst['FF'][1]:.1f} ps is not below SS {worst['SS'][1]:.1f} ps")

    # functional constraints of each grade
    for path, periods in grades:
        failures.extend(grade_failures(path, periods))

    # scan description against the chains of the netlist
    try:
        failures.extend(scan_failures(args.scan_chains, args.netlist, args.scan_sdc, args.top, ports))
    except OSError as error:
        failures.append(f"scan description not checked: {error}")

    for failure in failures:
        print(f"FAIL handoff: {failure}")
    if failures:
        sys.exit(1)
    print("PASS handoff")


if __name__ == "__main__":
    main()
