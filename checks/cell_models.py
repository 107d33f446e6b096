#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUFFIXES = ("R", "L", "SL")
MACROS = ("fakeram_256x64", "fakeram7_256x32")
PHYSICAL = ("TAPCELL_ASAP7_75t", "FILLERxp5_ASAP7_75t", "FILLER_ASAP7_75t", "DECAPx1_ASAP7_75t",
            "DECAPx2_ASAP7_75t", "DECAPx4_ASAP7_75t", "DECAPx6_ASAP7_75t", "DECAPx10_ASAP7_75t")


def main():
    parser = argparse.ArgumentParser(description="run-time copies of the kit's cell and macro models for simulation")
    parser.add_argument("--kit", required=True, help="the platform's verilog folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-to-q", default="0.01", help="flop and latch output delay in ns")
    args = parser.parse_args()

    kit = Path(args.kit)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    primitives, modules = {}, {}
    for path in sorted((kit / "stdcell").glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for name, body in re.findall(r"^primitive\s+(\w+)(.*?^endprimitive)", text, re.S | re.M):
            primitives.setdefault(name, f"primitive {name}{body}\n")
        for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?^endmodule)", text, re.S | re.M):
            modules[name] = body
    if len(modules) < 200 or "altos_dff" not in primitives:
        print(f"FAIL cell models: only {len(modules)} cells and {len(primitives)} primitives in {kit / 'stdcell'}")
        return 1

    # a flop behind more clock buffers than its neighbour could take the neighbour's new value at
    # the same edge in a zero-delay netlist, so flop and latch outputs get a small delay
    lines = ["`timescale 1ns/10ps", *primitives.values()]
    for name, body in modules.items():
        body = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #{args.clock_to_q} (\1, \2);", body)
        for suffix in SUFFIXES:
            lines.append(f"module {name}_ASAP7_75t_{suffix}{body}\n")
    for name in PHYSICAL:
        for suffix in SUFFIXES:
            lines.append(f"module {name}_{suffix};\nendmodule\n")
    (output / "cells.v").write_text("\n".join(lines))

    # the kit's macro models OR a write into the old entry; the copies store it
    for macro in MACROS:
        text = (kit / f"{macro}.v").read_text()
        fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
        if fixed == text:
            print(f"FAIL cell models: the write of {macro} is not as expected")
            return 1
        (output / f"{macro}.v").write_text("`timescale 1ns/1ps\n" + fixed)
    print(f"cell models: {len(modules)} cells in {len(SUFFIXES)} flavours and {len(MACROS)} macros in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
