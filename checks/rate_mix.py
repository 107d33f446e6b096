#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

KEY = "mix_rate"


def pending_row(path):
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == KEY:
            return fields[1] if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description="full-rate run of growing and non-growing frames (test=mix)")
    parser.add_argument("--design", nargs="+", required=True, help="the RTL files")
    parser.add_argument("--bench", nargs="+", required=True, help="the testbench files")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--pending", required=True, help="the sign-off pending list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = [*args.models, *args.design, *args.bench]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        print(f"FAIL {KEY}: could not run (missing {', '.join(missing)})")
        return 1
    (work / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    command = args.simulator.format(files=(work / "files.f").resolve(), top="mannar_hrw_tb")
    command += " +test=mix +period_ns=0.909"
    log = work / "simulation.log"
    try:
        with log.open("w") as output:
            subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT, cwd=Path.cwd(),
                           timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {KEY}: the simulation passed its {args.timeout} s time-out, log in {log}")
        return 1
    text = log.read_text(errors="replace")

    throughput = re.search(r"^FIGURE throughput_pct ([\d.]+)$", text, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL)(.*)$", text, re.M)
    if not throughput or not verdict:
        print(f"FAIL {KEY}: the run ended without its throughput figure or verdict, log in {log}")
        return 1
    figure = f"throughput {throughput.group(1)}% of full rate"
    row = pending_row(Path(args.pending))

    if verdict.group(1) == "PASS":
        if row is not None:
            print(f"FAIL {KEY}: {figure} and the run passes, but the pending list still has a row for it")
            return 1
        print(f"PASS {KEY}: {figure}")
        return 0
    print(f"{KEY}:{verdict.group(2).removeprefix(':')}")
    if row is None:
        print(f"FAIL {KEY}: {figure}, log in {log}")
        return 1
    print(f"OPEN {KEY}: {figure}, listed as pending ({row.strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
