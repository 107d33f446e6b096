#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import hrw_model as model  # noqa: E402

KEY = "rate_trace"
RATE_LINE = re.compile(r": (\d+) idle cycles while frames waited, (\d+) missed, (\d+) credits \((\d+) source gaps, "
                       r"(\d+) table holds, (\d+) dropped beats, (\d+) shrinking frames\), (\d+) extra beats paid")
LATENCY_LINE = re.compile(r"^latency rule: (\d+) frames judged, (\d+) over \d+ cycles, largest (\d+)$", re.M)


def tally_of(tally):
    made = [tally["made"][kind] for kind in model.SLOT_KINDS]
    return [tally["idle"], tally["missed"], sum(made), *made, tally["paid"]]


def compare(log, name):
    text = log.read_text(errors="replace")
    reports, latency, earliest = model.judge_trace(text.splitlines())
    differences = []
    misses = 0
    for line, tally, miss_edges in reports:
        found = RATE_LINE.search(line)
        if not found:
            differences.append(f"unread rate line: {line}")
            continue
        bench = [int(value) for value in found.groups()]
        mine = tally_of(tally)
        misses += mine[1]
        if bench != mine:
            differences.append(f"{line.split(':')[0]}: testbench {bench}, model {mine} (misses at {miss_edges})")
    bench_latency = LATENCY_LINE.search(text)
    if not bench_latency:
        differences.append("no latency line")
    else:
        judged, over, largest = (int(value) for value in bench_latency.groups())
        if (judged, over, largest) != (latency["judged"], latency["over"], latency["largest"]):
            differences.append(f"latency: testbench {judged} judged, {over} over, largest {largest}; model "
                               f"{latency['judged']}, {latency['over']}, {latency['largest']}")
    if latency["completing"]:
        differences.append(f"{latency['completing']} frames whose completing beat differs")
    if not reports and "trace i" not in text:
        differences.append("no trace in the log")
    return reports, latency, earliest, misses, differences


def main():
    parser = argparse.ArgumentParser(description="judge the testbench's trace by the model's rate rule and compare")
    parser.add_argument("--design", nargs="+", help="the RTL files, to run the testbench")
    parser.add_argument("--bench", nargs="+", help="the testbench files")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", help="command with {files} and {top} in it")
    parser.add_argument("--tests", nargs="+", default=["w4", "gaps,access", "pairs,shrink", "growth", "registers"])
    parser.add_argument("--log", nargs="*", default=[], help="traces already written, judged instead of a run")
    parser.add_argument("--work", default="build/checks/rate_trace")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    logs = [Path(path) for path in args.log]
    if not logs:
        if not (args.design and args.bench and args.simulator):
            print(f"FAIL {KEY}: give --log, or --design, --bench and --simulator")
            return 1
        files = [*args.models, *args.design, *args.bench]
        missing = [path for path in files if not Path(path).is_file()]
        if missing:
            print(f"FAIL {KEY}: could not run (missing {', '.join(missing)})")
            return 1
        (work / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
        for test in args.tests:
            log = work / f"{test.replace(',', '_')}.log"
            command = args.simulator.format(files=(work / "files.f").resolve(), top="mannar_hrw_tb")
            command += f" +test={test} +trace +period_ns=0.909"
            try:
                with log.open("w") as output:
                    subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                   timeout=args.timeout)
            except subprocess.TimeoutExpired:
                print(f"FAIL {KEY}: {test} passed its {args.timeout} s time-out, log in {log}")
                return 1
            logs.append(log)

    failed = False
    for log in logs:
        reports, latency, earliest, misses, differences = compare(log, log.stem)
        summary = (f"{log.name}: {len(reports)} segments, {misses} misses, {latency['judged']} latencies, "
                   f"{latency['over']} over {model.LATENCY_LIMIT}; the earliest schedule of the same input idles "
                   f"{earliest['idle']} cycles while frames wait, {earliest['missed']} without a credit")
        if differences:
            failed = True
            print(f"{summary}, {len(differences)} differences")
            for difference in differences[:20]:
                print(f"  {difference}")
        else:
            print(f"{summary}, the model agrees")
    if failed:
        print(f"FAIL {KEY}: the model and the testbench judge a trace differently")
        return 1
    print(f"PASS {KEY}: {len(logs)} traces judged alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
