#!/usr/bin/env python3
import argparse
import copy
import itertools
import json
import re
import sys
from pathlib import Path

import eco_netlist
from eco_netlist import (Design, Floor, PatchError, Signatures, cone_module, informative, leaf_port, liberty_subset, prove, read_cells,
                         register_name)
from scan_description import ScanError

TOP_METAL = 4
# search limits of the corrections inside old cones
CONE_DEPTH = 8
FANOUT_NETS = 40
SOURCES = 600
NEAR_PATTERNS = 64
PRODUCTS = 40


def verilog_function(function, nets):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: nets[match.group(0)], function)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def changed_scopes(top, base_files, patched_files):
    """Instance prefixes of the modules whose source the patch changes; the top's own is empty."""
    modules, changed = {}, set()
    for base, patched in zip(base_files, patched_files):
        text = Path(patched).read_text()
        names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        for name in names:
            modules[name] = text
        if Path(base).read_text() != text:
            changed.update(names)
    children = {}
    for name, text in modules.items():
        body = text[text.index(f"module {name}"):]
        for child in modules:
            for instance in re.findall(rf"^\s*{child}\s*(?:#\s*\((?:.|\n)*?\))?\s*(\w+)\s*\(", body, re.M):
                children.setdefault(name, []).append((child, instance))
    scopes, pending = [], [(top, "")]
    while pending:
        name, prefix = pending.pop()
        if name in changed:
            scopes.append(prefix)
        pending.extend((child, f"{prefix}{instance}/") for child, instance in children.get(name, []))
    return scopes


def in_scope(register, scopes):
    return any(register.startswith(scope) if scope else "/" not in register for scope in scopes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--before", required=True, help="synthesized netlist of the base release")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="source files of the base release")
    parser.add_argument("--patched-rtl", nargs="+", required=True, help="the same files, patched")
    parser.add_argument("--spare-masters", nargs="+", required=True)
    parser.add_argument("--spare-liberty", required=True, help="Liberty file of the spare masters to write")
    parser.add_argument("--cones", required=True, help="Verilog of the changed logic to write")
    parser.add_argument("--boundary", required=True, help="JSON of the cones' inputs and outputs to write")
    parser.add_argument("--proof", required=True, help="Verilog of the proof that finds the changed inputs")
    args = parser.parse_args()

    try:
        cells = read_cells(args.liberty)
        before = Design(args.before, args.top, cells)
        after = Design(args.after, args.top, cells)
        layout = Design(args.layout, args.top, cells)
        floor = Floor(args.def_file)
        liberty_subset(args.liberty, args.spare_masters, args.spare_liberty)
    except (OSError, ScanError, PatchError) as error:
        print(f"eco cones: {error}", file=sys.stderr)
        return 1

    before_keys = Signatures(before)
    after_keys = Signatures(after)
    layout_keys = Signatures(layout)
    before_points = before_keys.endpoints()
    after_points = after_keys.endpoints()

    layout_leaf = {register_name(name): name for name in layout_keys.leaf_names}
    before_leaves = {register_name(name) for name in before_keys.leaf_names}
    after_leaf = {register_name(name): name for name in after_keys.leaf_names}
    new_leaves = sorted(set(after_leaf) - before_leaves)
    old_leaves = sorted(before_leaves - set(after_leaf))
    if old_leaves:
        print(f"eco cones: registers removed by the change ({', '.join(old_leaves[:3])}) need cells taken out", file=sys.stderr)
        return 1

    def rank(net):
        name = layout.drivers[net][0]
        if name is None:
            return 4
        kind = layout.kind(name)
        if kind == "buffer":
            return 3 if layout.instances[name][0].startswith("HB") else 2
        return {"logic": 0, "register": 1, "gate": 1, "macro": 1}.get(kind, 5)

    def reaches_top(net):
        return any(int(layer[1:]) > TOP_METAL for layer in floor.layers.get(net, ()))


    # Fan-out of a layout net through its logic, with the inputs that it reaches: those of
    # registers, clock gates and macros, by register name. A net that reaches a port is left out.
    fanout_cache = {}

    def fanout(net):
        if net in fanout_cache:
            return fanout_cache[net]
        points, nets, order, pending = set(), {net}, [], [(net, False)]
        while pending:
            current, done = pending.pop()
            if done:
                order.append(current)
                continue
            pending.append((current, True))
            for name, pin in layout.loads.get(current, []):
                if name is None:
                    fanout_cache[net] = None
                    return None
                if layout.kind(name) in ("register", "gate", "macro"):
                    points.add((register_name(layout_keys.leaf_names[name]), pin))
                    continue
                for _, output in layout.outputs(name):
                    if output and output not in nets:
                        nets.add(output)
                        pending.append((output, False))
            if len(nets) > FANOUT_NETS:
                fanout_cache[net] = None
                return None
        fanout_cache[net] = (points, nets, order[::-1])
        return fanout_cache[net]

    def evaluate(net, value, points, order):
        values = {net: value}
        for current in order[1:]:
            name, pin = layout.drivers[current]
            local = {input_pin: values[input_net] if input_net in values else layout_keys.of(input_net)[0]
                     for input_pin, input_net in layout.inputs(name)}
            values[current] = layout_keys.function(layout.instances[name][0], pin)(local)
        return {point: values.get(net_in, layout_keys.of(net_in)[0]) for point, net_in in points_nets(points)}

    def points_nets(points):
        return [((leaf, pin), layout.instances[layout_leaf[leaf]][1][pin]) for leaf, pin in points if leaf in layout_leaf]

    def holds(net, value, points, order):
        """Whether a new value at the net gives every reached input its function in the new netlist."""
        pairs = points_nets(points)
        if len(pairs) < len(points):
            return False
        got = evaluate(net, value, points, order)
        return all(got[point] == (after_bits.get(point) if point in changed_points else layout_keys.of(net_in)[0])
                   for point, net_in in pairs)

    def layout_cone(net):
        """Nets of the layout's logic in front of a net, nearest first, with their depth."""
        found, pending = {net: 0}, [net]
        while pending:
            current = pending.pop(0)
            driver = layout.drivers.get(current)
            if driver is None or driver[0] is None or layout.kind(driver[0]) not in ("logic", "buffer"):
                continue
            if found[current] >= CONE_DEPTH:
                continue
            for _, input_net in layout.inputs(driver[0]):
                if input_net and input_net not in found:
                    found[input_net] = found[current] + 1
                    pending.append(input_net)
        return sorted(found.items(), key=lambda item: item[1])

    # Endpoints outside the patched modules can differ too, where synthesis filled the RTL's
    # don't-care values otherwise. They keep their base logic, which equivalence accepts.
    # Inside them a proof decides, because random values seldom meet a wide address decode.
    scopes = changed_scopes(args.top, args.rtl, args.patched_rtl)
    differing = [point for point in after_points
                 if point in before_points and after_points[point] != before_points[point]]
    inside = sorted(point for point in after_points if point in before_points and point[0] is not None
                    and in_scope(point[0], scopes) and after_points[point] is not None)
    before_leaf = {register_name(name): name for name in before_keys.leaf_names}
    names = {f"p{index}": point for index, point in enumerate(inside)}
    try:
        unproven = prove(args.proof,
                         cone_module(before, before_keys, {name: before.instances[before_leaf[leaf]][1][pin]
                                                           for name, (leaf, pin) in names.items()}, "gold"),
                         cone_module(after, after_keys, {name: after.instances[after_leaf[leaf]][1][pin]
                                                         for name, (leaf, pin) in names.items()}, "gate"))
    except PatchError as error:
        print(f"eco cones: {error}", file=sys.stderr)
        return 1
    changed = sorted(names[name] for name in unproven)
    changed_points = set(changed)

    # signatures again, with patterns near those where the changed inputs differ
    positions = 0
    for point in changed:
        positions |= after_points[point][0] ^ before_points[point][0]
    eco_netlist.near([index for index in range(eco_netlist.WIDTH) if positions >> index & 1][:NEAR_PATTERNS])
    before_keys, after_keys, layout_keys = Signatures(before), Signatures(after), Signatures(layout)
    before_points, after_points = before_keys.endpoints(), after_keys.endpoints()
    after_bits = {point: value[0] for point, value in after_points.items() if value is not None}
    internal_points, internal_checked, blocked, register_pins = {}, {}, set(), []

    # Nets of the layout by function. A net that reaches M5 or above is no source, since its
    # new load would reroute it on the layers that must keep their masks. The old function of
    # a changed input is proven different, whatever the random values say.
    wrong = {before_points[point] for point in changed}
    reusable = {}
    for net in sorted(layout.drivers, key=rank):
        if reaches_top(net):
            continue
        key = layout_keys.of(net)
        if informative(key) and key not in wrong:
            reusable.setdefault(key, []).append(net)
    print(f"eco cones: patched modules at {', '.join(scope or 'top' for scope in scopes)}, "
          f"{len(differing)} inputs differ in random values, {len(inside)} inputs inside, {len(changed)} of them differ")

    # new registers: D of a spare flop, the clock already on the ungated core_clk tree
    clock_key = after_keys.of("core_clk")
    registers = []
    for leaf in new_leaves:
        name = after_leaf[leaf]
        if after.kind(name) != "register":
            print(f"eco cones: new {after.kind(name)} {name} has no spare kind", file=sys.stderr)
            return 1
        pins = dict(after.inputs(name))
        if set(pins) != {"D", "CLK"} or after_keys.of(pins["CLK"]) != clock_key:
            print(f"eco cones: new register {name} is not a plain flop on the ungated core_clk", file=sys.stderr)
            return 1
        registers.append({"register": leaf, "cell": after.instances[name][0],
                          "output": after.outputs(name)[0][0]})

    def build(untrusted, plain, notes):
        internal_points.clear()
        internal_checked.clear()
        # cones from each changed input back to nets that the layout has, or their complements
        inputs, outputs, wires, gates, expected = {}, [], {}, [], {}
        register_outputs = {net: leaf for leaf in new_leaves for _, net in after.outputs(after_leaf[leaf]) if net}

        def complement(key):
            return (eco_netlist.MASK ^ key[0], key[1])

        def source_of(net):
            """How a net of the new netlist is had: a register, a layout net, its complement, or a gate."""
            if net in register_outputs:
                return "register", None
            key = after_keys.of(net)
            if key in reusable and net not in untrusted:
                return "net", reusable[key]
            if complement(key) in reusable and net not in untrusted:
                return "complement", reusable[complement(key)]
            driver = after.drivers.get(net)
            if driver is not None and driver[0] is not None and after.kind(driver[0]) == "tie":
                return "tie", None
            if driver is None or driver[0] is None or after.kind(driver[0]) in ("register", "gate", "macro"):
                raise PatchError(f"net {net} of the new netlist has no counterpart in the layout")
            return "gate", driver

        def cost(net, seen):
            if net in wires or net in seen:
                return 0
            seen.add(net)
            kind, driver = source_of(net)
            if kind == "complement":
                return 1
            if kind != "gate":
                return 0
            return 1 + sum(cost(input_net, seen) for _, input_net in after.inputs(driver[0]))

        def boundary(nets, stands_for=None, inverted=False):
            name = f"b{len(inputs)}"
            inputs[name] = {"nets": list(nets)}
            if stands_for is not None:
                inputs[name].update({"after": stands_for, "inverted": inverted})
            return name

        def net_for(net):
            if net in wires:
                return wires[net]
            kind, driver = source_of(net)
            if kind == "register":
                wires[net] = f"r{len(inputs)}"
                inputs[wires[net]] = {"register": register_outputs[net]}
            elif kind == "net":
                wires[net] = boundary(driver, net)
            elif kind == "complement":
                wires[net] = f"w{len(wires)}"
                gates.append((wires[net], f"~{boundary(driver, net, True)}"))
            elif kind == "tie":
                function = cells[after.instances[driver[0]][0]]["pins"][driver[1]]["function"].strip()
                wires[net] = f"w{len(wires)}"
                gates.append((wires[net], "1'b1" if function == "1" else "1'b0"))
            else:
                name, pin = driver
                cell = after.instances[name][0]
                local = {input_pin: net_for(input_net) for input_pin, input_net in after.inputs(name)}
                wires[net] = f"w{len(wires)}"
                gates.append((wires[net], verilog_function(cells[cell]["pins"][pin]["function"], local)))
            return wires[net]

        # An input whose new function is its old net combined with one net of the new netlist takes
        # that one gate in front of it, in place of its whole cone; the cheapest such net wins.
        operations = {
            "or": (lambda old, new: old | new, "{old} | {new}"),
            "and": (lambda old, new: old & new, "{old} & {new}"),
            "or not": (lambda old, new: old | (eco_netlist.MASK ^ new), "{old} | ~{new}"),
            "and not": (lambda old, new: old & (eco_netlist.MASK ^ new), "{old} & ~{new}"),
            "xor": (lambda old, new: old ^ new, "{old} ^ {new}"),
        }

        def fanin(net, limit=4000):
            found, pending = [], [net]
            while pending and len(found) < limit:
                current = pending.pop()
                if current in found:
                    continue
                found.append(current)
                driver = after.drivers.get(current)
                if driver and driver[0] is not None and after.kind(driver[0]) not in ("register", "gate", "macro"):
                    pending.extend(input_net for _, input_net in after.inputs(driver[0]) if input_net)
            return found

        def correction(name, pin, net):
            target = after_keys.of(net)[0]
            old = layout.instances[name][1][pin]
            try:
                best = (cost(net, set()), None, net)
            except PatchError:
                best = (float("inf"), None, net)
            if reaches_top(old) or (name, pin) in plain:
                return best
            old_bits = layout_keys.of(old)[0]
            for candidate in fanin(net):
                bits = after_keys.of(candidate)[0]
                for operation, (function, _) in operations.items():
                    if function(old_bits, bits) == target:
                        try:
                            price = 1 + cost(candidate, set())
                        except PatchError:
                            continue
                        if price < best[0]:
                            best = (price, operation, candidate)
            return best

        def layout_input(net):
            if f"layout {net}" not in wires:
                wires[f"layout {net}"] = boundary([net])
            return wires[f"layout {net}"]

        def products(net, old_bits, points, order, endpoint):
            """Products of two nets of the old cone or new registers that the value at the net needs."""
            full = eco_netlist.MASK
            ends = []
            for value in (0, full):
                ends.append(evaluate(net, value, points, order))
            care, ones = 0, 0
            for point, net_in in points_nets(points):
                target = after_bits.get(point) if point in changed_points else layout_keys.of(net_in)[0]
                low, high = ends[0][point], ends[1][point]
                if (low ^ target) & (high ^ target) & full:
                    return []
                care |= low ^ high
                ones |= high & ~low & ~(high ^ target) & full
            care &= full
            ones &= care
            zeros = care & ~ones & full
            sides = [(candidate, after_keys.of(candidate)[0]) for candidate in register_pins]
            sides += [(candidate, layout_keys.of(candidate)[0]) for candidate, _ in layout_cone(endpoint)
                      if candidate != net and not reaches_top(candidate) and candidate not in fanout(net)[1]]
            found = []
            for need_ones, need_zeros in ((ones, zeros & old_bits), (zeros & old_bits, ones),
                                          (ones & ~old_bits, zeros), (zeros, ones & ~old_bits)):
                if not need_zeros:
                    continue
                # every factor must be 1 wherever the product must be
                literals = []
                for candidate, bits in sides:
                    for inverted in (False, True):
                        value = (full ^ bits) if inverted else bits
                        if (full ^ value) & need_ones == 0:
                            literals.append(((candidate, inverted), value))
                for size in (1, 2, 3):
                    for group in itertools.combinations(literals, size):
                        bits = full
                        for _, value in group:
                            bits &= value
                        if bits & need_zeros == 0:
                            found.append((size - 1 + (size > 1), ("layout", [literal for literal, _ in group]), bits))
                            if len(found) >= PRODUCTS:
                                return found
                    if found:
                        break
            return found

        def internal_corrections(notes, net_for, cost, operations, fanin):
            """Gates at nets inside the old cones, each proven by random values at every input it reaches."""
            chosen, taken = {}, set()
            register_outputs = [net for leaf in new_leaves for _, net in after.outputs(after_leaf[leaf]) if net]
            register_pins[:] = register_outputs
            pending = [point for point in changed if point[0] in layout_leaf]
            # sources from every changed cone, so that one decode serves them all
            pool = []
            targets = [after.instances[after_leaf[leaf]][1][pin] for leaf, pin in pending]
            targets += [after.instances[after_leaf[register["register"]]][1]["D"] for register in registers]
            for target in targets:
                pool += [net for net in fanin(target) if net not in pool]
            while pending:
                best = None
                for leaf, pin in pending:
                    old = layout.instances[layout_leaf[leaf]][1][pin]
                    target = after.instances[after_leaf[leaf]][1][pin]
                    single = []
                    for candidate in pool:
                        try:
                            single.append((cost(candidate, set()), candidate))
                        except PatchError:
                            continue
                    single = sorted(single)[:SOURCES]
                    sources = [(price, candidate, after_keys.of(candidate)[0]) for price, candidate in single]
                    # products of a new register with one cheap net, such as its address decode
                    cheap = [(price, candidate) for price, candidate in single if price <= 1]
                    for first_price, first_net in [(0, net) for net in register_outputs]:
                        for second_price, second_net in cheap:
                            first_bits, second_bits = after_keys.of(first_net)[0], after_keys.of(second_net)[0]
                            for first_inverted, second_inverted in ((False, False), (False, True), (True, False)):
                                bits = ((eco_netlist.MASK ^ first_bits) if first_inverted else first_bits) & \
                                       ((eco_netlist.MASK ^ second_bits) if second_inverted else second_bits)
                                sources.append((1 + first_price + second_price,
                                                ("and", first_net, first_inverted, second_net, second_inverted), bits))
                    for net, depth in layout_cone(old):
                        if net in blocked or net in taken or reaches_top(net):
                            continue
                        reach = fanout(net)
                        if reach is None or reach[1] & taken:
                            continue
                        points, order = reach[0], reach[2]
                        mending = [point for point in points if point in changed]
                        if len(mending) > len(pending) or any(point not in pending for point in mending):
                            continue
                        old_bits = layout_keys.of(net)[0]
                        for price, candidate, bits in sources + products(net, old_bits, points, order, old):
                            for operation, (function, _) in operations.items():
                                value = function(old_bits, bits)
                                if value == old_bits or not holds(net, value, points, order):
                                    continue
                                key = ((1 + price) / len(mending), depth, -len(mending))
                                if best is None or key < best[0]:
                                    best = (key, net, operation, candidate, mending, price)
                if best is None:
                    break
                _, net, operation, candidate, mending, price = best
                old_input = boundary([net])
                wire = f"w{len(wires)}"
                wires[f"internal {net}"] = wire
                if isinstance(candidate, tuple) and candidate[0] == "layout":
                    factors = [f"{'~' if inverted else ''}{net_for(net) if net in register_pins else layout_input(net)}"
                               for net, inverted in candidate[1]]
                    source = f"({' & '.join(factors)})"
                elif isinstance(candidate, tuple):
                    _, first_net, first_inverted, second_net, second_inverted = candidate
                    source = (f"({'~' if first_inverted else ''}{net_for(first_net)} & "
                              f"{'~' if second_inverted else ''}{net_for(second_net)})")
                else:
                    source = net_for(candidate)
                gates.append((wire, operations[operation][1].format(old=old_input, new=source)))
                chosen[net] = wire
                internal_points[net] = mending
                internal_checked[net] = sorted(fanout(net)[0])
                taken.update(fanout(net)[1])
                pending = [point for point in pending if point not in mending]
                notes.append(f"eco cones: net {net} of the layout takes {operation} a net of the new netlist, {1 + price} gates, "
                             f"for {', '.join(f'{leaf} {pin}' for leaf, pin in mending)}")
            return chosen

        targets_by_pin, corrected = {}, {}
        repaired = internal_corrections(notes, net_for, cost, operations, fanin)
        for net, wire in repaired.items():
            for load in layout.loads[net]:
                corrected[load] = wire
        fixed = {point for net in repaired for point in internal_points[net]}
        if True:
            for leaf, pin in changed:
                if leaf not in layout_leaf:
                    raise PatchError(f"changed register {leaf} is not in the layout")
                if (leaf, pin) in fixed:
                    continue
                net = after.instances[after_leaf[leaf]][1][pin]
                price, operation, candidate = correction(layout_leaf[leaf], pin, net)
                if operation is None:
                    targets_by_pin[(layout_leaf[leaf], pin)] = net_for(net)
                    expected[targets_by_pin[(layout_leaf[leaf], pin)]] = net
                    continue
                old = boundary([layout.instances[layout_leaf[leaf]][1][pin]])
                wire = f"w{len(wires)}"
                wires[f"{leaf} {pin}"] = wire
                gates.append((wire, operations[operation][1].format(old=old, new=net_for(candidate))))
                corrected[(layout_leaf[leaf], pin)] = wire
                expected[wire] = net
                notes.append(f"eco cones: {leaf} {pin} takes its old net {operation} a net of the new netlist, {price} gates")
            for register in registers:
                name = after_leaf[register["register"]]
                register["D"] = net_for(after.instances[name][1]["D"])
                expected[register["D"]] = after.instances[name][1]["D"]

        # A changed input takes its new net at the head of the buffers that the flow put in front of
        # it, so that hold buffers stay. A buffer moves up only when its loads all take the same net.
        heads = dict(targets_by_pin)
        moved = True
        while moved:
            moved = False
            for (name, pin), source in list(heads.items()):
                if (name, pin) not in heads:
                    continue
                net = layout.instances[name][1][pin]
                driver = layout.drivers.get(net)
                if driver is None or driver[0] is None or driver[0] in before.instances or layout.kind(driver[0]) != "buffer":
                    continue
                loads = layout.loads.get(net, [])
                if all(load in heads and heads[load] == source for load in loads):
                    for load in loads:
                        del heads[load]
                    heads[(driver[0], layout.inputs(driver[0])[0][0])] = source
                    moved = True
        heads.update(corrected)

        # one output of the cone module for every distinct new net
        for source in sorted(set(heads.values()) | {register["D"] for register in registers}):
            pins = sorted([name, pin] for (name, pin), net in heads.items() if net == source)
            outputs.append({"name": f"t{len(outputs)}", "source": source, "pins": pins,
                            "registers": [register["register"] for register in registers if register["D"] == source]})

        return inputs, outputs, gates, expected, heads

    # The corrections inside old cones rest on random values that seldom meet an address
    # decode, so the whole edit is applied to a copy of the layout and proven at every input
    # that it reaches; a correction whose inputs fail is not offered again.
    def edit_proof(inputs, outputs, gates, registers):
        edited = copy.deepcopy(layout)
        edited.cells = dict(cells)
        nets = {name: data["nets"][0] for name, data in inputs.items() if "nets" in data}
        flops = {}
        for register in registers:
            name = after_leaf[register["register"]]
            flops[register["register"]] = f"proof_{register['register']}"
            nets.update({wire: f"proof_{register['register']}_q" for wire, data in inputs.items()
                         if data.get("register") == register["register"]})
        nets.update({wire: f"proof_{wire}" for wire, _ in gates})
        for wire, expression in gates:
            pins = sorted(set(re.findall(r"(?<!['\w])[brw][0-9]+\b", expression)))
            cell = f"PROOF_{wire}"
            function = re.sub(r"(?<!['\w])([brw][0-9]+)\b", lambda match: "P" + match.group(1), expression)
            edited.cells[cell] = {"ff": None, "gate": False,
                                  "pins": dict({f"P{pin}": {"direction": "input"} for pin in pins},
                                               Y={"direction": "output", "function": function})}
            edited.instances[cell] = (cell, {})
            for pin in pins:
                edited.connect(nets[pin], cell, f"P{pin}")
            edited.connect(nets[wire], cell, "Y")
        for register in registers:
            name = after_leaf[register["register"]]
            cell = after.instances[name][0]
            edited.instances[flops[register["register"]]] = (cell, {})
            edited.connect(f"proof_{register['register']}_q", flops[register["register"]], register["output"])
        for output in outputs:
            for instance, pin in output["pins"]:
                edited.connect(nets[output["source"]], instance, pin)
            for leaf in output["registers"]:
                edited.connect(nets[output["source"]], flops[leaf], "D")
        renamed = {flop: leaf for leaf, flop in flops.items()}
        edited_keys = Signatures(edited, renamed)
        edited_leaf = dict(layout_leaf)
        edited_leaf.update(flops)
        points = sorted(set(changed) | {tuple(point) for points in internal_checked.values() for point in points})
        points += [(register["register"], "D") for register in registers]
        names = {f"p{index}": point for index, point in enumerate(points)}
        gold_nets, gate_nets = {}, {}
        for name, (leaf, pin) in names.items():
            gate_nets[name] = edited.instances[edited_leaf[leaf]][1][pin]
            gold_nets[name] = (after.instances[after_leaf[leaf]][1][pin] if (leaf, pin) in changed_points or leaf in flops
                               else layout.instances[layout_leaf[leaf]][1][pin])
        gold_after = {name: net for name, net in gold_nets.items() if names[name] in changed_points or names[name][0] in flops}
        gold_layout = {name: net for name, net in gold_nets.items() if name not in gold_after}
        unproven = set()
        if gold_after:
            unproven |= prove(args.proof, cone_module(after, after_keys, gold_after, "gold"),
                              cone_module(edited, edited_keys, {name: gate_nets[name] for name in gold_after}, "gate"))
        if gold_layout:
            unproven |= prove(args.proof, cone_module(layout, layout_keys, gold_layout, "gold"),
                              cone_module(edited, edited_keys, {name: gate_nets[name] for name in gold_layout}, "gate"))
        wrong = {net for net, reached in internal_checked.items()
                 if any(tuple(names[name]) in {tuple(point) for point in reached} for name in unproven)}
        if unproven and not wrong:
            wrong = set(internal_points)
        for net in wrong:
            print(f"eco cones: the correction at {net} fails its proof", file=sys.stderr)
        return wrong

    # Functions found by random values are proven, each input net against the net of the new
    # netlist that it stands for and each output against its input of the new netlist; what
    # fails is built from the gates of the new netlist instead.
    registers_output = {register["register"]: register["output"] for register in registers}
    untrusted, plain = set(), set()
    for _ in range(50):
        notes = []
        try:
            inputs, outputs, gates, expected, heads = build(untrusted, plain, notes)
        except PatchError as error:
            print(f"eco cones: {error}", file=sys.stderr)
            return 1
        pairs = [(name, net) for name, data in inputs.items() if "after" in data for net in data["nets"][:6]]
        gold = cone_module(after, after_keys, {f"p{index}": inputs[name]["after"] for index, (name, _) in enumerate(pairs)}, "gold")
        for index, (name, _) in enumerate(pairs):
            if inputs[name]["inverted"]:
                gold[2][f"p{index}"] = "~" + gold[2][f"p{index}"]
        gate = cone_module(layout, layout_keys, {f"p{index}": net for index, (_, net) in enumerate(pairs)}, "gate")
        failed = {pairs[int(name[1:])] for name in prove(args.proof, gold, gate)} if pairs else set()
        for name, data in inputs.items():
            if "after" in data:
                data["nets"] = [net for net in data["nets"][:6] if (name, net) not in failed]
                if not data["nets"]:
                    untrusted.add(data["after"])
        if any("after" in data and not data["nets"] for data in inputs.values()):
            continue

        # a net behind a corrected net would read the correction and may close a loop
        downstream = {net for internal in internal_points for net in fanout(internal)[1] - {internal}}
        looped = False
        for name, data in inputs.items():
            if "after" in data and set(data["nets"]) & downstream:
                if all(net in downstream for net in data["nets"]):
                    blocked.update(internal for internal in internal_points if set(data["nets"]) & fanout(internal)[1])
                    looped = True
                data["nets"] = [net for net in data["nets"] if net not in downstream]
        if looped:
            continue

        # corrections inside old cones are proven at the inputs that they reach, after binding
        proven = [output for output in outputs if output["source"] in expected]
        gold = cone_module(after, after_keys, {f"p{index}": expected[output["source"]]
                                               for index, output in enumerate(proven)}, "gold")
        leaves, lines, named = cone_module(layout, layout_keys, {name: data["nets"][0] for name, data in inputs.items()
                                                                 if "nets" in data}, "gate")
        for name, data in inputs.items():
            if "register" in data:
                named[name] = leaf_port(f"leaf {data['register']} {registers_output[data['register']]}")
                leaves[named[name]] = f"leaf {data['register']} {registers_output[data['register']]}"
        for name, expression in gates:
            named[name] = f"gate_{name}"
            translated = re.sub(r"(?<!['\w])[brw][0-9]+\b", lambda match: named[match.group(0)], expression)
            lines.append(f"  wire gate_{name} = {translated};")
        outs = {f"p{index}": named[output["source"]] for index, output in enumerate(proven)}
        failed = prove(args.proof, gold, (leaves, lines, outs))
        if not failed and internal_points:
            wrong = edit_proof(inputs, outputs, gates, registers)
            if wrong:
                blocked.update(wrong)
                continue
        if not failed:
            break
        retry = False
        for name in failed:
            output = proven[int(name[1:])]
            for instance, pin in output["pins"]:
                if (instance, pin) not in plain and any(text.startswith(f"eco cones: {register_name(instance)} {pin} ") for text in notes):
                    plain.add((instance, pin))
                    retry = True
        if not retry:
            print(f"eco cones: {len(failed)} outputs of the cones not proven equal to the new netlist", file=sys.stderr)
            return 1
    else:
        print("eco cones: no proven set of cones in 50 rounds", file=sys.stderr)
        return 1
    for note in notes:
        print(note)

    lines = [f"module eco_cones ({', '.join(list(inputs) + [output['name'] for output in outputs])});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {output['name']};" for output in outputs]
    lines += [f"  wire {name};" for name, _ in gates]
    lines += [f"  assign {name} = {expression};" for name, expression in gates]
    lines += [f"  assign {output['name']} = {output['source']};" for output in outputs]
    lines.append("endmodule")
    with open(args.cones, "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(args.boundary, "w") as file:
        json.dump({"inputs": inputs, "outputs": outputs, "registers": registers,
                   "changed": [[leaf, pin] for leaf, pin in changed],
                   "checked": sorted({tuple(point) for points in internal_checked.values() for point in points})},
                  file, indent=1)

    print(f"eco cones: {len(changed)} changed inputs of {len({leaf for leaf, _ in changed})} registers, "
          f"{len(registers)} new registers, {len(gates)} gates of the new netlist, {len(inputs)} inputs, "
          f"{len(outputs)} outputs")
    for leaf, pin in changed:
        print(f"changed {leaf} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
