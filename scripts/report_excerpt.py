#!/usr/bin/env python3
"""Report excerpt: the verdict, main figures and each check's status of a sign-off run."""
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: report_excerpt.py REPORT_JSON RUN_NAME OUT")
report_path, run_name, out_path = sys.argv[1:]
try:
    report = json.load(open(report_path))
    verdict = report["verdict"]
    figures = report["figures"]
    checks = report["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"excerpt: FAIL, {report_path} can't be read: {error}")
if not figures or not checks:
    sys.exit(f"excerpt: FAIL, {report_path} has no figures or no checks")

# Keep the main figures, and leave out the per-run bench minima and maxima
kept = {name: value for name, value in figures.items()
        if not name.startswith(("bench_min_", "bench_max_"))}
excerpt = {
    "run": run_name,
    "generated_by": "scripts/report_excerpt.py from sign-off's report.json",
    "verdict": verdict,
    "figures": kept,
    "checks": {name: {"status": check["status"]} for name, check in checks.items()},
}
with open(out_path, "w") as out:
    json.dump(excerpt, out, indent=1)
    out.write("\n")
print(f"excerpt: {run_name}, {verdict}, {len(kept)} figures, {len(checks)} checks, in {out_path}")
