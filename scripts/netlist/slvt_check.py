#!/usr/bin/env python3
# SLVT share of the instances

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vcu_netlist import Netlist, NetlistError

sys.stdout.reconfigure(line_buffering=True)

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")


def fail(message):
    print(f"slvt: FAIL, {message}")
    sys.exit(1)


# Masters of every component in a DEF
def def_masters(path):
    masters = []
    declared = None
    inside = False
    statement = ""
    for number, line in enumerate(open(path), 1):
        if not inside:
            found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if found:
                declared = int(found.group(1))
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", statement)
        if not found:
            fail(f"{path}:{number}: unparsed component: {statement.strip()[:100]}")
        masters.append(found.group(2))
        statement = ""
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(masters) != declared:
        fail(f"{path} declares {declared} components, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"no design at {args.design}")
    print(f"slvt: reading {args.design}")
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        try:
            masters = [master for master, _ in Netlist(args.design).cells.values()]
        except NetlistError as error:
            fail(str(error))

    # Sort every instance by flavour, physical-only cells and macros apart
    logic = dict.fromkeys(FLAVOURS.values(), 0)
    physical = dict.fromkeys(FLAVOURS.values(), 0)
    macros = 0
    for master in masters:
        if MACRO.match(master):
            macros += 1
            continue
        found = CELL.match(master)
        if not found:
            fail(f"cell {master} has no known threshold flavour")
        flavour = FLAVOURS[found.group(1)]
        if PHYSICAL.match(master):
            physical[flavour] += 1
        else:
            logic[flavour] += 1

    logic_total = sum(logic.values())
    all_total = logic_total + sum(physical.values())
    if logic_total == 0:
        fail(f"no standard cells in {args.design}")
    print(f"slvt: {len(masters)} instances: {logic_total} logic cells, {all_total - logic_total} "
          f"taps, fillers and decaps, {macros} macros")
    print(f"slvt: {'flavour':8} {'logic cells':>12} {'share':>7} {'with physical':>14} {'share':>7}")
    for flavour in FLAVOURS.values():
        both = logic[flavour] + physical[flavour]
        print(f"slvt: {flavour:8} {logic[flavour]:12d} {100.0 * logic[flavour] / logic_total:6.2f}% "
              f"{both:14d} {100.0 * both / all_total:6.2f}%")

    # Judge the share of the logic cells, and print the other reading beside it
    share = 100.0 * logic["SLVT"] / logic_total
    share_all = 100.0 * (logic["SLVT"] + physical["SLVT"]) / all_total
    print(f"slvt: SLVT is {share:.2f}% of standard cells without taps, fillers and decaps "
          f"({share_all:.2f}% with them), limit {args.limit:g}%")
    if share > args.limit:
        fail(f"SLVT share {share:.2f}% over {args.limit:g}% in {args.design}")
    print(f"slvt: PASS, {share:.2f}% in {args.design}")


if __name__ == "__main__":
    main()
