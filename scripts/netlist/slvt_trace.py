#!/usr/bin/env python3
# SLVT count after each repair step

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slvt_check
from slvt_check import CELL, FLAVOURS, MACRO, PHYSICAL
from vcu_netlist import Netlist, NetlistError

sys.stdout.reconfigure(line_buffering=True)

STEP = re.compile(r"^([\w-]+)(=|@)(\S+)$")


def fail(message):
    print(f"slvt-trace: FAIL, {message}")
    sys.exit(1)


# Read failures of the SLVT check's DEF reader end here too
slvt_check.fail = fail


# True when the last words of a file hold the closing keyword
def closed(path, keyword):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 4096))
        tail = handle.read().decode(errors="replace").split()
    return keyword in " ".join(tail[-2:])


def masters_of(path):
    if path.endswith(".def"):
        if not closed(path, "END DESIGN"):
            fail(f"{path} does not end with END DESIGN, so it was cut off")
        return slvt_check.def_masters(path)
    if not closed(path, "endmodule"):
        fail(f"{path} does not end with endmodule, so it was cut off")
    try:
        return [master for master, _ in Netlist(path).cells.values()]
    except NetlistError as error:
        fail(str(error))


# Logic cells and SLVT among them, counted as the SLVT check counts them
def count(path):
    logic = 0
    slvt = 0
    for master in masters_of(path):
        if MACRO.match(master):
            continue
        found = CELL.match(master)
        if not found:
            fail(f"cell {master} in {path} has no known threshold flavour")
        if PHYSICAL.match(master):
            continue
        logic += 1
        if FLAVOURS[found.group(1)] == "SLVT":
            slvt += 1
    if logic == 0:
        fail(f"no standard cells in {path}")
    return logic, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder that relative stage files are read from")
    parser.add_argument("steps", nargs="+",
                        help="NAME=FILE for a step saved as DEF or netlist, NAME@STAGE for a step that "
                             "runs inside the session that saves STAGE")
    args = parser.parse_args()

    if not os.path.isdir(args.build):
        fail(f"no build folder at {args.build}")
    print(f"slvt-trace: reading {args.build}")
    width = max([32] + [len(step.split("=", 1)[-1]) for step in args.steps])
    print(f"slvt-trace: {'step':22} {'source':{width}} {'cells':>7} {'SLVT':>6} {'share':>7} {'change':>7}")

    # Count each saved step in flow order
    previous = None
    for step in args.steps:
        found = STEP.match(step)
        if not found:
            fail(f"step {step} is neither NAME=FILE nor NAME@STAGE")
        name, kind, source = found.groups()
        if kind == "@":
            print(f"slvt-trace: {name:22} {'not saved, inside ' + source:{width}} {'-':>7} {'-':>6} {'-':>7} {'-':>7}")
            continue
        path = source if os.path.isabs(source) else os.path.join(args.build, source)
        if not os.path.isfile(path):
            fail(f"no stage file for {name} at {path}")
        logic, slvt = count(path)
        change = "" if previous is None else f"{slvt - previous:+d}"
        print(f"slvt-trace: {name:22} {source:{width}} {logic:7d} {slvt:6d} {100.0 * slvt / logic:6.2f}% {change:>7}")
        previous = slvt
    print(f"slvt-trace: {len(args.steps)} steps traced")


if __name__ == "__main__":
    main()
