#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of both resets from an unknown start")
    parser.add_argument("--design", nargs="+", required=True, help="the RTL files or a netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--name", required=True, help="what the design files are, for the result line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = [*args.models, *args.design, str(HERE / "reset_tb.sv")]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        print(f"FAIL reset_sim {args.name}: could not run (missing {', '.join(missing)})")
        return 1
    (work / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    command = args.simulator.format(files=(work / "files.f").resolve(), top="reset_tb")
    log = work / "simulation.log"
    try:
        with log.open("w") as output:
            status = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL reset_sim {args.name}: the simulation passed its {args.timeout} s time-out, log in {log}")
        return 1
    text = log.read_text(errors="replace")

    judged = re.search(r"^RESET judged (.+)$", text, re.M)
    done = re.search(r"^RESET DONE unknown (\d+) in (\d+) cycles after (\d+) reset cycles$", text, re.M)
    if status != 0 or not judged or not done:
        print(f"FAIL reset_sim {args.name}: the simulation ended with status {status} before its summary, log in {log}")
        return 1
    print(f"judged: {judged.group(1)}")
    for line in re.findall(r"^RESET unknown .*$", text, re.M):
        print(line.removeprefix("RESET "))
    unknown, cycles, reset = (int(value) for value in done.groups())
    verdict = "PASS" if unknown == 0 else "FAIL"
    print(f"{verdict} reset_sim {args.name}: {unknown} of {len(judged.group(1).split())} control outputs unknown in {cycles} cycles after "
          f"{reset} cycles of both resets from X")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
