#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32", "fakeram7_64x28")

# the sign-off window on ASAP7: 5% of the period, and never under 30 ps
WINDOW_PCT = 5.0
WINDOW_FLOOR_PS = 30.0


def corner_libs(lib_dir, corner):
    files = []
    for flavour in ("LVT", "SLVT"):
        files += sorted(Path(lib_dir).glob(f"asap7sc7p5t_*_{flavour}_{corner}_nldm_2*.lib*"))
    if len(files) < 10:
        raise ValueError(f"only {len(files)} {corner} Liberty files in {lib_dir}")
    return [str(path) for path in files] + [str(Path(lib_dir) / f"{macro}.lib") for macro in MACROS]


def main():
    parser = argparse.ArgumentParser(description="clock arrival spread at the port registers of a layout with a clock tree")
    parser.add_argument("--layout", required=True, help="DEF with a built clock tree")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--grade", required=True, help="name of the speed grade, for the result lines")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    summary = []
    try:
        missing = [path for path in [args.layout, args.sdc, *([args.spef] if args.spef else [])] if not Path(path).is_file()]
        if missing:
            raise ValueError(f"missing {', '.join(missing)}")
        for corner, tag in CORNERS.items():
            environment = dict(os.environ, PLATFORM_DIR=args.platform_dir, DEF_FILE=args.layout, SDC_FILE=args.sdc,
                               SPEF_FILE=args.spef or "",
                               LIB_FILES=" ".join(corner_libs(Path(args.platform_dir) / "lib" / "NLDM", tag)))
            log = work / f"{corner}.log"
            with log.open("w") as output:
                status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads),
                                         str(HERE / "port_arrival.tcl")], stdout=output, stderr=subprocess.STDOUT,
                                        env=environment, timeout=args.timeout).returncode
            text = log.read_text(errors="replace")
            count = re.search(r"^REGISTERS (\d+)$", text, re.M)
            periods = {name: float(period) for name, period in re.findall(r"^CLOCK (\S+) ([\d.]+)$", text, re.M)}
            rows = re.findall(r"^REGISTER (\d+) (\S+) (\S+) \{(.*?)\} (\S+)$", text, re.M)
            if status != 0 or not count or not rows or len(rows) != int(count.group(1)) or not periods:
                raise ValueError(f"the {corner} corner ended with status {status} before its register list, log in {log}")
            if re.search(r"^\[ERROR", text, re.M):
                raise ValueError(f"errors in {log}")
            if any(clocks != "1" for clocks, *_ in rows):
                raise ValueError(f"a port register on no clock or on several, log in {log}")

            for clock, period in sorted(periods.items()):
                arrivals = [(float(arrival), pin, port) for _, name, arrival, pin, port in rows if name == clock]
                if not arrivals:
                    raise ValueError(f"no port register on {clock}")
                mean = sum(value for value, _, _ in arrivals) / len(arrivals)
                window = max(WINDOW_PCT / 100 * period, WINDOW_FLOOR_PS)
                early = min(arrivals)
                late = max(arrivals)
                spread = max(mean - early[0], late[0] - mean)
                worst = early if mean - early[0] >= late[0] - mean else late
                verdict = "pass" if spread <= window else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict}  {args.grade} grade, {corner} {clock}: {len(arrivals)} port registers, mean arrival {mean:.1f} ps, "
                      f"{early[0] - mean:+.1f} to {late[0] - mean:+.1f} ps around it, window {window:.1f} ps, "
                      f"farthest {worst[1]} ({worst[2]})")
                summary.append(f"{corner} {clock} {spread:.1f}/{window:.1f}")
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL port_arrival {args.grade} grade: could not run ({error})")
        return 1

    verdict = "FAIL" if failed else "PASS"
    parasitics = "extracted" if args.spef else "placement"
    print(f"{verdict} port_arrival {args.grade} grade: largest distance from the mean over the window (ps): "
          f"{', '.join(summary)} in {args.layout} under {args.sdc}, {parasitics} parasitics")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
