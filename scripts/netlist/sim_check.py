#!/usr/bin/env python3
# Harness runs on RTL or a netlist

import argparse
import os
import shlex
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vcu_netlist import run_tool

sys.stdout.reconfigure(line_buffering=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tag", required=True, help="word that starts the harness's own lines")
    parser.add_argument("--top", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", nargs="+", required=True, help="netlist or RTL files")
    parser.add_argument("--files", nargs="+", required=True, help="cell and macro models, then the harness")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=PLUSARGS",
                        help="one simulation; its plusargs may come from a file given as @FILE")
    parser.add_argument("--snapshot", action="store_true", help="simulate a copy of the design files")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    tag = args.tag

    def fail(message):
        print(f"{tag.lower()}: FAIL, {message}")
        sys.exit(1)

    for path in args.design + args.files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    sources = args.design[0] if len(args.design) == 1 else f"{len(args.design)} RTL files"
    print(f"{tag.lower()}: design {' '.join(args.design)}")
    os.makedirs(args.work, exist_ok=True)

    # Work on a copy of a netlist, since the layout flow may write it again meanwhile
    if args.snapshot:
        copies = os.path.join(args.work, "design")
        os.makedirs(copies, exist_ok=True)
        args.design = [shutil.copy(path, copies) for path in args.design]

    runs = []
    for entry in args.run or ["default="]:
        name, _, plusargs = entry.partition("=")
        if plusargs.startswith("@"):
            try:
                plusargs = open(plusargs[1:]).read()
            except OSError as error:
                fail(f"run {name}: {error}")
        words = shlex.split(plusargs)
        if any(not word.startswith("+") for word in words):
            fail(f"run {name}: only plusargs are taken, got '{plusargs.strip()}'")
        runs.append((name, words))

    failed = []
    for name, plusargs in runs:
        log = os.path.join(args.work, f"{name}.log")
        if os.path.exists(log):
            os.remove(log)
        print(f"{tag.lower()}: run {name} {' '.join(plusargs)}")
        start = time.time()
        command = [args.simulator, args.top, args.work, log] + args.files + args.design + plusargs
        try:
            status = run_tool(command, args.timeout, log,
                              lambda line: line.startswith((tag, "MACRO")) or "rror" in line)
        except OSError as error:
            fail(f"run {name}: {error}")
        if status is None:
            fail(f"run {name} timed out after {args.timeout} s (log {log})")
        if not os.path.isfile(log):
            fail(f"run {name} left no log at {log}")
        lines = open(log, errors="replace").read().splitlines()
        verdicts = [line for line in lines if line.startswith((f"{tag} PASS", f"{tag} FAIL"))]
        if status != 0:
            print(f"{tag.lower()}: run {name}: the simulator exited {status}, last lines of {log}:")
            for line in lines[-10:]:
                print(f"  {line}")
            failed.append(name)
        elif len(verdicts) != 1 or not verdicts[0].startswith(f"{tag} PASS"):
            failed.append(name)
        print(f"{tag.lower()}: run {name} {'passed' if name not in failed else 'FAILED'} "
              f"in {time.time() - start:.0f} s")

    if failed:
        fail(f"{', '.join(failed)} on {sources}")
    print(f"{tag.lower()}: PASS, {len(runs)} runs on {sources}")


if __name__ == "__main__":
    main()
