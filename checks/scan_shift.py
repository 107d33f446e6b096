#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLOCKS = ("core_clk", "axil_clk")


def read_chains(path):
    chains, current = [], None
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)", line)
        if header:
            number, clock, first, last, length = header.groups()
            if not int(number) == int(first) == int(last) == len(chains) or clock not in CLOCKS:
                raise ValueError(f"unexpected chain line: {line}")
            current = {"clock": clock, "length": int(length), "flops": 0}
            chains.append(current)
        elif line.startswith("  ") and current is not None and line.strip():
            current["flops"] += 1
        elif line.strip():
            raise ValueError(f"unparsed line: {line}")
    for number, chain in enumerate(chains):
        if chain["flops"] != chain["length"]:
            raise ValueError(f"chain {number} lists {chain['flops']} flops for a length of {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="shift a random pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the scan chain description that the flow writes")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--expect-chains", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        missing = [path for path in [args.netlist, *args.models] if not Path(path).is_file()]
        if missing:
            raise ValueError(f"missing {', '.join(missing)}")
    except (OSError, ValueError) as error:
        print(f"FAIL scan_shift: could not run ({error})")
        return 1
    if len(chains) != args.expect_chains:
        print(f"FAIL scan_shift: {len(chains)} chains described, {args.expect_chains} expected")
        return 1

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    on_axil = ", ".join("1'b1" if chain["clock"] == "axil_clk" else "1'b0" for chain in chains)
    (work / "chains.svh").write_text(f"localparam int CHAINS = {len(chains)};\n"
                                     f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                                     f"localparam bit ON_AXIL [CHAINS] = '{{{on_axil}}};\n")
    files = [*args.models, args.netlist, str(HERE / "scan_shift_tb.sv")]
    (work / "files.f").write_text(f"+incdir+{work.resolve()}\n" + "\n".join(str(Path(path).resolve()) for path in files) + "\n")
    command = args.simulator.format(files=(work / "files.f").resolve(), top="scan_shift_tb")
    log = work / "simulation.log"
    try:
        with log.open("w") as output:
            status = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL scan_shift: the simulation passed its {args.timeout} s time-out, log in {log}")
        return 1
    text = log.read_text(errors="replace")

    results = {int(number): (int(length), int(checked), int(mismatches)) for number, length, checked, mismatches in
               re.findall(r"^SCAN chain (\d+) length (\d+) clock \S+ shifted \d+ checked (\d+) mismatches (\d+)$", text, re.M)}
    if status != 0 or "SCAN DONE" not in text or sorted(results) != list(range(len(chains))):
        print(f"FAIL scan_shift: the simulation ended with status {status} and {len(results)} chain results, log in {log}")
        return 1
    failed = [number for number, (length, checked, mismatches) in results.items()
              if mismatches or checked < length or length != chains[number]["length"]]
    flops = sum(chain["length"] for chain in chains)
    core = [chain["length"] for chain in chains if chain["clock"] == "core_clk"]
    axil = [chain["length"] for chain in chains if chain["clock"] == "axil_clk"]
    summary = (f"{len(chains)} chains, {flops} flops ({min(core)} to {max(core)} on core_clk, "
               f"{', '.join(map(str, axil))} on axil_clk) in {args.netlist}")
    if failed:
        for number in failed:
            length, checked, mismatches = results[number]
            print(f"chain {number}: length {length}, {mismatches} of {checked} bits wrong at scan_out")
        print(f"FAIL scan_shift: {len(failed)} of {len(chains)} chains shift wrongly, {summary}")
        return 1
    print(f"PASS scan_shift: every bit arrives after the chain length, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
