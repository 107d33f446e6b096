#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def simulate(command, files, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    (work / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    log = work / "simulation.log"
    try:
        with log.open("w") as output:
            status = subprocess.run(shlex.split(command.format(files=(work / "files.f").resolve(), top="reset_tb")),
                                    stdout=output, stderr=subprocess.STDOUT, cwd=work, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"the simulation passed its {timeout} s time-out, log in {log}"
    text = log.read_text(errors="replace")
    registers = re.search(r"^RESET REGISTERS wrong (\d+) of (\d+)$", text, re.M)
    if status != 0 or not registers:
        return None, f"the simulation ended with status {status} before its summary, log in {log}"
    return text, ""


def register_lines(text, start):
    lines = re.findall(r"^RESET register .*$", text, re.M)
    for line in lines:
        print(f"{line.removeprefix('RESET ')} ({start})")
    wrong, read = (int(value) for value in re.search(r"^RESET REGISTERS wrong (\d+) of (\d+)$", text, re.M).groups())
    return wrong, read, len(lines)


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of both resets from an unknown start")
    parser.add_argument("--design", nargs="+", required=True, help="the RTL files or a netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--name", required=True, help="what the design files are, for the result line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--random-start-simulator", required=True,
                        help="the same from a random two-state start of the design, for the register reads")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    files = [*args.models, *args.design, str(HERE / "reset_tb.sv")]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        print(f"FAIL reset_sim {args.name}: could not run (missing {', '.join(missing)})")
        return 1

    # An unknown enable clocks a gated register with an unknown edge while the reset is on, so from X a
    # register whose clock gate lacks the reset term still reads its reset value. The random start has
    # no such edge and shows it.
    text, problem = simulate(args.simulator, files, work / "unknown_start", args.timeout)
    if text is None:
        print(f"FAIL reset_sim {args.name}: {problem}")
        return 1
    judged = re.search(r"^RESET judged (.+)$", text, re.M)
    done = re.search(r"^RESET DONE unknown (\d+) in (\d+) cycles after (\d+) reset cycles$", text, re.M)
    if not judged or not done:
        print(f"FAIL reset_sim {args.name}: no control output summary in {work / 'unknown_start' / 'simulation.log'}")
        return 1
    random_text, problem = simulate(args.random_start_simulator, files, work / "random_start", args.timeout)
    if random_text is None:
        print(f"FAIL reset_sim {args.name}: random start: {problem}")
        return 1

    print(f"judged: {judged.group(1)}")
    for line in re.findall(r"^RESET unknown .*$", text, re.M):
        print(line.removeprefix("RESET "))
    wrong, read, listed = register_lines(text, "unknown start")
    random_wrong, random_read, random_listed = register_lines(random_text, "random start")
    unknown, cycles, reset = (int(value) for value in done.groups())
    clean = unknown == 0 and wrong == 0 and random_wrong == 0
    verdict = "PASS" if clean and listed == wrong and random_listed == random_wrong else "FAIL"
    print(f"{verdict} reset_sim {args.name}: {unknown} of {len(judged.group(1).split())} control outputs unknown in {cycles} cycles after "
          f"{reset} cycles of both resets from X, {wrong} of {read} registers off their reset value from X and "
          f"{random_wrong} of {random_read} from a random start")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
