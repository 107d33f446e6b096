#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PERIOD_KEYS = ("period_ns", "target_ns")


class CheckError(Exception):
    pass


def sdc_clock_periods(path, variables=None, seen=None):
    """Clock ports and their periods in ps, following the project's own sourced files."""
    variables = {} if variables is None else variables
    seen = set() if seen is None else seen
    path = Path(path)
    if path in seen:
        raise CheckError(f"{path} is sourced twice")
    seen.add(path)
    periods = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        setting = re.fullmatch(r"set\s+(\w+)\s+([\d.]+)", line)
        if setting:
            variables[setting.group(1)] = float(setting.group(2))
            continue

        # Files outside the project, such as the sign-off command's helpers, create no clock.
        source = re.fullmatch(r"source\s+(\S+)", line)
        if source and not Path(source.group(1)).is_absolute():
            periods.update(sdc_clock_periods(source.group(1), variables, seen))
            continue
        if not line.startswith("create_clock"):
            continue
        period = re.search(r"-period\s+(\$(\w+)|[\d.]+)\s", line)
        port = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if not period or not port:
            raise CheckError(f"{path} line {number} is not understood: {line}")
        if period.group(2):
            if period.group(2) not in variables:
                raise CheckError(f"{path} line {number} uses ${period.group(2)}, which is set nowhere before it")
            value = variables[period.group(2)]
        else:
            value = float(period.group(1))
        periods[port.group(1)] = value
    return periods


def without_periods(design):
    design = json.loads(json.dumps(design))
    for clock in design.get("clocks") or []:
        for key in PERIOD_KEYS:
            clock.pop(key, None)
    return design


def differences(reference, other, where=""):
    if isinstance(reference, dict) and isinstance(other, dict):
        found = []
        for key in sorted(set(reference) | set(other)):
            place = f"{where}.{key}" if where else key
            if key not in other:
                found.append(f"{place} is missing")
            elif key not in reference:
                found.append(f"{place} is added")
            else:
                found.extend(differences(reference[key], other[key], place))
        return found
    if isinstance(reference, list) and isinstance(other, list) and len(reference) == len(other):
        return [entry for index, (first, second) in enumerate(zip(reference, other))
                for entry in differences(first, second, f"{where}[{index}]")]
    if reference != other:
        return [f"{where} is {json.dumps(other)} where the reference has {json.dumps(reference)}"]
    return []


def period_failures(design_path, design, sdc_path):
    periods = sdc_clock_periods(sdc_path)
    clocks = design.get("clocks") or []
    print(f"{design_path}: " + ", ".join(f"{clock.get('port')} {clock.get('period_ns')} ns" for clock in clocks) +
          f"; {sdc_path}: " + ", ".join(f"{port} {value:g} ps" for port, value in sorted(periods.items())))
    failures = []
    if not clocks:
        failures.append(f"{design_path} lists no clocks")
    for clock in clocks:
        port = clock.get("port")
        if port not in periods:
            failures.append(f"{sdc_path} creates no clock on {port}")
            continue
        for key in PERIOD_KEYS:
            value = clock.get(key)
            if not isinstance(value, (int, float)) or abs(1000 * value - periods[port]) > 1e-6:
                failures.append(f"{design_path} gives {port} a {key} of {value}, {sdc_path} a period of "
                                f"{periods[port]:g} ps")
    return failures


def main():
    parser = argparse.ArgumentParser(description="a grade's design description against the reference grade's")
    parser.add_argument("--reference", nargs=2, required=True, metavar=("JSON", "SDC"),
                        help="design description of the reference grade and its functional constraints")
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("JSON", "SDC"),
                        help="design description of another grade and its functional constraints")
    args = parser.parse_args()

    failures = []
    try:
        reference = json.loads(Path(args.reference[0]).read_text())
        failures.extend(period_failures(args.reference[0], reference, args.reference[1]))
        for design_path, sdc_path in args.grade:
            design = json.loads(Path(design_path).read_text())
            failures.extend(period_failures(design_path, design, sdc_path))
            failures.extend(f"{design_path}: {difference}"
                            for difference in differences(without_periods(reference), without_periods(design)))
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL design_grades: could not run ({error})")
        return 1

    for failure in failures:
        print(f"FAIL design_grades: {failure}")
    if failures:
        return 1
    verb = "differs" if len(args.grade) == 1 else "differ"
    print(f"PASS design_grades: {', '.join(path for path, _ in args.grade)} {verb} from {args.reference[0]} only in "
          f"the clock periods, which equal each grade's constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
