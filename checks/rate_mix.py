#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

KEY = "mix_rate"


def main():
    parser = argparse.ArgumentParser(description="full-rate run of growing and non-growing frames (test=mix)")
    parser.add_argument("--design", nargs="+", required=True, help="the RTL files")
    parser.add_argument("--bench", nargs="+", required=True, help="the testbench files")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--name", required=True, help="what the design files are, for the result line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = [*args.models, *args.design, *args.bench]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        print(f"FAIL {KEY} {args.name}: could not run (missing {', '.join(missing)})")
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
        print(f"FAIL {KEY} {args.name}: the simulation passed its {args.timeout} s time-out, log in {log}")
        return 1
    text = log.read_text(errors="replace")

    throughput = re.search(r"^FIGURE throughput_pct ([\d.]+)$", text, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL)(.*)$", text, re.M)
    if not throughput or not verdict:
        print(f"FAIL {KEY} {args.name}: the run ended without its throughput figure or verdict, log in {log}")
        return 1
    figure = f"throughput {throughput.group(1)}% of full rate"
    if verdict.group(1) == "PASS" and float(throughput.group(1)) >= 100.0:
        print(f"PASS {KEY} {args.name}: {figure}")
        return 0
    print(f"{KEY} {args.name}:{verdict.group(2).removeprefix(':')}")
    print(f"FAIL {KEY} {args.name}: {figure}, log in {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
