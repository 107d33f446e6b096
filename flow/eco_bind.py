#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

from eco_netlist import Design, Floor, PatchError, Signatures, cone_module, prove, read_cells, register_name
from scan_description import ScanError, read_netlist

PREFIX = "eco2_"
REPEATER = "BUFx4_ASAP7_75t_L"
REACH = 35.0


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def mean(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def read_chains(path):
    chains, current = [], None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = {"header": dict(zip(words[2::2], words[3::2])), "number": int(words[1]), "flops": []}
            chains.append(current)
        elif words:
            current["flops"].append(words[0])
    return chains


def write_chains(path, chains):
    lines = []
    for chain in chains:
        header = dict(chain["header"], length=str(len(chain["flops"])))
        lines.append(f"chain {chain['number']} " + " ".join(f"{key} {value}" for key, value in header.items()))
        lines += [f"  {flop}" for flop in chain["flops"]]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--boundary", required=True)
    parser.add_argument("--mapped", required=True, help="the cones mapped onto the spare kinds")
    parser.add_argument("--spares", required=True, help="spare cells of the base layout, one a line")
    parser.add_argument("--chains", required=True, help="scan chains of the base layout")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--cells-out", required=True, help="table of the spare cells used")
    parser.add_argument("--proof", required=True)
    parser.add_argument("--flop-cluster", help="cluster whose spare flop takes the new register")
    args = parser.parse_args()

    try:
        cells = read_cells(args.liberty)
        after = Design(args.after, args.top, cells)
        layout = Design(args.layout, args.top, cells)
        floor = Floor(args.def_file)
        ports, mapped, resolve = read_netlist(args.mapped, "eco_cones")
    except (OSError, ScanError, PatchError) as error:
        print(f"eco bind: {error}", file=sys.stderr)
        return 1
    boundary = json.loads(Path(args.boundary).read_text())
    with open(args.spares) as file:
        spares = [row for row in csv.DictReader(file, delimiter="\t") if row["state"] == "free"]
    for row in spares:
        row["place"] = (float(row["x"]), float(row["y"]))

    def place_of(name):
        return floor.places.get(name)

    def take_spare(master, point, cluster=None):
        free = [row for row in spares if row["master"] == master and cluster in (None, row["cluster"])]
        if not free:
            raise PatchError(f"no free spare {master} left")
        row = min(free, key=lambda row: distance(row["place"], point))
        spares.remove(row)
        return row

    # mapped netlist: pins by net, and the outputs that each net reaches
    mapped_loads = collections.defaultdict(list)
    mapped_driver = {}
    for name, (cell, pins) in mapped.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if layout.direction(cell, pin) == "output":
                mapped_driver[net] = name
            else:
                mapped_loads[net].append(name)
    outputs = {output["name"]: output for output in boundary["outputs"]}
    registers = {register["register"]: register for register in boundary["registers"]}

    def reached(net, seen=None):
        seen = set() if seen is None else seen
        found = set()
        if net in seen:
            return found
        seen.add(net)
        if net in outputs:
            found.add(net)
        for name in mapped_loads.get(net, []):
            for pin, other in mapped[name][1].items():
                if other and layout.direction(mapped[name][0], pin) == "output":
                    found |= reached(other, seen)
        return found

    try:
        # new registers on the spare flop nearest to the pins that read them
        flops = {}
        for leaf, register in registers.items():
            reader = [name for name, data in boundary["inputs"].items() if data.get("register") == leaf]
            points = [place_of(name) for output in (reached(reader[0]) if reader else ())
                      for name, _ in outputs[output]["pins"]]
            point = mean(points) or mean(place_of(name) for output in outputs.values() for name, _ in output["pins"])
            flops[leaf] = take_spare("SDFHx1_ASAP7_75t_L", point, args.flop_cluster)
            flops[leaf]["net"] = PREFIX + re.sub(r"\W", "_", leaf) + "_qn"

        def output_points(output):
            points = [place_of(name) for name, _ in outputs[output]["pins"]]
            points += [flops[leaf]["place"] for leaf in outputs[output]["registers"]]
            return points

        # each input takes the candidate net whose driver is nearest to the pins that it reaches
        chosen, fixed = {}, {}
        for name, data in boundary["inputs"].items():
            if "register" in data:
                chosen[name] = flops[data["register"]]["net"]
                fixed[name] = flops[data["register"]]["place"]
                continue
            target = mean(point for output in reached(name) for point in output_points(output))
            def driver_place(net):
                driver = layout.drivers[net][0]
                return place_of(driver) if driver else None
            candidates = [net for net in data["nets"] if driver_place(net) is not None] or data["nets"]
            chosen[name] = min(candidates, key=lambda net: distance(driver_place(net) or (0, 0), target or (0, 0)))
            fixed[name] = driver_place(chosen[name])
        for name in outputs:
            fixed[name] = mean(output_points(name))

        # a place for each mapped cell, between the cells and pins it connects to
        places = {name: mean(fixed.values()) for name in mapped}
        for _ in range(60):
            for name, (cell, pins) in mapped.items():
                points = []
                for pin, net in pins.items():
                    if net is None:
                        continue
                    if net in fixed:
                        points.append(fixed[net])
                    others = mapped_loads.get(net, []) + ([mapped_driver[net]] if net in mapped_driver else [])
                    points += [places[other] for other in others if other != name]
                places[name] = mean(points) or places[name]

        # A gate goes to the cluster nearest to the pins of the cone that it serves, and further
        # out only when that cluster has no spare of its kind left, so that a cone stays in one or
        # two clusters and no wire runs between scattered gates.
        anchors = {}
        for name, (cell, pins) in mapped.items():
            served = set()
            for pin, net in pins.items():
                if net and layout.direction(cell, pin) == "output":
                    served |= reached(net)
            anchors[name] = mean(point for output in served for point in output_points(output)) or places[name]
        clusters = collections.defaultdict(list)
        for row in spares:
            clusters[row["cluster"]].append(row["place"])
        centres = {cluster: mean(points) for cluster, points in clusters.items()}
        count = collections.Counter(cell for cell, _ in mapped.values())
        binding = {}
        for name in sorted(mapped, key=lambda name: (count[mapped[name][0]], name)):
            for cluster in sorted(centres, key=lambda cluster: distance(centres[cluster], anchors[name])):
                if any(row["master"] == mapped[name][0] and row["cluster"] == cluster for row in spares):
                    binding[name] = take_spare(mapped[name][0], anchors[name], cluster)
                    break
            else:
                raise PatchError(f"no free spare {mapped[name][0]} left")
            places[name] = binding[name]["place"]

        # Repeaters: a net whose loads lie further than REACH from its driver is carried to them
        # on spare buffers of the clusters along the way, each hop at most REACH long.
        repeaters = {}
        for net in sorted(set(mapped_loads) | set(chosen)):
            if net in mapped_driver:
                start = binding[mapped_driver[net]]["place"]
            elif net in fixed and fixed[net] is not None:
                start = fixed[net]
            else:
                continue
            far = [name for name in mapped_loads.get(net, []) if distance(start, places[name]) > REACH]
            if not far:
                continue
            target = mean(places[name] for name in far)
            hops, here = [], start
            while distance(here, target) > REACH:
                options = [cluster for cluster in centres
                           if distance(here, centres[cluster]) <= REACH
                           and distance(centres[cluster], target) < distance(here, target) - REACH / 4
                           and any(row["master"] == REPEATER and row["cluster"] == cluster for row in spares)]
                if not options:
                    break
                cluster = min(options, key=lambda cluster: distance(centres[cluster], target))
                hops.append(take_spare(REPEATER, centres[cluster], cluster))
                here = hops[-1]["place"]
            if hops:
                repeaters[net] = (hops, far)
    except PatchError as error:
        print(f"eco bind: {error}", file=sys.stderr)
        return 1

    # the edit, kept in the model and written as commands
    commands, touched, new_nets = [], set(), set()

    def disconnect(name, pin):
        net = layout.instances[name][1].get(pin)
        if net is not None:
            layout.disconnect(name, pin)
            touched.add(net)
            commands.append(f"eco_disconnect {{{name}}} {pin}")

    def connect(net, name, pin):
        disconnect(name, pin)
        if net not in layout.drivers and net not in layout.loads and net not in new_nets:
            new_nets.add(net)
            commands.append(f"eco_net {{{net}}}")
        layout.connect(net, name, pin)
        touched.add(net)
        commands.append(f"eco_connect {{{net}}} {{{name}}} {pin}")

    def layout_net(net):
        net = resolve(net)
        if net in chosen:
            return chosen[net]
        return PREFIX + re.sub(r"\W", "_", net)

    for leaf, row in flops.items():
        connect(row["net"], row["instance"], "QN")
    for name, (cell, pins) in mapped.items():
        for pin, net in pins.items():
            if net is not None:
                connect(layout_net(net), binding[name]["instance"], pin)
    for net, (hops, far) in repeaters.items():
        source = layout_net(net)
        for index, row in enumerate(hops):
            connect(source, row["instance"], "A")
            source = f"{layout_net(net)}_hop{index + 1}"
            connect(source, row["instance"], "Y")
        for name in far:
            for pin, other in mapped[name][1].items():
                if other == net:
                    connect(source, binding[name]["instance"], pin)
    for name, output in outputs.items():
        for instance, pin in output["pins"]:
            connect(layout_net(name), instance, pin)
        for leaf in output["registers"]:
            connect(layout_net(name), flops[leaf]["instance"], "D")

    def high(net):
        return any(int(layer[1:]) > 4 for layer in floor.layers.get(net, ()))

    # scan: each new flop joins the shortest core_clk chain where it adds the least wire
    chains = read_chains(args.chains)
    inserted = []
    for leaf, row in flops.items():
        shortest = min(len(chain["flops"]) for chain in chains if chain["header"].get("clock") == "core_clk")
        best = None
        for chain in chains:
            if chain["header"].get("clock") != "core_clk" or len(chain["flops"]) != shortest:
                continue
            for position in range(1, len(chain["flops"])):
                before_flop, after_flop = chain["flops"][position - 1], chain["flops"][position]
                if before_flop not in floor.places or after_flop not in floor.places:
                    continue
                # both nets get a new pin and a new route below M5
                if high(layout.instances[after_flop][1]["SI"]) or high(layout.instances[before_flop][1]["SE"]):
                    continue
                detour = (distance(floor.places[before_flop], row["place"]) + distance(row["place"], floor.places[after_flop])
                          - distance(floor.places[before_flop], floor.places[after_flop]))
                if best is None or detour < best[0]:
                    best = (detour, chain, position)
        if best is None:
            print("eco bind: no core_clk chain to join", file=sys.stderr)
            return 1
        _, chain, position = best
        previous, following = chain["flops"][position - 1], chain["flops"][position]
        scan_in = layout.instances[following][1]["SI"]
        connect(scan_in, row["instance"], "SI")
        connect(layout.instances[previous][1]["SE"], row["instance"], "SE")
        connect(row["net"], following, "SI")
        chain["flops"].insert(position, row["instance"])
        inserted.append((row["instance"], chain["number"], position, previous, following))

    # the edited layout against the patched netlist, by random values and by proof
    renamed = {row["instance"]: leaf for leaf, row in flops.items()}
    layout_keys = Signatures(layout, renamed)
    after_keys = Signatures(after)
    after_leaf = {register_name(name): name for name in after_keys.leaf_names}
    layout_leaf = {register_name(name): name for name in layout.instances if layout.kind(name) in ("register", "gate", "macro")}
    layout_leaf.update({leaf: row["instance"] for leaf, row in flops.items()})
    points = [tuple(point) for point in boundary["changed"]] + [(leaf, "D") for leaf in flops]
    points += [tuple(point) for point in boundary.get("checked", []) if tuple(point) not in points]
    wrong = [f"{leaf} {pin}" for leaf, pin in points
             if layout_keys.of(layout.instances[layout_leaf[leaf]][1][pin])[0]
             != after_keys.of(after.instances[after_leaf[leaf]][1][pin])[0]]
    if wrong:
        print(f"eco bind: {len(wrong)} inputs differ from the patched netlist in random values, {wrong[0]} first", file=sys.stderr)
        return 1
    names = {f"p{index}": point for index, point in enumerate(points)}
    try:
        unproven = prove(args.proof,
                         cone_module(after, after_keys, {name: after.instances[after_leaf[leaf]][1][pin]
                                                         for name, (leaf, pin) in names.items()}, "gold"),
                         cone_module(layout, layout_keys, {name: layout.instances[layout_leaf[leaf]][1][pin]
                                                           for name, (leaf, pin) in names.items()}, "gate"))
    except PatchError as error:
        print(f"eco bind: {error}", file=sys.stderr)
        return 1
    if unproven:
        print(f"eco bind: {len(unproven)} inputs not proven equal to the patched netlist: "
              f"{', '.join(' '.join(names[name]) for name in sorted(unproven)[:4])}", file=sys.stderr)
        return 1

    Path(args.edits).write_text("\n".join(commands) + "\n")
    Path(args.nets).write_text("\n".join(sorted(touched)) + "\n")
    write_chains(args.chains_out, chains)
    rows = [("cluster", "kind", "master", "instance", "x", "y", "role")]
    for leaf, row in flops.items():
        rows.append((row["cluster"], row["kind"], row["master"], row["instance"], row["x"], row["y"], f"register {leaf}"))
    for name, row in sorted(binding.items(), key=lambda item: item[1]["instance"]):
        output = [net for pin, net in mapped[name][1].items() if net and layout.direction(mapped[name][0], pin) == "output"]
        rows.append((row["cluster"], row["kind"], row["master"], row["instance"], row["x"], row["y"],
                     f"gate {layout_net(output[0]) if output else ''}"))

    for net, (hops, _) in repeaters.items():
        for index, row in enumerate(hops):
            rows.append((row["cluster"], row["kind"], row["master"], row["instance"], row["x"], row["y"],
                         f"repeater {layout_net(net)}_hop{index + 1}"))
    Path(args.cells_out).write_text("\n".join("\t".join(row) for row in rows) + "\n")
    used = list(binding.values()) + list(flops.values()) + [row for hops, _ in repeaters.values() for row in hops]
    clusters = collections.Counter(row["cluster"] for row in used)
    print(f"eco bind: {len(binding)} gates, {sum(len(hops) for hops, _ in repeaters.values())} repeaters and "
          f"{len(flops)} flops on spares of {len(clusters)} clusters "
          f"({', '.join(f'{cluster} {count}' for cluster, count in clusters.most_common())}), "
          f"{len(touched)} nets touched, {len(points)} inputs proven equal to the patched netlist")
    for instance, chain, position, previous, following in inserted:
        print(f"eco bind: {instance} joins chain {chain} at position {position}, between {previous} and {following}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
