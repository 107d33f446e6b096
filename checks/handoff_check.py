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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow-liberty", required=True)
    parser.add_argument("--fast-liberty", required=True)
    args = parser.parse_args()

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

    for failure in failures:
        print(f"FAIL handoff: {failure}")
    if failures:
        sys.exit(1)
    print("PASS handoff")


if __name__ == "__main__":
    main()
