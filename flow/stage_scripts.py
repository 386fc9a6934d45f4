#!/usr/bin/env python3
"""Scripts that one layout stage runs, for its stamp.

Usage: flow/stage_scripts.py CONFIG STAGE

Reads every hook variable (a name ending in _TCL) that the layout settings CONFIG set, with the
settings files that it includes, and prints the settings files and the scripts that STAGE runs:
the hooks that the stage's steps source, and every script that those source beside themselves.
A hook is counted in the first stage that reads it, since each stage's stamp holds the one
before it. A hook variable that no stage is known to read, a hook file that is missing, or
settings that make cannot read stop it with an error, so that no stage is ever stamped without
its scripts.
"""

import os
import re
import subprocess
import sys
import tempfile

# The steps of each stage of the Makefile, by the hook variables that they read
STAGES = {
    "floorplan": ["PRE_SYNTH_TCL", "POST_SYNTH_TCL", "SYNTH_CANONICALIZE_TCL", "PRE_FLOORPLAN_TCL",
                  "POST_FLOORPLAN_TCL", "FOOTPRINT_TCL", "FASTROUTE_TCL", "PRE_MACRO_PLACE_TCL",
                  "MACRO_PLACEMENT_TCL", "POST_MACRO_PLACE_TCL", "PRE_TAPCELL_TCL", "TAPCELL_TCL",
                  "POST_TAPCELL_TCL", "PRE_PDN_TCL", "PDN_TCL", "POST_PDN_TCL"],
    "place_global": ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL",
                     "PRE_IO_PLACEMENT_TCL", "POST_IO_PLACEMENT_TCL", "PRE_GLOBAL_PLACE_TCL",
                     "POST_GLOBAL_PLACE_TCL"],
    "place": ["PRE_RESIZE_TCL", "POST_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL",
              "PRE_REPAIR_TIMING_POST_PLACE_TCL", "POST_REPAIR_TIMING_POST_PLACE_TCL"],
    "cts": ["PRE_CTS_TCL", "POST_CTS_TCL"],
    "grt": ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"],
    "route": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL",
              "PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL"],
    "final": ["PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"],
}
# The flow's own platform file, which no stamp needs to hold
NOT_HOOKS = {"PLATFORM_TCL"}

SOURCE_BESIDE = re.compile(r"source\s+\[file\s+join\s+\[file\s+dirname\s+\[info\s+script\]\]((?:\s+[^\]\s]+)+)\]")


def fail(message):
    print(f"stage_scripts: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(config):
    """The hook variables and the settings files, as make reads CONFIG."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as probe:
        probe.write(f"include {os.path.abspath(config)}\n"
                    "$(foreach v,$(sort $(filter %_TCL,$(.VARIABLES))),$(info HOOK $(v)=$($(v))))\n"
                    "$(info FILES $(wordlist 2,$(words $(MAKEFILE_LIST)),$(MAKEFILE_LIST)))\n"
                    "all: ;\n")
    try:
        run = subprocess.run(["make", "-s", "--no-print-directory", "-f", probe.name, "all"],
                             capture_output=True, text=True, env={**os.environ, "MAKEFLAGS": ""})
    finally:
        os.unlink(probe.name)
    if run.returncode != 0:
        fail(f"make could not read {config}: {run.stderr.strip()[-300:]}")
    hooks, files = {}, None
    for line in run.stdout.splitlines():
        if line.startswith("HOOK "):
            name, _, value = line[5:].partition("=")
            hooks[name] = value.split()
        elif line.startswith("FILES "):
            files = line[6:].split()
    if files is None:
        fail(f"no list of settings files from {config}")
    # Only the project's hooks: the platform's settings may set hooks of their own elsewhere
    return hooks, [os.path.relpath(f) for f in files]


def beside(script, seen):
    """SCRIPT and every script that it sources from its own folder, depth first."""
    if script in seen:
        return
    if not os.path.isfile(script):
        fail(f"missing script {script}")
    seen.append(script)
    with open(script) as text:
        for parts in SOURCE_BESIDE.findall(text.read()):
            beside(os.path.normpath(os.path.join(os.path.dirname(script), *parts.split())), seen)


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in STAGES:
        fail(f"usage: stage_scripts.py CONFIG {{{'|'.join(STAGES)}}}")
    config, stage = sys.argv[1], sys.argv[2]
    if not os.path.isfile(config):
        fail(f"missing settings {config}")
    hooks, files = read_settings(config)
    known = {name for names in STAGES.values() for name in names} | NOT_HOOKS
    unknown = sorted(name for name, value in hooks.items() if value and name not in known)
    if unknown:
        fail(f"hook variables that no stage is known to read: {' '.join(unknown)}")
    scripts = []
    for name in STAGES[stage]:
        for path in hooks.get(name, []):
            beside(os.path.relpath(path), scripts)
    out = (files if stage == "floorplan" else []) + scripts
    print(" ".join(out))


if __name__ == "__main__":
    main()
