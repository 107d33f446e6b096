#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LIMIT_PCT = 15.0


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None):
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=env).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} passed its {timeout} s time-out, log in {log}")
    return status, Path(log).read_text(errors="replace")


def window_activity(vcd, start_ps, end_ps, period_ps, output):
    """Toggles and high time of every net bit in a VCD that starts at the window's start."""
    names, state = {}, {}
    with open(vcd) as text:
        for line in text:
            if line.startswith("$enddefinitions"):
                break
            var = re.match(r"\$var \S+ (\d+) (\S+) (\S+)(?: \[(\d+):(\d+)\])? \$end", line.strip())
            if var:
                width, code, name, high, low = var.groups()
                if int(width) == 1:
                    names.setdefault(code, []).append([name])
                else:
                    bits = range(int(high), int(low) - 1, -1) if int(high) >= int(low) else range(int(high), int(low) + 1)
                    names.setdefault(code, []).append([f"{name}[{bit}]" for bit in bits])
        if not names:
            raise CheckError(f"no variable in {vcd}")
        now = start_ps
        for code, groups in names.items():
            state[code] = [["x", start_ps, 0, 0] for _ in range(len(groups[0]))]

        def change(code, values):
            for bit, value in zip(state[code], values):
                if value != bit[0]:
                    if bit[0] == "1":
                        bit[3] += now - bit[1]
                    if bit[0] in "01" and value in "01":
                        bit[2] += 1
                    bit[0], bit[1] = value, now

        for line in text:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                now = int(line[1:])
                if now > end_ps:
                    break
            elif line[0] in "01xzXZ":
                change(line[1:], line[0].lower())
            elif line[0] in "bB":
                value, code = line[1:].split()
                width = len(state[code])
                value = value.lower().rjust(width, "0" if value[0] in "01" else value[0])
                change(code, value)
    duration = end_ps - start_ps
    if duration <= 0:
        raise CheckError("empty window")
    periods = duration / period_ps
    count = 0
    with open(output, "w") as file:
        for code, groups in names.items():
            for bit, bit_names in zip(state[code], zip(*groups)):
                high = bit[3] + (end_ps - bit[1] if bit[0] == "1" else 0)
                for name in bit_names:
                    name = name.lstrip("\\")
                    file.write(f"{{{name}}} {bit[2] / periods:.6g} {high / duration:.6g}\n")
                    count += 1
    return count


def power_groups(text, log):
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {group} line in the power report, log in {log}")
        groups[group] = float(match.group(4))
    return groups


def measure(name, args, work):
    plain = work / f"{name}_plain.f"
    windowed = work / f"{name}_window.f"
    sources = [str(Path(path).resolve()) for path in [*args.models, args.netlist, args.bench]]
    plain.write_text("\n".join(sources) + "\n")
    windowed.write_text("\n".join([*sources, str(HERE / "power_window.sv")]) + "\n")
    plusargs = [f"+test={name}", f"+period_ns={args.period_ps / 1000:g}"]

    # the whole run first, which must pass and gives the window
    command = shlex.split(args.simulator.format(files=plain, top="mannar_hrw_tb")) + plusargs
    status, text = run(command, work / f"{name}_bench.log", args.timeout)
    start = re.search(rf"^FIGURE {name}_start_ns ([\d.]+)$", text, re.M)
    end = re.search(rf"^FIGURE {name}_end_ns ([\d.]+)$", text, re.M)
    if status != 0 or not text.rstrip().splitlines() or "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckError(f"the {name} run on the netlist did not pass, log in {work / f'{name}_bench.log'}")
    if not start or not end:
        raise CheckError(f"the {name} run printed no window")
    start_ns, end_ns = float(start.group(1)), float(end.group(1))

    vcd = work / f"{name}.vcd"
    command = shlex.split(args.simulator.format(files=windowed, top="power_window")) + plusargs + [
        f"+window_start_ns={start_ns}", f"+window_end_ns={end_ns}", f"+window_vcd={vcd}"]
    status, text = run(command, work / f"{name}_window.log", args.timeout)
    if status != 0 or "WINDOW" not in text or not vcd.is_file():
        raise CheckError(f"the {name} window was not written, log in {work / f'{name}_window.log'}")
    nets = window_activity(vcd, round(start_ns * 1000), round(end_ns * 1000), args.period_ps, work / f"{name}.activity")

    environment = dict(os.environ, PLATFORM_DIR=args.platform_dir, LIB_FILES=" ".join(args.libs), DEF_FILE=args.layout,
                       SDC_FILE=args.sdc, SPEF_FILE=args.spef or "", PROPAGATED="1" if args.propagated else "0",
                       SCOPE="power_window/bench/dut", VCD_FILE=str(vcd), ACTIVITY_FILE=str(work / f"{name}.activity"))
    log = work / f"{name}_power.log"
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(HERE / "power.tcl")]
    status, text = run(command, log, args.timeout, env=environment)
    annotated = re.search(r"^activity set on (\d+) nets$", text, re.M)
    if status != 0 or not annotated:
        raise CheckError(f"power analysis of the {name} run failed, log in {log}")
    groups = power_groups(text.split("activity set on")[1], log)
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    print(f"{args.grade} grade, {name}: window {start_ns:.1f} to {end_ns:.1f} ns, {nets} net bits in the window, activity set on "
          f"{annotated.group(1)} nets, standard cells {1000 * cells:.3f} mW (clock {1000 * groups['Clock']:.3f}, "
          f"macros {1000 * groups['Macro']:.3f} mW left out)")
    return cells


def main():
    parser = argparse.ArgumentParser(description="idle over full-load standard-cell power from two bench runs")
    parser.add_argument("--netlist", required=True, help="netlist of the layout, simulated with the bench")
    parser.add_argument("--layout", required=True, help="DEF of the same layout")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--propagated", action="store_true", help="the layout has a clock tree")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--corner", required=True, help="name of the Liberty corner, for the result line")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period-ps", type=float, required=True, help="core clock period of the grade, for the bench")
    parser.add_argument("--grade", required=True, help="name of the speed grade, for the result lines")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--idle-run", default="idle", help="the bench run that gives the idle activity")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if args.period_ps <= 0:
            raise CheckError(f"core clock period of {args.period_ps:g} ps")
        missing = [path for path in [args.netlist, args.layout, args.bench, args.sdc, *args.models, *args.libs,
                                     *([args.spef] if args.spef else [])] if not Path(path).is_file()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        full = measure("workload", args, work)
        idle = measure(args.idle_run, args, work)
    except (OSError, CheckError, ValueError, KeyError) as error:
        print(f"FAIL idle_power {args.grade} grade: could not run ({error})")
        return 1
    if full <= 0:
        print(f"FAIL idle_power {args.grade} grade: no full-load power")
        return 1

    ratio = 100 * idle / full
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict} idle_power {args.grade} grade: {ratio:.1f}% of full load ({1000 * idle:.3f} over {1000 * full:.3f} mW "
          f"of standard cells, limit {LIMIT_PCT:g}%) at core_clk {args.period_ps:g} ps on {args.netlist}, {args.corner}, "
          f"{'extracted' if args.spef else 'placement'} parasitics")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
