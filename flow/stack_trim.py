#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from pathlib import Path

REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
TOP_METAL = 7
GDS_NUMBERS = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}

TECH_LEF = Path("lef/asap7_tech_1x_201209.lef")
TRIMMED = {
    TECH_LEF: "trim_lef",
    Path("openRoad/make_tracks.tcl"): "trim_tracks",
    Path("setRC.tcl"): "trim_set_rc",
    Path("rcx_patterns.rules"): "trim_rcx",
    Path("openlane/config.tcl"): "trim_openlane",
    Path("KLayout/asap7.lyt"): "trim_lyt",
    Path("KLayout/asap7.lyp"): "trim_lyp",
}


def fail(message):
    print(f"stack_trim: {message}", file=sys.stderr)
    sys.exit(1)


def lef_blocks(lines):
    """Yield (kind, name, lines) for top-level statements; kind is None for loose lines."""
    index = 0
    while index < len(lines):
        match = re.match(r"\s*(LAYER|VIA|VIARULE)\s+(\S+)(.*)$", lines[index])
        if match and not match.group(3).strip().endswith(";"):
            kind, name = match.group(1), match.group(2)
            end = index + 1
            while end < len(lines) and not re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[end]):
                end += 1
            if end == len(lines):
                fail(f"{kind} {name} has no END")
            yield kind, name, lines[index:end + 1]
            index = end + 1
        else:
            yield None, None, [lines[index]]
            index += 1


def block_layers(block):
    return {match.group(1) for line in block for match in [re.match(r"\s*LAYER\s+(\S+)\s*;", line)] if match}


def trim_lef(text):
    kept = []
    for kind, name, block in lef_blocks(text.splitlines(keepends=True)):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            continue
        if kind in ("VIA", "VIARULE") and block_layers(block) & set(REMOVED_LAYERS):
            continue
        kept.extend(block)
    return "".join(kept)


def trim_tracks(text):
    lines = text.splitlines(keepends=True)
    return "".join(line for line in lines if not re.match(rf"\s*make_tracks\s+({'|'.join(REMOVED_LAYERS)})\b", line))


def trim_set_rc(text):
    pattern = rf"\s*set_layer_rc\s+-(layer|via)\s+({'|'.join(REMOVED_LAYERS)})\b"
    return "".join(line for line in text.splitlines(keepends=True) if not re.match(pattern, line))


def rcx_sections(lines):
    """Split an OpenRCX rules file at its 'Metal N ...' headers."""
    head, sections, current = [], [], None
    for line in lines:
        if re.match(r"Metal \d+ ", line):
            current = [line]
            sections.append(current)
        elif current is None:
            head.append(line)
        else:
            current.append(line)
    return head, sections


def trim_rcx(text):
    lines = text.splitlines(keepends=True)
    ends = [index for index, line in enumerate(lines) if line.startswith("END DensityModel")]
    if not ends:
        fail("rules file has no END DensityModel")
    tail = lines[ends[-1]:]
    head, sections = rcx_sections(lines[:ends[-1]])
    head = [re.sub(r"^LayerCount \d+", f"LayerCount {TOP_METAL}", line) for line in head]
    kept = []
    for section in sections:
        words = section[0].split()
        metal = int(words[1])
        if metal > TOP_METAL:
            continue
        above = [int(word) for word, previous in zip(words[3:], words[2:]) if previous in ("UNDER", "DIAGUNDER")]
        if above and max(above) > TOP_METAL:
            continue
        if metal == TOP_METAL and len(words) == 3 and words[2] in ("UNDER", "DIAGUNDER"):
            section = [section[0], "WIDTH Table 0 entries: \n", "\n"]
        if metal == TOP_METAL and len(words) == 3 and words[2] == "OVERUNDER":
            continue
        kept.extend(section)
    return "".join(head + kept + tail)


def trim_openlane(text):
    def keep_entries(match):
        entries = match.group(2).split(",\\\n")
        kept = [entry for entry in entries if entry.split()[0] not in REMOVED_LAYERS]
        return match.group(1) + ",\\\n".join(kept) + '"'

    return re.sub(r'(set ::env\((?:VIAS_RC|LAYERS_RC)\) "\\\n)(.*?)"', keep_entries, text, flags=re.S)


def removed_name(name):
    return name.split(".")[0] in REMOVED_LAYERS


def trim_lyt(text):
    root = ElementTree.fromstring(text)
    for node in root.iter("layer-map"):
        entries = re.findall(r"'([^']*)'", node.text or "")
        if entries:
            kept = [entry for entry in entries if not removed_name(entry.split(":")[0].strip())]
            node.text = "layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")"
    for connectivity in root.iter("connectivity"):
        for child in list(connectivity):
            if child.tag == "connection" and any(removed_name(part) for part in child.text.split(",")):
                connectivity.remove(child)
            elif child.tag == "symbols" and removed_name(child.text.split("=")[0]):
                connectivity.remove(child)
    return '<?xml version="1.0" encoding="utf-8"?>\n' + ElementTree.tostring(root, encoding="unicode") + "\n"


def trim_lyp(text):
    root = ElementTree.fromstring(text)
    numbers = set(GDS_NUMBERS.values())
    for child in list(root):
        source = child.findtext("source") if child.tag == "properties" else None
        if source and int(source.split("/")[0]) in numbers:
            root.remove(child)
    return '<?xml version="1.0" encoding="utf-8"?>\n' + ElementTree.tostring(root, encoding="unicode") + "\n"


def link_tree(source, output):
    for folder, subfolders, files in os.walk(source):
        relative = Path(folder).relative_to(source)
        (output / relative).mkdir(parents=True, exist_ok=True)
        for name in files:
            if relative / name not in TRIMMED:
                os.symlink(Path(folder, name).resolve(), output / relative / name)


def routing_layers(lef_text):
    layers = []
    for kind, name, block in lef_blocks(lef_text.splitlines(keepends=True)):
        if kind == "LAYER" and any(re.match(r"\s*TYPE\s+ROUTING\s*;", line) for line in block):
            layers.append(name)
    return layers


def check_text(output):
    lef = (output / TECH_LEF).read_text()
    layers = routing_layers(lef)
    expected = [f"M{level}" for level in range(1, TOP_METAL + 1)]
    if layers != expected:
        fail(f"routing layers are {layers}, expected {expected}")
    word = re.compile(rf"\b({'|'.join(REMOVED_LAYERS)})\b")
    for kind, name, block in lef_blocks(lef.splitlines(keepends=True)):
        if kind and (word.search(name) or block_layers(block) & set(REMOVED_LAYERS)):
            fail(f"{TECH_LEF} still has {kind} {name}")
    for path in (Path("openRoad/make_tracks.tcl"), Path("setRC.tcl")):
        if word.search((output / path).read_text()):
            fail(f"{path} still names a removed layer")
    rules = (output / "rcx_patterns.rules").read_text()
    if re.search(rf"^Metal ({TOP_METAL + 1}|[1-9]\d) ", rules, re.M):
        fail("the RC rules still hold a metal above M7")
    if re.search(r"UNDER ([89]|\d\d)\b", rules):
        fail("the RC rules still hold a layer above M7")
    for path in ("KLayout/asap7.lyt", "KLayout/asap7.lyp"):
        body = (output / path).read_text()
        if re.search(r"'(V7|M8|V8|M9|V9)[ .]", body) or re.search(r"<source>(75|80|85|90|95)/", body):
            fail(f"{path} still maps a removed layer")
    return layers[-1]


def check_openroad(output):
    openroad = shutil.which("openroad")
    if not openroad:
        fail("openroad is not on PATH, so the LEF could not be read")
    script = (
        f"read_lef {output / TECH_LEF}\n"
        "set tech [ord::get_db_tech]\n"
        "set top {}\n"
        "foreach layer [$tech getLayers] {\n"
        "  if {[$layer getType] eq \"ROUTING\"} { set top [$layer getName] }\n"
        "}\n"
        "puts \"routing layers [$tech getRoutingLayerCount] top $top\"\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", handle.name],
                             capture_output=True, text=True, timeout=120)
    finally:
        os.unlink(handle.name)
    found = re.search(r"routing layers (\d+) top (\S+)", run.stdout)
    if run.returncode != 0 or "[ERROR" in run.stdout + run.stderr or not found:
        fail(f"openroad could not read the LEF:\n{run.stdout}{run.stderr}")
    if int(found.group(1)) != TOP_METAL or found.group(2) != f"M{TOP_METAL}":
        fail(f"openroad reads {found.group(1)} routing layers up to {found.group(2)}")
    return found.group(2)


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description="build the seven-metal ASAP7 platform from the kit")
    parser.add_argument("--kit", type=Path, default=Path(flow_home, "platforms", "asap7"))
    parser.add_argument("--output", type=Path, default=Path("build/platform/asap7_m7"))
    args = parser.parse_args()
    if not (args.kit / TECH_LEF).is_file():
        fail(f"no ASAP7 platform at {args.kit}")

    staging = args.output.with_name(args.output.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    link_tree(args.kit, staging)
    for path, step in TRIMMED.items():
        text = (args.kit / path).read_text()
        trimmed = globals()[step](text)
        if trimmed == text:
            fail(f"{path} did not change")
        (staging / path).write_text(trimmed)

    top = check_text(staging)
    check_openroad(staging)
    shutil.rmtree(args.output, ignore_errors=True)
    staging.rename(args.output)
    print(f"stack_trim: {args.output} built, highest routing layer {top}")


if __name__ == "__main__":
    main()
