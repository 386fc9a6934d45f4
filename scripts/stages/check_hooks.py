#!/usr/bin/env python3
"""Stamp check: every hook script that the layout flow runs in a stage is in that stage's stamp.

Usage: scripts/stages/check_hooks.py TARGET CONFIG VARIANT

Runs 'make TARGET' with the stage runner replaced by scripts/stages/print_stage.sh, which prints
each stage's stamp inputs and runs nothing, and asks the layout flow itself (its print-VAR target,
with CONFIG and VARIANT) for each hook variable of the steps below. Each hook file, and each script
that it sources from beside itself, must be among the inputs of the stage that runs it or of a stage
before it, since each stamp holds the one before. The platform's own hooks, outside the project, are
counted and left out. Fails when a hook is missing from the stamps, when
make or the flow cannot be run, or when a stage prints no inputs.
"""

import os
import re
import subprocess
import sys

# Stamps in their order, and the hook variables that each one's steps read
ORDER = ["floorplan", "place_global", "place", "cts", "grt", "route", "final"]
HOOKS = {
    "floorplan": ["POST_FLOORPLAN_TCL", "FOOTPRINT_TCL", "MACRO_PLACEMENT_TCL", "TAPCELL_TCL", "PDN_TCL",
                  "POST_PDN_TCL", "FASTROUTE_TCL", "PRE_FLOORPLAN_TCL"],
    "place_global": ["PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL",
                     "POST_IO_PLACEMENT_TCL"],
    "place": ["PRE_RESIZE_TCL", "POST_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"],
    "cts": ["PRE_CTS_TCL", "POST_CTS_TCL"],
    "grt": ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"],
    "route": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"],
    "final": ["PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"],
}
BESIDE = re.compile(r"source\s+\[file\s+join\s+\[file\s+dirname\s+\[info\s+script\]\]((?:\s+[^\]\s]+)+)\]")


def fail(message):
    print(f"stamp check: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_hooks.py TARGET CONFIG VARIANT")
    target, config, variant = sys.argv[1:]
    run = subprocess.run(["make", "--no-print-directory", target, "STAGE=scripts/stages/print_stage.sh"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"make {target} with the printing stage runner stopped: {run.stderr.strip()[-300:]}")
    stamps = {}
    for line in run.stdout.splitlines():
        if line.startswith("stage-inputs "):
            name, _, inputs = line[len("stage-inputs "):].partition(":")
            stamps[name] = {os.path.normpath(p) for p in inputs.split()}
    missing_stages = [s for s in ORDER if s not in stamps]
    if missing_stages:
        fail(f"make {target} printed no stamp for {' '.join(missing_stages)}")
    flow = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
            f"DESIGN_CONFIG={os.path.abspath(config)}", f"FLOW_VARIANT={variant}", "WORK_HOME=/tmp/stamp_check"]
    names = [n for s in ORDER for n in HOOKS[s]]
    run = subprocess.run(flow + [f"print-{n}" for n in names], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"the layout flow could not print its hooks: {run.stderr.strip()[-300:]}")
    values = {}
    for line in run.stdout.splitlines():
        name, sep, value = line.partition(": ")
        if sep and name in names:
            values[name] = value.split()
    if set(values) != set(names):
        fail(f"the layout flow printed no value for {' '.join(sorted(set(names) - set(values)))}")
    errors, checked, platform = [], 0, 0
    held = set()
    for stage in ORDER:
        held |= stamps[stage]
        for name in HOOKS[stage]:
            todo = [os.path.relpath(p) for p in values[name]]
            while todo:
                script = os.path.normpath(todo.pop())
                if script.startswith(".."):
                    platform += 1
                    continue
                if not os.path.isfile(script):
                    errors.append(f"{name}: {script} does not exist")
                    continue
                checked += 1
                if script not in held:
                    errors.append(f"{stage}: {script} ({name}) is in no stamp up to this stage")
                for parts in BESIDE.findall(open(script).read()):
                    todo.append(os.path.join(os.path.dirname(script), *parts.split()))
    for error in errors:
        print(f"stamp check: {error}")
    if errors:
        fail(f"{len(errors)} hook scripts of {config} missing from the stamps of make {target}")
    print(f"stamp check: pass, {checked} hook scripts of {config} in the stamps of make {target} "
          f"({platform} of the flow's platform, outside the project, not stamped)")


if __name__ == "__main__":
    main()
