#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def nets_of(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise ValueError("no NETS section")
    parts = [part for part in re.split(r"(?<=;)\n(?=\s*- )", match.group(2)) if part.strip()]
    return match, {part.split()[1]: part for part in parts}


def wiring(entry):
    """A net's routing as a sorted list of its statements, so that their order does not count."""
    split = re.split(r"\s\+ (?=ROUTED|FIXED|COVER|NOSHIELD)", entry.rstrip(" ;\n"), maxsplit=1)
    if len(split) == 1:
        return []
    return sorted(" ".join(part.split()) for part in re.split(r"\bNEW\b", split[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the edited layout, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch layout with the touched nets routed")
    parser.add_argument("--base", required=True, help="the base layout")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--top-layer", default="M4")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    touched = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}
    text = Path(args.def_file).read_text()
    match, edited = nets_of(text)
    _, routed = nets_of(Path(args.routed).read_text())
    _, base = nets_of(Path(args.base).read_text())

    def plain(name):
        return name.replace("\\", "")

    # the routed wiring of each touched net replaces its unrouted entry
    top = int(args.top_layer[1:])
    failures = []
    for name, entry in routed.items():
        if plain(name) not in touched or name not in edited:
            failures.append(f"routed net {plain(name)} is not a touched net of the edit")
            continue
        layers = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", entry)}
        if layers and max(layers) > top:
            failures.append(f"net {plain(name)} routed on M{max(layers)}")
        if not wiring(entry) and entry.count("(") > 2:
            failures.append(f"net {plain(name)} left unrouted")
        edited[name] = entry
    missing = touched - {plain(name) for name in routed}
    if missing:
        failures.append(f"{len(missing)} touched nets not in the routed layout, {sorted(missing)[0]} first")

    # every other net keeps its wiring statement for statement
    changed = [plain(name) for name, entry in edited.items()
               if plain(name) not in touched and wiring(entry) != wiring(base.get(name, ""))]
    if changed:
        failures.append(f"{len(changed)} untouched nets differ from the base wiring, {changed[0]} first")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1

    nets_text = f"NETS {len(edited)} ;\n" + "\n".join(edited.values()) + "\nEND NETS\n"
    Path(args.output).write_text(text[:match.start()] + nets_text + text[match.end():])
    print(f"pass  {len(routed)} touched nets spliced in, on M{top} and below")
    print(f"pass  {len(edited) - len(touched)} untouched nets with the base wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
