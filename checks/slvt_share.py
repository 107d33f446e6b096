#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError(f"{path} holds no module")
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the standard cells")
    parser.add_argument("layout", help="a gate-level netlist (.v) or a DEF")
    args = parser.parse_args()

    try:
        found = [name for name in masters(args.layout) if STANDARD.search(name) and not PHYSICAL.match(name)]
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: could not read the layout ({error})")
        return 1
    if not found:
        print(f"FAIL slvt_share: no standard cell found in {args.layout}")
        return 1

    slvt = sum(name.endswith("_SL") for name in found)
    share = 100 * slvt / len(found)
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt_share {share:.2f}% ({slvt} SLVT of {len(found)} standard cells, "
          f"limit {LIMIT_PCT:g}%) in {args.layout}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
